source flow/setup.tcl
source flow/summary.tcl
source flow/eco_opens.tcl
source flow/trunk_layers.tcl

set base $::env(METAL_BASE)
set change $::env(METAL_CHANGE)
read_db $base/6_final.odb
design_settings

set ::flow_scan_en_free 1
set ::clock_tree_built 1
read_constraints constraints/tdu_func.sdc

set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc read_extracted {stage} {
    global build threads
    set ::env(EXTRACT_STAGE) $stage
    exec openroad -no_init -threads $threads -exit flow/extract.tcl >@ stdout 2>@ stderr
    read_spef -corner slow $build/$stage.slow.spef
    read_spef -corner fast $build/$stage.fast.spef
}

# cells of the base
proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $places
}
set base_places [cell_places]

# change
# A change script only moves pins of existing instances between nets, with
# reconnect INST PIN NET, disconnect INST PIN and new_net NET. Every net
# that gains or loses a pin is routed again.
set ::changed_nets {}
set ::changed_pins {}
set ::reconnected {}
set ::change_mode apply

proc change_iterm {inst_name pin_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        error "change: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "change: $inst_name has no pin $pin_name"
    }
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
        error "change: $inst_name/$pin_name is a [$iterm getSigType] pin"
    }
    lappend ::changed_pins "$inst_name/$pin_name"
    if {$::change_mode eq "apply"} {
        $inst setDoNotTouch 0
        dict set ::reconnected $inst_name 1
    }
    return $iterm
}

# Tie nets of the spares are dont_touch, which refuses any pin moved on or
# off them, so the rule is lifted for the move only.
proc move_pin {iterm net} {
    set held {}
    foreach candidate [list [$iterm getNet] $net] {
        if {$candidate ne "NULL" && [$candidate isDoNotTouch]} {
            lappend held $candidate
        }
    }
    foreach held_net $held {
        $held_net setDoNotTouch 0
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    if {$net ne "NULL"} {
        $iterm connect $net
    }
    foreach held_net $held {
        $held_net setDoNotTouch 1
    }
}

proc disconnect {inst_name pin_name} {
    set iterm [change_iterm $inst_name $pin_name]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::changed_nets [$old getName] 1
    }
    if {$::change_mode ne "apply"} return
    move_pin $iterm NULL
    puts "change: $inst_name/$pin_name from [expr {$old eq "NULL" ? "nothing" : [$old getName]}] to nothing"
}

proc new_net {net_name} {
    set block [ord::get_db_block]
    if {[$block findNet $net_name] ne "NULL" || [$block findInst $net_name] ne "NULL"} {
        error "change: new net $net_name has the name of a net or an instance"
    }
    if {$::change_mode ne "apply"} {
        dict set ::changed_nets $net_name 1
        return
    }
    odb::dbNet_create $block $net_name
    dict set ::changed_nets $net_name 1
    puts "change: new net $net_name"
}

proc reconnect {inst_name pin_name net_name} {
    set block [ord::get_db_block]
    if {$::change_mode ne "apply"} {
        set old [[change_iterm $inst_name $pin_name] getNet]
        if {$old ne "NULL"} {
            dict set ::changed_nets [$old getName] 1
        }
        dict set ::changed_nets $net_name 1
        return
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "change: no net $net_name (new_net makes one)"
    }
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
        error "change: $net_name is a special or [$net getSigType] net"
    }
    set iterm [change_iterm $inst_name $pin_name]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::changed_nets [$old getName] 1
    }
    move_pin $iterm $net
    dict set ::changed_nets $net_name 1
    puts "change: $inst_name/$pin_name from [expr {$old eq "NULL" ? "nothing" : [$old getName]}] to $net_name"
}

