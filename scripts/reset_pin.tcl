set check_name reset_pin
source scripts/slow_corner.tcl

# bound on the reset wire, from the SDC
set bound ""
set constraints [open $sdc]
foreach line [split [read $constraints] \n] {
    if {[regexp {^set_max_delay ([0-9.]+) .*-from \[get_ports rst_n\]} $line -> value]} {
        set bound $value
    }
}
close $constraints
if {$bound eq ""} {
    check_failed $check_name "$sdc has no set_max_delay from rst_n"
}

# synchronizer stages
set block [ord::get_db_block]
proc stage_pin {name pin} {
    global block check_name
    set found {}
    foreach inst [$block getInsts] {
        if {[string match "reset_sync.$name\$*" [string map {\\ ""} [$inst getName]]]
            && [[$inst getMaster] isSequential]} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != 1} {
        check_failed $check_name "[llength $found] instances of reset_sync.$name"
    }
    return [get_pins -of_objects [get_cells [lindex $found 0]] -filter "lib_pin_name == $pin"]
}

# The fall of rst_n reaches the assertion stage through the second stage's
# clear arc, which STA leaves out unless told otherwise.
set sta_preset_clear_arcs_enabled 1

set failed 0
foreach {edge name pin} {
    rise first RESET_B
    rise second RESET_B
    fall assertion_first D
} {
    set endpoint [stage_pin $name $pin]
    set paths [find_timing_paths -from [get_ports rst_n] -to $endpoint -path_delay max]
    if {[llength $paths] == 0} {
        check_failed $check_name "no timed path from rst_n to reset_sync.$name/$pin"
    }
    set slack [get_property [lindex $paths 0] slack]
    set needed [expr {$bound - $slack}]
    puts [format "%-12s rst_n %s to reset_sync.%s/%s needs %.3f ns before the edge, bound %.3f ns" \
        $edge $edge $name $pin $needed $bound]
    if {$needed > $bound} {
        incr failed
    }
}

if {$failed} {
    check_failed $check_name "$failed paths from rst_n need more than the bound of $bound ns"
}
puts "PASS $check_name: a change of rst_n that reaches the pin $bound ns before a rising edge of clk is taken at that edge"
