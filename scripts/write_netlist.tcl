# NETLIST_DB in, NETLIST_OUT out; the netlist carries no supply pins, and
# the filler cells of a finished layout, which have no signal pin, are left
# out
set_thread_count 4
read_db $::env(NETLIST_DB)
set fillers {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[string match sg13g2_fill_* [$master getName]]} {
            lappend fillers [$master getName]
        }
    }
}
write_verilog -remove_cells $fillers $::env(NETLIST_OUT)
