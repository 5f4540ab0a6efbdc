source flow/setup.tcl
source flow/summary.tcl
open_stage 5_4_electrical

set ::flow_scan_en_free 1
set ::clock_tree_built 1
read_constraints constraints/tdu_func.sdc

# names
# Verilog keeps nets and instances in one name space, so a net named like
# an instance stops every tool that reads the netlist.
set block [ord::get_db_block]
set shared [lmap inst [$block getInsts] {
    if {[$block findNet [$inst getName]] eq "NULL"} continue
    $inst getName
}]
if {[llength $shared]} {
    error "[llength $shared] nets have the name of an instance, the first [lindex $shared 0]"
}

# fill
# Plain fill cells only, since the kit's decap cells break M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_supplies

estimate_parasitics -global_routing
stage_summary "final"

write_db $build/6_final.odb
write_def $build/6_final.def
