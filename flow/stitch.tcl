# scan chains
# Eight chains, scan_in[i] to scan_out[i], stitched by placement. The flops
# are cut into eight slices from west to east with equal counts. Each chain
# climbs its slice's west half in bands and comes back down the east half,
# so both of its ends are near the scan pins on the south edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set chain_limit 800
set band 60.0

set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in [dict values $scan_twin]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
}
set flop_count [llength $flops]
set slice_size [expr {int(ceil($flop_count / double($chain_count)))}]
if {$slice_size > $chain_limit} {
    error "$flop_count flip-flops need chains of $slice_size, over $chain_limit"
}

# order of one half slice: bands of equal height, alternating direction
proc serpentine {flops band upward} {
    set bands {}
    foreach flop $flops {
        dict lappend bands [expr {int(floor([lindex $flop 2] / $band))}] $flop
    }
    set order {}
    set eastward 1
    foreach key [lsort -integer [expr {$upward ? "-increasing" : "-decreasing"}] [dict keys $bands]] {
        set row [lsort -real -index 1 [expr {$eastward ? "-increasing" : "-decreasing"}] [dict get $bands $key]]
        lappend order {*}$row
        set eastward [expr {!$eastward}]
    }
    return $order
}

set chains {}
set sorted [lsort -real -index 1 $flops]
for {set index 0} {$index < $chain_count} {incr index} {
    set slice [lrange $sorted [expr {$index * $slice_size}] [expr {($index + 1) * $slice_size - 1}]]
    set half [expr {[llength $slice] / 2}]
    set chain [concat [serpentine [lrange $slice 0 [expr {$half - 1}]] $band 1] \
                      [serpentine [lrange $slice $half end] $band 0]]
    lappend chains [lmap flop $chain {lindex $flop 0}]
}

# reset synchronizer
# Its second stage follows the first in the chain, so that the first stage
# drives the second stage and nothing else, and no chain ends on it.
set sync_first ""
set sync_second ""
set paths [open $build/instances.txt]
while {[gets $paths line] >= 0} {
    lassign $line module path
    if {$module ne "tdu_reset_sync"} continue
    foreach inst [$block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {[string first "$path." $name] != 0 || [[$inst getMaster] getName] ni [dict values $scan_twin]} continue
        foreach iterm [[[$inst findITerm D] getNet] getITerms] {
            if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tiehi"} {
                set sync_first $inst
            }
        }
    }
}
close $paths
if {$sync_first eq ""} {
    error "no reset synchronizer stage with its D tied high"
}
foreach iterm [[[$sync_first findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D"} {
        set sync_second [$iterm getInst]
    }
}
if {$sync_second eq ""} {
    error "the reset synchronizer's first stage drives no second stage"
}
set chains [lmap chain $chains {lsearch -all -inline -not -exact $chain $sync_second}]
for {set index 0} {$index < $chain_count} {incr index} {
    set position [lsearch -exact [lindex $chains $index] $sync_first]
    if {$position >= 0} {
        lset chains $index [linsert [lindex $chains $index] [expr {$position + 1}] $sync_second]
    }
}

# spare flip-flops
# A spare flip-flop is taken out of the place that the bands gave it and put
# back between the two neighbours of its chain nearest to it (the shorter
# longest link), never at an end and never between the synchronizer's
# stages. In its
# band order a spare can drive a capture register of another channel: as
# the end of chain 6 (release-j's first start) and as the driver of a
# 700 um link (its second), placement repair sized the spare up into its
# fixed clock gate.
proc flop_xy {inst} {
    global dbu
    lassign [[$inst findITerm CLK] getAvgXY] found x y
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
proc link {a b} {
    lassign [flop_xy $a] ax ay
    lassign [flop_xy $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
for {set index 0} {$index < $chain_count} {incr index} {
    set chain [lindex $chains $index]
    set spares {}
    foreach inst $chain {
        if {[string match spare_* [$inst getName]]} {
            lappend spares $inst
        }
    }
    foreach spare $spares {
        set chain [lsearch -all -inline -not -exact $chain $spare]
        set best -1
        for {set k 0} {$k < [llength $chain] - 1} {incr k} {
            set before [lindex $chain $k]
            set after [lindex $chain [expr {$k + 1}]]
            if {$before eq $sync_first} continue
            set cost [expr {max([link $before $spare], [link $spare $after])}]
            if {$best < 0 || $cost < $best_cost} {
                set best $k
                set best_cost $cost
            }
        }
        set chain [linsert $chain [expr {$best + 1}] $spare]
    }
    lset chains $index $chain
}
set longest 0.0
foreach chain $chains {
    for {set k 1} {$k < [llength $chain] - 1} {incr k} {
        set inst [lindex $chain $k]
        if {![string match spare_* [$inst getName]]} continue
        set longest [expr {max($longest, [link [lindex $chain [expr {$k - 1}]] $inst], [link $inst [lindex $chain [expr {$k + 1}]]])}]
    }
}
puts [format "scan: spare flip-flops inside their chains, longest link %.1f um" $longest]

# connections
set scan_enable [[$block findBTerm scan_en] getNet]
for {set index 0} {$index < $chain_count} {incr index} {
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst [lindex $chains $index] {
        [$inst findITerm SCD] connect $previous
        [$inst findITerm SCE] connect $scan_enable
        set previous [[$inst findITerm Q] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
            [$inst findITerm Q] connect $previous
        }
    }

    # scan_out leaves its tie cell for the chain's last Q
    set port [$block findBTerm "scan_out\[$index\]"]
    set tied [$port getNet]
    $port disconnect
    foreach iterm [$tied getITerms] {
        if {[[[$iterm getInst] getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} {
            error "scan_out\[$index\] is driven by [[$iterm getInst] getName], not a tie cell"
        }
        odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tied
    $port connect $previous
    puts [format "scan: chain %d, %d flip-flops, from %s to %s" $index [llength [lindex $chains $index]] \
        [[lindex $chains $index 0] getName] [[lindex $chains $index end] getName]]
}
