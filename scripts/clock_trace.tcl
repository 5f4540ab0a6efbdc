set check_name clock_trace
source scripts/slow_corner.tcl

# clock figure on estimates
# The tree stage balances with the clock wire figure on every net, since
# the tree's nets are typed as signals there, so estimates do the same.
if {$parasitics eq "estimated from placement"} {
    set_fitted_rc {} 1.0 $wire_rc_clock
    estimate_parasitics -placement
    puts [format "%-12s fitted clock wire figure on every net" estimates]
}

if {![info exists ::env(TRACE_OUT)] || $::env(TRACE_OUT) eq ""} {
    check_failed $check_name "TRACE_OUT names no file"
}
set trace_out $::env(TRACE_OUT)
file mkdir [file dirname $trace_out]

# A pin's arrival property crashes OpenROAD on a database read with SPEF
# until some report has built the timing graph, so the skew is reported first.
report_clock_skew -digits 3

proc arrival {pin edge} {
    get_property $pin arrival_max_$edge
}

# walk down from the port
# The port counts as time zero, so the first wire also holds the delay of
# the driving cell set on clk.
set channel [open $trace_out w]
puts $channel "sink,master,arrival,traced,cell_delay,wire_delay,depth,trunk_point,spur,branch,branch_input,gate,chain_buffers,chain_delay,sink_slew,path"
set pending [list [list [get_nets clk] rise 0.0 0.0 0.0 0 - - - - - 0 0.0 {}]]
set sinks 0
set others 0
while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net edge start cells wires depth trunk spur branch branch_input gate chain chain_delay path
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set name [get_full_name $cell]
        set master [get_property $cell ref_name]
        set reached [arrival $load $edge]
        set wire [expr {$reached - $start}]
        set load_path [concat $path [list [get_full_name $net]:[format %.4f $wire]]]
        set load_wires [expr {$wires + $wire}]

        if {![regexp {^sg13g2_(buf|inv|dlygate|slgcp)} $master]} {
            if {[get_property $load lib_pin_name] ni {CLK A_CLK}} {
                incr others
                continue
            }
            set slew [get_property $load slew_max_$edge]
            puts $channel [join [list [get_full_name $load] $master \
                [format %.4f [arrival $load rise]] [format %.4f $reached] \
                [format %.4f $cells] [format %.4f $load_wires] $depth $trunk $spur $branch \
                $branch_input $gate $chain [format %.4f $chain_delay] [format %.4f $slew] \
                [join $load_path " "]] ,]
            incr sinks
            continue
        }

        set output [get_pins -of_objects $cell -filter "direction == output"]
        set out_net [get_nets -quiet -of_objects $output]
        if {$out_net eq ""} continue
        set out_edge $edge
        if {[string match sg13g2_inv* $master]} {
            set out_edge [expr {$edge eq "rise" ? "fall" : "rise"}]
        }
        set left [arrival $output $out_edge]
        set delay [expr {$left - $reached}]

        set next_trunk $trunk
        set next_spur $spur
        set next_branch $branch
        set next_input $branch_input
        set next_gate $gate
        set next_chain $chain
        set next_chain_delay $chain_delay
        if {[regexp {^clock_(root|trunk_|centre)} $name]} {
            set next_trunk $name
        } elseif {[string match clock_spur_* $name]} {
            set next_spur $name
        } elseif {[string match clock_branch* $name]} {
            set next_branch $name
            set next_input [format %.4f $reached]
        } elseif {[string match clock_delay* $name]} {
            incr next_chain
            set next_chain_delay [expr {$chain_delay + $wire + $delay}]
        } elseif {$master eq "sg13g2_slgcp_1"} {
            set next_gate $name
        }
        lappend pending [list $out_net $out_edge $left [expr {$cells + $delay}] $load_wires \
            [expr {$depth + 1}] $next_trunk $next_spur $next_branch $next_input $next_gate \
            $next_chain $next_chain_delay [concat $load_path [list $name:[format %.4f $delay]]]]
    }
}
close $channel
puts [format "%-12s %d sinks written to %s, %d other loads left out" trace $sinks $trace_out $others]

# clock paths of the earliest and the latest sink
set earliest 1e9
set latest -1e9
foreach pin [concat [sta::all_registers -clock_pins] \
                 [get_pins -of_objects [get_cells -filter "ref_name == $sram"] -filter "lib_pin_name == A_CLK"]] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match *gcp* $master]} continue
    set value [arrival $pin rise]
    if {$value < $earliest} {
        set earliest $value
        set earliest_pin $pin
    }
    if {$value > $latest} {
        set latest $value
        set latest_pin $pin
    }
}

# sinks named in TRACE_SINKS
set reported [list earliest $earliest_pin latest $latest_pin]
if {[info exists ::env(TRACE_SINKS)]} {
    foreach name $::env(TRACE_SINKS) {
        lappend reported named [get_pins $name]
    }
}
foreach {label pin} $reported {
    puts [format "%-12s %.3f ns at %s" $label [arrival $pin rise] [get_full_name $pin]]
    report_checks -path_delay max -from [get_cells -of_objects $pin] -format full_clock_expanded \
        -fields {slew cap fanout input_pins}
}

# inner clock nets, with their layers once routed
set routed [expr {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""}]
foreach pattern {clock_root* clock_trunk_* clock_centre* clock_spur_* clock_repeater* clock_branch*} {
    foreach cell [get_cells -quiet $pattern] {
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        report_net -digits 4 [get_full_name $net]
        if {$routed} {
            report_wire_length -net [get_full_name $net] -detailed_route -verbose
        }
    }
}
