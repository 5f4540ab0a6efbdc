# CHECK_DB, CORRELATION_OUT, and CHECK_SPEF for a routed database; without
# CHECK_SPEF the database's global routes are timed instead. WIRE_RC names
# the fitted wire figures (default flow/wire_rc.tcl).
set_thread_count 4
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_1024x64_c2_bm_bist

proc fail {reason} {
    puts "FAIL wire_correlation: $reason"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set database [setting CHECK_DB]
set spef [setting CHECK_SPEF]
set out [setting CORRELATION_OUT]
set wire_rc [setting WIRE_RC flow/wire_rc.tcl]
if {$out eq ""} {
    fail "CORRELATION_OUT names no folder"
}
foreach path [list $database $spef] {
    if {$path ne "" && ![file exists $path]} {
        fail "no file at $path"
    }
}
if {$database eq ""} {
    fail "CHECK_DB names no database"
}
file mkdir $out

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
read_db $database
set ::clock_tree_built 1
set ::flow_scan_en_free 1
read_sdc constraints/tdu_func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The flow scales the platform's capacitance by 1.12 at the slow corner.
# Via lines carry no capacitance and are taken as they are.
proc platform_figures {} {
    global platform
    set channel [open $platform/setRC.tcl]
    set lines [split [read $channel] "\n"]
    close $channel
    set figures {}
    foreach line $lines {
        if {[regexp {^set_(layer|wire)_rc (-layer \S+|-signal|-clock) -resistance (\S+) -capacitance (\S+)$} \
                 $line -> kind target resistance capacitance]} {
            set capacitance [expr {$capacitance * 1.12}]
            set_${kind}_rc {*}$target -resistance $resistance -capacitance $capacitance
            if {$kind eq "wire"} {
                dict set figures [string range $target 1 end] [list $resistance $capacitance]
            }
        } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)$} $line -> via resistance]} {
            set_layer_rc -via $via -resistance $resistance
        } elseif {[string trim $line] ne "" && ![string match "#*" [string trim $line]]} {
            fail "unexpected line in $platform/setRC.tcl: $line"
        }
    }
    if {[dict size $figures] != 2} {
        fail "$platform/setRC.tcl has no signal and clock wire figures"
    }
    return $figures
}

proc positive {value} {
    expr {[string is double -strict $value] && $value > 0}
}

proc layer_type {name} {
    set layer [[ord::get_db_tech] findLayer $name]
    expr {$layer eq "NULL" ? "" : [$layer getType]}
}

# fitted figures, checked before any timing is run
proc read_fitted {path} {
    namespace eval ::fitted {}
    if {[catch {namespace eval ::fitted [list source $path]} result]} {
        fail "$path: $result"
    }
    foreach name {wire_rc_source wire_rc_layers wire_rc_vias wire_rc_signal wire_rc_clock} {
        if {![info exists ::fitted::$name]} {
            fail "$path does not set $name"
        }
    }
    set layers $::fitted::wire_rc_layers
    set vias $::fitted::wire_rc_vias
    if {[llength $layers] == 0 || [llength $layers] % 3 || [llength $vias] == 0 || [llength $vias] % 2} {
        fail "$path: wire_rc_layers must hold layer, r, c and wire_rc_vias via, r"
    }
    foreach {layer resistance capacitance} $layers {
        if {[layer_type $layer] ne "ROUTING" || ![positive $resistance] || ![positive $capacitance]} {
            fail "$path: bad layer entry $layer $resistance $capacitance"
        }
    }
    foreach {via resistance} $vias {
        if {[layer_type $via] ne "CUT" || ![positive $resistance]} {
            fail "$path: bad via entry $via $resistance"
        }
    }
    foreach kind {signal clock} {
        set pair [set ::fitted::wire_rc_$kind]
        if {[llength $pair] != 2 || ![positive [lindex $pair 0]] || ![positive [lindex $pair 1]]} {
            fail "$path: wire_rc_$kind must be r and c, not '$pair'"
        }
    }
}

