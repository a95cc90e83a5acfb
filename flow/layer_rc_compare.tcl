# ============================================================================
# layer_rc_compare.tcl  Parasitics of a routed layout as the flow sees them
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $num_cores

set routed  $::env(RC_DB)
set out_dir [file normalize $::env(RC_OUT)]
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Libraries, database and constraints
# ----------------------------------------------------------------------------
foreach lib $slow_libs { read_liberty $lib }
read_db $routed
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl

# ----------------------------------------------------------------------------
# Estimates
# ----------------------------------------------------------------------------
estimate_parasitics -placement -spef_file $out_dir/placement.spef
estimate_parasitics -global_routing -spef_file $out_dir/global_routing.spef

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# The routing stage extracts with -for_timing, which keeps no list of
# couplings to write. The same extraction without it is written here, each
# coupling then counted in full on both nets, as the timer grounds it.
extract_parasitics -ext_model_file $extraction_rules
write_spef $out_dir/extracted.spef