# nearest spare instance of a master whose signal inputs are all tied or
# free, for a change script that needs a buffer, a delay or a diode
proc nearest_spare {master x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set best ""
    set best_distance 0
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master} continue
        if {[dict exists $::reconnected [$inst getName]]} continue
        set free 1
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ne "SIGNAL"} continue
            if {$net eq "NULL"} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
                set free 0
            }
        }
        if {!$free} continue
        lassign [$inst getLocation] inst_x inst_y
        set distance [expr {abs($inst_x / double($dbu) - $x) + abs($inst_y / double($dbu) - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [$inst getName]
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no free spare $master left"
    }
    return $best
}

# timing of the changed paths
# Worst setup slack at the slow corner and hold slack at the fast corner of
# the paths through each changed net and each reconnected pin.
proc changed_slacks {} {
    set slacks {}
    foreach name [dict keys $::changed_nets] {
        set net [get_nets -quiet $name]
        if {![llength $net] || ![llength [get_pins -quiet -of_objects $net]]} {
            dict set slacks "net $name" {- -}
            continue
        }
        dict set slacks "net $name" [path_slacks -through $net]
    }
    foreach name [lsort -unique $::changed_pins] {
        set pin [get_pins -quiet $name]
        if {![llength $pin] || ![llength [get_nets -quiet -of_objects $pin]]} {
            dict set slacks "pin $name" {- -}
            continue
        }
        dict set slacks "pin $name" [path_slacks -through $pin]
    }
    return $slacks
}
proc path_slacks {args} {
    set result {}
    foreach {delay scene} {max slow min fast} {
        set path [find_timing_paths {*}$args -path_delay $delay -scene $scene -group_path_count 1]
        if {[llength $path]} {
            lappend result [format %.3f [get_property [lindex $path 0] slack]]
        } else {
            lappend result -
        }
    }
    return $result
}

proc worst_slacks {} {
    list [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene fast]
}

# base
file mkdir $build
file delete $build/6_0_base.odb
file link -symbolic $build/6_0_base.odb [file normalize $base/6_final.odb]
read_extracted 6_0_base
stage_summary "base, extracted"
set worst_base [worst_slacks]
check_trunk_layers

# The change is read once without editing, for the timing of its paths on
# the base, and then applied.
set ::change_mode record
source $change
set ::slacks_base [changed_slacks]
set ::change_mode apply
set ::changed_nets {}
set ::changed_pins {}
source $change
if {![dict size $::changed_nets]} {
    error "$change changes no net"
}
set changed [lsort [dict keys $::changed_nets]]
puts "changed nets: [llength $changed] [join $changed {, }]"
puts "reconnected instances: [dict size $::reconnected]"

# Reconnecting must leave every cell as it was, fill included.
set moved {}
dict for {name place} [cell_places] {
    set expected [expr {[dict exists $base_places $name] ? [dict get $base_places $name] : ""}]
    if {$place ne $expected} {
        lappend moved $name
    }
}
if {[llength $moved] || [llength [$block getInsts]] != [dict size $base_places]} {
    error "the change added, moved or resized cells: [lrange $moved 0 9]"
}

# scratch route
# Every other net is held in the scratch session, and the new wires of the
# routed nets are encoded here step by step. A session read from the .odb
# crashes in the router once nets are made special, so the scratch starts
# from a DEF of this database.
proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc route_in_scratch {names label {jumpers 0}} {
    global build threads
    set block [ord::get_db_block]
    foreach name $names {
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        $net clearGuides
    }
    write_def $build/6_metal_$label.def
    set channel [open $build/6_metal_$label.nets w]
    puts $channel [join $names \n]
    close $channel
    set ::env(METAL_DEF) $build/6_metal_$label.def
    set ::env(METAL_NETS) $build/6_metal_$label.nets
    set ::env(METAL_WIRES) $build/6_metal_$label.wires
    set ::env(METAL_DRC) $build/6_metal_${label}_drc.rpt
    set ::env(METAL_JUMPERS) $jumpers
    puts "scratch route $label: [llength $names] nets, log in $build/6_metal_$label.log"
    if {[catch {exec openroad -no_init -threads $threads -exit flow/metal_route.tcl > $build/6_metal_$label.log 2>@1}]} {
        puts [exec tail -n 20 $build/6_metal_$label.log]
        error "scratch route $label failed"
    }
    puts [exec grep "^held:\\|^routed:" $build/6_metal_$label.log]
    set violations [regexp -all -line {^\s*violation type:} [read_file $build/6_metal_${label}_drc.rpt]]
    if {$violations} {
        error "scratch route $label left $violations routing violations, listed in 6_metal_${label}_drc.rpt"
    }
    splice_wires $build/6_metal_$label.wires $names
    file delete $build/6_metal_$label.def
}

proc splice_wires {path names} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set channel [open $path]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    set wanted [lsort $names]
    if {[lsort [lmap line $lines {lindex $line 0}]] ne $wanted} {
        error "$path does not hold exactly the routed nets"
    }
    foreach line $lines {
        set steps [lassign $line name]
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            error "net $name still has a wire"
        }
        if {![llength $steps]} {
            puts "splice: $name has no wire"
            continue
        }
        set encoder [odb::new_dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        set junctions {}
        set count [llength $steps]
        for {set index 0} {$index < $count} {incr index} {
            set step [lindex $steps $index]
            set values [lassign $step kind]
            set rule NULL
            set next [lindex $steps [expr {$index + 1}]]
            if {$kind in {path junction short virtual} && [lindex $next 0] eq "rule"} {
                lassign $next - rule_name layer_name
                set rule [[$block findNonDefaultRule $rule_name] getLayerRule [$tech findLayer $layer_name]]
                incr index
            }
            set rule_args [expr {$rule eq "NULL" ? {} : [list $rule]}]
            switch -- $kind {
                path {
                    lassign $values layer type
                    $encoder newPath [$tech findLayer $layer] $type {*}$rule_args
                }
                junction {
                    lassign $values junction layer type
                    $encoder newPath [dict get $junctions $junction] $type {*}$rule_args
                }
                short {
                    lassign $values junction layer type
                    $encoder newPathShort [dict get $junctions $junction] [$tech findLayer $layer] $type {*}$rule_args
                }
                virtual {
                    lassign $values junction layer type
                    $encoder newPathVirtualWire [dict get $junctions $junction] [$tech findLayer $layer] $type {*}$rule_args
                }
                point {
                    lassign $values id x y
                    dict set junctions $id [$encoder addPoint $x $y]
                }
                point_ext {
                    lassign $values id x y ext
                    dict set junctions $id [$encoder addPoint $x $y $ext 0]
                }
                via {
                    lassign $values id via_name
                    set via [$block findVia $via_name]
                    if {$via eq "NULL"} {
                        error "net $name: via $via_name is not in the database"
                    }
                    dict set junctions $id [$encoder addVia $via]
                }
                tech_via {
                    lassign $values id via_name
                    dict set junctions $id [$encoder addTechVia [$tech findVia $via_name]]
                }
                rect {
                    $encoder addRect {*}$values
                }
                iterm {
                    lassign $values inst_name pin_name
                    $encoder addITerm [[$block findInst $inst_name] findITerm $pin_name]
                }
                bterm {
                    $encoder addBTerm [$block findBTerm [lindex $values 0]]
                }
                default {
                    error "net $name: unknown wire step $kind"
                }
            }
        }
        $encoder end
        odb::delete_dbWireEncoder $encoder
    }
    puts "splice: [llength $lines] nets from [file tail $path]"
}

