# ============================================================================
# settings_f0.tcl  Layout settings of the F0 rectangle
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# A band of macros two high across the top, logic in the strip below. The
# width is the band's with the corner channel widened to 12.7 um, and the
# height sets the strip.
set outline          two_high
set pin_file         f0/hoiho_ctw_f0_pins.csv
set core_width       217.836
set core_height      216.000
set notch_width      0.0
set notch_height     0.0

# Limits of the floorplan check
set die_area_max     47500.0
set aspect_range     {1.0 1.6}
set utilization_min  65.0

# Channel widths between facing macros, edge to edge
set stage_channel    8.0
set link_channel     12.0
set head_channel     12.0
set corner_channel   12.6

# Pin spans along each edge, in um from the lower or left end. The
# compositor's pins stand on the right edge below the tag and free-ID
# stacks.
set pin_span(axi_write)  {2.0 112.0}
set pin_span(clock)      {113.0 117.0}
set pin_span(axi_read)   {118.0 216.0}
set pin_span(decoder)    {4.0 40.0}
set pin_span(response)   {2.0 102.0}
set pin_span(request)    {104.0 126.0}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set mesh(M5)         {width 0.12  spacing 0.072 pitch 5.4  offset 2.000}

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------
set spare_channels   all

# ----------------------------------------------------------------------------
# Wire estimates
# ----------------------------------------------------------------------------
# Sign-off's per-layer resistance, and capacitance scaled per layer to
# sign-off's, fitted on E0's routed nets. The platform's values read 22% more
# capacitance and 11% more resistance than sign-off at global route (E0
# closure record, section 10). Capacitance here is a factor of the estimate,
# not the layer's physical value.
set estimate_layer_rc {
    M2 {2.971E-02 1.342E-01}
    M3 {3.129E-02 9.879E-02}
    M4 {1.803E-02 1.480E-01}
    M5 {1.899E-02 1.540E-01}
    M6 {1.188E-02 1.401E-01}
    M7 {1.251E-02 1.545E-01}
}
set estimate_signal_wire_rc {2.344E-02 1.391E-01}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# With estimates close to sign-off's, D0's 10% slew margin left scan-enable
# nets at 0.35 ns against 0.32 ns, and a net that setup repair buffered after
# the slew repair at 0.43 ns (sign-off FS1). The margin covers the routed
# wires beyond the global route's, and the nets of timing repair are repaired
# again.
set repair_slew_margin         25
set repair_design_after_timing 1

# Timing repair after the tree removed the buffer of vdec_data[25] on FL5, so
# the input ports get their buffers back before detailed placement.
set repair_port_buffers        1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The eight link banks form one group with one target, their mean offset on
# D0. D0's own offsets, measured on C0's row of banks, differ by up to 8 ps.
# FL6's gates, chosen at SS alone, spread 11.2 ps at SS and 17.9 ps at FF, so
# the banks' gates and buffers are chosen at both corners.
set link_gate_both_corners 1

array set sram_clock_offset {
    u_link_banks.u_link_bank0.u_macro    48.5
    u_link_banks.u_link_bank1.u_macro    48.5
    u_link_banks.u_link_bank2.u_macro    48.5
    u_link_banks.u_link_bank3.u_macro    48.5
    u_link_banks.u_link_bank4.u_macro    48.5
    u_link_banks.u_link_bank5.u_macro    48.5
    u_link_banks.u_link_bank6.u_macro    48.5
    u_link_banks.u_link_bank7.u_macro    48.5
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# FL8's restitch grouped whole clock leaves by their latest flops, and two
# leaves whose flops spread 4.3 and 5.8 ps let links run 6.35 and 5.84 ps into
# a later clock. The flops are grouped by their own arrivals, each leaf's
# flops toured together within a group (FL12). Within a 4 ps group a spare
# flop 1.9 um from its capture still read -0.72 ps of hold through a clock
# 1.06 ps later, so the tour takes the nearest leaf and flop whose clock comes
# at most 1 ps after the last flop's (FL14: 94 links into a later clock
# against FL12's 214, and 126 fewer hold buffers).
set scan_restitch_by_flop 1
set scan_tour_later_ps    1.0
