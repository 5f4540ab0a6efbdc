# bank capture registers at the SRAM pins
# Each flip-flop that A_DOUT drives is placed in the two rows next to the
# halo of its SRAM, below its pin, even bits in the near row and odd bits in
# the far one, because the pins are 11.24 um apart and the flip-flop is
# 16.8 um wide. They are held while the placer runs, so that the long wire
# to the centre follows the register and has a whole cycle.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set capture_halo [expr {5 * $dbu}]

proc row_beside {x0 x1 edge below} {
    global block
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] > $x0 || [$box xMax] < $x1} continue
        if {$below && [$box yMax] <= $edge && ($best eq "" || [$box yMax] > [[$best getBBox] yMax])} {
            set best $row
        }
        if {!$below && [$box yMin] >= $edge && ($best eq "" || [$box yMin] < [[$best getBBox] yMin])} {
            set best $row
        }
    }
    if {$best eq ""} {
        error "no row beside the SRAM edge at [expr {$edge / 1000.0}] um for x [expr {$x0 / 1000.0}] um"
    }
    return $best
}

set capture_flops {}
foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} continue
    set below [expr {[$sram getOrient] eq "R0"}]
    set box [$sram getBBox]
    set edge [expr {$below ? [$box yMin] - $capture_halo : [$box yMax] + $capture_halo}]
    foreach iterm [$sram getITerms] {
        if {![regexp {^A_DOUT\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> bit]} continue
        set net [$iterm getNet]
        set flops {}
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D"} {
                lappend flops [$load getInst]
            }
        }
        if {[llength $flops] != 1} {
            error "[$sram getName]/A_DOUT\[$bit\] drives [llength $flops] flip-flops, one expected"
        }
        set flop [lindex $flops 0]
        set master [$flop getMaster]
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]

        set row [row_beside $x [expr {$x + [$master getWidth]}] $edge $below]
        if {$bit % 2} {
            set row_box [$row getBBox]
            set row [row_beside $x [expr {$x + [$master getWidth]}] \
                [expr {$below ? [$row_box yMin] : [$row_box yMax]}] $below]
        }
        set origin [lindex [$row getOrigin] 0]
        set site [[$row getSite] getWidth]
        set x [expr {$origin + round(double($x - $origin) / $site) * $site}]
        $flop setOrient [$row getOrient]
        $flop setLocation $x [[$row getBBox] yMin]
        $flop setPlacementStatus FIRM
        lappend capture_flops $flop
    }
}
puts "capture: [llength $capture_flops] flip-flops placed beside their SRAM pins"
