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

# corners
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_views/lib/${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_views/lib/${sram}_fast_1p32V_m55C.lib

# scan twins of the flip-flops that synthesis uses
set scan_twin {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

source flow/wire_estimates.tcl

# settings that need a linked design
proc design_settings {} {
    # the platform's don't-use list, less sg13g2_slgcp_1, which the RTL instantiates
    set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

    set_corner_rc
    set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
}

proc open_stage {name} {
    global build
    read_db $build/$name.odb
    design_settings
}

# The SDC is read with every object query that matches nothing made an
# error, because OpenSTA only warns and the constraint is then lost.
proc read_constraints {path} {
    rename ::sta::sta_warn ::sta::sta_warn_plain
    proc ::sta::sta_warn {id message} {
        if {[string match "*not found*" $message]} {
            error "constraint matches nothing: $message"
        }
        ::sta::sta_warn_plain $id $message
    }
    set failed [catch {uplevel #0 [list source $path]} result]
    rename ::sta::sta_warn {}
    rename ::sta::sta_warn_plain ::sta::sta_warn
    if {$failed} {
        error "$path: $result"
    }
}

proc check_constrained {} {
    if {![check_setup -verbose -unconstrained_endpoints -no_output_delay -no_clock -multiple_clock -loops -generated_clocks]} {
        error "the design has unconstrained endpoints or clocking faults"
    }
}

proc check_supplies {} {
    set loose 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "unconnected supply pin: [$inst getName]/[[$iterm getMTerm] getName]"
                incr loose
            }
        }
    }
    if {$loose > 0} {
        error "$loose supply pins are not connected"
    }
}

# Every SRAM lies inside the core, on the manufacturing grid, and apart from
# the others.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    set faults {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach {other left bottom right top} $boxes {
            if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    if {[llength $faults]} {
        error "illegal macros: [join $faults {; }]"
    }
}

# long-wire repeaters
# repair_design strings buf_2 repeaters along long wires. On the crowded
# nets between the channels and the centre the routed capacitance is up to
# 40% over the estimate, and a weak repeater turns that into delay at every
# stage: in release-h the read word of bank 3 ran to lane 1 through 28 of
# them and lost 0.52 ns between the global routes and extraction, while
# with buf_4 in their place the same routed wires met timing. Every
# repeater that drives or follows another is therefore a buf_4.
proc strengthen_repeater_chains {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match wire* [$inst getName]] || [[$inst getMaster] getName] ni {sg13g2_buf_1 sg13g2_buf_2}} continue
        set chained 0
        foreach load [[[$inst findITerm X] getNet] getITerms] {
            if {[$load isInputSignal] && [string match wire* [[$load getInst] getName]]} {
                set chained 1
            }
        }
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match wire* [[$driver getInst] getName]]} {
            set chained 1
        }
        if {$chained} {
            replace_cell [get_cells [$inst getName]] sg13g2_buf_4
            incr count
        }
    }
    puts "repeaters: $count in chains made buf_4"
}

