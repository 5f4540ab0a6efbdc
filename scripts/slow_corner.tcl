# CHECK_DB, and CHECK_SPEF when parasitics are extracted; else they are
# estimated from placement, or from the global routes with
# CHECK_PARASITICS=global_routing. CHECK_SDC replaces the functional SDC.
set_thread_count 4
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_1024x64_c2_bm_bist
set database build/flow/6_final.odb
if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
    set database $::env(CHECK_DB)
}

proc check_failed {name reason} {
    puts "FAIL $name: $reason"
    exit 1
}

if {![file exists $database]} {
    check_failed $check_name "no database at $database"
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
read_db $database
source flow/wire_estimates.tcl
set_fitted_rc {} 1.0
set sdc constraints/tdu_func.sdc
if {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne ""} {
    set sdc $::env(CHECK_SDC)
}
read_sdc $sdc
set_propagated_clock [all_clocks]

if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    set parasitics "extracted, $::env(CHECK_SPEF)"
} elseif {[info exists ::env(CHECK_PARASITICS)] && $::env(CHECK_PARASITICS) eq "global_routing"} {
    estimate_parasitics -global_routing
    set parasitics "estimated from global routes"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts [format "%-12s %s" database $database]
puts [format "%-12s slow corner (1.08 V, 125 C), propagated clock, 5%% derate, parasitics %s" timing $parasitics]
