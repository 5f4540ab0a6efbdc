# one corner and mode a session (VIEW_CORNER slow, typ or fast, VIEW_MODE
# func or shift)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_1024x64_c2_bm_bist
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set views build/views
if {[info exists ::env(VIEWS_DIR)]} {
    set views $::env(VIEWS_DIR)
}
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set libraries {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $libraries $corner] cells sram_corner

# files
foreach name [list tdu.gds tdu.lef tdu.v tdu_$corner.lib tdu_$corner.spef tdu_$mode.sdc] {
    if {![file isfile $views/$name] || [file size $views/$name] == 0} {
        error "$views/$name is missing or empty"
    }
}

# abstract
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_views/lef/$sram.lef
read_lef $views/tdu.lef
set master [[ord::get_db] findMaster tdu]
if {$master eq "NULL"} {
    error "tdu.lef holds no macro tdu"
}
set abstract_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supply_pins [$mterm getName]
    } else {
        lappend abstract_pins [$mterm getName]
    }
}
set abstract_pins [lsort $abstract_pins]
if {[lsort $supply_pins] ne {VDD VSS}} {
    error "tdu.lef has supply pins {$supply_pins}, expected VDD and VSS"
}

# block timing model
read_liberty $views/tdu_$corner.lib
set model [sta::find_liberty tdu_$corner]
if {$model eq "NULL" || [$model find_liberty_cell tdu] eq "NULL"} {
    error "tdu_$corner.lib holds no cell tdu in a library tdu_$corner"
}
set model_pins {}
foreach pin [get_lib_pins tdu_$corner/tdu/*] {
    set name [get_property $pin name]
    if {$name ni $supply_pins && ![$pin is_bus]} {
        lappend model_pins $name
    }
}
set model_pins [lsort $model_pins]
if {$model_pins ne $abstract_pins} {
    error "tdu_$corner.lib and tdu.lef differ in their pins"
}

# netlist
read_liberty $platform/lib/$cells.lib
read_liberty $sram_views/lib/${sram}_$sram_corner.lib
read_verilog $views/tdu.v
link_design tdu
set netlist_pins [lsort [lmap port [get_ports *] {get_full_name $port}]]
if {$netlist_pins ne $abstract_pins} {
    error "tdu.v and tdu.lef differ in their ports"
}

# The SDC is read before the SPEF, because OpenSTA times a load set after
# the parasitics wrongly until they are read again. Its object queries that
# match nothing are made errors, since OpenSTA only warns and drops the
# constraint.
rename ::sta::sta_warn ::sta::sta_warn_plain
proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
        error $message
    }
    ::sta::sta_warn_plain $id $message
}
read_sdc $views/tdu_$mode.sdc
rename ::sta::sta_warn {}
rename ::sta::sta_warn_plain ::sta::sta_warn

# parasitics
# The open outputs of the spare cells drive no net and are left out.
read_spef $views/tdu_$corner.spef
source flow/eco_opens.tcl
set unannotated [partial_nets]
if {[llength $unannotated]} {
    error "tdu_$corner.spef leaves [llength $unannotated] nets unannotated: [lrange $unannotated 0 9]"
}

# slack
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "views: %-4s %-5s setup %+.3f ns, hold %+.3f ns, %d signal pins" \
    $corner $mode [sta::time_sta_ui $setup] [sta::time_sta_ui $hold] [llength $abstract_pins]]
