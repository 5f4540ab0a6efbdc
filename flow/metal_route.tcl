source flow/setup.tcl

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_views/lef/$sram.lef
read_def $::env(METAL_DEF)
design_settings

set block [ord::get_db_block]
set tech [ord::get_db_tech]

set channel [open $::env(METAL_NETS)]
set names [split [string trim [read $channel]] \n]
close $channel
set routed {}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "net $name is not in [file tail $::env(METAL_DEF)]"
    }
    dict set routed $name $net
}
set instances [llength [$block getInsts]]

# held nets
# The router rips up and moves routed neighbours whatever their wire type,
# so every net that is not to be routed becomes special, with each segment,
# patch and via of its wire as a special box, and loses its plain wire.
proc segment_width {layer rule} {
    if {$rule ne "NULL"} {
        return [$rule getWidth]
    }
    return [$layer getWidth]
}

# The decoder's getRect has no Tcl form, so a patch's offsets are read from
# the four entries at its index.
proc wire_rect {wire index} {
    lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}
}

proc hold_wire {net} {
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    set boxes 0
    set layer NULL
    set rule NULL
    set last {}
    set ext {}
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        switch -- $op \
            $::odb::dbWireDecoder_PATH - \
            $::odb::dbWireDecoder_JUNCTION - \
            $::odb::dbWireDecoder_SHORT - \
            $::odb::dbWireDecoder_VWIRE {
                set layer [$decoder getLayer]
                set rule NULL
                set last {}
                if {$op == $::odb::dbWireDecoder_JUNCTION || $op == $::odb::dbWireDecoder_SHORT} {
                    set last [$decoder getPoint]
                    set ext [expr {[segment_width $layer NULL] / 2}]
                }
            } \
            $::odb::dbWireDecoder_RULE {
                set rule [$decoder getRule]
                if {[llength $last]} {
                    set ext [expr {[segment_width $layer $rule] / 2}]
                }
            } \
            $::odb::dbWireDecoder_POINT - \
            $::odb::dbWireDecoder_POINT_EXT {
                set half [expr {[segment_width $layer $rule] / 2}]
                set point [$decoder getPoint]
                set point_ext $half
                if {$op == $::odb::dbWireDecoder_POINT_EXT} {
                    lassign [$decoder getPoint_ext] x y point_ext
                    set point [list $x $y]
                }
                if {[llength $last] && $point ne $last} {
                    lassign $last x0 y0
                    lassign $point x1 y1
                    if {$x0 == $x1} {
                        set y_low [expr {min($y0, $y1)}]
                        set y_high [expr {max($y0, $y1)}]
                        set ext_low [expr {$y0 < $y1 ? $ext : $point_ext}]
                        set ext_high [expr {$y0 < $y1 ? $point_ext : $ext}]
                        odb::dbSBox_create $swire $layer [expr {$x0 - $half}] [expr {$y_low - $ext_low}] \
                            [expr {$x0 + $half}] [expr {$y_high + $ext_high}] NONE
                    } else {
                        set x_low [expr {min($x0, $x1)}]
                        set x_high [expr {max($x0, $x1)}]
                        set ext_low [expr {$x0 < $x1 ? $ext : $point_ext}]
                        set ext_high [expr {$x0 < $x1 ? $point_ext : $ext}]
                        odb::dbSBox_create $swire $layer [expr {$x_low - $ext_low}] [expr {$y0 - $half}] \
                            [expr {$x_high + $ext_high}] [expr {$y0 + $half}] NONE
                    }
                    incr boxes
                }
                set last $point
                set ext $point_ext
            } \
            $::odb::dbWireDecoder_VIA - \
            $::odb::dbWireDecoder_TECH_VIA {
                if {$op == $::odb::dbWireDecoder_VIA} {
                    set via [$decoder getVia]
                } else {
                    set via [$decoder getTechVia]
                }
                lassign $last x y
                odb::dbSBox_create $swire $via $x $y NONE
                incr boxes
                # the path goes on from the via's other layer
                if {[$via getTopLayer] eq $layer} {
                    set layer [$via getBottomLayer]
                } else {
                    set layer [$via getTopLayer]
                }
                set ext [expr {[segment_width $layer $rule] / 2}]
            } \
            $::odb::dbWireDecoder_RECT {
                lassign [wire_rect $wire [$decoder getJunctionId]] dx1 dy1 dx2 dy2
                lassign $last x y
                odb::dbSBox_create $swire $layer [expr {$x + $dx1}] [expr {$y + $dy1}] \
                    [expr {$x + $dx2}] [expr {$y + $dy2}] NONE
                incr boxes
            }
    }
    odb::delete_dbWireDecoder $decoder
    odb::dbWire_destroy $wire
    return $boxes
}

set held 0
set boxes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
    if {[$net getWire] ne "NULL"} {
        incr boxes [hold_wire $net]
    }
    $net setSpecial
    incr held
}
puts "held: $held nets, $boxes special boxes"

# route
# The global router does not count the held wires, so a long changed net can
# be guided through full tiles and cost the detailed router many passes (a
# 3.3 mm scan net took 9.5 minutes, clean at the end).
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.0
set_global_routing_layer_adjustment TopMetal1 0.15
global_route -congestion_iterations 100 -verbose

# Layer jumpers only: a diode would be a new instance.
if {[info exists ::env(METAL_JUMPERS)] && $::env(METAL_JUMPERS)} {
    repair_antennas -jumper_only -iterations 1
}

detailed_route -output_drc $::env(METAL_DRC) -drc_report_iter_step 5 -verbose 1

if {[llength [$block getInsts]] != $instances} {
    error "routing changed the instance count from $instances to [llength [$block getInsts]]"
}

# wires of the routed nets, one line each: the net's name and the decoder's
# steps, with layers, vias, rules and pins by name
set channel [open $::env(METAL_WIRES) w]
foreach name $names {
    set net [dict get $routed $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        puts $channel [list $name]
        continue
    }
    set steps {}
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        switch -- $op \
            $::odb::dbWireDecoder_PATH {
                lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType]]
            } \
            $::odb::dbWireDecoder_JUNCTION {
                lappend steps [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
            } \
            $::odb::dbWireDecoder_SHORT {
                lappend steps [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
            } \
            $::odb::dbWireDecoder_VWIRE {
                lappend steps [list virtual [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
            } \
            $::odb::dbWireDecoder_RULE {
                lappend steps [list rule [[$decoder getRule] getNonDefaultRule] [[[$decoder getRule] getLayer] getName]]
            } \
            $::odb::dbWireDecoder_POINT {
                lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
            } \
            $::odb::dbWireDecoder_POINT_EXT {
                lappend steps [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
            } \
            $::odb::dbWireDecoder_VIA {
                lappend steps [list via [$decoder getJunctionId] [[$decoder getVia] getName]]
            } \
            $::odb::dbWireDecoder_TECH_VIA {
                lappend steps [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]]
            } \
            $::odb::dbWireDecoder_RECT {
                lappend steps [list rect {*}[wire_rect $wire [$decoder getJunctionId]]]
            } \
            $::odb::dbWireDecoder_ITERM {
                set iterm [$decoder getITerm]
                lappend steps [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            } \
            $::odb::dbWireDecoder_BTERM {
                lappend steps [list bterm [[$decoder getBTerm] getName]]
            } \
            default {
                error "net $name: wire step $op is not handled"
            }
    }
    odb::delete_dbWireDecoder $decoder
    puts $channel [list $name {*}$steps]
}
close $channel
puts "routed: [llength $names] nets written to [file tail $::env(METAL_WIRES)]"
