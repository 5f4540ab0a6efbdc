set check_name spare_report
source scripts/slow_corner.tcl

set out_dir build/checks/spares
if {[info exists ::env(SPARE_OUT)] && $::env(SPARE_OUT) ne ""} {
    set out_dir $::env(SPARE_OUT)
}
set distance_limit 200.0
if {[info exists ::env(SPARE_LIMIT)] && $::env(SPARE_LIMIT) ne ""} {
    set distance_limit $::env(SPARE_LIMIT)
    if {![string is double -strict $distance_limit] || $distance_limit <= 0} {
        check_failed $check_name "SPARE_LIMIT '$distance_limit' is not a distance in um"
    }
}
set tie_fanout_limit 8
set expected_kinds {nand2 nor2 nand3 nor3 a21oi o21ai xor2 xnor2 mux2 inv2 buf4 delay dff icg antenna tielo tiehi}
set kind_masters {
    nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 nand3 sg13g2_nand3_1 nor3 sg13g2_nor3_1
    a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1 xor2 sg13g2_xor2_1 xnor2 sg13g2_xnor2_1
    mux2 sg13g2_mux2_1 inv2 sg13g2_inv_2 buf4 sg13g2_buf_4 delay sg13g2_dlygate4sd3_1
    dff sg13g2_sdfrbp_1 icg sg13g2_slgcp_1 antenna sg13g2_antennanp tielo sg13g2_tielo tiehi sg13g2_tiehi
}
file mkdir $out_dir

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc um {value} {
    format %.2f [expr {double($value) / $::dbu}]
}

proc area {master} {
    expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# The class follows the master, so a kind name the list does not know
# is still judged.
proc spare_class {master} {
    if {[regexp {^sg13g2_tie(lo|hi)$} $master]} {
        return tie
    } elseif {[string match sg13g2_*df* $master]} {
        return flop
    } elseif {[string match sg13g2_*gcp* $master]} {
        return gate_clock
    } elseif {$master eq "sg13g2_antennanp"} {
        return antenna
    }
    return gate
}

proc loads_of {net} {
    if {$net eq "NULL"} {
        return 0
    }
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

proc driver_inst {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return NULL
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    return NULL
}

proc driver_master {iterm} {
    set inst [driver_inst $iterm]
    if {$inst eq "NULL"} {
        return ""
    }
    [$inst getMaster] getName
}

# Repair puts buffers and delay cells on the scan enable, and the tree's
# balancing chains may sit between a clock gate and its flip-flop.
proc buffer_master {master} {
    expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}
}

# the first driver ahead of a pin that is not a buffer
proc driver_through_buffers {iterm} {
    for {set depth 0} {$depth < 20} {incr depth} {
        set driver [driver_inst $iterm]
        if {$driver eq "NULL" || ![buffer_master [[$driver getMaster] getName]]} {
            return $driver
        }
        set iterm [$driver findITerm A]
    }
    return NULL
}

# An enable is idle in func when it is tied low, or when it comes from the
# scan_en port, through buffers only.
proc idle_enable {iterm} {
    for {set depth 0} {$depth < 20} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return 0
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_en"} {
                return 1
            }
        }
        set driver [driver_inst $iterm]
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {$master eq "sg13g2_tielo"} {
            return 1
        }
        if {![buffer_master $master]} {
            return 0
        }
        set iterm [$driver findITerm A]
    }
    return 0
}

# free
# A gate is free while no input sees its output. A flop is free while its
# clock comes from a clock gate with an idle enable and its D is tied. A
# clock gate is free while its enable is idle, and a diode while its pin
# has no net.
proc is_free {inst class} {
    switch $class {
        gate {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [loads_of [$iterm getNet]] > 0} {
                    return 0
                }
            }
            return 1
        }
        flop {
            set gate [driver_through_buffers [$inst findITerm CLK]]
            if {$gate eq "NULL" || ![string match sg13g2_*gcp* [[$gate getMaster] getName]]} {
                return 0
            }
            if {![idle_enable [$gate findITerm GATE]]} {
                return 0
            }
            return [regexp {^sg13g2_tie(lo|hi)$} [driver_master [$inst findITerm D]]]
        }
        gate_clock {
            return [idle_enable [$inst findITerm GATE]]
        }
        antenna {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    return 0
                }
            }
            return 1
        }
    }
    return 0
}

