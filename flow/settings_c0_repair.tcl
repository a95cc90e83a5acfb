# ============================================================================
# settings_c0_repair.tcl  C0's repair settings on top of settings_c0.tcl
# ============================================================================

# ----------------------------------------------------------------------------
# Repair at the global route
# ----------------------------------------------------------------------------
# Setup repair strings inverters behind one small driver, and the slew of such
# a net reached 0.329 ns at SS against the 0.32 ns limit, so slew and
# capacitance are repaired once more after timing, 25% under the limit. D0,
# E0 and F0 read settings_c0.tcl without this file.
set repair_slew_margin         25
set repair_design_after_timing 1
