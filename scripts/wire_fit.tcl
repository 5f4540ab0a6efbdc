proc wire_fit_failed {reason} {
    puts "FAIL wire_fit: $reason"
    exit 1
}

foreach variable {WIRE_FIT_DB WIRE_FIT_CSV} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        wire_fit_failed "$variable names no file"
    }
}
set database $::env(WIRE_FIT_DB)
set csv_out $::env(WIRE_FIT_CSV)
if {![file exists $database]} {
    wire_fit_failed "no database at $database"
}
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]

set metals {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set cuts {Via1 Via2 Via3 Via4 TopVia1 TopVia2}
foreach name [concat $metals $cuts] {
    if {[$tech findLayer $name] eq "NULL"} {
        wire_fit_failed "the technology has no layer $name"
    }
}

# cut layer and cut count of every via
# A via's cut layer is the one above its bottom metal. Vias with two or more
# cuts still count once, and their cuts are summed apart.
proc via_cuts {via} {
    set cut_layer [[$via getBottomLayer] getUpperLayer]
    set count 0
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $cut_layer} {
            incr count
        }
    }
    list [$cut_layer getName] [expr {max($count, 1)}]
}
set via_table [dict create]
foreach via [$tech getVias] {
    dict set via_table tech:[$via getName] [via_cuts $via]
}
foreach via [$block getVias] {
    dict set via_table block:[$via getName] [via_cuts $via]
}

# clock nets
# A net is a clock net when it is typed CLOCK, when a clock pin (register
# CLK, clock gate CLK, SRAM A_CLK) is among its loads, or when its driver is
# a buffer, inverter, delay cell or clock gate of the tree (instance
# clock_* or sram_clock*). The tree stage leaves some of its nets typed
# SIGNAL, so the type alone misses them. A tie cell that holds a clock pin
# (the SRAM A_BIST_CLK) leaves its net a signal net.
proc net_class {net} {
    if {[$net getSigType] eq "CLOCK"} {
        return CLOCK
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^sg13g2_tie} [[[$iterm getInst] getMaster] getName]]} {
            return SIGNAL
        }
    }
    foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        if {[$iterm isInputSignal] && ([$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "A_CLK")} {
            return CLOCK
        }
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {[regexp {^(clock_|sram_clock)} [$inst getName]]
                && [regexp {^sg13g2_(buf|inv|dlygate|slgcp)} [[$inst getMaster] getName]]} {
                return CLOCK
            }
        }
    }
    return SIGNAL
}

# decode
# Length is summed centre line to centre line between consecutive points of
# a path, without the end extensions. Patches (RECT) add no length and are
# only counted. A segment under a non-default rule whose width exceeds the
# layer's default is also summed as wide length, so the fit can leave such
# nets out.
set decoder [odb::dbWireDecoder]
set op_path $odb::dbWireDecoder_PATH
set op_junction $odb::dbWireDecoder_JUNCTION
set op_short $odb::dbWireDecoder_SHORT
set op_vwire $odb::dbWireDecoder_VWIRE
set op_point $odb::dbWireDecoder_POINT
set op_point_ext $odb::dbWireDecoder_POINT_EXT
set op_via $odb::dbWireDecoder_VIA
set op_tech_via $odb::dbWireDecoder_TECH_VIA
set op_rect $odb::dbWireDecoder_RECT
set op_rule $odb::dbWireDecoder_RULE
set op_end $odb::dbWireDecoder_END_DECODE

set default_width [dict create]
foreach name $metals {
    dict set default_width $name [[$tech findLayer $name] getWidth]
}

set channel [open $csv_out w]
puts $channel [join [concat net type [lmap name $metals {string cat $name _um}] \
    $cuts multi_cut_vias cuts_in_multi patches wide_um virtual_paths pins] ,]

set written 0
set skipped [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        dict incr skipped power
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        dict incr skipped unrouted
        continue
    }

    set length [dict create]
    foreach name $metals { dict set length $name 0 }
    set vias [dict create]
    foreach name $cuts { dict set vias $name 0 }
    set multi 0
    set multi_cuts 0
    set patches 0
    set wide 0
    set virtual 0
    set layer ""
    set width 0
    set x ""
    set y ""

    $decoder begin $wire
    while {[set op [$decoder next]] != $op_end} {
        if {$op == $op_point || $op == $op_point_ext} {
            lassign [$decoder getPoint] next_x next_y
            if {$x ne ""} {
                set step [expr {abs($next_x - $x) + abs($next_y - $y)}]
                dict incr length $layer $step
                if {$width > [dict get $default_width $layer]} {
                    incr wide $step
                }
            }
            set x $next_x
            set y $next_y
        } elseif {$op == $op_path || $op == $op_junction || $op == $op_short || $op == $op_vwire} {
            set layer [[$decoder getLayer] getName]
            set width 0
            set x ""
            set y ""
            if {$op == $op_vwire} {
                incr virtual
            }
        } elseif {$op == $op_tech_via || $op == $op_via} {
            if {$op == $op_tech_via} {
                set key tech:[[$decoder getTechVia] getName]
            } else {
                set key block:[[$decoder getVia] getName]
            }
            lassign [dict get $via_table $key] cut_layer count
            dict incr vias $cut_layer
            if {$count > 1} {
                incr multi
                incr multi_cuts $count
            }
            set layer [[$decoder getLayer] getName]
            set width 0
        } elseif {$op == $op_rule} {
            set width [[$decoder getRule] getWidth]
        } elseif {$op == $op_rect} {
            incr patches
        }
    }

    set row [list [$net getName] [net_class $net]]
    foreach name $metals {
        lappend row [format %.3f [expr {double([dict get $length $name]) / $dbu}]]
    }
    foreach name $cuts {
        lappend row [dict get $vias $name]
    }
    lappend row $multi $multi_cuts $patches [format %.3f [expr {double($wide) / $dbu}]] $virtual \
        [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    puts $channel [join $row ,]
    incr written
}
close $channel

puts "wire_fit: $written routed nets written to $csv_out"
dict for {reason count} $skipped {
    puts "wire_fit: $count nets skipped ($reason)"
}
if {$written == 0} {
    wire_fit_failed "no routed signal or clock net in $database"
}
