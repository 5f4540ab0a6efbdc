# spare-cell islands
# An island holds one fixed mix of gates in two rows. Islands are chosen
# from a 20 um grid of legal places by greedy cover, until every register
# has an island centre within 140 um. That leaves 60 um of the 200 um reach
# for the width of the island and for later legalisation and clones, and
# gives about 3% of the cell area.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare_radius 140.0
set spare_pitch 20.0

# mix, bottom row then top row, with the tie that each input takes
set spare_rows {
    {dff sg13g2_sdfrbp_1 icg sg13g2_slgcp_1 tiehi_0 sg13g2_tiehi mux2 sg13g2_mux2_1
     delay sg13g2_dlygate4sd3_1 buf4 sg13g2_buf_4 inv2_1 sg13g2_inv_2 tielo_3 sg13g2_tielo}
    {tielo_0 sg13g2_tielo nand2_0 sg13g2_nand2_1 nand2_1 sg13g2_nand2_1 nor2_0 sg13g2_nor2_1
     nor2_1 sg13g2_nor2_1 tielo_1 sg13g2_tielo nand3 sg13g2_nand3_1 nor3 sg13g2_nor3_1
     a21oi sg13g2_a21oi_1 tielo_2 sg13g2_tielo o21ai sg13g2_o21ai_1 xor2 sg13g2_xor2_1
     xnor2 sg13g2_xnor2_1 inv2_0 sg13g2_inv_2 antenna_0 sg13g2_antennanp antenna_1 sg13g2_antennanp}
}
# at most eight inputs on one tie, the Liberty's default fanout limit
set spare_ties {
    tielo_0 {nand2_0/A nand2_0/B nand2_1/A nand2_1/B nor2_0/A nor2_0/B nor2_1/A nor2_1/B}
    tielo_1 {nand3/A nand3/B nand3/C nor3/A nor3/B nor3/C a21oi/A1 a21oi/A2}
    tielo_2 {a21oi/B1 o21ai/A1 o21ai/A2 o21ai/B1 xor2/A xor2/B xnor2/A xnor2/B}
    tielo_3 {mux2/A0 mux2/A1 mux2/S inv2_0/A buf4/A delay/A dff/D}
    tiehi_0 {dff/RESET_B inv2_1/A}
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set island_width 0
foreach row $spare_rows {
    set width 0
    foreach {kind master} $row {
        incr width [[[ord::get_db] findMaster $master] getWidth]
    }
    set island_width [expr {max($island_width, $width)}]
}
set island_height [expr {2 * $row_height}]

# rows by their bottom edge
set row_spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] $row]
}
proc row_covering {y x0 x1} {
    global row_spans
    if {![dict exists $row_spans $y]} {
        return ""
    }
    foreach span [dict get $row_spans $y] {
        lassign $span left right row
        if {$left <= $x0 && $right >= $x1} {
            return $row
        }
    }
    return ""
}

# keep-outs: blockages, SRAMs and every cell already fixed
set keep_outs {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
        set box [$inst getBBox]
        lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc clear {x0 y0 x1 y1} {
    global keep_outs
    foreach box $keep_outs {
        lassign $box left bottom right top
        if {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom} {
            return 0
        }
    }
    return 1
}

# registers, binned by the grid pitch
set pitch [expr {round($spare_pitch * $dbu)}]
set registers {}
set bins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [dict values $scan_twin]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend bins [list [expr {$x / $pitch}] [expr {$y / $pitch}]] [llength $registers]
    lappend registers [list $x $y]
}

# candidates and the registers that each one reaches
set core [$block getCoreArea]
set radius [expr {$spare_radius * $dbu}]
set reach [expr {int(ceil($radius / $pitch)) + 1}]
set candidates {}
for {set cy [expr {[$core yMin] + $island_height}]} {$cy < [$core yMax] - $island_height} {incr cy $pitch} {
    set y0 [expr {[$core yMin] + (($cy - [$core yMin]) / $row_height) * $row_height}]
    for {set cx [expr {[$core xMin] + $island_width}]} {$cx < [$core xMax] - $island_width} {incr cx $pitch} {
        set x0 [expr {(($cx - $island_width / 2) / $site_width) * $site_width}]
        set x1 [expr {$x0 + $island_width}]
        if {[row_covering $y0 $x0 $x1] eq "" || [row_covering [expr {$y0 + $row_height}] $x0 $x1] eq ""} continue
        if {![clear $x0 $y0 $x1 [expr {$y0 + $island_height}]]} continue
        set centre_x [expr {$x0 + $island_width / 2}]
        set centre_y [expr {$y0 + $row_height}]
        set reached {}
        set column [expr {$centre_x / $pitch}]
        set line [expr {$centre_y / $pitch}]
        for {set i -$reach} {$i <= $reach} {incr i} {
            for {set j -$reach} {$j <= $reach} {incr j} {
                set key [list [expr {$column + $i}] [expr {$line + $j}]]
                if {![dict exists $bins $key]} continue
                foreach index [dict get $bins $key] {
                    lassign [lindex $registers $index] x y
                    if {hypot($x - $centre_x, $y - $centre_y) <= $radius} {
                        lappend reached $index
                    }
                }
            }
        }
        if {[llength $reached]} {
            lappend candidates [list $x0 $y0 $reached]
        }
    }
}
puts "spares: [llength $registers] registers, [llength $candidates] legal places that reach some"

