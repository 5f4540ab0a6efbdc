# Diodes beside the SRAM input pins of nets routed on Metal5 or above
# Over the SRAMs only Metal5 and TopMetal1 are free, so a net that crosses a
# strip often joins its driver only through TopMetal1. Its SRAM side then
# carries up to 300 um of Metal5 without any diffusion (ratio 206.8 against
# 200 on release-e), and OpenROAD reads these nets about 10 under the GDS
# figure because it leaves out the metal inside the SRAM pin. A diode next
# to the pin joins the gate on Metal1 or Metal2, whatever the router does
# higher up. The nets are judged on their detailed wires where they have
# them, and otherwise on their global-route guides.
proc add_sram_pin_diodes {diode_master {lowest_layer Metal5}} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $diode_master]
    if {$master eq "NULL"} {
        error "diode cell $diode_master not found"
    }
    set diode_term ""
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            set diode_term [$mterm getName]
        }
    }
    set lowest [[$tech findLayer $lowest_layer] getRoutingLevel]
    set layers [$tech getLayers]
    set width [$master getWidth]
    set height [$master getHeight]

    # routed or global routes only
    set routed 0
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }

    # SRAM input pins on high nets
    set diodes {}
    set protected 0
    set index 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set outline [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue

            set top 0
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                foreach layer $layers length [drt::route_layer_lengths $wire] {
                    if {$length > 0 && [$layer getType] eq "ROUTING"} {
                        set top [expr {max($top, [$layer getRoutingLevel])}]
                    }
                }
            } else {
                foreach guide [$net getGuides] {
                    set top [expr {max($top, [[$guide getLayer] getRoutingLevel])}]
                }
            }
            if {$top < $lowest} continue

            set pin [$iterm getBBox]
            set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            set near 0
            foreach other [$net getITerms] {
                if {[[$other getInst] getMaster] ne $master} continue
                set box [[$other getInst] getBBox]
                set dx [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x)}]
                set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
                if {$dx + $dy < 50 * $dbu} {
                    set near 1
                }
            }
            if {$near} {
                incr protected
                continue
            }

            # just outside the SRAM edge that holds the pin
            if {[$pin yMin] <= [$outline yMin]} {
                set x [expr {$pin_x - $width / 2}]
                set y [expr {[$outline yMin] - $height}]
            } elseif {[$pin yMax] >= [$outline yMax]} {
                set x [expr {$pin_x - $width / 2}]
                set y [$outline yMax]
            } elseif {[$pin xMin] <= [$outline xMin]} {
                set x [expr {[$outline xMin] - $width}]
                set y [expr {$pin_y - $height / 2}]
            } else {
                set x [$outline xMax]
                set y [expr {$pin_y - $height / 2}]
            }

            while {[$block findInst sram_diode$index] ne "NULL"} {
                incr index
            }
            set diode [odb::dbInst_create $block $master sram_diode$index]
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            [$diode findITerm $diode_term] connect $net
            lappend diodes $diode $iterm
        }
    }

    if {![llength $diodes]} {
        puts "sram diodes: none added, $protected pins already have one beside them"
        return 0
    }

    # placement
    # Once detailed wires exist, every other cell is locked while the diodes
    # are legalised, because a moved cell would leave its wires behind.
    if {!$routed} {
        global_route -start_incremental
    }
    set locked {}
    if {$routed} {
        set new {}
        foreach {diode iterm} $diodes {
            dict set new $diode 1
        }
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new $inst]} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # routes
    # Detailed routing leaves a new pin open on a net that keeps its wire, so
    # the wire is removed. An incremental global route of these nets after
    # detailed routing sends them around the SRAM strips (on release-e their
    # guides grew from 246 to 301 mm and lost half their TopMetal1, and SRAM
    # input slew reached 1.74 ns), so a routed net keeps its guides and gets
    # one more box from its pin to the diode on Metal1 to Metal4.
    set grid [$block getGCellGrid]
    set tile_x [lindex [$grid getGridX] 1]
    set tile_y [lindex [$grid getGridY] 1]
    set lower [lmap name {Metal1 Metal2 Metal3 Metal4} {$tech findLayer $name}]
    set nets {}
    foreach {diode iterm} $diodes {
        set net [$iterm getNet]
        if {$net ni $nets} {
            lappend nets $net
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        if {!$routed} continue
        set a [$diode getBBox]
        set b [$iterm getBBox]
        set x0 [expr {min([$a xMin], [$b xMin]) / $tile_x * $tile_x}]
        set y0 [expr {min([$a yMin], [$b yMin]) / $tile_y * $tile_y}]
        set x1 [expr {(max([$a xMax], [$b xMax]) / $tile_x + 1) * $tile_x}]
        set y1 [expr {(max([$a yMax], [$b yMax]) / $tile_y + 1) * $tile_y}]
        set box [odb::new_Rect $x0 $y0 $x1 $y1]
        foreach layer $lower via [concat [lindex $lower 1] [lrange $lower 0 end-1]] {
            odb::dbGuide_create $net $layer $via $box 0
        }
    }
    if {!$routed} {
        global_route -end_incremental
    }
    global_connect

    set farthest 0
    foreach {diode iterm} $diodes {
        set box [$diode getBBox]
        set pin [$iterm getBBox]
        set dx [expr {abs([$box xMin] + [$box xMax] - [$pin xMin] - [$pin xMax]) / 2}]
        set dy [expr {abs([$box yMin] + [$box yMax] - [$pin yMin] - [$pin yMax]) / 2}]
        set farthest [expr {max($farthest, $dx + $dy)}]
    }
    set count [expr {[llength $diodes] / 2}]
    puts [format "sram diodes: %d added on %d nets reaching %s, %d pins already had one, farthest %.1f um from its pin" \
        $count [llength $nets] $lowest_layer $protected [expr {double($farthest) / $dbu}]]
    return $count
}
