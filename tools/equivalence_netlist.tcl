# Netlist of a saved layout for the equivalence check, without the scan outputs
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(DATABASE)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog $::env(NETLIST_OUT)