# greedy cover, lazily re-counted
set queue {}
for {set index 0} {$index < [llength $candidates]} {incr index} {
    lappend queue [list [llength [lindex $candidates $index 2]] $index]
}
set queue [lsort -integer -index 0 $queue]
set covered {}
set islands {}
set gap [expr {10 * $dbu}]
while {[dict size $covered] < [llength $registers] && [llength $queue]} {
    lassign [lindex $queue end] count index
    set queue [lrange $queue 0 end-1]
    lassign [lindex $candidates $index] x0 y0 reached
    set x1 [expr {$x0 + $island_width}]
    set y1 [expr {$y0 + $island_height}]
    if {![clear [expr {$x0 - $gap}] [expr {$y0 - $gap}] [expr {$x1 + $gap}] [expr {$y1 + $gap}]]} continue
    set fresh 0
    foreach register $reached {
        if {![dict exists $covered $register]} {
            incr fresh
        }
    }
    if {$fresh == 0} continue
    if {[llength $queue] && $fresh < [lindex $queue end 0]} {
        set position [lsearch -bisect -integer -index 0 $queue $fresh]
        set queue [linsert $queue [expr {$position + 1}] [list $fresh $index]]
        continue
    }
    foreach register $reached {
        dict set covered $register 1
    }
    lappend islands [list $x0 $y0]
    lappend keep_outs [list $x0 $y0 $x1 $y1]
}
if {[dict size $covered] < [llength $registers]} {
    error "spares: [expr {[llength $registers] - [dict size $covered]}] registers have no island within $spare_radius um"
}

# islands
# The flip-flop and its clock gate stay free of dont_touch, because the tree
# builder and the scan stitcher connect them. The gate's clock pin is a sink
# of the tree, and both its enable and its test enable are on scan_en, so
# the flip-flop shifts on its chain and is idle in func. OpenSTA takes the
# gated clock as CLK and GATE and ignores the test enable, so with the
# enable tied low it would leave the spare flip-flop unclocked in shift
# mode too, and its place in the chain untimed.
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set spare_area 0
for {set number 0} {$number < [llength $islands]} {incr number} {
    lassign [lindex $islands $number] x0 y0
    foreach row $spare_rows offset {0 1} {
        set row_y [expr {$y0 + $offset * $row_height}]
        set orient [[row_covering $row_y $x0 [expr {$x0 + $island_width}]] getOrient]
        set x $x0
        foreach {kind master_name} $row {
            set master [[ord::get_db] findMaster $master_name]
            set inst [odb::dbInst_create $block $master spare_${number}_$kind]
            $inst setOrient $orient
            $inst setLocation $x $row_y
            $inst setPlacementStatus FIRM
            incr x [$master getWidth]
            incr spare_area [expr {[$master getWidth] * [$master getHeight]}]
        }
    }
    foreach {tie loads} $spare_ties {
        set inst [$block findInst spare_${number}_$tie]
        set net [odb::dbNet_create $block spare_${number}_${tie}_net]
        [$inst findITerm [expr {[string match tielo* $tie] ? "L_LO" : "L_HI"}]] connect $net
        foreach load $loads {
            lassign [split $load /] kind pin
            [[$block findInst spare_${number}_$kind] findITerm $pin] connect $net
        }
        $net setDoNotTouch 1
    }
    set gate [$block findInst spare_${number}_icg]
    set flop [$block findInst spare_${number}_dff]
    set gated [odb::dbNet_create $block spare_${number}_clock]
    [$gate findITerm CLK] connect $clock_net
    [$gate findITerm GATE] connect $scan_enable
    [$gate findITerm SCE] connect $scan_enable
    [$gate findITerm GCLK] connect $gated
    [$flop findITerm CLK] connect $gated
}

# supplies before dont_touch, which global_connect skips
global_connect
foreach inst [$block getInsts] {
    if {[regexp {^spare_[0-9]+_(.*)$} [$inst getName]] && ![regexp {_(dff|icg)$} [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match spare_* [$inst getName]]} {
        incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
    }
}
puts [format "spares: %d islands, %.0f um2, %.2f%% of the other cells' %.0f um2" [llength $islands] \
    [expr {$spare_area / double($dbu * $dbu)}] [expr {100.0 * $spare_area / $cell_area}] \
    [expr {$cell_area / double($dbu * $dbu)}]]