proc fitted_figures {} {
    foreach {layer resistance capacitance} $::fitted::wire_rc_layers {
        set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    }
    foreach {via resistance} $::fitted::wire_rc_vias {
        set_layer_rc -via $via -resistance $resistance
    }
    set figures {}
    foreach kind {signal clock} {
        set pair [set ::fitted::wire_rc_$kind]
        set_wire_rc -$kind -resistance [lindex $pair 0] -capacitance [lindex $pair 1]
        dict set figures $kind $pair
    }
    return $figures
}

proc write_figures {channel estimate figures} {
    dict for {kind pair} $figures {
        lassign $pair resistance capacitance
        puts $channel [format "%s,%s,%.6g,%.6g" $estimate $kind $resistance $capacitance]
    }
}

# worst path to every endpoint
proc write_endpoints {path} {
    set channel [open $path w]
    puts $channel "endpoint,check,slack"
    set count 0
    foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {![string is double -strict $slack]} {
            fail "endpoint [get_full_name [get_property $end endpoint]] has slack '$slack'"
        }
        puts $channel "[get_full_name [get_property $end endpoint]],[$end check_role],$slack"
        incr count
    }
    close $channel
    if {$count == 0} {
        fail "no timed endpoint"
    }
    puts [format "%-12s %d endpoints written to %s" endpoints $count $path]
}

set fitted [file exists $wire_rc]
if {$fitted} {
    read_fitted $wire_rc
}

# global routes of the repair database
if {$spef eq ""} {
    platform_figures
    set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
    if {![grt::have_routes]} {
        fail "$database has no global routes"
    }
    estimate_parasitics -global_routing
    report_worst_slack -max -digits 3
    write_endpoints $out/endpoints_global.csv
    if {$fitted} {
        fitted_figures
        estimate_parasitics -global_routing
        report_worst_slack -max -digits 3
        write_endpoints $out/endpoints_global_fitted.csv
    }
    exit 0
}

read_spef $spef
report_worst_slack -max -digits 3
write_endpoints $out/endpoints_routed.csv

# clock nets
# The tree's nets may be typed SIGNAL, so the clock network is followed
# from the clk port through every cell whose output carries the clock.
proc net_of {pin} {
    if {[$pin is_top_level_port]} {
        set net [[$pin term] net]
        return [expr {$net eq "NULL" ? "" : $net}]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} {
        return ""
    }
    return $net
}

proc select {net driver class} {
    global nets
    set name [get_full_name $net]
    if {[dict exists $nets $name]} {
        return 0
    }
    dict set nets $name [list $class $net $driver]
    return 1
}

set nets {}
set clock_port [sta::find_pin clk]
set clock_net [net_of $clock_port]
select $clock_net $clock_port clock
set pending [list $clock_net]
set sinks 0
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        if {[get_property $load is_register_clock]} {
            incr sinks
        }
        foreach output [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
            if {![sta::is_clock $output]} continue
            set next [net_of $output]
            if {$next ne "" && [select $next $output clock]} {
                lappend pending $next
            }
        }
    }
}
set clock_count [dict size $nets]
if {$sinks == 0} {
    fail "the clock network from clk reaches no register clock pin"
}
puts [format "%-12s %d clock nets, %d register clock pins" clock $clock_count $sinks]

