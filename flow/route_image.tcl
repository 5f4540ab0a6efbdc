set build build/flow
if {[info exists ::env(FLOW_BUILD)]} {
    set build $::env(FLOW_BUILD)
}
read_db $build/6_final.odb

# signal and clock wiring over the SRAMs and cells, without the supply grid
# and the fill, and the spare islands highlighted; highlights need the GUI,
# which draws offscreen here
gui::show {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} {
            gui::highlight_inst [$inst getName] 3
        }
    }
    save_image -width 640 \
        -display_option {Nets/Power false} \
        -display_option {Nets/Ground false} \
        -display_option {Misc/Instances/Names false} \
        -display_option {{Instances/Physical/Fill cell} false} \
        runs/route.png
    exit
} false
