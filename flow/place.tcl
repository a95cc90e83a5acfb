# ============================================================================
# place.tcl  Placement of hoiho_ctw
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $num_cores

foreach lib $slow_libs { read_liberty $lib }
read_db $pdn_db
read_sdc $flow_sdc
source $platform_dir/setRC.tcl
source [file join [file dirname [info script]] estimate_rc.tcl]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Taps and ties
# ----------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
repair_tie_fanout -separation $tie_separation $tie_high
repair_tie_fanout -separation $tie_separation $tie_low

# ----------------------------------------------------------------------------
# Global placement and scan chains
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $place_density -random_seed $place_seed
source [file join [file dirname [info script]] spares.tcl]

# The chains are stitched by location once the flops have found their place,
# and the placement is then refined around the new scan nets.
source [file join [file dirname [info script]] scan_stitch.tcl]
global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
global_connect
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set report_dir [file dirname $place_db]/reports
file mkdir $report_dir
estimate_parasitics -placement
report_wns > $report_dir/wns.rpt
report_tns > $report_dir/tns.rpt
report_checks -path_delay max -group_path_count 10 -format end > $report_dir/endpoints.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew capacitance fanout} \
    > $report_dir/setup.rpt

# Hop loop, link read data to link enables and addresses
set link_outputs {}
set link_inputs {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![[$inst getMaster] isBlock] || ![string match $link_bank_pattern $name]} continue
    lappend link_outputs {*}[get_pins -quiet "[string map {[ \\[ ] \\]} $name]/rd_out*"]
    lappend link_inputs {*}[get_pins -quiet "[string map {[ \\[ ] \\]} $name]/ce_in"]
    lappend link_inputs {*}[get_pins -quiet "[string map {[ \\[ ] \\]} $name]/addr_in*"]
}
if {$link_outputs eq "" || $link_inputs eq ""} { error "no link bank matches $link_bank_pattern" }
report_checks -from $link_outputs -to $link_inputs -path_delay max -group_path_count 5 \
    -format full_clock_expanded > $report_dir/hop_loop.rpt
report_design_area > $report_dir/area.rpt

# Instances without taps, ties and fill, by kind and threshold
set counts [dict create total 0 flops 0 clock_gates 0 buffers 0 R 0 L 0 SL 0 taps_ties 0 macros 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} { dict incr counts macros; continue }
    if {[regexp {^(TAPCELL|TIE|FILLER|DECAP)} $master]} { dict incr counts taps_ties; continue }
    dict incr counts total
    regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor
    dict incr counts $flavor
    if {[regexp {^SDF} $master]} { dict incr counts flops }
    if {[regexp {^ICG} $master]} { dict incr counts clock_gates }
    if {[regexp {^(BUF|HB)} $master]} { dict incr counts buffers }
}
set count_file [open $report_dir/instances.rpt w]
dict for {kind count} $counts { puts $count_file [format "%-12s %7d" $kind $count] }
close $count_file

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------
write_db $place_db
write_def [file rootname $place_db].def
