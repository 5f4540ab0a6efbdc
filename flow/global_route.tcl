source flow/setup.tcl
source flow/summary.tcl
open_stage 4_cts

set ::flow_scan_en_free 1
set ::clock_tree_built 1
read_constraints constraints/tdu_func.sdc

# trunk rule
# Clock nets that drive only buffers and gates, from the port down to the
# leaves, get double width and spacing on the two thick layers.
create_ndr -name clock_trunk -width {Metal5 *2 TopMetal1 *2} -spacing {Metal5 *2 TopMetal1 *2}
set block [ord::get_db_block]
set trunk 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set inner 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {![regexp {^sg13g2_(buf|slgcp)} [[[$iterm getInst] getMaster] getName]]} {
            set inner 0
            break
        }
    }
    if {$inner} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk
    }
}
puts "trunk: $trunk clock nets with double width and spacing"

# layer adjustments
# Metal2 and Metal3 carry the pin access and the dense local wiring, so the
# router sees less of them. At 0.65 and 0.5 the centre still overflowed
# after 45 rounds (19 minutes); 0.45 and 0.35 cleared in about 60 (11).
# With the cloned registers and the split clock leaves, the mouth of the
# channel between the east SRAMs 6 and 7 overflowed on Metal3 and Metal5
# at 0.35 and 0.15 after 40 rounds; Metal3 at 0.30 and Metal5 in full
# cleared in 19 rounds (1 min 49 s).
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.0
set_global_routing_layer_adjustment TopMetal1 0.15

global_route -congestion_iterations 100 -congestion_report_file $build/5_1_congestion.rpt -verbose
write_db $build/5_1_grt.odb

estimate_parasitics -global_routing
stage_summary "global route"
