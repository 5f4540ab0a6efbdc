set check_name clock_tree
set latency_limit 2.7
set skew_limit 0.6
source scripts/slow_corner.tcl

# clock network
# Nets are followed from the clk port through buffers, inverters and clock
# gates, and each net's sinks are counted.
set block [ord::get_db_block]
set pending [list [[$block findBTerm clk] getNet]]
set buffers 0
set gates 0
set widest 0
set widest_net ""
while {[llength $pending]} {
    set pending [lassign $pending net]
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
        if {[$iterm isOutputSignal]} continue
        incr loads
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            incr buffers
            set output [[$iterm getInst] findITerm [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]]
        } elseif {[regexp {gcp} $master]} {
            incr gates
            set output [[$iterm getInst] findITerm GCLK]
        } else {
            continue
        }
        if {[$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
        }
    }
    if {$loads > $widest} {
        set widest $loads
        set widest_net [$net getName]
    }
}
puts [format "%-12s %d buffers and inverters, %d clock gates, at most %d loads on one net (%s)" \
    network $buffers $gates $widest $widest_net]

# An ideal clock reaches thousands of sinks from one net, where a built tree
# gives each buffer at most eight.
if {$buffers == 0 || $widest > 64} {
    check_failed $check_name "no clock tree is built: $widest_net drives $widest loads ($buffers buffers)"
}

# sinks
# The spare flip-flops' clock gates are enabled by scan_en alone, which is
# held at 0 in func, so they have no clock here and are left out; sign-off
# times them in the shift mode.
set sinks {}
set spares 0
foreach pin [sta::all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match *gcp* $master] || $master eq $sram} continue
    if {[regexp {^spare_[0-9]+_dff$} [get_full_name $cell]]} {
        incr spares
        continue
    }
    lappend sinks $pin
}
set registers [llength $sinks]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $sram"] -filter "lib_pin_name == A_CLK"] {
    lappend sinks $pin
}
set memories [expr {[llength $sinks] - $registers}]

# insertion delay: the late arrival of the rising clock edge at each sink
set latest -1e9
set earliest 1e9
set unclocked 0
foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        incr unclocked
        continue
    }
    if {$arrival > $latest} {
        set latest $arrival
        set latest_pin [get_full_name $pin]
    }
    if {$arrival < $earliest} {
        set earliest $arrival
        set earliest_pin [get_full_name $pin]
    }
}
puts [format "%-12s %d register clock pins, %d SRAM A_CLK pins, %d without a clock arrival, %d spare flip-flops left out" \
    sinks $registers $memories $unclocked $spares]
if {$unclocked > 0 || $registers == 0 || $memories == 0} {
    check_failed $check_name "$unclocked sinks have no clock arrival, $registers registers, $memories SRAMs"
}
set skew [expr {$latest - $earliest}]
puts [format "%-12s %.3f ns at %s (limit %.1f)" "latest" $latest $latest_pin $latency_limit]
puts [format "%-12s %.3f ns at %s" "earliest" $earliest $earliest_pin]
puts [format "%-12s %.3f ns (limit %.1f)" skew $skew $skew_limit]

set problems {}
if {$latest > $latency_limit} {
    lappend problems [format "insertion delay %.3f ns over %.1f" $latest $latency_limit]
}
if {$skew > $skew_limit} {
    lappend problems [format "skew %.3f ns over %.1f" $skew $skew_limit]
}
if {[llength $problems]} {
    check_failed $check_name [join $problems ", "]
}
puts [format "PASS %s: insertion delay %.3f ns, skew %.3f ns" $check_name $latest $skew]
