source flow/setup.tcl
open_stage 2_3_pdn

set ::flow_scan_en_free 1
read_constraints constraints/tdu_func.sdc

source flow/capture.tcl

# global placement
# Not timing-driven: with scan flops in, it fails on this kit.
global_placement -density 0.60

# Spares are placed around the held capture registers, which then become
# movable again, since repair may size them.
source flow/spares.tcl
foreach flop $capture_flops {
    $flop setPlacementStatus PLACED
}

# clones before stitching, so that every clone goes onto a chain
source flow/clone.tcl
source flow/stitch.tcl
check_constrained
check_macros
check_supplies

write_db $build/3_1_global_place.odb
