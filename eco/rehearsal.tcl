# rehearsal of a metal-only change, timed in func
# The register of the group with the least setup slack whose own output has
# the most slack drives a spare inverter in the island nearest to it, and
# through it the spare xor of the island closest to 200 um from that one.
# The xor takes the spare flip-flop's output as its other input and drives
# the flip-flop's data input, and the flip-flop's clock gate is enabled
# from the island's tie. The flip-flop reaches only the xor and its scan
# chain, so the block's ports see no change.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc place_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc register_group {name} {
    set parts [split [string map {\\ ""} $name] .]
    join [lrange [lrange $parts 0 end-1] 0 1] .
}

# registers and their slack
set registers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] || ![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
    set data [get_property [get_pins -of_objects [get_cells $name] -filter "lib_pin_name == D"] slack_max]
    set output [get_property [get_pins -of_objects [get_cells $name] -filter "lib_pin_name == Q"] slack_max]
    lappend registers [list $name [register_group $name] $data $output]
}
set worst [lindex [lsort -real -index 2 $registers] 0]
set group [lindex $worst 1]
set members [lsearch -all -inline -exact -index 1 $registers $group]
lassign [lindex [lsort -real -decreasing -index 3 $members] 0] register group data output
puts [format "rehearsal: group %s, worst data slack %.3f ns at %s; register %s, output slack %.3f ns" \
    $group [lindex $worst 2] [lindex $worst 0] $register $output]

# islands
set islands {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_dff$} [$inst getName] -> number]} {
        dict set islands $number [place_of $inst]
    }
}
lassign [place_of [$block findInst $register]] x y
set near ""
foreach {number place} $islands {
    set distance [expr {hypot([lindex $place 0] - $x, [lindex $place 1] - $y)}]
    if {$near eq "" || $distance < $near_distance} {
        set near $number
        set near_distance $distance
    }
}
lassign [dict get $islands $near] near_x near_y
# islands whose spares a change before this one could not reach
if {![info exists skipped_islands]} {
    set skipped_islands {}
}
set far ""
foreach {number place} $islands {
    if {$number == $near || $number in $skipped_islands} continue
    set distance [expr {abs(hypot([lindex $place 0] - $near_x, [lindex $place 1] - $near_y) - 200)}]
    if {$far eq "" || $distance < $far_error} {
        set far $number
        set far_error $distance
    }
}
lassign [dict get $islands $far] far_x far_y
puts [format "rehearsal: island %d at %.1f um from the register, island %d at %.1f um from it" \
    $near $near_distance $far [expr {hypot($far_x - $near_x, $far_y - $near_y)}]]

# the change
set source_net [[[$block findInst $register] findITerm Q] getNet]
set flop_net [[[$block findInst spare_${far}_dff] findITerm Q] getNet]
reconnect spare_${near}_inv2_0 A [$source_net getName]
new_net rehearsal_inverted
reconnect spare_${near}_inv2_0 Y rehearsal_inverted
reconnect spare_${far}_xor2 A rehearsal_inverted
reconnect spare_${far}_xor2 B [$flop_net getName]
new_net rehearsal_next
reconnect spare_${far}_xor2 X rehearsal_next
reconnect spare_${far}_dff D rehearsal_next
reconnect spare_${far}_icg GATE spare_${far}_tiehi_0_net
