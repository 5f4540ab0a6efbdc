# the database with its spare islands taken out, nets left without a pin
# included
set database build/flow/6_final.odb
if {[info exists ::env(SPARE_DB)] && $::env(SPARE_DB) ne ""} {
    set database $::env(SPARE_DB)
}
set out_dir build/checks/spare_report-fault
if {[info exists ::env(SPARE_FAULT_OUT)] && $::env(SPARE_FAULT_OUT) ne ""} {
    set out_dir $::env(SPARE_FAULT_OUT)
}
read_db $database
set block [ord::get_db_block]

set nets {}
set removed 0
foreach inst [$block getInsts] {
    if {![regexp {^spare_[0-9]+_} [$inst getName]]} continue
    # dont_touch cells and nets refuse to be taken out
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [$iterm getNet] 1
            [$iterm getNet] setDoNotTouch 0
        }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
}
foreach net [dict keys $nets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        $net setDoNotTouch 0
        odb::dbNet_destroy $net
    }
}
puts "$removed spare cells removed"
file mkdir $out_dir
write_db $out_dir/no_spares.odb
