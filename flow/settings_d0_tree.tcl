# ============================================================================
# settings_d0_tree.tcl  D0's clock tree settings on top of settings_d0.tcl
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# On DL9 a port register behind a stage slot's clock gate and two buffer
# levels came 47.08 ps after the port registers' mean at SS, over the 46.85
# ps bound, so late port registers move up a level. The flow's estimate reads
# that register 56.8 ps after the mean, so 40 ps moves those at risk. E0 and
# F0 read settings_d0.tcl without this file.
set port_skew_bound 40.0
