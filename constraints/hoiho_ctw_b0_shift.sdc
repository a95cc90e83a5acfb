# ============================================================================
# hoiho_ctw_b0_shift.sdc  Scan shift mode of the B0 speed grade
# ============================================================================

set constraints_dir [file dirname [info script]]

set core_period       10000.0
set dec_period        10000.0
set core_setup_margin 300.0
set dec_setup_margin  300.0
set crossing_bound    833.0
source [file join $constraints_dir hoiho_ctw_shift_mode.sdc]
