# ============================================================================
# eco_netlist.tcl  Functional netlist of a routed database
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_db $::env(NETLIST_DB)

# The RTL drives scan_out with zero and only the layout joins the chain ends
# to it, so the ports go and their nets stay as wires.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}

set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical_only [$master getName] }
    }
}
write_verilog -remove_cells $physical_only $::env(NETLIST_OUT)
