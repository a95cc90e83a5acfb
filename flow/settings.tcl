# ============================================================================
# settings.tcl  Layout settings of hoiho_ctw by stage
# ============================================================================

set design_top   hoiho_ctw
set platform_dir $::env(PLATFORM_DIR)
set build_dir    $::env(BUILD_DIR)
set num_cores    $::env(NUM_CORES)

# Timer settings that make names for the steppings that read them
if {[info exists ::env(LAYOUT_TIMER)] && $::env(LAYOUT_TIMER) ne ""} {
    source $::env(LAYOUT_TIMER)
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set tech_lef  $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram7_2048x39 fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeram7_256x34}

set slow_libs {}
foreach vt {R L SL} vt_name {RVT LVT SLVT} {
    lappend slow_libs \
        $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt_name}_SS_nldm_220123.lib \
        $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt_name}_SS_nldm_211120.lib.gz \
        $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt_name}_SS_nldm_220122.lib.gz \
        $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt_name}_SS_nldm_211120.lib.gz \
        $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt_name}_SS_nldm_211120.lib.gz
}
set fast_libs {}
foreach vt_name {RVT LVT SLVT} {
    lappend fast_libs \
        $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt_name}_FF_nldm_220123.lib \
        $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt_name}_FF_nldm_211120.lib.gz \
        $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt_name}_FF_nldm_220122.lib.gz \
        $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt_name}_FF_nldm_211120.lib.gz \
        $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt_name}_FF_nldm_211120.lib.gz
}

set cell_gds {}
foreach vt {R L SL} {
    lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}

# The SRAM views are typical only and serve both corners.
foreach master $macro_masters {
    lappend cell_lefs $platform_dir/lef/$master.lef
    lappend slow_libs $platform_dir/lib/NLDM/$master.lib
    lappend fast_libs $platform_dir/lib/NLDM/$master.lib
}

set func_sdc  constraints/hoiho_ctw_func.sdc
set shift_sdc constraints/hoiho_ctw_shift.sdc
# Placement and repair add the A1 reserve of the hop loop to the function mode.
set flow_sdc  flow/hoiho_ctw_func_flow.sdc
set slew_repair_sdc flow/hoiho_ctw_slew_repair.sdc

# ----------------------------------------------------------------------------
# Checkpoints
# ----------------------------------------------------------------------------
set synth_netlist    $build_dir/synth/$design_top.v
set floorplan_db     $build_dir/floorplan/$design_top.odb
set scan_db          $build_dir/scan/$design_top.odb
set pdn_db           $build_dir/pdn/$design_top.odb
set place_db         $build_dir/place/$design_top.odb
set cts_db           $build_dir/cts/$design_top.odb
set global_route_db  $build_dir/route/${design_top}_global.odb
set route_db         $build_dir/route/$design_top.odb
set final_dir        $build_dir/final

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Die and core coincide. Sizes are whole sites (0.054 um) and rows (0.27 um).
# The bounding box is 4:3 and the notch takes 40% of each side. The L holds
# 53.4% at the cell area of RTL freeze, which leaves room for the routed
# cell area to vary by a few percent from run to run.
set site_name        asap7sc7p5t
set site_width       0.054
set row_height       0.27
set core_width       371.142
set core_height      278.370

# Top-right corner taken by the compositor's line buffers
set notch_width      148.446
set notch_height     111.510

set macro_halo       2.0
set link_bank_pattern u_link_banks.u_link_bank*
set link_channel     12.0
set stage_channel    12.0
set head_channel     10.0
set band_gap         6.0

# Pin spans along each edge, in um from the lower or left end
set pin_span(axi_write)  {4.0 200.0}
set pin_span(clock)      {204.0 218.0}
set pin_span(axi_read)   {228.0 366.0}
set pin_span(decoder)    {4.0 106.0}
set pin_span(request)    {171.0 276.0}
set pin_span(response)   {226.0 368.0}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chain_count 16
set scan_dec_chains  {14 15}

