source flow/setup.tcl
source flow/summary.tcl
open_stage 5_1_grt

set ::flow_scan_en_free 1
set ::clock_tree_built 1
read_constraints constraints/tdu_func.sdc

if {![grt::have_routes]} {
    error "no global routes in 5_1_grt.odb"
}
estimate_parasitics -global_routing
stage_summary "global route"

# repair on the routed wires
# Some nets between the channels and the centre are routed well beyond their
# placement estimate (1.7 ns of setup lost), so timing is repaired again on
# the global routes, and only the moved cells' nets are routed again. Inside
# an incremental route, repair had not ended its first pass after 5 minutes.
repair_design
strengthen_repeater_chains
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.0
set_global_routing_layer_adjustment TopMetal1 0.15

# Legalising after the first round moves some cells far (355 um) and the
# SRAM address hold comes back, so a second round follows. On release-e's
# global routes the fitted figures read the worst 1,000 endpoints 0.32 ns
# worse than their routed slack at the median, and 5% of them lose more
# than 19 ps once routed, so a setup margin of 0.05 ns is kept.
foreach round {1 2} {
    repair_timing -setup -skip_last_gasp -max_passes 50 -setup_margin 0.05
    repair_timing -hold -hold_margin 0.1
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $build/5_2_congestion.rpt
    estimate_parasitics -global_routing
    stage_summary "repair round $round"
}

# electrical repair after the rounds
# The timing rounds leave slew and load misses behind them, among them the
# SRAM write data, where hold repair puts delay cells ahead of long wires.
# The margins cover the detailed wires, which on these nets load up to twice
# the global-route estimate. Buffers that land over an SRAM are legalised up
# to 360 um away, so a second pass mends their nets.
foreach pass {1 2} {
    repair_design -slew_margin 20 -cap_margin 20
    strengthen_repeater_chains
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $build/5_2_congestion.rpt
    estimate_parasitics -global_routing
}
stage_summary "electrical repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $build/5_2_repair.odb

# antennas
# Repair with 20% margin on the ratio, so that detailed routing, which
# follows the guides only roughly, stays under the limit.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
global_connect
check_placement -verbose
estimate_parasitics -global_routing
stage_summary "antennas repaired"

write_db $build/5_2_antenna.odb
