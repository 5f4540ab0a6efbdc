source flow/setup.tcl
open_stage 3_1_global_place

set ::flow_scan_en_free 1
read_constraints constraints/tdu_func.sdc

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
detailed_placement
optimize_mirroring
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -sequence "sizeup,swap"
detailed_placement
check_placement -verbose

# supply checks
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_2_place.odb
