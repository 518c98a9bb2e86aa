# Writes the routed netlist for the equivalence check. The scan outputs have no
# counterpart in the RTL, which ties them low, so they leave this copy.
read_db $::env(FINAL_DB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $::env(EQUIV_NETLIST)
