# nets whose extracted parasitics stop short of some load
# The detailed router can leave a pin of a rerouted net unconnected while
# every net still has a wire, so design_is_routed passes it. Extraction then
# annotates the net's driver only partly.
proc partial_nets {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $report -> whole]
        || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
        error "no parasitic annotation counts in the report"
    }
    set names {}
    set unconnected 0
    set section ""
    foreach line [split $report \n] {
        if {[string match "Found*" $line]} {
            set section [expr {[string match "*partially*" $line] ? "partial" : "whole"}]
            continue
        }
        if {![regexp {^ (\S+)$} $line -> driver]} continue
        set pin [get_pins -quiet $driver]

        # the open outputs of the spare cells drive no net
        if {[llength $pin] && [[sta::sta_to_db_pin $pin] getNet] eq "NULL"} {
            incr unconnected
            continue
        }
        set net [expr {[llength $pin] ? [get_nets -of_objects $pin] : [get_nets -of_objects [get_ports $driver]]}]
        lappend names [get_full_name $net]
    }
    if {[llength $names] + $unconnected != $whole + $partial} {
        error "[expr {$whole + $partial}] drivers unannotated, [llength $names] read from the report"
    }
    return [lsort -unique $names]
}

# Each such net loses its wire and is routed again from its guides.
proc route_partial_nets {stage} {
    global build
    set block [ord::get_db_block]
    for {set round 1} {$round <= 2} {incr round} {
        set names [partial_nets]
        puts "open nets, round $round: [llength $names] [join $names {, }]"
        if {![llength $names]} {
            return
        }
        foreach name $names {
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        detailed_route -output_drc $build/${stage}_opens_drc.rpt -verbose 1
        write_db $build/$stage.odb
        read_extracted $stage
    }
    set names [partial_nets]
    if {[llength $names]} {
        error "[llength $names] nets still open after routing them again: [join $names {, }]"
    }
}
