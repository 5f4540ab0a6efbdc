source flow/wire_rc.tcl

# The fitted figures are the slow corner's and carry its 12% capacitance
# scale, so the fast corner takes them times 0.88/1.12.
set wire_rc_corners [list slow 1.0 fast [expr {0.88 / 1.12}]]

# layer, via and net-type figures of one corner, or of the only corner
# when none is named; signal nets may be given another figure
proc set_fitted_rc {corner scale {signal {}}} {
    global wire_rc_layers wire_rc_vias wire_rc_signal wire_rc_clock
    set option [expr {$corner eq "" ? {} : [list -corner $corner]}]
    if {![llength $signal]} {
        set signal $wire_rc_signal
    }
    foreach {layer resistance capacitance} $wire_rc_layers {
        set_layer_rc {*}$option -layer $layer -resistance $resistance \
            -capacitance [expr {$capacitance * $scale}]
    }
    foreach {via resistance} $wire_rc_vias {
        set_layer_rc {*}$option -via $via -resistance $resistance
    }
    foreach {kind figure} [list -signal $signal -clock $wire_rc_clock] {
        lassign $figure resistance capacitance
        set_wire_rc {*}$option $kind -resistance $resistance \
            -capacitance [expr {$capacitance * $scale}]
    }
}

proc set_corner_rc {{signal {}}} {
    global wire_rc_corners
    foreach {corner scale} $wire_rc_corners {
        set_fitted_rc $corner $scale $signal
    }
}

# estimated wire capacitance against length
# Only two-pin nets are compared, since their estimate is one straight
# run between the pins' centres.
# at the first corner defined, the slow one
proc estimated_wire_cap {net} {
    set capacitance [[get_nets [$net getName]] wire_capacitance [sta::cmd_scene] max]
    if {![string is double -strict $capacitance]} {
        error "no wire capacitance for [$net getName]"
    }
    return $capacitance
}

proc pin_distance {net} {
    set iterms [$net getITerms]
    if {[llength $iterms] != 2 || [llength [$net getBTerms]]} {
        error "[$net getName] is not a two-pin net"
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [[lindex $iterms 0] getAvgXY] found x0 y0
    lassign [[lindex $iterms 1] getAvgXY] found x1 y1
    return [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
}

# estimated wire resistance of a two-pin net, from its wire delay at the
# slow corner taken as Elmore's R (C/2 + Cpin)
proc estimated_wire_res {net} {
    foreach iterm [$net getITerms] {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {[$iterm isOutputSignal]} {
            set driver $pin
        } else {
            set load $pin
        }
    }
    set delay [expr {[get_property $load arrival_max_rise] - [get_property $driver arrival_max_rise]}]
    set lib_pin [lindex [get_lib_pins [get_property [get_cells -of_objects $load] ref_name]/[get_property $load lib_pin_name]] 0]
    set load_cap [expr {[get_property $lib_pin capacitance] * 1e-12}]
    return [expr {$delay * 1e-9 / ([estimated_wire_cap $net] / 2 + $load_cap)}]
}

# Capacitance must be within 2% of the fitted clock figure. Resistance is
# read back from the wire delay, which the delay calculator's reduced model
# gives about 3% low, so it must be within 10%, and only on nets over
# 200 um, where the wire delay is large enough to read.
proc check_clock_estimate {nets} {
    global wire_rc_clock
    lassign $wire_rc_clock resistance capacitance
    set faults 0
    foreach net $nets {
        set length [pin_distance $net]
        set estimated [estimated_wire_cap $net]
        set expected [expr {$length * $capacitance * 1e-12}]
        set error [expr {$estimated / $expected - 1}]
        puts [format "clock estimate: %s, %.1f um, %.2f fF estimated, %.2f fF at the fitted clock figure, %+.1f%%" \
            [$net getName] $length [expr {$estimated * 1e15}] [expr {$expected * 1e15}] [expr {100 * $error}]]
        if {abs($error) > 0.02} {
            incr faults
        }
        if {$length < 200} continue
        set estimated [estimated_wire_res $net]
        set expected [expr {$length * $resistance * 1e3}]
        set error [expr {$estimated / $expected - 1}]
        puts [format "clock estimate: %s, %.1f um, %.1f ohm estimated, %.1f ohm at the fitted clock figure, %+.1f%%" \
            [$net getName] $length $estimated $expected [expr {100 * $error}]]
        if {abs($error) > 0.10} {
            incr faults
        }
    }
    if {$faults} {
        error "$faults clock estimates are not on the fitted clock figure"
    }
}

# the longest two-pin trunk net and the longest two-pin net into a register
# or SRAM clock pin
proc clock_estimate_nets {} {
    set block [ord::get_db_block]
    set trunk {}
    set trunk_length 0
    foreach inst [$block getInsts] {
        if {![regexp {^clock_(root|trunk_[0-9]+|centre)[0-9]+$} [$inst getName]]} continue
        set net [[$inst findITerm X] getNet]
        if {[llength [$net getITerms]] != 2} continue
        set length [pin_distance $net]
        if {$length > $trunk_length} {
            set trunk $net
            set trunk_length $length
        }
    }
    set leaf {}
    set leaf_length 0
    foreach pin [sta::all_registers -clock_pins] {
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} continue
        set length [pin_distance $net]
        if {$length > $leaf_length} {
            set leaf $net
            set leaf_length $length
        }
    }
    if {$trunk eq "" || $leaf eq ""} {
        error "no two-pin trunk or leaf net to check the clock estimate on"
    }
    return [list $trunk $leaf]
}
