# ============================================================================
# synth.tcl  Synthesis of hoiho_ctw for gatesyn
# ============================================================================

lassign $argv top source_list sdc_file netlist report_dir
file mkdir $report_dir

set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM
set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Slow corner (SS, 0.63 V, 100 C) in three thresholds, SRAM views last
set vt_flavors {RVT LVT SLVT}
foreach vt $vt_flavors {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_${stamp}.lib.gz
    }
}
foreach macro {fakeram7_2048x39 fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeram7_256x34} {
    read_liberty $lib_dir/$macro.lib
}
read_lef -tech $platform_dir/lef/asap7_tech_1x_201209.lef

# Flops that have no scan twin stay out, so that every flop can be swapped
# for SDFH after the floorplan. SDFH itself and inferred ICGs come later or
# not at all. The smallest drive strengths crowd the pins.
set_dont_use {
    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
    SDF*_ASAP7_75t_* DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# Registers keep their names and polarity for the RTL and equivalence checks.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set sources {}
foreach line [split [string trim [read [set list_file [open $source_list]]]] \n] {
    if {[string trim $line] ne ""} { lappend sources [string trim $line] }
}
close $list_file
read_rtl -top $top {*}$sources
link_design $top

read_sdc -read_dir /opt/signoff $sdc_file

# SLVT is held to a quarter of the cells by pricing its leakage.
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# Stages beside the netlist for the equivalence check
synthesize -effort medium -stages [file join [file dirname $netlist] stages]

report_results
report_checks -path_count 20 > $report_dir/paths.rpt

# ----------------------------------------------------------------------------
# Cell counts by threshold
# ----------------------------------------------------------------------------
array set count {total 0 flops 0 RVT 0 LVT 0 SLVT 0}
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $ref -> flavor]} continue
    incr count(total)
    incr count([dict get {R RVT L LVT SL SLVT} $flavor])
    if {[regexp {^(DFF|SDF)} $ref]} { incr count(flops) }
}
set counts [open $report_dir/counts.rpt w]
foreach key {total flops RVT LVT SLVT} { puts $counts [format "%-6s %7d" $key $count($key)] }
close $counts
set slvt_share [expr {100.0 * $count(SLVT) / max($count(total), 1)}]
puts [format "SLVT share %.1f%% of %d cells" $slvt_share $count(total)]
if {$slvt_share > 25.0} { error "SLVT takes more than a quarter of the cells" }
report_cell_usage -flat > $report_dir/cells.rpt
report_design_area > $report_dir/area.rpt
write_netlist $netlist