# islands
# Spares are named spare_<island>_<kind>, with an index after kinds that
# come more than once (nand2_0, tielo_3); design names that merely contain
# "spare" do not match.
set islands {}
set spare_cells 0
set spare_area 0.0
set design_cells 0
set design_area 0.0
set registers {}
set problems {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[regexp {^spare_([0-9]+)_([A-Za-z0-9_]+)$} $name -> island label]} {
        regsub {_[0-9]+$} $label {} kind
        dict lappend islands [scan $island %d] [list $inst $kind $master_name]
        incr spare_cells
        set spare_area [expr {$spare_area + [area $master]}]
        continue
    }
    if {[$master isBlock] || [string match sg13g2_fill_* $master_name] || [string match sg13g2_decap_* $master_name]} continue
    incr design_cells
    set design_area [expr {$design_area + [area $master]}]
    if {[string match sg13g2_*df* $master_name]} {
        lappend registers $inst
    }
}
if {[dict size $islands] == 0} {
    check_failed $check_name "no spare islands in $database"
}

set island_rows [open $out_dir/islands.csv w]
puts $island_rows "island,centre_x_um,centre_y_um,instance,kind,master,x_um,y_um,free,dont_touch"
set free_points {}
set kind_cells {}
set kind_free {}
set wrong_touch {}
set tie_faults {}
foreach island [lsort -integer [dict keys $islands]] {
    set members [dict get $islands $island]
    set xs {}
    set ys {}
    foreach member $members {
        set box [[lindex $member 0] getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    set island_x [um [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]]
    set island_y [um [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]

    foreach member [lsort -index 1 $members] {
        lassign $member inst kind master
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
            lappend problems "$name is not placed"
        }
        set class [spare_class $master]
        dict incr kind_cells $kind
        if {![dict exists $kind_free $kind]} {
            dict set kind_free $kind 0
        }

        # The flop and its clock gate are free of dont_touch, so a resized one
        # shows here.
        if {[dict exists $kind_masters $kind] && [dict get $kind_masters $kind] ne $master} {
            lappend wrong_touch "$name is $master, not [dict get $kind_masters $kind]"
        }

        # dont_touch: the flop and its clock gate stay free for the tools,
        # every other spare is held
        set touch [$inst isDoNotTouch]
        if {$class in {flop gate_clock}} {
            if {$touch} {
                lappend wrong_touch "$name is dont_touch"
            }
        } elseif {!$touch} {
            lappend wrong_touch "$name is not dont_touch"
        }

        set free ""
        if {$class eq "tie"} {
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                set fanout [loads_of [$iterm getNet]]
                if {$fanout > $tie_fanout_limit} {
                    lappend tie_faults "$name drives $fanout inputs"
                }
            }
        } else {
            set free [is_free $inst $class]
            if {$free} {
                dict incr kind_free $kind
                dict lappend free_points $kind {*}[centre $inst]
            }
        }
        lassign [centre $inst] x y
        puts $island_rows [join [list $island $island_x $island_y $name $kind $master [um $x] [um $y] $free $touch] ,]
    }
}
close $island_rows

# distances
# Every register against every free cell of a kind; the distance is from
# cell centre to cell centre.
proc nearest {x y points} {
    set best ""
    foreach {px py} $points {
        set squared [expr {double($px - $x) * ($px - $x) + double($py - $y) * ($py - $y)}]
        if {$best eq "" || $squared < $best} {
            set best $squared
        }
    }
    expr {sqrt($best)}
}

set distance_kinds [lsort [lmap kind [dict keys $kind_cells] {
    if {$kind in {tielo tiehi}} continue
    set kind
}]]
foreach kind $expected_kinds {
    if {![dict exists $kind_cells $kind]} {
        lappend problems "no $kind spare"
    }
}
foreach kind $distance_kinds {
    if {[dict get $kind_free $kind] == 0} {
        lappend problems "no free $kind spare"
    }
}
if {[llength $registers] == 0} {
    check_failed $check_name "no register in $database"
}

proc group_of {name} {
    set parts [split [string map {\\ ""} $name] .]
    if {[llength $parts] < 2} {
        return (top)
    }
    join [lrange [lrange $parts 0 end-1] 0 1] .
}

set register_rows [open $out_dir/registers.csv w]
puts $register_rows [join [concat register group x_um y_um setup_slack_ns [lmap kind $distance_kinds {string cat $kind _um}]] ,]
set worst_kind {}
set groups {}
foreach inst $registers {
    set name [$inst getName]
    lassign [centre $inst] x y
    set row [list [string map {\\ ""} $name] [group_of $name] [um $x] [um $y]]

    set slack ""
    set pin [get_pins -quiet $name/D]
    if {[llength $pin] == 1} {
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            set slack ""
        }
    }
    if {$slack eq ""} {
        lappend row ""
    } else {
        lappend row [format %.3f $slack]
    }

    set farthest 0.0
    foreach kind $distance_kinds {
        if {![dict exists $free_points $kind]} {
            lappend row ""
            continue
        }
        set distance [expr {[nearest $x $y [dict get $free_points $kind]] / $dbu}]
        lappend row [format %.2f $distance]
        set farthest [expr {max($farthest, $distance)}]
        if {![dict exists $worst_kind $kind] || $distance > [lindex [dict get $worst_kind $kind] 0]} {
            dict set worst_kind $kind [list $distance [string map {\\ ""} $name]]
        }
    }
    puts $register_rows [join $row ,]

    set group [group_of $name]
    if {![dict exists $groups $group]} {
        dict set groups $group [list 0 "" "" 0.0]
    }
    lassign [dict get $groups $group] count worst worst_name group_far
    incr count
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
        set worst $slack
        set worst_name [string map {\\ ""} $name]
    }
    dict set groups $group [list $count $worst $worst_name [expr {max($group_far, $farthest)}]]
}
close $register_rows

