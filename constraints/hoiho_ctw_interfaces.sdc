# ============================================================================
# hoiho_ctw_interfaces.sdc  Port budgets of the functional interfaces
# ============================================================================
# The budgets hold in both modes: in shift the tester keeps these ports
# within the same windows. core_outside and dec_outside come from the mode
# file.

# ----------------------------------------------------------------------------
# AXI4 master (core_clk)
# ----------------------------------------------------------------------------
set axi_in  [get_ports -filter "direction == input"  axi_*]
set axi_out [get_ports -filter "direction == output" axi_*]

set_input_delay  {*}$core_outside -max 515.0 $axi_in
set_input_delay  {*}$core_outside -min 0.0   $axi_in
set_output_delay {*}$core_outside -max 515.0 $axi_out
set_output_delay {*}$core_outside -min 0.0   $axi_out

# ----------------------------------------------------------------------------
# Display compositor (core_clk)
# ----------------------------------------------------------------------------
set disp_in  [get_ports -filter "direction == input"  disp_*]
set disp_out [get_ports -filter "direction == output" disp_*]

set_input_delay  {*}$core_outside -max 330.0 $disp_in
set_input_delay  {*}$core_outside -min 0.0   $disp_in
set_output_delay {*}$core_outside -max 330.0 $disp_out
set_output_delay {*}$core_outside -min 0.0   $disp_out

# ----------------------------------------------------------------------------
# Video decoder (dec_clk)
# ----------------------------------------------------------------------------
set vdec_in  [get_ports -filter "direction == input"  vdec_*]
set vdec_out [get_ports -filter "direction == output" vdec_*]

set_input_delay  {*}$dec_outside -max 560.0 $vdec_in
set_input_delay  {*}$dec_outside -min 0.0   $vdec_in
set_output_delay {*}$dec_outside -max 560.0 $vdec_out
set_output_delay {*}$dec_outside -min 0.0   $vdec_out
