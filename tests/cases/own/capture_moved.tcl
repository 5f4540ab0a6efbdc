# the final database with the capture flip-flop of bank 6, A_DOUT[58],
# moved 100 um toward the centre
set database build/flow/6_final.odb
if {[info exists ::env(CAPTURE_DB)] && $::env(CAPTURE_DB) ne ""} {
    set database $::env(CAPTURE_DB)
}
set out_dir build/checks/capture-fault
if {[info exists ::env(CAPTURE_FAULT_OUT)] && $::env(CAPTURE_FAULT_OUT) ne ""} {
    set out_dir $::env(CAPTURE_FAULT_OUT)
}
read_db $database
set block [ord::get_db_block]

set sram [$block findInst {background.banks\[6\].memory.sram.memory}]
if {$sram eq "NULL"} {
    error "no SRAM of bank 6"
}
set moved ""
foreach iterm [[[$sram findITerm {A_DOUT[58]}] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
        set moved [$iterm getInst]
    }
}
if {$moved eq ""} {
    error "A_DOUT\[58\] of bank 6 drives no flip-flop directly"
}
lassign [$moved getLocation] x y
$moved setLocation [expr {$x - 100000}] $y
puts "[$moved getName] moved 100 um west"
file mkdir $out_dir
write_db $out_dir/capture_moved.odb
