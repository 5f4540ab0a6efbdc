source flow/setup.tcl
source flow/summary.tcl
open_stage 3_2_place

set ::flow_scan_en_free 1
read_constraints constraints/tdu_func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_xy {pin} {
    global dbu
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc centroid {pins} {
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
        lassign [pin_xy $pin] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $pins]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc load_pins {net} {
    get_pins -of_objects $net -filter "direction == input"
}

# insert_buffer appends a number to the names that it is given
proc output_net {cell} {
    get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
}

# clock gates beside their registers
# The placer leaves many gates near their enable logic, up to 500 um from
# the registers they clock. Each gate is moved to the centre of its loads,
# so that its own tree starts there and the long wire is on the strong tree
# above it.
set gates [get_cells -filter "ref_name == sg13g2_slgcp_1"]
set gate_nets {}
foreach gate $gates {
    set net [get_nets -of_objects [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]]
    lappend gate_nets $net
    if {[string match spare_* [get_full_name $gate]]} continue
    lassign [centroid [load_pins $net]] x y
    set inst [sta::sta_to_db_inst $gate]
    set master [$inst getMaster]
    $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] \
        [expr {round($y * $dbu - [$master getHeight] / 2)}]
}
detailed_placement

# geometric clusters
# Pins are split at the median of the wider side of their box until every
# group holds at most size pins. A group whose box is still wider than span
# is cut at the middle of that side, so that a lone far pin leaves its
# neighbours rather than taking half of them along.
proc split_groups {pins size {span 1e9}} {
    set count [llength $pins]
    if {$count <= 1} {
        return [list $pins]
    }
    set placed {}
    foreach pin $pins {
        lappend placed [list {*}[pin_xy $pin] $pin]
    }
    set xs [lmap entry $placed {lindex $entry 0}]
    set ys [lmap entry $placed {lindex $entry 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$count <= $size && max($width, $height) <= $span} {
        return [list $pins]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set placed [lsort -real -index $axis $placed]
    set pins [lmap entry $placed {lindex $entry 2}]
    if {$count <= $size} {
        set middle [expr {([lindex $placed 0 $axis] + [lindex $placed end $axis]) / 2}]
        set first 0
        while {[lindex $placed $first $axis] <= $middle} {
            incr first
        }
    } else {
        set groups [expr {($count + $size - 1) / $size}]
        set first [expr {int(round(double($count) * ($groups / 2) / $groups))}]
    }
    return [concat [split_groups [lrange $pins 0 $first-1] $size $span] \
        [split_groups [lrange $pins $first end] $size $span]]
}

# leaf strength
# The load is the pins' own capacitance and a wire as long as the half
# perimeter of their box, at the fitted clock wire figure.
# Under 25 fF a buf_4 is used, whose delay there is close to that of a
# buf_8 on a full leaf.
proc leaf_cell {pins} {
    global pin_loads
    set load 0.0
    set xs {}
    set ys {}
    foreach pin $pins {
        set key [get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]
        if {![info exists pin_loads($key)]} {
            set pin_loads($key) [get_property [lindex [get_lib_pins $key] 0] capacitance]
        }
        set load [expr {$load + $pin_loads($key)}]
        lassign [pin_xy $pin] x y
        lappend xs $x
        lappend ys $y
    }
    set wire [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set load [expr {$load + [lindex $::wire_rc_clock 1] * $wire}]
    return [expr {$load < 0.025 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]
}

# Buffers and nets are numbered from one counter, so a net given the
# buffer's own name would later share it with another buffer. Each net takes
# the suffix _net for that reason.
proc drive {pins cell name {location {}}} {
    if {![llength $location]} {
        set location [centroid $pins]
    }
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
        -buffer_name $name -net_name ${name}_net]
    return [get_pins -of_objects $buffer -filter "direction == input"]
}

# trees below the clock gates
# Each gate drives one buffer beside it, because the gate is a weak cell.
# That buffer drives leaf buffers of at most eight registers within 200 um
# of each other, through one more level for gates of more than 64
# registers. A gate of one load (an SRAM) drives it directly.
set leaf_span 200.0
foreach net $gate_nets {
    set pins [load_pins $net]
    if {[llength $pins] < 2} continue
    set gate [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    set gate_loads([get_full_name $gate]) [llength $pins]
    set groups [split_groups $pins 8 $leaf_span]
    set cell [leaf_cell $pins]
    if {[llength $groups] > 1} {
        set pins [lmap group $groups {drive $group [leaf_cell $group] clock_gate_tree}]
        set cell sg13g2_buf_16
    }
    while {[llength $pins] > 8} {
        set pins [lmap group [split_groups $pins 8] {drive $group sg13g2_buf_16 clock_gate_tree}]
    }
    drive $pins $cell clock_gate_tree [pin_xy [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]]
}

# branches
# Gates of more than 32 registers hang on a branch, because they have two
# or three levels below them, and the other gates and the leaf buffers of
# free registers on a tap below a branch. A spare clock gate clocks one idle
# flip-flop and is grouped with the registers around it: on taps of their
# own, the gates of release-i's 57 islands took 12 taps more than
# release-g's 37, and the tap buffers 0.25 mW more. A tap spans at most twice a
# leaf, because taps in the sparse west half otherwise carry over 1 mm of
# wire. A branch is placed half way between its driver and the centre of
# its loads, so that loads on the driver's side are not reached through a
# detour. A branch below a spur is placed at the centre of its loads, since
# repeaters carry its input from the spur: halfway, one spur branch of
# release 1.1's first run drove four gates 750 um north across the west
# strip, and on the global routes its sinks arrived 0.38 ns later than on
# estimates. The input pins of the branches are returned, at most eight.
proc branches {pins driver_x driver_y {centred 0}} {
    global gate_loads leaf_span
    set large_gates {}
    set tap_loads {}
    set register_pins {}
    foreach pin $pins {
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[get_property $cell ref_name] ne "sg13g2_slgcp_1" || [string match spare_* $name]} {
            lappend register_pins $pin
        } elseif {[info exists gate_loads($name)] && $gate_loads($name) > 32} {
            lappend large_gates $pin
        } else {
            lappend tap_loads $pin
        }
    }
    foreach group [split_groups $register_pins 8 $leaf_span] {
        if {[llength $group]} {
            lappend tap_loads [drive $group [leaf_cell $group] clock_leaf]
        }
    }
    set branch_loads $large_gates
    foreach group [split_groups $tap_loads 8 [expr {2 * $leaf_span}]] {
        lappend branch_loads [drive $group sg13g2_buf_16 clock_tap]
    }
    set size [expr {([llength $branch_loads] + 7) / 8}]
    set inputs {}
    foreach group [split_groups $branch_loads $size] {
        lassign [centroid $group] x y
        if {!$centred} {
            set x [expr {($x + $driver_x) / 2}]
            set y [expr {($y + $driver_y) / 2}]
        }
        lappend inputs [drive $group sg13g2_buf_16 clock_branch [list $x $y]]
    }
    return $inputs
}

# trunk points
# The trunk runs from a buffer at the pin east along the south band and
# then north to the centre of the sinks, with a buffer every 800 um at
# most. A buf_16 is faster per micron over 800 um than over 400, because
# its own delay outweighs the wire's.
set sinks [load_pins [get_nets clk]]
lassign [centroid $sinks] centre_x centre_y
set root_x 26.0
set root_y 30.0
set east [expr {$centre_x - $root_x}]
set north [expr {$centre_y - $root_y}]
set stages [expr {int(ceil(($east + $north) / 800.0))}]
set points {}
for {set stage 0} {$stage <= $stages} {incr stage} {
    set along [expr {($east + $north) * $stage / $stages}]
    if {$along <= $east} {
        lappend points [list [expr {$root_x + $along}] $root_y $along]
    } else {
        lappend points [list $centre_x [expr {$root_y + $along - $east}] $along]
    }
}

# sinks by trunk point
# A sink goes to the centre unless the way to it from an earlier trunk
# point is shorter by more than 600 um. Sinks in the west half are then
# reached from the south band instead of through the centre and back.
set point_sinks [lrepeat [llength $points] {}]
foreach pin $sinks {
    lassign [pin_xy $pin] x y
    set best $stages
    set best_length 1e9
    for {set index 0} {$index <= $stages} {incr index} {
        lassign [lindex $points $index] point_x point_y along
        set length [expr {$along + abs($x - $point_x) + abs($y - $point_y)}]
        if {$index == $stages} {
            set centre_length $length
        }
        if {$length < $best_length} {
            set best $index
            set best_length $length
        }
    }
    if {$best_length > $centre_length - 600} {
        set best $stages
    }
    lset point_sinks $best [concat [lindex $point_sinks $best] [list $pin]]
}

# repeaters every 800 um from a pin towards a point
proc repeat {pin x y} {
    lassign [pin_xy $pin] pin_x pin_y
    set segments [expr {int(ceil((abs($x - $pin_x) + abs($y - $pin_y)) / 800.0))}]
    for {set step 1} {$step < $segments} {incr step} {
        set fraction [expr {double($step) / $segments}]
        set pin [drive [list $pin] sg13g2_buf_16 clock_repeater \
            [list [expr {$pin_x + ($x - $pin_x) * $fraction}] [expr {$pin_y + ($y - $pin_y) * $fraction}]]]
    }
    return $pin
}

# trunk
# The trunk is built from the centre back to the pin, so that every buffer
# takes its loads from the one clk net. An earlier point drives its own
# branches through a spur buffer beside it and repeaters, so that the trunk
# buffer there has one load more.
set next {}
set trunk_nets {}
for {set stage $stages} {$stage >= 0} {incr stage -1} {
    lassign [lindex $points $stage] x y
    set pins [lindex $point_sinks $stage]
    set loads $next
    if {$stage == $stages} {
        set loads [branches $pins $x $y]
        set name clock_centre
    } else {
        if {[llength $pins]} {
            set spur_loads {}
            foreach pin [branches $pins $x $y 1] {
                lappend spur_loads [repeat $pin $x $y]
            }
            lappend loads [drive $spur_loads sg13g2_buf_16 clock_spur_$stage [list $x $y]]
        }
        set name [expr {$stage == 0 ? "clock_root" : "clock_trunk_$stage"}]
    }
    puts [format "%s: (%.0f, %.0f), %d sinks" $name $x $y [llength $pins]]
    set next [list [drive $loads sg13g2_buf_16 $name [list $x $y]]]
    set trunk_nets [linsert $trunk_nets 0 [output_net [get_cells -of_objects $next]]]
}
set root [get_cells -of_objects $next]
detailed_placement

# balance
# The trees are not balanced, gated branches against free ones, deep gates
# against shallow ones, nor the spurs against the centre. Every branch that
# ends early is given a chain of buffers, at the highest net where its whole
# subtree is early. Sinks on one net share a chain, while a buffer or gate
# gets a chain of its own beside it. The target is 0.15 ns below the latest
# sink of the first pass and stays fixed over the passes, because chains
# that aim at the latest sink overshoot it and raise the insertion delay.
# Each buffer of a chain is inserted next to the sinks, so the last one
# drives them and is sized as a leaf.
# The tree's nets are typed as signals here, so the balancing passes give
# signal nets the clock wire figure too, and the signal figure comes back
# before repair.
set_propagated_clock [all_clocks]
set_corner_rc $wire_rc_clock
set stage_delay 0.13
proc sink_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

# A spare flip-flop is idle in func and sits one clock gate below the
# registers of its leaf; counted, it would set its leaf and the target late.
proc branch_latest {pin} {
    global latest_below
    set cell [get_cells -of_objects $pin]
    if {[string match spare_*_dff [get_full_name $cell]]} {
        return -1e9
    }
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength $outputs] != 1 || ![regexp {^sg13g2_(buf|slgcp)} [get_property $cell ref_name]]} {
        return [sink_arrival $pin]
    }
    set net [get_nets -quiet -of_objects $outputs]
    if {$net eq ""} {
        return -1e9
    }
    set latest -1e9
    foreach load [load_pins $net] {
        set latest [expr {max($latest, [branch_latest $load])}]
    }
    set latest_below([get_full_name $pin]) $latest
    return $latest
}

for {set pass 1} {$pass <= 4} {incr pass} {
    estimate_parasitics -placement
    array unset latest_below
    set reached [branch_latest [get_pins [get_full_name $root]/A]]
    if {$pass == 1} {
        set target [expr {$reached - 0.15}]
    }
    set inserted 0
    set pending [list [get_nets [lindex $trunk_nets 0]]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set groups [dict create]
        foreach load [load_pins $net] {
            set name [get_full_name $load]
            if {[info exists latest_below($name)]} {
                set latest $latest_below($name)
            } else {
                set latest [sink_arrival $load]
            }
            if {$latest < -1e8} continue
            set stages [expr {int(($target - $latest) / $stage_delay)}]
            if {$stages > 0 && [info exists latest_below($name)]} {
                dict lappend groups $name $stages $load
            } elseif {$stages > 0} {
                dict lappend groups $stages $stages $load
            } elseif {[info exists latest_below($name)]} {
                set cell [get_cells -of_objects $load]
                lappend pending [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            }
        }
        dict for {key group} $groups {
            set stages [lindex $group 0]
            set pins [lsort -unique [lmap {count pin} $group {set pin}]]
            set location [centroid $pins]
            puts [format "chain: pass %d, %d buffers ahead of %s (%s) and %d more, from net %s" $pass $stages \
                [get_full_name [lindex $pins 0]] [get_property [get_cells -of_objects [lindex $pins 0]] ref_name] \
                [expr {[llength $pins] - 1}] [get_full_name $net]]
            for {set stage 1} {$stage <= $stages} {incr stage} {
                set cell [expr {$stage == $stages ? [leaf_cell $pins] : "sg13g2_buf_4"}]
                insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
                    -buffer_name clock_delay -net_name clock_delay_net
                incr inserted
            }
        }
    }
    puts [format "balance pass %d: latest %.3f ns, %d chain buffers" $pass $reached $inserted]
    if {$inserted == 0} break
}
detailed_placement
estimate_parasitics -placement
check_clock_estimate [clock_estimate_nets]
report_clock_skew
write_db $build/4_1_tree.odb
set_corner_rc

# constraints with the built tree
# The port budgets follow the mean clock arrival, so the SDC is read again.
set ::clock_tree_built 1
read_constraints constraints/tdu_func.sdc
estimate_parasitics -placement
stage_summary "tree built"

# setup, then hold at both corners
# The SRAM inputs need more hold at the slow corner than at the fast one,
# and repair_timing covers both corners loaded here.
repair_timing -setup -skip_last_gasp
estimate_parasitics -placement
stage_summary "setup repaired"
repair_timing -hold -hold_margin 0.1
estimate_parasitics -placement
stage_summary "hold repaired"
repair_timing -setup -skip_last_gasp -sequence "sizeup,swap"
detailed_placement
optimize_mirroring
estimate_parasitics -placement
stage_summary "placed again"

check_placement -verbose
global_connect
check_supplies
check_constrained

# trunk rule
# The global-route stage keeps the nets with this rule on Metal4 to
# TopMetal1. Every cell on them is fixed, because a later session routes a
# net again when legalisation moves one of its cells, and then on Metal2 and
# Metal3: in release 1.1's first run the centre net lost its layers when
# repair moved two branch buffers by 10 um.
create_ndr -name clock_trunk_ndr -width {Metal4 *2 Metal5 *2 TopMetal1 *2} -spacing {Metal4 *2 Metal5 *2 TopMetal1 *2}
foreach name $trunk_nets {
    assign_ndr -ndr clock_trunk_ndr -net $name
    foreach iterm [[sta::sta_to_db_net [get_nets $name]] getITerms] {
        [$iterm getInst] setPlacementStatus FIRM
    }
}

write_db $build/4_cts.odb
