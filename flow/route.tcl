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

# SRAM inputs on Metal5 and above
# OpenROAD credits a diode that only a higher metal joins, so the SRAM
# input gates of nets that cross a strip get diodes of their own beside
# the pin (release-e: three gates at 200.8 to 206.8 against 200).
source flow/sram_antennas.tcl
add_sram_pin_diodes sg13g2_antennanp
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
