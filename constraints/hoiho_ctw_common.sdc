# ============================================================================
# hoiho_ctw_common.sdc  Clocks, derates and port drive of both modes
# ============================================================================
# The mode file sets the periods and setup uncertainties before it sources
# this file. Times are in ps, loads in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name dec_clk  -period $dec_period  [get_ports dec_clk]

set_clock_uncertainty -setup $core_setup_margin [get_clocks core_clk]
set_clock_uncertainty -setup $dec_setup_margin  [get_clocks dec_clk]
set_clock_uncertainty -hold  8.0 [get_clocks {core_clk dec_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAM views are typical only, so they carry twice the cell derate. The
# late check derate lengthens their setup times, and their hold times keep
# the views' values.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay -cell_check [get_lib_cells */fakeram*]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]
