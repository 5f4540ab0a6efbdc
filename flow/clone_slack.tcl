source flow/setup.tcl
open_stage 3_2_place

set ::flow_scan_en_free 1
read_constraints constraints/tdu_func.sdc
estimate_parasitics -placement

# slack after repair
# The Q pin's slack is the worst over its loads, buffers added by repair
# included. The next flop's scan input is not counted as a load.
set block [ord::get_db_block]
set records [open $build/clones.csv]
gets $records header
set report [open $build/clones_repair.csv w]
puts $report "instance,fanout_repaired,slack_repaired_ns"
while {[gets $records line] >= 0} {
    set name [lindex [split $line ,] 3]
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        error "$name is not in the repaired design"
    }
    set loads 0
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
            incr loads
        }
    }
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name==Q"]
    set slack [format "%.3f" [get_property $pin slack_max]]
    puts $report "$name,$loads,$slack"
    puts [format "clone: %-60s %4d loads  %8s ns" $name $loads $slack]
}
close $records
close $report
puts [format "worst slack %.3f ns, total negative slack %.3f ns" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
