# ============================================================================
# netlist.tcl  Netlists of the placed hoiho_ctw
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

foreach lib $slow_libs { read_liberty $lib }
read_db $place_db

set netlist_dir $build_dir/equiv/inputs
file mkdir $netlist_dir

# ----------------------------------------------------------------------------
# Placed netlist
# ----------------------------------------------------------------------------
write_verilog -remove_cells $tap_cell $netlist_dir/$design_top.v

# ----------------------------------------------------------------------------
# Functional copy
# ----------------------------------------------------------------------------
# The RTL drives scan_out with zero and only the layout connects the chain
# ends to it. The copy drops these ports and keeps their nets as wires.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog -remove_cells $tap_cell $netlist_dir/${design_top}_func.v
