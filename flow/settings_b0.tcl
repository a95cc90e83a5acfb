# ============================================================================
# settings_b0.tcl  Layout settings of the B0 speed grade
# ============================================================================
# B0 keeps A0's floorplan, grid, spares and scan. Only the constraints change.

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# B0 keeps no hop loop reserve for a later metal change, so placement and
# repair read the sign-off constraints.
set func_sdc  constraints/hoiho_ctw_b0_func.sdc
set shift_sdc constraints/hoiho_ctw_b0_shift.sdc
set flow_sdc  constraints/hoiho_ctw_b0_func.sdc

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# A second seed gives another placement and clock tree, to compare path
# classes across trees. The released layout keeps seed 1.
if {[info exists ::env(PLACE_SEED)]} {
    set place_seed $::env(PLACE_SEED)
}
