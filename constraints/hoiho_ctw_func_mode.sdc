# ============================================================================
# hoiho_ctw_func_mode.sdc  Functional mode, shared by the speed grades
# ============================================================================
# The grade's file sets the periods, setup uncertainties and crossing bound
# before it sources this file.

source [file join $constraints_dir hoiho_ctw_common.sdc]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan is off in function: every scan flop takes D and the clock gates follow
# their functional enables.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in use, so the raw resets reach only them.
set_case_analysis 0 [get_ports test_mode]
set resets_held 0

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set dec_outside  [at_mean_arrival dec_clk]

source [file join $constraints_dir hoiho_ctw_interfaces.sdc]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# The chains carry no data in function, but their ports keep a 40% share of
# the cycle, as in shift, so that the first and last flop of each chain stay
# timed. Chains 14 and 15 hold the dec_clk flops.
set scan_core_in  {}
set scan_core_out {}
for {set chain 0} {$chain < 14} {incr chain} {
    lappend scan_core_in  [get_ports "scan_in\[$chain\]"]
    lappend scan_core_out [get_ports "scan_out\[$chain\]"]
}
set scan_dec_in  [get_ports {scan_in[14]  scan_in[15]}]
set scan_dec_out [get_ports {scan_out[14] scan_out[15]}]

set_input_delay  {*}$core_outside -max [expr {0.4 * $core_period}] $scan_core_in
set_input_delay  {*}$core_outside -min 0.0 $scan_core_in
set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] $scan_core_out
set_output_delay {*}$core_outside -min 0.0 $scan_core_out
set_input_delay  {*}$dec_outside  -max [expr {0.4 * $dec_period}]  $scan_dec_in
set_input_delay  {*}$dec_outside  -min 0.0 $scan_dec_in
set_output_delay {*}$dec_outside  -max [expr {0.4 * $dec_period}]  $scan_dec_out
set_output_delay {*}$dec_outside  -min 0.0 $scan_dec_out

source [file join $constraints_dir hoiho_ctw_crossings.sdc]
