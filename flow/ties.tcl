# shared tie cells
# repair_tie_fanout gives every load a tie cell of its own and ignores its
# -max_fanout option, which left one tie per load (about 5,700). Here the
# loads of each tie kind are gathered from all of its nets and split into
# clusters that share one tie cell.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# limits
# The tie pins carry no limits of their own and take the Liberty defaults,
# max_fanout 8 and max_capacitance 0.3 pF. A cluster keeps to half of that
# capacitance, with its wire taken as twice the half-perimeter of its loads.
set tie_fanout 8
set tie_load 0.15
set tie_span [expr {50 * $dbu}]
set wire_load [expr {[est::wire_signal_capacitance [sta::cmd_scene]] * 1e6 / $dbu}]

set pin_capacitances {}
proc pin_capacitance {master name} {
    global pin_capacitances
    if {![dict exists $pin_capacitances $master]} {
        set pins {}
        foreach lib_pin [get_lib_pins -of_objects [lindex [get_lib_cells */$master] 0]] {
            dict set pins [get_name $lib_pin] [get_property $lib_pin capacitance]
        }
        dict set pin_capacitances $master $pins
    }
    set pins [dict get $pin_capacitances $master]
    regsub {\[[0-9]+\]$} $name {} bus
    foreach key [list $name $bus] {
        if {[dict exists $pins $key]} {
            return [dict get $pins $key]
        }
    }
    error "no capacitance for $master/$name"
}

# Each load is {iterm x y capacitance}. Clusters grow from the leftmost
# free load, taking its nearest free neighbours while the cluster
# stays within the limits. Loads are binned by half the span to keep the
# search local.
proc tie_clusters {loads} {
    global tie_fanout tie_load tie_span wire_load
    set bin [expr {$tie_span / 2}]
    set bins {}
    set free {}
    foreach load $loads {
        lassign $load iterm x y
        dict lappend bins [list [expr {$x / $bin}] [expr {$y / $bin}]] $load
        dict set free $iterm 1
    }
    set clusters {}
    foreach seed [lsort -integer -index 1 [lsort -integer -index 2 $loads]] {
        lassign $seed seed_iterm seed_x seed_y
        if {![dict exists $free $seed_iterm]} continue
        set column [expr {$seed_x / $bin}]
        set row [expr {$seed_y / $bin}]
        set near {}
        for {set i -2} {$i <= 2} {incr i} {
            for {set j -2} {$j <= 2} {incr j} {
                if {![dict exists $bins [list [expr {$column + $i}] [expr {$row + $j}]]]} continue
                foreach load [dict get $bins [list [expr {$column + $i}] [expr {$row + $j}]]] {
                    lassign $load iterm x y
                    if {[dict exists $free $iterm]} {
                        lappend near [list [expr {abs($x - $seed_x) + abs($y - $seed_y)}] $load]
                    }
                }
            }
        }
        set cluster {}
        set capacitance 0.0
        foreach candidate [lsort -integer -index 0 $near] {
            lassign [lindex $candidate 1] iterm x y load_capacitance
            if {[llength $cluster]} {
                set left [expr {min($left, $x)}]
                set right [expr {max($right, $x)}]
                set bottom [expr {min($bottom, $y)}]
                set top [expr {max($top, $y)}]
            } else {
                lassign [list $x $x $y $y] left right bottom top
            }
            set span [expr {$right - $left + $top - $bottom}]
            if {$span > $tie_span || $capacitance + $load_capacitance + 2 * $span * $wire_load > $tie_load} {
                lassign $bounds left right bottom top
                continue
            }
            set bounds [list $left $right $bottom $top]
            set capacitance [expr {$capacitance + $load_capacitance}]
            lappend cluster [lindex $candidate 1]
            dict unset free $iterm
            if {[llength $cluster] == $tie_fanout} break
        }
        lappend clusters $cluster
    }
    return $clusters
}

# A tie whose loads are SRAM pins would sit on the macro edge, inside its
# keep-out, and legalising can carry it far away. It is moved just outside
# the blockage instead.
proc clear_of_blockages {x y} {
    global block
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    for {set pass 0} {$pass < 4} {incr pass} {
        set moved 0
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} continue
            set sides [list \
                [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $row_height}] $y] \
                [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $row_height}] $y] \
                [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $row_height}]] \
                [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $row_height}]]]
            lassign [lindex [lsort -real -stride 2 -index 0 $sides] 1] x y
            set moved 1
        }
        if {!$moved} break
    }
    set core [$block getCoreArea]
    list [expr {min(max($x, [$core xMin]), [$core xMax])}] [expr {min(max($y, [$core yMin]), [$core yMax])}]
}

foreach {master_name pin_name kind} {sg13g2_tielo L_LO low sg13g2_tiehi L_HI high} {
    set master [[ord::get_db] findMaster $master_name]

    # loads of every tie of this kind
    set loads {}
    set old_ties {}
    set old_nets {}
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $master || [$inst isDoNotTouch]} continue
        set net [[$inst findITerm $pin_name] getNet]
        if {$net ne "NULL" && ([llength [$net getBTerms]] || [$net isDoNotTouch])} continue
        lappend old_ties $inst
        if {$net eq "NULL"} continue
        lappend old_nets $net
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst} continue
            set box [$iterm getBBox]
            lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
                [pin_capacitance [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]]
        }
    }
    if {![llength $loads]} continue

    foreach load $loads {
        [lindex $load 0] disconnect
    }
    foreach inst $old_ties {
        odb::dbInst_destroy $inst
    }
    foreach net $old_nets {
        odb::dbNet_destroy $net
    }

    # one tie per cluster, at the centroid of its loads
    # SRAM pins keep a tie each, so that no tie wire runs along the pin
    # rows, which are the most crowded wiring of the channels.
    set cell_loads {}
    set clusters {}
    foreach load $loads {
        if {[[[[lindex $load 0] getInst] getMaster] isBlock]} {
            lappend clusters [list $load]
        } else {
            lappend cell_loads $load
        }
    }
    set clusters [concat $clusters [tie_clusters $cell_loads]]
    set index 0
    foreach cluster $clusters {
        while {[$block findInst tie_$kind$index] ne "NULL" || [$block findNet tie_${kind}_net$index] ne "NULL"} {
            incr index
        }
        set tie [odb::dbInst_create $block $master tie_$kind$index]
        set net [odb::dbNet_create $block tie_${kind}_net$index]
        [$tie findITerm $pin_name] connect $net
        set x 0
        set y 0
        foreach load $cluster {
            [lindex $load 0] connect $net
            incr x [lindex $load 1]
            incr y [lindex $load 2]
        }
        set x [expr {$x / [llength $cluster] - [$master getWidth] / 2}]
        set y [expr {$y / [llength $cluster] - [$master getHeight] / 2}]
        lassign [clear_of_blockages $x $y] x y
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        incr index
    }
    puts "ties: [llength $old_ties] $master_name for [llength $loads] loads replaced by [llength $clusters]"
}
