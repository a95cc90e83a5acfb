# ============================================================================
# settings_d0.tcl  Layout settings of the D0 low-power stepping
# ============================================================================
# D0 reads C0's settings first and keeps them. Only the clock tree changes.

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Each SRAM clock runs through the gate in its wrapper, which drives the
# buffer beside the macro pin.
set sram_clock_gates 1
