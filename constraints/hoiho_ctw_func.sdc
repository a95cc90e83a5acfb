# ============================================================================
# hoiho_ctw_func.sdc  Functional mode constraints
# ============================================================================

set constraints_dir [file dirname [info script]]

set core_period       937.0
set dec_period        1250.0
set core_setup_margin 28.2
set dec_setup_margin  37.5
set crossing_bound    937.0
source [file join $constraints_dir hoiho_ctw_func_mode.sdc]
