source flow/setup.tcl
source flow/summary.tcl
open_stage 4_cts

# trunk layers
# The router gives its clock layer range to every inner clock net, which
# it finds through the SDC, and a range of Metal4 to TopMetal1 would keep
# the branches from crossing the SRAM strips. The route is therefore made
# before the SDC is read, with the trunk nets alone typed as clock, and the
# types are restored afterwards.
set block [ord::get_db_block]
set trunk {}
set types {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk_ndr"} {
        lappend trunk $net
        dict set types [$net getName] [$net getSigType]
        $net setSigType CLOCK
    } elseif {[$net getSigType] eq "CLOCK"} {
        dict set types [$net getName] CLOCK
        $net setSigType SIGNAL
    }
}
if {![llength $trunk]} {
    error "no net carries the trunk rule clock_trunk_ndr"
}
puts "trunk: [llength $trunk] nets on Metal4 to TopMetal1: [join [lmap net $trunk {$net getName}] {, }]"
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-TopMetal1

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
dict for {name type} $types {
    [$block findNet $name] setSigType $type
}
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
write_db $build/5_1_grt.odb

set ::flow_scan_en_free 1
set ::clock_tree_built 1
read_constraints constraints/tdu_func.sdc

estimate_parasitics -global_routing
stage_summary "global route"
