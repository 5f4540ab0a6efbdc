set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set flop_masters [dict values $scan_twin]

estimate_parasitics -placement

# worst setup slack over pins, 1e9 when none is timed
proc worst_slack {iterms} {
    set worst 1e9
    foreach iterm $iterms {
        set cell [get_cells [[$iterm getInst] getName]]
        set pin [get_pins -of_objects $cell -filter "lib_pin_name==[[$iterm getMTerm] getName]"]
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < 1e6} {
            set worst [expr {min($worst, $slack)}]
        }
    }
    return $worst
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc pin_place {iterm} {
    global dbu
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# k-means on pin places, seeded with equal slices along the longer side
proc cluster {places count} {
    set xs [lmap place $places {lindex $place 0}]
    set ys [lmap place $places {lindex $place 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set order [lsort -real -indices [lmap place $places {lindex $place $axis}]]
    set groups [lrepeat [llength $places] 0]
    set size [expr {double([llength $places]) / $count}]
    for {set rank 0} {$rank < [llength $order]} {incr rank} {
        lset groups [lindex $order $rank] [expr {min($count - 1, int($rank / $size))}]
    }

    for {set round 0} {$round < 20} {incr round} {
        set sums [lrepeat $count {0.0 0.0 0}]
        foreach place $places group $groups {
            lassign [lindex $sums $group] sx sy n
            lset sums $group [list [expr {$sx + [lindex $place 0]}] [expr {$sy + [lindex $place 1]}] [incr n]]
        }
        set centres {}
        foreach sum $sums {
            lassign $sum sx sy n
            if {$n} {
                lappend centres [list [expr {$sx / $n}] [expr {$sy / $n}]]
            }
        }
        set moved 0
        set index 0
        foreach place $places {
            set best 0
            set nearest 1e18
            for {set c 0} {$c < [llength $centres]} {incr c} {
                lassign [lindex $centres $c] cx cy
                set distance [expr {($cx - [lindex $place 0]) ** 2 + ($cy - [lindex $place 1]) ** 2}]
                if {$distance < $nearest} {
                    set nearest $distance
                    set best $c
                }
            }
            if {[lindex $groups $index] != $best} {
                lset groups $index $best
                set moved 1
            }
            incr index
        }
        set count [llength $centres]
        if {!$moved} break
    }
    return $groups
}

# selection
# A register is taken for its fanout when it has 16 loads or more and less
# than 1.0 ns of slack on them. The slack is before any buffering, so it is
# pessimistic for every high-fanout net alike. The named settings and the
# stage-4 mean, which starts the worst placed path, are taken from 8 loads.
set fanout_minimum 16
set slack_margin 1.0
set named_minimum 8
set named {
    config_registers.s4_band_start* setting
    config_registers.s4_band_width* setting
    config_registers.s4_scale* setting
    config_registers.s4_mean_shift* setting
    config_registers.s4_deviation_shift* setting
    config_registers.s4_initial_deviation* setting
    config_registers.s4_learning* advance
    input_stage.s*_frame_start* advance
    labeler.s6_frame_start* advance
    background.lanes*.s4_mean* "worst path"
}

set synchronizer {}
set paths [open $build/instances.txt]
while {[gets $paths line] >= 0} {
    lassign $line module path
    if {$module eq "tdu_reset_sync"} {
        lappend synchronizer "$path.*"
    }
}
close $paths

set picked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $flop_masters} continue
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} continue
    set name [string map {\\ ""} [$inst getName]]
    set loads [lmap iterm [$net getITerms] {if {![$iterm isInputSignal]} continue; set iterm}]

    set reason ""
    foreach {pattern kind} $named {
        if {[string match $pattern $name] && [llength $loads] >= $named_minimum} {
            set reason $kind
        }
    }
    if {$reason eq "" && [llength $loads] >= $fanout_minimum} {
        set slack [worst_slack $loads]
        if {$slack < $slack_margin} {
            set reason [format "fanout, %.3f ns" $slack]
        }
    }
    if {$reason eq ""} continue

    set excluded ""
    foreach pattern $synchronizer {
        if {[string match $pattern $name]} {
            set excluded "reset synchronizer stage"
        }
    }
    if {[llength [$net getBTerms]]} {
        set excluded "drives an output port"
    }
    foreach iterm $loads {
        if {[string match *gcp* [[[$iterm getInst] getMaster] getName]]} {
            set excluded "drives a clock gate"
        }
        if {[[$iterm getMTerm] getName] in {CLK RESET_B A_CLK}} {
            set excluded "drives a clock or reset pin"
        }
    }
    if {$excluded ne ""} {
        puts "clone: $name left alone, $excluded"
        continue
    }
    puts [format "clone: %s picked, %d loads (%s)" $name [llength $loads] $reason]
    lappend picked $inst
}

