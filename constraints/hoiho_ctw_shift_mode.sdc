# ============================================================================
# hoiho_ctw_shift_mode.sdc  Scan shift mode, shared by the speed grades
# ============================================================================
# The grade's file sets the periods, setup uncertainties and crossing bound
# before it sources this file.

source [file join $constraints_dir hoiho_ctw_common.sdc]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Every scan flop takes SI and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]
# The reset synchronizers are bypassed, so the tester drives the resets. It
# holds both inactive through shift, and the chains do not depend on them.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports {core_rst_n dec_rst_n}]
set resets_held 1

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set dec_outside  [at_mean_arrival dec_clk]

source [file join $constraints_dir hoiho_ctw_interfaces.sdc]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Chains 14 and 15 hold the dec_clk flops and the others the core_clk flops,
# as the layout stitches them.
set scan_core_in  {}
set scan_core_out {}
for {set chain 0} {$chain < 14} {incr chain} {
    lappend scan_core_in  [get_ports "scan_in\[$chain\]"]
    lappend scan_core_out [get_ports "scan_out\[$chain\]"]
}
set scan_dec_in  [get_ports {scan_in[14]  scan_in[15]}]
set scan_dec_out [get_ports {scan_out[14] scan_out[15]}]

set_input_delay  {*}$core_outside -max 4000.0 $scan_core_in
set_input_delay  {*}$core_outside -min 0.0    $scan_core_in
set_output_delay {*}$core_outside -max 4000.0 $scan_core_out
set_output_delay {*}$core_outside -min 0.0    $scan_core_out
set_input_delay  {*}$dec_outside  -max 4000.0 $scan_dec_in
set_input_delay  {*}$dec_outside  -min 0.0    $scan_dec_in
set_output_delay {*}$dec_outside  -max 4000.0 $scan_dec_out
set_output_delay {*}$dec_outside  -min 0.0    $scan_dec_out

source [file join $constraints_dir hoiho_ctw_crossings.sdc]
