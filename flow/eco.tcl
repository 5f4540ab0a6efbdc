source flow/setup.tcl
source flow/summary.tcl
open_stage 5_route

if {![design_is_routed]} {
    error "5_route.odb has unrouted nets"
}

# parasitics
# Extraction rewrites the wires that it reads, and detailed_route then stops
# on bent segments (DRT-1010), so each database is extracted in a session of
# its own. Nets that repair changes
# lose their parasitics, and without an estimate set first the resizer
# would time them with no wire at all.
proc read_extracted {stage} {
    global build threads
    set ::env(EXTRACT_STAGE) $stage
    exec openroad -no_init -threads $threads -exit flow/extract.tcl >@ stdout 2>@ stderr
    read_spef -corner slow $build/$stage.slow.spef
    read_spef -corner fast $build/$stage.fast.spef
}

# names
# A net named like an instance loses its parasitics, because a SPEF node of
# it reads as a pin of the instance, and it stops every tool that reads the
# netlist, so the stage stops on one.
set block [ord::get_db_block]
set shared [lmap inst [$block getInsts] {
    if {[$block findNet [$inst getName]] eq "NULL"} continue
    $inst getName
}]
if {[llength $shared]} {
    error "[llength $shared] nets have the name of an instance, the first [lindex $shared 0]"
}

# The SDC is read once the wires are extracted, so that its port budgets
# take their reference register from extracted clock latencies, as sign-off
# and the hand-off SDC do. On release-i's routed database the stage read
# the worst fast-corner hold (the shift input scan_in[5]) at +0.061 ns with
# the SDC read before them and +0.027 ns with it read after; sign-off read
# +0.029 ns.
estimate_parasitics -placement
read_extracted 5_route
set ::flow_scan_en_free 1
set ::clock_tree_built 1
read_constraints constraints/tdu_func.sdc
stage_summary "routed, extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# netlist before repair
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
proc pin_location {pin} {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {
        string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }]
}
set connections {}
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
        dict set connections [$net getName] [net_pins $net]
    }
}

# repair
# Changed nets are timed on placement estimates, which fall short of the
# routed wires, so slew and load are repaired with some margin. Setup is
# repaired with a margin of 0.3 ns: the block keeps 0.15 ns for a later
# metal-only change, and with the guides below release-g's worst path lost
# 0.125 ns between this repair's estimate and the stage's extraction
# (0.196 ns before them).
repair_design -slew_margin 10 -cap_margin 10

# clock skew
# The chains that balance the tree were sized on estimated clock wires.
# Extracted, the leaves near the root arrive early (release-b: registers
# from 1.473 to 2.365 ns, against a skew limit of 0.6 ns). A leaf buffer
# whose latest register is more than 0.5 ns ahead of the latest register of
# the block gets a buffer ahead of it, once a pass, until none is left or
# ten passes have run. Setup and hold are repaired after it.
# The spare flip-flops are left out: they are idle in func, and one clock
# gate below their leaf they arrive after every register. Counted, they
# made release-j's first ECO stage delay 8 leaves and buffer 3 SRAM clock
# pins against a latest register of 1.985 ns instead of 1.923.
proc register_clock_pins {} {
    lmap pin [sta::all_registers -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[string match *gcp* [get_property $cell ref_name]] || [string match spare_*_dff [get_full_name $cell]]} continue
        set pin
    }
}
set skew_index 0
for {set pass 0} {$pass < 10} {incr pass} {
    set latest 0.0
    set leaves {}
    foreach pin [register_clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        set latest [expr {max($latest, $arrival)}]
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} continue
        set name [get_full_name $driver]
        if {![dict exists $leaves $name] || [dict get $leaves $name] < $arrival} {
            dict set leaves $name $arrival
        }
    }
    set delayed 0
    dict for {name arrival} $leaves {
        if {$latest - $arrival <= 0.5} continue
        set cell [get_cells -of_objects [get_pins $name]]
        if {![string match sg13g2_buf_* [get_property $cell ref_name]]} continue
        set input [get_pins -of_objects $cell -filter "direction == input"]
        set location [pin_location $input]
        insert_buffer -load_pins $input -buffer_cell sg13g2_buf_2 -location $location \
            -buffer_name clock_skew$skew_index -net_name clock_skew_net$skew_index
        incr skew_index
        incr delayed
    }
    puts [format "clock skew: pass %d, latest register %.3f ns, %d leaves delayed" $pass $latest $delayed]
    if {!$delayed} break
}

repair_timing -setup -setup_margin 0.3 -max_passes 50

