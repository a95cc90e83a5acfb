# ============================================================================
# hoiho_ctw_b0_func.sdc  Functional mode of the B0 speed grade
# ============================================================================

set constraints_dir [file dirname [info script]]

set core_period       833.0
set dec_period        1250.0
set core_setup_margin 25.0
set dec_setup_margin  37.5
set crossing_bound    833.0
source [file join $constraints_dir hoiho_ctw_func_mode.sdc]