# Chain order at placement: by location, or by clock gate (gates). With
# scan_restitch the chains are stitched again after the tree by clock
# arrival, leaves within scan_arrival_step ps of each other toured together.
# With scan_restitch_by_flop the flops are grouped by their own arrivals
# instead of their leaves' latest, each leaf's flops toured together within a
# group, so that no link runs into a clock later than its launch by more than
# the step.
set scan_order            location
set scan_restitch         0
set scan_arrival_step     4.0
set scan_restitch_by_flop 0
# With scan_tour_later_ps a group's next leaf and next flop are the nearest
# whose clock comes at most that much after the last flop's.
set scan_tour_later_ps    ""

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------
# The share is planned above the 2% target, because the clock tree and
# repair add about 13% more cells after the spares are placed. At 2.2% the
# routed design held 1.93%.
set spare_reach         20.0
set spare_grid_pitch    28.0
set spare_channel_pitch 38.0
set spare_share         0.025

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width       0.018
# The first M5 line stands clear of the left edge's M4 pins, whose end-of-line
# keep-out its via stack broke at an offset of 0.300.
set mesh(M5)         {width 0.12  spacing 0.072 pitch 5.4  offset 1.380}
set mesh(M6)         {width 0.288 spacing 0.096 pitch 5.4  offset 0.513}
# Straps at 14.4 um: at 28.8 um the head-cache SRAMs under the notch saw
# 2.59% of static drop against the 2.5% limit.
set strap(M7)        {width 0.544 spacing 0.5   pitch 14.4 offset 5.0}
set strap(M8)        {width 1.6   spacing 1.0   pitch 14.4 offset 4.0}
set strap(M9)        {width 1.6   spacing 1.0   pitch 14.4 offset 4.0}
set upper_layer_res  {M8 8.4e-3 M9 8.9e-3}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Plain flops, latches and the weakest drives stay out of every repair.
set dont_use_cells {
    DFF*_ASAP7_75t_* DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}
set tap_cell         TAPCELL_ASAP7_75t_R
set tap_distance     25
set tie_high         TIEHIx1_ASAP7_75t_R/H
set tie_low          TIELOx1_ASAP7_75t_R/L
set tie_separation   1.0
set place_density    0.60
set signal_layers    M2-M7
set clock_layers     M4-M7
set place_seed       1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Clock wires are estimated on M5, where the tree is routed, instead of the
# platform's mean over all layers, which is nearly three times as resistive.
set clock_wire_layer     M5
set clock_root_buffer    BUFx16f_ASAP7_75t_L
set clock_tree_buffer    BUFx12f_ASAP7_75t_L
set clock_buffers        {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_max_skew       25.0
set clock_max_sink_slew  60.0

# Above 0, a port register whose clock arrives more than this many ps after
# its clock's port registers' mean moves up one level of the tree. The
# resets carry no port budget.
set port_skew_bound      0.0
set port_skew_free       {core_rst_n dec_rst_n}

# Each SRAM is tried on this many of the register tree's nearest leaves. The
# eight link banks must end within the hop loop's skew allowance.
set sram_leaf_trials     12
set sram_clock_buffer    BUFx4f_ASAP7_75t_L
set link_bank_skew       15.0

# With 1, the link banks' gates and pin buffers are chosen from their clock
# arrivals at SS and FF together.
set link_gate_both_corners 0

# SRAM clock gates in the wrappers, and the tree nets tried for each gate
set sram_clock_gates     0
set sram_gate_trials     16

# With 1, no gate is tried on another macro's own clock net.
set sram_gate_tree_only  0

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Repair aims past zero: detailed routing and extraction took up to 10 ps of
# setup from the global route, and sign-off read hold 4 ps below the flow.
set setup_margin         20.0
set hold_margin          20.0

# With 0, setup repair after the tree rebuilds no cones of logic.
set repair_remap         1

# Above 0, cells are downsized after hold repair at the global route where
# setup keeps this many ps; 0 downsizes nothing.
set downsize_setup_bound 0.0

# Slew repair aims this many percent under the limit; 0 keeps the stock aim.
set repair_slew_margin   0

# With 1, slew and capacitance are repaired again after timing and hold
# repair at the global route.
set repair_design_after_timing 0

# With 1, every input port left on logic by timing repair gets a buffer of
# this kind again before detailed placement.
set repair_port_buffers  0
set port_buffer_cell     BUFx2_ASAP7_75t_R

# Hold margin added at the SRAM inputs on top of hold_margin, which the
# flow's function mode reads; 0 adds none.
set sram_hold_extra      0.0

# With 1, the constraints are read again once the parasitics are estimated
# or extracted, so that the port delays' reference pins come from clock
# arrivals with wires.
set constraints_after_parasitics 0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set route_adjustment     0.25
set filler_cells         {}
foreach vt {R L SL} { lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }
set extraction_rules     $platform_dir/rcx_patterns.rules

# Wire values of the estimates at placement and global route, per layer in
# kohm and fF per um, ahead of the platform's (empty: the platform's alone)
set estimate_layer_rc       {}
set estimate_signal_wire_rc {}

# Detailed routing starts only from a global route within 2% of the period
# in setup and with hold met.
set route_setup_floor    -18.0
set route_hold_floor     0.0

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
set layer_technology     $platform_dir/KLayout/asap7.lyt

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------
# A stepping's own files, named by make in order, replace settings above.
if {[info exists ::env(GRADE_SETTINGS)]} {
    foreach grade_file $::env(GRADE_SETTINGS) {
        source $grade_file
    }
}