# Setup repair removes buffers, some of them on the SRAM pins, so the
# electrical limits are repaired once more ahead of hold.
repair_design -slew_margin 10 -cap_margin 10

# SRAM outputs over their load limit
# repair_design buffers on Steiner estimates, which keep these wires under
# the limit, so each gets a buffer just below its pin.
sta::with_output_to_variable violators {
    report_check_types -max_capacitance -violators
}
set buffered {}
foreach line [split $violators \n] {
    if {![string match "*VIOLATED*" $line]} continue
    set name [lindex $line 0]
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    if {[dict exists $buffered $name] || ![[$iterm getInst] isBlock] || ![$iterm isOutputSignal]} continue
    set index [dict size $buffered]
    dict set buffered $name 1
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {[$box yMin] / 1000.0 - 5}]
    insert_buffer -net [get_nets -of_objects $pin] -buffer_cell sg13g2_buf_4 -location [list $x $y] \
        -buffer_name sram_load$index -net_name sram_load_net$index
}

# SRAM inputs over their slew limit
# Placement repair left some write-data buffers in the other channel of the
# strip, 700 um of wire from the pins they drive (0.66 ns against 0.595 ns
# on release-b), so the SRAM pins of such a net get a buffer of their own in
# the middle of their channel.
sta::with_output_to_variable violators {
    report_check_types -max_slew -violators
}
set buffered {}
set index 0
foreach line [split $violators \n] {
    if {![string match "*VIOLATED*" $line]} continue
    set pin [get_pins [lindex $line 0]]
    set iterm [sta::sta_to_db_pin $pin]
    if {![[$iterm getInst] isBlock] || ![$iterm isInputSignal]} continue
    if {[dict exists $buffered [get_full_name $pin]]} continue
    set net [get_nets -of_objects $pin]
    set name [get_full_name $net]
    set loads {}
    set sum_x 0.0
    set sum_y 0.0
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set load_iterm [sta::sta_to_db_pin $load]
        if {![[$load_iterm getInst] isBlock]} continue
        set box [$load_iterm getBBox]
        lappend loads $load
        dict set buffered [get_full_name $load] 1
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2000.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2000.0}]
    }
    set location [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
    insert_buffer -load_pins $loads -buffer_cell sg13g2_buf_8 -location $location \
        -buffer_name sram_input$index -net_name sram_input_net$index
    puts "sram input: $name, [llength $loads] SRAM pins on sram_input$index at $location"
    incr index
}

# clock leaf slew
# A leaf whose sinks lie far apart (800 um for the input registers on
# route-s6b) gives them 0.23 ns of slew at the slow corner, which is 158 ps
# at the typical corner against a limit of 150 ps, so the leaf's driver is
# sized up until its sinks are under 0.2 ns at the slow corner.
set stronger {
    sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4
    sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16
}
foreach pin [sta::all_registers -clock_pins] {
    while {[get_property $pin slew_max_rise] > 0.2} {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {![dict exists $stronger $master]} {
            puts [format "clock slew: %s at %.3f ns, driver %s left as %s" [get_full_name $pin] \
                [get_property $pin slew_max_rise] [get_full_name $cell] $master]
            break
        }
        replace_cell $cell [dict get $stronger $master]
        puts "clock slew: [get_full_name $cell] from $master to [dict get $stronger $master]"
    }
}

# SRAM clock pins
# The tree was balanced on estimated wires. Extracted, the SRAM clock pins
# of the east strip arrive 0.63 ns ahead of the latest register (route-s6b),
# over the 0.6 ns skew limit, so each SRAM clock pin more than 0.45 ns ahead
# gets buffers beside it, up to four. Their read paths have over 1 ns of
# setup slack.
set latest 0.0
foreach pin [register_clock_pins] {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
}
set index 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $sram"] -filter "lib_pin_name == A_CLK"] {
    for {set stage 0} {$stage < 4} {incr stage} {
        set arrival [get_property $pin arrival_max_rise]
        if {$latest - $arrival <= 0.45} break
        set box [[sta::sta_to_db_pin $pin] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
        set y [expr {[$box yMin] / 1000.0 - 5}]
        insert_buffer -load_pins $pin -buffer_cell sg13g2_buf_2 -location [list $x $y] \
            -buffer_name sram_clock$index -net_name sram_clock_net$index
        puts [format "sram_clock%d: %s at %.3f ns, latest register %.3f ns" $index [get_full_name $pin] $arrival $latest]
        incr index
    }
}

# Hold is repaired with a margin of 0.08 ns: 0.04 ns left release-i's fast
# corner at +0.029 ns at sign-off.
repair_timing -hold -hold_margin 0.08
report_check_types -max_slew -max_capacitance -max_fanout -violators
stage_summary "repaired"

