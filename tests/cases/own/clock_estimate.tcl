# the tree stage's estimate check on a built tree, with the fitted clock
# figure (as the stage balances) or with the platform's figures
source flow/setup.tcl
read_db $::env(CHECK_DB)
design_settings
set ::flow_scan_en_free 1
set ::clock_tree_built 1
read_constraints constraints/tdu_func.sdc
set_propagated_clock [all_clocks]

if {[info exists ::env(WIRE_FIGURES)] && $::env(WIRE_FIGURES) eq "platform"} {
    source $platform/setRC.tcl
} else {
    set_corner_rc $wire_rc_clock
}
estimate_parasitics -placement
if {[catch {check_clock_estimate [clock_estimate_nets]} message]} {
    puts "FAIL clock_estimate: $message"
    exit 1
}
puts "PASS clock_estimate"
