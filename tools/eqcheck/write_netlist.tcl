read_db $::env(NETLIST_DB)

# FULL NETLIST
# Taps and other cells without signal pins have no function to compare.
set physical {TAPCELL* FILLER* DECAP* FILLERxp5*}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)

# COPY WITHOUT SCAN OUTPUTS
# The RTL ties the scan outputs low, so they leave the compared copy; the chains' last gates stay
# behind, unread.
if {[info exists ::env(NETLIST_COMPARED)]} {
    set block [ord::get_db_block]
    foreach bterm [$block getBTerms] {
        if {[string match {scan_out*} [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
    }
    write_verilog -remove_cells $physical $::env(NETLIST_COMPARED)
}
