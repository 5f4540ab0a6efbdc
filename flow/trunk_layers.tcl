# routed length per layer of each net with the trunk rule
proc check_trunk_layers {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set layers [[ord::get_db_tech] getLayers]
    set upper {Metal4 Metal5 TopMetal1}
    set trunk 0
    set short 0
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL" || [$rule getName] ne "clock_trunk_ndr"} continue
        incr trunk
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            error "trunk net [$net getName] has no routed wire"
        }
        set total 0.0
        set held 0.0
        set parts {}
        foreach layer $layers value [drt::route_layer_lengths $wire] {
            if {[$layer getType] ne "ROUTING" || $value == 0} continue
            set name [$layer getName]
            set length [expr {double($value) / $dbu}]
            set width [expr {double([$layer getWidth]) / $dbu}]
            set layer_rule [$rule getLayerRule $layer]
            if {$layer_rule ne "NULL"} {
                set width [expr {double([$layer_rule getWidth]) / $dbu}]
            }
            set total [expr {$total + $length}]
            if {$name in $upper} {
                set held [expr {$held + $length}]
            }
            lappend parts [format "%s %.1f um at %.2f um" $name $length $width]
        }
        if {$total <= 0} {
            error "trunk net [$net getName] has no routed length"
        }
        set share [expr {$held / $total}]
        puts [format "trunk layers: %s, %.1f um, %.1f%% on Metal4 to TopMetal1: %s" \
            [$net getName] $total [expr {100 * $share}] [join $parts {, }]]
        if {$share < 0.9} {
            incr short
        }
    }
    if {!$trunk} {
        error "no net carries the trunk rule clock_trunk_ndr"
    }
    if {$short} {
        error "$short of $trunk trunk nets have less than 90% of their length on Metal4 to TopMetal1"
    }
}