# keep-outs
set keep_outs {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set core [$block getCoreArea]

proc overlaps {left bottom width height} {
    global keep_outs
    foreach box $keep_outs {
        lassign $box xl yl xh yh
        if {$left + $width > $xl && $left < $xh && $bottom + $height > $yl && $bottom < $yh} {
            return 1
        }
    }
    return 0
}

# nearest corner inside the core and clear of every keep-out, tried on the
# edges of the keep-outs
proc free_place {left bottom width height} {
    global keep_outs core
    if {![overlaps $left $bottom $width $height]} {
        return [list $left $bottom]
    }
    set xs [list $left]
    set ys [list $bottom]
    foreach box $keep_outs {
        lassign $box xl yl xh yh
        lappend xs [expr {$xl - $width}] $xh
        lappend ys [expr {$yl - $height}] $yh
    }
    set best {}
    set shortest 1e18
    foreach x $xs {
        set x [expr {max([$core xMin], min([$core xMax] - $width, $x))}]
        foreach y $ys {
            set y [expr {max([$core yMin], min([$core yMax] - $height, $y))}]
            set distance [expr {abs($x - $left) + abs($y - $bottom)}]
            if {$distance < $shortest && ![overlaps $x $y $width $height]} {
                set best [list $x $y]
                set shortest $distance
            }
        }
    }
    return $best
}

# clones
# Each clone copies every input of its original (D, clock gate output, reset,
# scan pins and supplies), so both always hold the same state. Loads in the
# original's own next-state logic, such as an enable mux, stay on the
# original so that it never reads a clone.
set rows {}
set clone_count 0
foreach inst $picked {
    set master [$inst getMaster]
    set q_net [[$inst findITerm Q] getNet]
    set loads [lmap iterm [$q_net getITerms] {if {![$iterm isInputSignal]} continue; set iterm}]
    set fanout_before [llength $loads]

    set feedback {}
    set nets [list [[$inst findITerm D] getNet]]
    for {set level 0} {$level < 3} {incr level} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set driver [$iterm getInst]
                if {![$iterm isOutputSignal] || [[$driver getMaster] getName] in $flop_masters} continue
                lappend feedback $driver
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set nets $next
    }

    set places [lmap iterm $loads {pin_place $iterm}]
    set count [expr {min(4, max(2, int(ceil($fanout_before / 32.0))))}]
    set groups [cluster $places $count]

    # group nearest the original stays with it
    set box [$inst getBBox]
    set home_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set home_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set members {}
    foreach iterm $loads place $places group $groups {
        dict lappend members $group [list $iterm $place]
    }
    set home ""
    set nearest 1e18
    dict for {group entries} $members {
        set cx [mean [lmap entry $entries {lindex $entry 1 0}]]
        set cy [mean [lmap entry $entries {lindex $entry 1 1}]]
        set distance [expr {hypot($cx - $home_x, $cy - $home_y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set home $group
        }
    }

    set kept {}
    set moving {}
    dict for {group entries} $members {
        set pins {}
        foreach entry $entries {
            set iterm [lindex $entry 0]
            if {$group eq $home || [$iterm getInst] in $feedback} {
                lappend kept $iterm
            } else {
                lappend pins $iterm
            }
        }
        if {[llength $pins]} {
            lappend moving $pins
        }
    }
    if {![llength $moving]} {
        puts "clone: [$inst getName] keeps every load, no clone"
        continue
    }

    set d_driver ""
    foreach iterm [[[$inst findITerm D] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set d_driver $iterm
        }
    }
    set kept_before [worst_slack $kept]
    set groups_out {}
    set number 0
    foreach pins $moving {
        incr number
        incr clone_count
        set slack_before [worst_slack $pins]

        # place at the centre of the clone's own pins, D driver included
        set sites [lmap iterm $pins {pin_place $iterm}]
        if {$d_driver ne ""} {
            lappend sites [pin_place $d_driver]
        }
        set x [mean [lmap site $sites {lindex $site 0}]]
        set y [mean [lmap site $sites {lindex $site 1}]]
        set width [$master getWidth]
        set height [$master getHeight]
        set left [expr {round($x * $dbu) - $width / 2}]
        set bottom [expr {round($y * $dbu) - $height / 2}]

        lassign [free_place $left $bottom $width $height] left bottom
        if {$left eq ""} {
            error "no free place for a clone of [$inst getName] near $x $y"
        }

        set clone_name "[$inst getName]_clone$number"
        set clone [odb::dbInst_create $block $master $clone_name]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
        $clone setLocation $left $bottom
        $clone setPlacementStatus PLACED

        set clone_net [odb::dbNet_create $block "[$q_net getName]_clone$number"]
        [$clone findITerm Q] connect $clone_net
        foreach iterm $pins {
            $iterm disconnect
            $iterm connect $clone_net
        }
        lappend groups_out [list $clone $pins $slack_before]
    }

    lassign [pin_place [$inst findITerm Q]] x y
    lappend rows [list $inst $master $fanout_before $inst $kept $x $y $kept_before]
    foreach entry $groups_out {
        lassign $entry clone pins slack_before
        lassign [pin_place [$clone findITerm Q]] x y
        lappend rows [list $inst $master $fanout_before $clone $pins $x $y $slack_before]
    }
}
puts "clone: [llength $picked] registers picked, $clone_count clones added"

# record
estimate_parasitics -placement
proc slack_text {value} {
    if {$value >= 1e9} {
        return ""
    }
    return [format "%.3f" $value]
}
set csv [open $build/clones.csv w]
puts $csv "original,master,fanout_before,instance,fanout,x_um,y_um,slack_before_ns,slack_after_ns"
foreach row $rows {
    lassign $row inst master fanout_before driver pins x y slack_before
    set slack_after [worst_slack $pins]
    puts $csv [join [list [string map {\\ ""} [$inst getName]] [$master getName] $fanout_before \
                          [string map {\\ ""} [$driver getName]] [llength $pins] [format "%.1f" $x] [format "%.1f" $y] \
                          [slack_text $slack_before] [slack_text $slack_after]] ,]
    puts [format "clone: %-60s %4d loads  %8s -> %8s ns" [$driver getName] [llength $pins] [slack_text $slack_before] [slack_text $slack_after]]
}
close $csv
