set check_name capture_report

# Routed wire and extracted parasitics only, so a missing SPEF stops the
# report before the timer falls back on estimates.
if {![info exists ::env(CHECK_SPEF)] || $::env(CHECK_SPEF) eq ""} {
    puts "FAIL $check_name: no SPEF given (CHECK_SPEF)"
    exit 1
}
if {![file exists $::env(CHECK_SPEF)]} {
    puts "FAIL $check_name: no SPEF at $::env(CHECK_SPEF)"
    exit 1
}
source scripts/slow_corner.tcl

set out_dir build/checks/capture
if {[info exists ::env(CAPTURE_OUT)] && $::env(CAPTURE_OUT) ne ""} {
    set out_dir $::env(CAPTURE_OUT)
}
set limit ""
if {[info exists ::env(CAPTURE_LIMIT)] && $::env(CAPTURE_LIMIT) ne ""} {
    set limit $::env(CAPTURE_LIMIT)
    if {![string is double -strict $limit] || $limit <= 0} {
        check_failed $check_name "CAPTURE_LIMIT '$limit' is not a distance in um"
    }
}
file mkdir $out_dir

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# routed length
# Centre line from point to point of every path, as in wire_fit.tcl. A net
# without routing fails the report rather than counting as zero.
set decoder [odb::dbWireDecoder]
proc routed_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        check_failed $::check_name "[$net getName] has no routed wire"
    }
    set length 0
    set x ""
    $::decoder begin $wire
    while {[set op [$::decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            lassign [$::decoder getPoint] next_x next_y
            if {$x ne ""} {
                incr length [expr {abs($next_x - $x) + abs($next_y - $y)}]
            }
            set x $next_x
            set y $next_y
        } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                              $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set x ""
        }
    }
    return [expr {double($length) / $::dbu}]
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        check_failed $::check_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no pin shape"
    }
    list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}

proc sta_pin {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        check_failed $::check_name "the timer has no pin $name"
    }
    return $pin
}

proc slack_of {pin} {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        check_failed $::check_name "[get_full_name $pin] is not timed"
    }
    return $slack
}

# The stage after a flop is taken from its worst path, because the slack
# kept on the Q pin differs from the path's by the reconvergence credit.
proc next_stage_slack {flop} {
    set worst ""
    foreach path [find_timing_paths -from [get_cells [$flop getName]] -path_delay max -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq "" || abs($worst) > 1e6} {
        check_failed $::check_name "no timed path starts at [$flop getName]"
    }
    return $worst
}

# trace
# Loads are followed forward through buffers, inverters and delay cells
# until a flip-flop D pin, and antenna diodes are passed over. Each net
# remembers the pin that drives it, so the path back from the flop holds
# only the nets and cells on the way.
proc trace_capture {start} {
    set driver_of [dict create [$start getNet] $start]
    set pending [list [$start getNet]]
    set captures {}
    set others {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            set master [[$inst getMaster] getName]
            set pin [[$load getMTerm] getName]
            if {$master eq "sg13g2_antennanp"} {
                continue
            } elseif {[string match sg13g2_*df* $master] && $pin eq "D"} {
                lappend captures $load
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                set output [$inst findITerm [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]]
                set next [$output getNet]
                if {$next ne "NULL"} {
                    dict set driver_of $next $load
                    lappend pending $next
                }
            } else {
                lappend others "[$inst getName]/$pin"
            }
        }
    }
    if {[llength $captures] != 1} {
        check_failed $::check_name "[[$start getInst] getName]/[[$start getMTerm] getName] reaches [llength $captures] flip-flop D pins"
    }

    # entry pins from the SRAM pin to the flop, in order
    set capture [lindex $captures 0]
    set entries [list $capture]
    set net [$capture getNet]
    while {1} {
        set entry [dict get $driver_of $net]
        if {$entry eq $start} break
        set entries [linsert $entries 0 $entry]
        set net [$entry getNet]
    }
    list [linsert $entries 0 $start] $others
}

