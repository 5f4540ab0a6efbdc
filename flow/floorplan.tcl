source flow/setup.tcl

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_views/lef/$sram.lef
read_verilog $build/1_synth.v
link_design tdu

set ::flow_scan_en_free 1
read_constraints constraints/tdu_func.sdc
check_constrained

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

# synthesis buffers
# ABC's buffers are taken out; repair puts back what placement needs.
remove_buffers

# tie cells, at most eight loads each
repair_tie_fanout -separation 5 -max_fanout 8 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 -max_fanout 8 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI

# outline
# The core was fixed at the RTL freeze, at 52% with every flip-flop counted
# as its scan twin and 1.5 times as wide as it is tall. The stage stops when
# the cells outgrow it.
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_twin [$master getName]]} {
        set master [[ord::get_db] findMaster [dict get $scan_twin [$master getName]]]
        incr flops
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set utilisation [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "outline: %d flip-flops, cells %.0f um2 with scan, macros %.0f um2" $flops $cell_area $macro_area]
puts [format "outline: core %.2f x %.2f um, utilisation %.2f%%" $core_width $core_height $utilisation]
if {$utilisation > 52.5} {
    error [format "the cells fill %.2f%% of the frozen core, over 52.5%%" $utilisation]
}

# The margin of 25 um is rounded up to the site width and the row height,
# which are also multiples of the track pitches, so tracks and rows line up.
set margin_x 25.44
set margin_y 26.46
set core [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set die [list 0 0 [expr {2 * $margin_x + $core_width}] [expr {2 * $margin_y + $core_height}]]
initialize_floorplan -die_area $die -core_area $core -site CoreSite
lassign $core core_left core_bottom core_right core_top
lassign $die die_left die_bottom die_right die_top

# tracks
# Metal1 to Metal5 follow the cells' grid.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
design_settings

# SRAM strips
# Two strips of four against the north edge, flush with the west and east
# edges. From the north: R0, a 100 um channel, MX, a 20 um gap, R0, a 100 um
# channel, MX. The pins on the bottom edge of each pair face across its channel.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram} {
        lappend macros [$inst getName]
    }
}
set macros [lsort -dictionary $macros]
if {[llength $macros] != 8} {
    error "expected 8 instances of $sram, found [llength $macros]"
}
set sram_master [[ord::get_db] findMaster $sram]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set channel 100.0
set gap 20.0
set offsets [list 0.0 [expr {$sram_height + $channel}] \
                  [expr {2 * $sram_height + $channel + $gap}] [expr {3 * $sram_height + 2 * $channel + $gap}]]
set orientations {R0 MX R0 MX}
foreach name $macros index {0 1 2 3 4 5 6 7} {
    if {$index < 4} {
        set x $core_left
    } else {
        set x [expr {$core_right - $sram_width}]
    }
    set y [expr {$core_top - $sram_height - [lindex $offsets [expr {$index % 4}]]}]
    set x [expr {round($x * 200) / 200.0}]
    set y [expr {round($y * 200) / 200.0}]
    place_macro -macro_name $name -location [list $x $y] -orientation [lindex $orientations [expr {$index % 4}]] -exact
    puts [format "macro: %s at %.3f %.3f %s" $name $x $y [lindex $orientations [expr {$index % 4}]]]
}
check_macros
set strip_bottom [expr {$core_top - 4 * $sram_height - 2 * $channel - $gap}]

# keep-outs
# Hard blockages cover each SRAM with a 5 um halo and the 20 um gaps between
# pairs. The channels stay open for the bank capture registers and muxes.
set halo 5.0
foreach name $macros {
    set box [[$block findInst $name] getBBox]
    set left [expr {[$box xMin] / double($dbu) - $halo}]
    set right [expr {[$box xMax] / double($dbu) + $halo}]
    set bottom [expr {[$box yMin] / double($dbu) - $halo}]
    set top [expr {[$box yMax] / double($dbu) + $halo}]
    create_blockage -region [list [expr {max($left, $core_left)}] [expr {max($bottom, $core_bottom)}] \
                                  [expr {min($right, $core_right)}] [expr {min($top, $core_top)}]]
}
foreach x [list $core_left [expr {$core_right - $sram_width}]] {
    set bottom [expr {$core_top - 2 * $sram_height - $channel - $gap}]
    create_blockage -region [list $x $bottom [expr {$x + $sram_width}] [expr {$bottom + $gap}]]
}

# channel mouths
# Every signal of a channel leaves it through the mouth that faces the
# centre, and with cells at full density there detailed routing stalled on
# shorts at the SRAM corners. The placer may fill half of each mouth, 50 um
# either side of the strip's inner edge. Detailed placement treats the
# blockage as a hard one over every row that it touches, and moved the
# outermost capture registers 36 to 54 um along their rows out of it
# (release-i). The mouth therefore leaves out the two rows beside each
# SRAM's halo that hold its capture registers and one row more: 25 um from
# the SRAM, since the far capture row ends 19.78 um from it.
set capture_band 25.0
foreach edge [list [expr {$core_left + $sram_width}] [expr {$core_right - $sram_width}]] {
    foreach index {0 2} {
        set top [expr {$core_top - $sram_height - [lindex $offsets $index]}]
        create_blockage -region [list [expr {$edge - 50}] [expr {$top - $channel + $capture_band}] \
                                      [expr {$edge + 50}] [expr {$top - $capture_band}]] \
            -max_density 50
    }
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# pins
# clk and rst_n at the southwest corner, pixel input on the west edge and
# tagged output on the east edge, both in the south band where their logic
# sits, the detection port on the north edge over the centre region, and
# scan on the south edge.
proc ports {pattern} {
    return [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
}
set band_top [expr {$strip_bottom - 20}]
set north_left [expr {900.0 / 2847.0 * $die_right}]
set north_right [expr {1900.0 / 2847.0 * $die_right}]
set south_middle [expr {$die_right / 2}]
set_io_pin_constraint -pin_names clk -region left:[expr {$core_bottom + 1}]-[expr {$core_bottom + 6}]
set_io_pin_constraint -pin_names rst_n -region left:[expr {$core_bottom + 10}]-[expr {$core_bottom + 20}]
set_io_pin_constraint -pin_names [concat [ports pix_valid] [ports pix_frame_start] [ports pix_line_start] \
                                         [ports pix_config] [ports {pix_data[*]}]] \
    -region left:[expr {$core_bottom + 30}]-$band_top -group -order
set_io_pin_constraint -pin_names [concat [ports tag_valid] [ports tag_frame_start] [ports tag_line_start] \
                                         [ports {tag_range[*]}] [ports {tag_ranged[*]}] [ports {tag_detect[*]}] [ports {tag_label[*]}]] \
    -region right:[expr {$core_bottom + 10}]-$band_top -group -order
set_io_pin_constraint -pin_names [concat [ports det_valid] [ports det_ready] [ports {det_data[*]}]] \
    -region top:$north_left-$north_right -group -order
set_io_pin_constraint -pin_names [concat [ports scan_en] [ports {scan_in[*]}] [ports {scan_out[*]}]] \
    -region bottom:[expr {$south_middle - 200}]-[expr {$south_middle + 200}] -group -order
place_pins -hor_layers Metal3 -ver_layers Metal2 -corner_avoidance 0 -min_distance 1.0

write_db $build/2_1_floorplan.odb
