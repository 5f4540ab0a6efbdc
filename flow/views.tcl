# one corner a session (VIEW_CORNER slow, typ or fast), since with several
# loaded the fast view takes the slow corner's clock to output; the SDC of a
# mode is written in a session of its own (VIEW_MODE func or shift), after
# the three corners' SPEF
set threads 8
if {[info exists ::env(FLOW_THREADS)]} {
    set threads $::env(FLOW_THREADS)
}
set_thread_count $threads
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_1024x64_c2_bm_bist
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set build build/flow
if {[info exists ::env(FLOW_BUILD)]} {
    set build $::env(FLOW_BUILD)
}
set views build/views
if {[info exists ::env(VIEWS_DIR)]} {
    set views $::env(VIEWS_DIR)
}
set libraries {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
file mkdir $views

if {[info exists ::env(VIEW_MODE)]} {
    set mode $::env(VIEW_MODE)

    # every corner, as sign-off loads them
    define_corners {*}[dict keys $libraries]
    dict for {corner names} $libraries {
        lassign $names cells sram_corner
        read_liberty -corner $corner $platform/lib/$cells.lib
        read_liberty -corner $corner $sram_views/lib/${sram}_$sram_corner.lib
    }
    read_db $build/6_final.odb
    dict for {corner names} $libraries {
        read_spef -corner $corner $views/tdu_$corner.spef
    }

    # The mode's SDC is sourced after the parasitics, so that at_mean_arrival
    # picks its reference register on extracted clock latencies, and written
    # back with that pin in place of the helper that chose it.
    set ::clock_tree_built 1
    source constraints/tdu_$mode.sdc
    write_sdc -no_timestamp $views/tdu_$mode.sdc

    # the hand-off copy must name no file of this machine
    set channel [open $views/tdu_$mode.sdc]
    set text [read $channel]
    close $channel
    foreach word {/opt /work build/ source} {
        if {[string first $word $text] >= 0} {
            error "tdu_$mode.sdc still contains '$word'"
        }
    }
    puts "tdu_$mode.sdc: [llength [split $text \n]] lines, no machine path"
} else {
    set corner $::env(VIEW_CORNER)
    lassign [dict get $libraries $corner] cells sram_corner

    read_liberty $platform/lib/$cells.lib
    read_liberty $sram_views/lib/${sram}_$sram_corner.lib
    read_db $build/6_final.odb

    # constraints
    # The driving cells are left out: write_timing_model would count the clock
    # port's driver into every arc, which the level above times itself.
    set ::clock_tree_built 1
    rename set_driving_cell set_driving_cell_kept
    proc set_driving_cell {args} {}
    source constraints/tdu_func.sdc
    rename set_driving_cell {}
    rename set_driving_cell_kept set_driving_cell

    # parasitics
    # The slow corner takes 12% more capacitance and the fast corner 12% less,
    # as in the ECO stage and at sign-off.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $views/tdu_$corner.nominal.spef
    set channel [open $views/tdu_$corner.nominal.spef]
    set text [read $channel]
    close $channel
    file delete $views/tdu_$corner.nominal.spef
    set unit [dict get {slow 1.12 typ 1 fast 0.88} $corner]
    if {[string first "*C_UNIT 1 PF" $text] < 0} {
        error "no capacitance unit of 1 PF in the extracted header"
    }
    set channel [open $views/tdu_$corner.spef w]
    puts -nonewline $channel [string map [list "*C_UNIT 1 PF" "*C_UNIT $unit PF"] $text]
    close $channel
    read_spef $views/tdu_$corner.spef

    report_worst_slack -max
    report_worst_slack -min
    write_timing_model -library_name tdu_$corner $views/tdu_$corner.lib

    # corner-free views, from the slow session
    if {$corner eq "slow"} {
        write_abstract_lef -bloat_occupied_layers $views/tdu.lef
        write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $views/tdu.v
    }
}
