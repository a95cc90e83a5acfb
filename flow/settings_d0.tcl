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

# Buffer sizes tried beside each link bank's clock pin, to bring the eight
# banks within the allowance of each other
set link_buffer_sizes {BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L}

# Each macro's clock arrival less the mean arrival at the core_clk registers,
# at SS on C0's layout CL2 (make c0-clock-gates). The SRAM clock step keeps
# these offsets, so that setup and hold at the macro pins stay C0's.
array set sram_clock_offset {
    u_allocator.u_free_ram0.u_macro      40.8
    u_allocator.u_free_ram1.u_macro      47.2
    u_head_cache.u_head_data0.u_macro    40.0
    u_head_cache.u_head_data1.u_macro    60.4
    u_head_cache.u_head_data2.u_macro    40.3
    u_head_cache.u_head_data3.u_macro    60.9
    u_head_cache.u_head_tag0.u_macro     40.8
    u_head_cache.u_head_tag1.u_macro     46.8
    u_link_banks.u_link_bank0.u_macro    53.1
    u_link_banks.u_link_bank1.u_macro    53.7
    u_link_banks.u_link_bank2.u_macro    46.4
    u_link_banks.u_link_bank3.u_macro    49.3
    u_link_banks.u_link_bank4.u_macro    47.0
    u_link_banks.u_link_bank5.u_macro    46.8
    u_link_banks.u_link_bank6.u_macro    45.6
    u_link_banks.u_link_bank7.u_macro    45.9
    u_stage.u_stage_ram0.u_macro        -16.4
    u_stage.u_stage_ram1.u_macro        -23.2
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# With the register banks behind gates, the routed layout read hold at FF
# 19 ps below the flow's figure on the AXI4 R edge registers (layout DL3),
# against 8 ps on C0, so hold is repaired with a wider margin. At 40 ps the
# hold buffers on the AXI4 W ready input cost that port its setup (DL4).
set hold_margin          30.0

# The scan enable now also reaches 83 clock gates, and its repair buffers
# read 5% over the 320 ps slew limit at SS after routing (layout DL6), so
# slew repair after the tree and after global routing aims 10% under it.
set repair_slew_margin   10

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------
# The gated subtrees and repair add more cells after the spares are placed
# than on C0, and 2.5% left 1.82% on DL6, so D0 plans 2.9%.
set spare_share          0.029