# data nets of the worst setup paths
# Recovery paths are left out, although some have less slack than the
# 1000th setup path.
set ends {}
foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    if {[$end check_role] in {setup {output setup}}} {
        lappend ends [list [get_property $end slack] $end]
    }
}
if {[llength $ends] < 1000} {
    fail "only [llength $ends] timed setup paths"
}
set ends [lmap entry [lrange [lsort -real -index 0 $ends] 0 999] {lindex $entry 1}]
foreach end $ends {
    set start [get_full_name [get_property $end startpoint]]
    foreach pin [[$end path] pins] {
        set name [get_full_name $pin]
        if {[$pin is_driver]} {
            set net [net_of $pin]
            if {$net ne ""} {
                select $net $pin data
            }
        }
        if {$name eq $start} break
    }
}
puts [format "%-12s %d nets on the worst 1000 setup paths, worst slack %.3f ns, 1000th %.3f ns" data \
    [expr {[dict size $nets] - $clock_count}] [get_property [lindex $ends 0] slack] \
    [get_property [lindex $ends end] slack]]

# capacitance and worst wire delay
proc wire_capacitance {name} {
    sta::with_output_to_variable text [list report_net -digits 8 $name]
    set found [regexp -all -line {^ Wire capacitance: (\d+\.\d+)(?:-(\d+\.\d+))?$} $text]
    if {$found != 1 || ![regexp -line {^ Wire capacitance: (\d+\.\d+)(?:-(\d+\.\d+))?$} $text -> low high]} {
        fail "no single wire capacitance in report_net of $name: [string range $text 0 300]"
    }
    if {$high eq ""} {
        return $low
    }
    return [expr {max($low, $high)}]
}

proc wire_delay {driver} {
    set worst ""
    foreach edge [get_timing_edges -from $driver] {
        set delay [get_property $edge delay_max_rise]
        if {![string is double -strict $delay]} {
            fail "wire delay from [get_full_name $driver] is '$delay'"
        }
        if {$worst eq "" || $delay > $worst} {
            set worst $delay
        }
    }
    return $worst
}

proc measure {label {timed 1}} {
    global nets measured
    dict for {name entry} $nets {
        set delay [wire_delay [lindex $entry 2]]
        if {$delay eq ""} {
            fail "$name has no timing edge from its driver to a load"
        }
        dict lappend measured $name [wire_capacitance $name] $delay
    }
    set line [format "%-12s %d nets measured" $label [dict size $nets]]
    if {$timed} {
        append line [format ", worst slack %.3f ns" [sta::worst_slack -max]]
    }
    puts $line
}

set measured {}
measure extracted

set channel [open $out/figures.csv w]
puts $channel "estimate,kind,resistance,capacitance"
write_figures $channel platform [platform_figures]
estimate_parasitics -placement
measure platform

if {$fitted} {
    write_figures $channel fitted [fitted_figures]
    estimate_parasitics -placement
    measure fitted
    puts [format "%-12s %s (%s)" fitted $wire_rc $::fitted::wire_rc_source]
} else {
    foreach name [dict keys $nets] {
        dict lappend measured $name "" ""
    }
    puts [format "%-12s no file at %s, left out" fitted $wire_rc]
}
close $channel

# Steiner length
# One capacitance for both kinds turns each estimated wire capacitance into
# the net's length, against which the figure that a net was given shows.
set_wire_rc -signal -resistance 1e-3 -capacitance 1e-3
set_wire_rc -clock -resistance 1e-3 -capacitance 1e-3
estimate_parasitics -placement
measure length 0

set channel [open $out/nets.csv w]
puts $channel "net,class,type,leaf,loads,extracted_cap,extracted_delay,platform_cap,platform_delay,fitted_cap,fitted_delay,length"
dict for {name entry} $nets {
    lassign $entry class net
    if {[string first , $name] >= 0} {
        fail "net name $name holds a comma"
    }
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set leaf 0
    foreach load $loads {
        if {[get_property $load is_register_clock]} {
            set leaf 1
        }
    }
    set values [dict get $measured $name]
    set length [format %.3f [expr {[lindex $values 6] * 1000}]]
    puts $channel [join [list $name $class [[sta::sta_to_db_net $net] getSigType] $leaf [llength $loads] \
        {*}[lrange $values 0 5] $length] ,]
}
close $channel
puts [format "%-12s %d nets written to %s" nets [dict size $nets] $out/nets.csv]