route_in_scratch $changed route

# antennas
# A changed net over the ratio is first routed again with layer jumpers
# from the global router, then given a spare diode next to its gate pins.
# A new diode would add a cell, so none is made.
proc antenna_nets {names} {
    global build
    set failing {}
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        if {[$net getWire] eq "NULL"} continue
        if {[check_antennas -net $name -report_file $build/6_metal_antennas.rpt] > 0} {
            lappend failing $name
        }
    }
    return $failing
}

set failing [antenna_nets $changed]
puts "antennas: [llength $failing] changed nets over the ratio [join $failing {, }]"
if {[llength $failing]} {
    route_in_scratch $failing jumpers 1
    set failing [antenna_nets $failing]
    puts "antennas after layer jumpers: [llength $failing] [join $failing {, }]"
}
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# The diode goes to the gate pin farthest from the driver, where the long
# wire ends.
if {[llength $failing]} {
    set before [dict keys $::changed_nets]
    foreach name $failing {
        set net [$block findNet $name]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "antennas: $name has no driving pin"
        }
        lassign [pin_centre $driver] driver_x driver_y
        set farthest -1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [pin_centre $iterm] x y
            set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            if {$distance > $farthest} {
                set farthest $distance
                set gate [list $x $y]
            }
        }
        set spare [nearest_spare sg13g2_antennanp {*}$gate]
        reconnect $spare A $name
        puts "antennas: $spare on $name at $gate"
    }
    set cut [lmap name [dict keys $::changed_nets] {
        if {$name in $before} continue
        set name
    }]
    route_in_scratch [concat $failing $cut] diodes
    set failing [antenna_nets $failing]
    if {[llength $failing]} {
        error "[llength $failing] changed nets still over the antenna ratio: [join $failing {, }]"
    }
    set changed [lsort [dict keys $::changed_nets]]
}