# bits
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram} continue
    if {![regexp {banks\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
        check_failed $check_name "SRAM [$inst getName] is not in a bank"
    }
    dict set banks $bank $inst
}
if {[dict size $banks] != 8} {
    check_failed $check_name "[dict size $banks] SRAMs in the database, 8 expected"
}

set rows [open $out_dir/capture.csv w]
puts $rows "bank,bit,flop,buffers,wire_um,distance_um,setup_slack_ns,next_stage_slack_ns"
set paths [open $out_dir/capture_paths.csv w]
puts $paths "bank,bit,step,instance,master,pin,x_um,y_um,net,net_wire_um"
set figures {buffers {} wire {} distance {} slack {} next {}}
set farthest {}
set extra_loads {}
foreach bank [lsort -integer [dict keys $banks]] {
    set memory [dict get $banks $bank]
    for {set bit 0} {$bit < 64} {incr bit} {
        set start [$memory findITerm "A_DOUT\[$bit\]"]
        if {$start eq "NULL" || [$start getNet] eq "NULL"} {
            check_failed $check_name "bank $bank A_DOUT\[$bit\] is not connected"
        }
        lassign [trace_capture $start] entries others
        foreach other $others {
            lappend extra_loads "bank $bank bit $bit: $other"
        }

        set wire 0.0
        set step 0
        foreach entry $entries {
            set inst [$entry getInst]
            set net [$entry getNet]
            set length [routed_length $net]
            lassign [pin_xy $entry] x y
            if {$entry ne $start} {
                set wire [expr {$wire + $length}]
            }
            puts $paths [join [list $bank $bit $step [string map {\\ ""} [$inst getName]] \
                [[$inst getMaster] getName] [[$entry getMTerm] getName] \
                [format %.2f $x] [format %.2f $y] [string map {\\ ""} [$net getName]] \
                [format %.2f $length]] ,]
            incr step
        }

        set capture [lindex $entries end]
        set flop [$capture getInst]
        lassign [pin_xy $start] x0 y0
        lassign [pin_xy $capture] x1 y1
        set distance [expr {hypot($x1 - $x0, $y1 - $y0)}]
        set buffers [expr {[llength $entries] - 2}]
        set slack [slack_of [sta_pin $capture]]
        set next [next_stage_slack $flop]

        set name [string map {\\ ""} [$flop getName]]
        puts $rows [join [list $bank $bit $name $buffers [format %.2f $wire] [format %.2f $distance] \
            [format %.3f $slack] [format %.3f $next]] ,]
        dict lappend figures buffers $buffers
        dict lappend figures wire $wire
        dict lappend figures distance $distance
        dict lappend figures slack $slack
        dict lappend figures next $next
        lappend farthest [list $distance $bank $bit $name]
    }
}
close $rows
close $paths

# summary
proc median {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    set middle [expr {$count / 2}]
    if {$count % 2} {
        return [lindex $sorted $middle]
    }
    expr {([lindex $sorted [expr {$middle - 1}]] + [lindex $sorted $middle]) / 2.0}
}
set threshold [expr {$limit eq "" ? 30.0 : $limit}]
set far 0
foreach distance [dict get $figures distance] {
    if {$distance > $threshold} {
        incr far
    }
}
set summary [open $out_dir/summary.txt w]
proc summary_line {channel line} {
    puts $line
    puts $channel $line
}
summary_line $summary [format "%-12s %d bits of %d SRAMs, %s" bits [llength [dict get $figures distance]] [dict size $banks] $out_dir/capture.csv]
foreach {key label unit format direction} {
    wire     "routed wire"          um %.2f max
    distance "pin to flop"          um %.2f max
    buffers  "buffers"              "" %.0f max
    slack    "setup slack at D"     ns %.3f min
    next     "next stage slack"     ns %.3f min
} {
    set values [dict get $figures $key]
    set worst [tcl::mathfunc::$direction {*}$values]
    summary_line $summary [string trimright [format "%-20s worst $format, median $format %s" $label $worst [median $values] $unit]]
}
summary_line $summary [format "%-20s %d flops farther than %.1f um from their pin" farther $far $threshold]
foreach item [lrange [lsort -real -decreasing -index 0 $farthest] 0 4] {
    lassign $item distance bank bit name
    summary_line $summary [format "%-20s bank %d bit %2d, %.2f um, %s" farthest $bank $bit $distance $name]
}
summary_line $summary [format "%-20s %d" "other loads" [llength $extra_loads]]
foreach load [lrange $extra_loads 0 9] {
    summary_line $summary "  $load"
}
close $summary

if {$limit ne "" && $far > 0} {
    check_failed $check_name [format "%d capture flops are farther than %.1f um from their SRAM pin" $far $limit]
}
if {$limit ne ""} {
    puts [format "PASS %s: every capture flop within %.1f um of its SRAM pin" $check_name $limit]
} else {
    puts "$check_name: written to $out_dir"
}
