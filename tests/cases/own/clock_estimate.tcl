# the tree stage's estimate check on a built tree, with the fitted clock
# figure (as the stage balances), with the platform's figures, or with the
# platform's resistance alone
source flow/setup.tcl
read_db $::env(CHECK_DB)
design_settings
set ::flow_scan_en_free 1
set ::clock_tree_built 1
read_constraints constraints/tdu_func.sdc
set_propagated_clock [all_clocks]

# the platform's figures as release 1.0 used them, capacitance x1.12 at the
# slow corner and x0.88 at the fast one
if {[info exists ::env(WIRE_FIGURES)] && $::env(WIRE_FIGURES) eq "platform"} {
    set channel [open $platform/setRC.tcl]
    set lines [split [read $channel] "\n"]
    close $channel
    foreach {corner scale} {slow 1.12 fast 0.88} {
        foreach line $lines {
            if {[regexp {^set_(layer|wire)_rc (-layer \S+|-signal|-clock) -resistance (\S+) -capacitance (\S+)} \
                     $line -> kind target resistance capacitance]} {
                set_${kind}_rc -corner $corner {*}$target -resistance $resistance \
                    -capacitance [expr {$capacitance * $scale}]
            }
        }
    }
} elseif {[info exists ::env(WIRE_FIGURES)] && $::env(WIRE_FIGURES) eq "platform-resistance"} {
    # the platform's clock resistance with the fitted capacitance, which
    # only the resistance check can see
    set channel [open $platform/setRC.tcl]
    regexp -line {^set_wire_rc -clock -resistance (\S+)} [read $channel] -> resistance
    close $channel
    set_corner_rc [list $resistance [lindex $wire_rc_clock 1]]
} else {
    set_corner_rc $wire_rc_clock
}
estimate_parasitics -placement
if {[catch {check_clock_estimate [clock_estimate_nets]} message]} {
    puts "FAIL clock_estimate: $message"
    exit 1
}
puts "PASS clock_estimate"