# report
set summary [open $out_dir/summary.txt w]
proc summary_line {channel line} {
    puts $line
    puts $channel $line
}
summary_line $summary [format "%-14s %d islands, %d cells, %.1f um2" spares [dict size $islands] $spare_cells $spare_area]
summary_line $summary [format "%-14s %d cells, %.1f um2 without fill, spares %.2f%% of its area" design \
    $design_cells $design_area [expr {100.0 * $spare_area / $design_area}]]
summary_line $summary [format "%-14s %d registers, nearest free spare of each kind (limit %.0f um)" registers [llength $registers] $distance_limit]

set kind_rows [open $out_dir/kinds.csv w]
puts $kind_rows "kind,cells,free,worst_um,register"
foreach kind [lsort [dict keys $kind_cells]] {
    set cells [dict get $kind_cells $kind]
    if {$kind ni $distance_kinds} {
        puts $kind_rows [join [list $kind $cells "" "" ""] ,]
        summary_line $summary [format "  %-12s %4d cells" $kind $cells]
        continue
    }
    set free [dict get $kind_free $kind]
    if {![dict exists $worst_kind $kind]} {
        puts $kind_rows [join [list $kind $cells $free "" ""] ,]
        summary_line $summary [format "  %-12s %4d cells, %4d free, none to measure" $kind $cells $free]
        continue
    }
    lassign [dict get $worst_kind $kind] distance register
    puts $kind_rows [join [list $kind $cells $free [format %.2f $distance] $register] ,]
    summary_line $summary [format "  %-12s %4d cells, %4d free, worst %7.2f um at %s" $kind $cells $free $distance $register]
    if {$distance > $distance_limit} {
        lappend problems [format "%s %.1f um from %s" $kind $distance $register]
    }
}
close $kind_rows

set group_rows [open $out_dir/groups.csv w]
puts $group_rows "group,registers,worst_slack_ns,register,farthest_spare_um"
summary_line $summary [format "%-14s worst setup slack at the register D pins, farthest free spare of any kind" groups]
foreach group [lsort [dict keys $groups]] {
    lassign [dict get $groups $group] count worst worst_name group_far
    set shown untimed
    if {$worst ne ""} {
        set shown [format %.3f $worst]
    }
    puts $group_rows [join [list $group $count $shown $worst_name [format %.2f $group_far]] ,]
    summary_line $summary [format "  %-36s %5d registers, %8s ns, %7.2f um" $group $count $shown $group_far]
}
close $group_rows

summary_line $summary [format "%-14s %d wrong (dont_touch or master)" dont_touch [llength $wrong_touch]]
foreach line [lrange $wrong_touch 0 9] {
    summary_line $summary "  $line"
}
summary_line $summary [format "%-14s %d ties over %d inputs" ties [llength $tie_faults] $tie_fanout_limit]
foreach line [lrange $tie_faults 0 9] {
    summary_line $summary "  $line"
}
close $summary

if {[llength $wrong_touch]} {
    lappend problems "[llength $wrong_touch] spares with the wrong dont_touch or master"
}
if {[llength $tie_faults]} {
    lappend problems "[llength $tie_faults] ties drive more than $tie_fanout_limit inputs"
}
if {[llength $problems]} {
    check_failed $check_name [join [lrange $problems 0 5] ", "]
}
puts [format "PASS %s: %d islands, every register within %.0f um of a free spare of each kind" \
    $check_name [dict size $islands] $distance_limit]
