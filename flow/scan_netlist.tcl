# ============================================================================
# scan_netlist.tcl  Gate-level netlist for the scan shift run
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_db $::env(NETLIST_DB)
write_verilog -remove_cells [list $tap_cell FILLER* DECAP*] $::env(NETLIST_OUT)