# new and resized cells
set changed {}
set unchanged {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        dict set changed $name 1
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        lappend unchanged $inst
    }
}
puts "[dict size $changed] cells new or resized"

# Every cell that repair left alone is locked while the new and resized
# ones are legalised, so that routed neighbours keep their places.
foreach inst $unchanged {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $unchanged {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of changed nets
# Clock nets count too, since the leaves' drivers may have been sized up.
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set name [$net getName]
    set touched [expr {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        if {[dict exists $changed [[$iterm getInst] getName]]} {
            set touched 1
        }
    }
    if {$touched} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
}
puts "$rerouted nets to route again"

# guides
# The incremental global route updates only what changes while it is open,
# and repair on placement estimates runs outside it. In release-g it left
# 36 of the 85 changed nets with their old guides or with none, and
# detailed routing started from 1,074 violations. Every net is therefore
# routed globally again, with the global-route stage's layer adjustments.
# The trunk nets keep the guides of that stage, on Metal4 to TopMetal1, in
# case the detailed router rips one up. Nets that keep their wires are not
# routed again.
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
global_route -congestion_iterations 100 -congestion_report_file $build/5_3_congestion.rpt
dict for {name guides} $trunk_guides {
    set net [$block findNet $name]
    $net clearGuides
    foreach guide $guides {
        lassign $guide layer via_layer x0 y0 x1 y1 congested
        odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
    }
}
puts "guides: [dict size $trunk_guides] trunk nets keep theirs"

# guides of local nets
# A new net whose pins share one routing tile may come out of the global
# route without a guide (two nets between adjacent repair buffers on
# route-s6), and the detailed router then leaves it open. Each gets the
# tiles under its pins on Metal1 and Metal2. A net without guides whose
# pins span more than two tiles stops the stage, because such a box led the
# detailed router into hundreds of shorts (release-g, before the full
# global route).
set grid [$block getGCellGrid]
set tile_x [lindex [$grid getGridX] 1]
set tile_y [lindex [$grid getGridY] 1]
set metal1 [[ord::get_db_tech] findLayer Metal1]
set metal2 [[ord::get_db_tech] findLayer Metal2]
set unguided {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL" || [llength [$net getGuides]] > 0} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2 || [llength [$net getBTerms]] > 0} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    set x0 [expr {[tcl::mathfunc::min {*}$xs] / $tile_x * $tile_x}]
    set y0 [expr {[tcl::mathfunc::min {*}$ys] / $tile_y * $tile_y}]
    set x1 [expr {([tcl::mathfunc::max {*}$xs] / $tile_x + 1) * $tile_x}]
    set y1 [expr {([tcl::mathfunc::max {*}$ys] / $tile_y + 1) * $tile_y}]
    if {$x1 - $x0 > 2 * $tile_x || $y1 - $y0 > 2 * $tile_y} {
        error "[$net getName] has no guides and its pins span [expr {($x1 - $x0) / $tile_x}] by [expr {($y1 - $y0) / $tile_y}] tiles"
    }
    set box [odb::new_Rect $x0 $y0 $x1 $y1]
    odb::dbGuide_create $net $metal1 $metal2 $box 0
    odb::dbGuide_create $net $metal2 $metal1 $box 0
    lappend unguided [$net getName]
}
puts "[llength $unguided] local nets given guides: [join $unguided {, }]"

# detailed route
if {$rerouted > 0} {
    detailed_route -output_drc $build/5_3_eco_drc.rpt -drc_report_iter_step 5 -verbose 1
}

# antennas
# Nets over the ratio, from the route before or from rerouting, get diodes
# for up to two rounds, each with its own detailed route.
foreach round {1 2} {
    set violations [check_antennas -report_file $build/5_3_antennas.rpt]
    if {$violations == 0} break
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
    global_connect
    detailed_route -output_drc $build/5_3_eco_drc.rpt -drc_report_iter_step 5 -verbose 1
}
set violations [check_antennas -report_file $build/5_3_antennas.rpt]
puts "$violations antenna violations left"

write_db $build/5_3_eco.odb
if {![design_is_routed]} {
    error "the design has unrouted nets"
}
check_placement -verbose

# final parasitics
# In release-f this stage's routing left a branch pin of the trunk's centre
# net unconnected, which sign-off found as an open. Every net that the
# extraction annotates only in part is routed again from its guides.
read_extracted 5_3_eco
source flow/eco_opens.tcl
route_partial_nets 5_3_eco
source flow/trunk_layers.tcl
check_trunk_layers
stage_summary "eco, extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators
