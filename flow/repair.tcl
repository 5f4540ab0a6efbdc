source flow/setup.tcl
open_stage 3_1_global_place

set ::flow_scan_en_free 1
read_constraints constraints/tdu_func.sdc

# capture registers
# Detailed placement moved a capture register 24 um along its row, out of
# 30 um from its pin, to make room for the cells that repair had added
# beside it (release-j's fifth start). Each capture register that repair
# has not resized since global placement is held while cells are
# legalised; a resized one may have grown into its neighbour and stays free.
set capture_masters {}
foreach sram [[ord::get_db_block] getInsts] {
    if {![[$sram getMaster] isBlock]} continue
    foreach iterm [$sram getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D"} {
                dict set capture_masters [$load getInst] [[[$load getInst] getMaster] getName]
            }
        }
    }
}
proc legalise {} {
    set held {}
    dict for {flop master} $::capture_masters {
        if {[[$flop getMaster] getName] eq $master && [$flop getPlacementStatus] eq "PLACED"} {
            $flop setPlacementStatus FIRM
            lappend held $flop
        }
    }
    detailed_placement
    foreach flop $held {
        $flop setPlacementStatus PLACED
    }
    puts "legalised with [llength $held] of [dict size $::capture_masters] capture registers held"
}

# repair at the slow corner
# The clock is ideal until the tree is built.
estimate_parasitics -placement
buffer_ports -inputs -outputs

# The kit's own limit on slew is 2.5 ns, which lets a small gate drive a long
# wire at a cost of 2 ns; repair keeps the slew of data nets under 0.75 ns.
set_max_transition 0.75 [current_design]
repair_design
strengthen_repeater_chains
source flow/ties.tcl
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp

# Setup repair strings long runs of its own buffers onto some paths and then
# fails on them. Each of its buffers that only follows another is taken out,
# and the paths are repaired again by sizing alone.
set block [ord::get_db_block]
set chained {}
foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {[llength [$input getITerms]] != 2 || [llength [$input getBTerms]] || [llength [$output getBTerms]]} continue
    foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
            lappend chained [$inst getName]
        }
    }
}
puts "repair: [llength $chained] buffers in series removed"
if {[llength $chained]} {
    remove_buffers {*}$chained
}
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -sequence "unbuffer,sizeup,swap,clone"
global_connect

# detailed placement, then sizing on the legal placement
legalise
optimize_mirroring
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -sequence "sizeup,swap"
legalise
check_placement -verbose

# supply checks
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_2_place.odb
