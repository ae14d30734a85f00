read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_SCAN)

# The RTL has no scan chains, so the netlist for the equivalence check goes without the scan outputs.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $::env(NETLIST_FUNCTIONAL)
