source flow/setup.tcl
source flow/summary.tcl
open_stage 5_2_antenna

set ::flow_scan_en_free 1
set ::clock_tree_built 1
read_constraints constraints/tdu_func.sdc

if {![grt::have_routes]} {
    error "no global routes in 5_2_antenna.odb"
}

# detailed route
detailed_route -output_drc $build/5_route_drc.rpt -drc_report_iter_step 5 -verbose 1
write_db $build/5_route.odb

# antennas on the routed wires
# Detailed routing leaves some nets over the ratio that global routing had
# repaired (50 nets, ratios up to 350 against 200), so one more round of
# diodes is routed.
repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
global_connect
detailed_route -output_drc $build/5_route_drc.rpt -drc_report_iter_step 5 -verbose 1
write_db $build/5_route.odb

check_antennas -report_file $build/5_route_antennas.rpt
if {![design_is_routed]} {
    error "the design has unrouted nets"
}

source flow/trunk_layers.tcl
check_trunk_layers

estimate_parasitics -global_routing
stage_summary "detailed route"
