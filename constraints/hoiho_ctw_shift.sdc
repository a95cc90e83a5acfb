# ============================================================================
# hoiho_ctw_shift.sdc  Scan shift mode constraints
# ============================================================================

set constraints_dir [file dirname [info script]]

set core_period       10000.0
set dec_period        10000.0
set core_setup_margin 300.0
set dec_setup_margin  300.0
set crossing_bound    937.0
source [file join $constraints_dir hoiho_ctw_shift_mode.sdc]
