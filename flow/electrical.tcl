source flow/setup.tcl
source flow/summary.tcl
open_stage 5_3_eco

# last electrical misses on the extracted wires
# The ECO stage repairs slew and load on its estimates and then reroutes the
# changed nets, which changes the coupling of nets that it left alone. In
# release-j the slew at A_DIN[17] of banks 0 and 1, a net that the stage did
# not touch, rose from 0.587 to 0.602 ns against the SRAM pin's limit of
# 0.595 ns. This stage reads the ECO stage's extraction and sizes up, in
# place, the buffer that drives each pin still over its slew or load limit,
# routes its two nets again and extracts once more. A miss that no buffer
# of the kit mends stops the stage. With no miss, the database passes
# through unchanged.
set block [ord::get_db_block]

# each extraction in a session of its own, as in the ECO stage
proc read_extracted {stage} {
    global build threads
    set ::env(EXTRACT_STAGE) $stage
    exec openroad -no_init -threads $threads -exit flow/extract.tcl >@ stdout 2>@ stderr
    read_spef -corner slow $build/$stage.slow.spef
    read_spef -corner fast $build/$stage.fast.spef
}

set ::flow_scan_en_free 1
set ::clock_tree_built 1
read_spef -corner slow $build/5_3_eco.slow.spef
read_spef -corner fast $build/5_3_eco.fast.spef
read_constraints constraints/tdu_func.sdc

proc electrical_violators {} {
    sta::with_output_to_variable report {
        report_check_types -max_slew -max_capacitance -violators
    }
    set pins {}
    foreach line [split $report \n] {
        if {[string match "*VIOLATED*" $line]} {
            lappend pins [lindex $line 0]
        }
    }
    return [lsort -unique $pins]
}

set stronger {
    sg13g2_buf_1 sg13g2_buf_2
    sg13g2_buf_2 sg13g2_buf_4
    sg13g2_buf_4 sg13g2_buf_8
    sg13g2_buf_8 sg13g2_buf_16
}
set resized {}
foreach name [electrical_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        error "electrical: $name is not a pin"
    }
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        error "electrical: the net of $name has [llength $driver] drivers"
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {![dict exists $stronger $master]} {
        error "electrical: $name is driven by [get_full_name $cell] ($master), which has no stronger buffer"
    }
    if {[dict exists $resized [get_full_name $cell]]} continue
    dict set resized [get_full_name $cell] [dict get $stronger $master]
    puts "electrical: $name, driver [get_full_name $cell] from $master to [dict get $stronger $master]"
}
puts "electrical: [dict size $resized] drivers to size up"

# antennas that the ECO stage left
# Its two rounds of diode repair work from global routes; in release-k one
# net, a Metal3 wire to a buffer input at a ratio of 273, was still over at
# sign-off. Each gate pin still over the ratio gets a diode of its own at
# the pin, and the net is routed again.
check_antennas -report_file $build/5_4_antennas_before.rpt
set gates {}
set report [open $build/5_4_antennas_before.rpt]
foreach line [split [read $report] \n] {
    if {[regexp {^Net: (\S+)} $line -> net_name]} continue
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} continue
    if {[string match "*VIOLATED*" $line]} {
        dict set gates $pin_name $net_name
    }
}
close $report
puts "electrical: [dict size $gates] gate pins over the antenna ratio"

if {[dict size $resized] || [dict size $gates]} {
    # every other cell stays where it is
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set nets {}
    dict for {name master} $resized {
        replace_cell [get_cells $name] $master
        set inst [$block findInst $name]
        $inst setPlacementStatus PLACED
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
                dict set nets [[$iterm getNet] getName] 1
            }
        }
    }
    set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
    set count 0
    dict for {pin_name net_name} $gates {
        set split [string last / $pin_name]
        set inst_name [string range $pin_name 0 [expr {$split - 1}]]
        set term_name [string range $pin_name [expr {$split + 1}] end]
        set gate_inst [$block findInst $inst_name]
        if {$gate_inst eq "NULL"} {
            error "electrical: no instance $inst_name for antenna pin $pin_name"
        }
        set gate [$gate_inst findITerm $term_name]
        lassign [$gate getAvgXY] found x y
        set diode [odb::dbInst_create $block $diode_master electrical_diode_[incr count]]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect [$block findNet $net_name]
        dict set nets $net_name 1
        puts "electrical: $pin_name on $net_name, diode [$diode getName]"
    }
    global_connect
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    foreach name [dict keys $nets] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "electrical: [dict size $nets] nets to route again"

    # guides as in the ECO stage: every net globally again, the trunk nets
    # keeping theirs
    set trunk_guides {}
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL" || [$rule getName] ne "clock_trunk_ndr"} continue
        dict set trunk_guides [$net getName] [lmap guide [$net getGuides] {
            set box [$guide getBox]
            list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]
        }]
    }
    set_global_routing_layer_adjustment Metal2 0.45
    set_global_routing_layer_adjustment Metal3 0.30
    set_global_routing_layer_adjustment Metal4 0.15
    set_global_routing_layer_adjustment Metal5 0.0
    set_global_routing_layer_adjustment TopMetal1 0.15
    global_route -congestion_iterations 100 -congestion_report_file $build/5_4_congestion.rpt
    dict for {name guides} $trunk_guides {
        set net [$block findNet $name]
        $net clearGuides
        foreach guide $guides {
            lassign $guide layer via_layer x0 y0 x1 y1 congested
            odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
        }
    }
    detailed_route -output_drc $build/5_4_electrical_drc.rpt -drc_report_iter_step 5 -verbose 1
    set violations [check_antennas -report_file $build/5_4_antennas.rpt]
    if {$violations} {
        error "electrical: $violations antenna violations after routing"
    }
    if {![design_is_routed]} {
        error "electrical: the design has unrouted nets"
    }
}
write_db $build/5_4_electrical.odb

# The finishing stage reads this database; its extraction must show no miss.
if {[dict size $resized] || [dict size $gates]} {
    read_extracted 5_4_electrical
    source flow/eco_opens.tcl
    route_partial_nets 5_4_electrical
    source flow/trunk_layers.tcl
    check_trunk_layers
    stage_summary "electrical, extracted"
    set left [electrical_violators]
    if {[llength $left]} {
        error "electrical: [llength $left] pins still over their slew or load limit, the first [lindex $left 0]"
    }
}
puts "electrical: no pin over its slew or load limit"