set channel [open $build/6_metal_nets.txt w]
puts $channel [join $changed \n]
close $channel
write_db $build/6_final.odb
write_def $build/6_final.def

# opens
# A changed net that extraction annotates only in part is routed again in
# the scratch session. An open anywhere else was in the base and stops the
# stage, since this stage may not touch it.
read_extracted 6_final
for {set round 1} {$round <= 2} {incr round} {
    set open [partial_nets]
    puts "open nets, round $round: [llength $open] [join $open {, }]"
    if {![llength $open]} break
    set foreign [lmap name $open {
        if {$name in $changed} continue
        set name
    }]
    if {[llength $foreign]} {
        error "nets outside the change are open: [join $foreign {, }]"
    }
    route_in_scratch $open opens$round
    write_db $build/6_final.odb
    write_def $build/6_final.def
    read_extracted 6_final
}
set open [partial_nets]
if {[llength $open]} {
    error "[llength $open] nets still open: [join $open {, }]"
}

check_trunk_layers
check_placement -verbose
stage_summary "metal change, extracted"

# timing after, on the extracted wires of the change
# A changed path may not end below zero, nor lose slack where the base was
# already below zero. Repair is the change script's: a spare buffer or
# delay cell reconnected into the path (nearest_spare finds one).
set slacks_after [changed_slacks]
set table [open $build/6_metal_timing.txt w]
puts $table [format "%-60s %9s %9s %9s %9s" path "setup" "" "hold" ""]
puts $table [format "%-60s %9s %9s %9s %9s" "" before after before after]
set failing {}
dict for {key after} $slacks_after {
    set before [expr {[dict exists $::slacks_base $key] ? [dict get $::slacks_base $key] : {- -}}]
    puts $table [format "%-60s %9s %9s %9s %9s" $key [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1]]
    foreach value $after previous $before {
        if {$value ne "-" && $value < 0 && ($previous eq "-" || $value < $previous)} {
            lappend failing $key
        }
    }
}
puts $table [format "%-60s %9.3f %9.3f %9.3f %9.3f" "worst of the design" [lindex $worst_base 0] \
    [lindex [worst_slacks] 0] [lindex $worst_base 1] [lindex [worst_slacks] 1]]
close $table
puts [exec cat $build/6_metal_timing.txt]

# The new wires couple onto their neighbours, so the worst path of the
# design is held to the same rule.
foreach value [worst_slacks] previous $worst_base label {setup hold} {
    if {$value < 0 && $value < $previous} {
        lappend failing "worst $label [format %.3f $previous] to [format %.3f $value] ns"
    }
}
if {[llength $failing]} {
    error "changed paths miss timing: [join [lsort -unique $failing] {, }]"
}

puts "metal change: [llength $changed] nets routed again, [dict size $::reconnected] instances reconnected"
