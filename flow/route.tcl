# ============================================================================
# route.tcl  Global and detailed routing of hoiho_ctw
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $num_cores

define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $cts_db
set ::clock_tree_built 1
read_sdc -mode func $flow_sdc
read_sdc -mode shift $shift_sdc
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
source $platform_dir/setRC.tcl
source [file join [file dirname [info script]] estimate_rc.tcl]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

set block      [ord::get_db_block]
set report_dir [file dirname $route_db]/reports
file mkdir $report_dir

proc count_cells {block} {
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|TIE|FILLER|DECAP)} [$master getName]]} continue
        incr count
    }
    return $count
}

proc report_stage {stage report_dir block} {
    set channel [open $report_dir/timing_$stage.rpt w]
    puts $channel [format "%-16s %10.2f" setup_wns [sta::worst_slack -max]]
    puts $channel [format "%-16s %10.2f" setup_tns [sta::total_negative_slack -max]]
    puts $channel [format "%-16s %10.2f" hold_wns [sta::worst_slack -min]]
    puts $channel [format "%-16s %10.2f" hold_tns [sta::total_negative_slack -min]]
    puts $channel [format "%-16s %10d" cells [count_cells $block]]
    close $channel
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/setup_$stage.rpt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/hold_$stage.rpt
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The router stops with an error on any overflow that it cannot remove, so
# no congested route reaches the detailed router.
global_route -congestion_report_file $report_dir/congestion.rpt
estimate_parasitics -global_routing
if {$constraints_after_parasitics} {
    read_sdc -mode func $flow_sdc
    read_sdc -mode shift $shift_sdc
}
report_stage global_before_repair $report_dir $block

global_route -start_incremental
if {$repair_slew_margin > 0} {
    repair_design -slew_margin $repair_slew_margin
} else {
    repair_design
}
repair_timing -setup -setup_margin $setup_margin {*}[expr {$repair_remap ? {} : {-skip_remap}}]
repair_timing -hold -hold_margin $hold_margin
if {$downsize_setup_bound > 0} {
    repair_timing -recover_power 100 -setup_margin $downsize_setup_bound -skip_vt_swap
}

# Timing repair buffers nets after the slew repair above and keeps no slew
# margin of its own, so the nets that it drove are repaired once more, with
# the test inputs' trees in view.
if {$repair_design_after_timing} {
    read_sdc -mode func $slew_repair_sdc
    repair_design -slew_margin $repair_slew_margin
    read_sdc -mode func $flow_sdc
}

# Buffer removal in timing repair can leave an input port on logic. Each such
# port gets its buffer back, ahead of every load.
if {$repair_port_buffers} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    foreach port [get_ports -filter "direction == input"] {
        if {[get_full_name $port] in $clock_ports} continue
        set net [get_nets -quiet -of_objects $port]
        if {$net eq ""} continue
        set logic 0
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set master [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] getName]
            if {![string match BUF* $master]} { set logic 1 }
        }
        if {$logic} {
            insert_buffer -buffer_cell $port_buffer_cell -net [get_full_name $net] -buffer_name port_buffer
            puts "port buffer: [get_full_name $port]"
        }
    }
}
detailed_placement
global_route -end_incremental

# The scan ports' buffers and nets, held through repair since the chains
# were stitched again, are released.
if {$scan_restitch} {
    foreach bterm [$block getBTerms] {
        if {![string match scan_* [$bterm getName]]} continue
        set net [$bterm getNet]
        $net setDoNotTouch 0
        foreach iterm [$net getITerms] { [$iterm getInst] setDoNotTouch 0 }
    }
}

estimate_parasitics -global_routing
report_stage global $report_dir $block

set setup_slack [sta::worst_slack -max]
set hold_slack  [sta::worst_slack -min]
puts [format "global route: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
if {$setup_slack < $route_setup_floor || $hold_slack < $route_hold_floor} {
    error "timing at global route is too far from closure to start detailed routing"
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The kit states no antenna rules, so the check is expected to find nothing.
# Any violation found stops the run, since the kit has no diode cell.
set antenna_count [check_antennas -report_file $report_dir/antenna_global.rpt]
if {$antenna_count} { error "$antenna_count antenna violations at global route" }

write_db $global_route_db
write_def [file rootname $global_route_db].def

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------
filler_placement $filler_cells
global_connect
check_placement

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------
# Written ahead of extraction, which drops the router's patches.
write_db $route_db
write_def [file rootname $route_db].def

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set violation_count 0
set channel [open $report_dir/route_drc.rpt]
foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" $line]} { incr violation_count }
}
close $channel
set channel [open $report_dir/drc_count.rpt w]
puts $channel [format "%-16s %10d" violations $violation_count]
close $channel
check_antennas -report_file $report_dir/antenna.rpt

extract_parasitics -for_timing -ext_model_file $extraction_rules

if {$constraints_after_parasitics} {
    read_sdc -mode func $flow_sdc
    read_sdc -mode shift $shift_sdc
}

# The routed reports give the slack itself, without the SRAM inputs' extra
# hold margin.
if {$sram_hold_extra > 0} {
    set_clock_uncertainty -hold 8.0 [get_pins *.u_macro/clk]
}
report_stage routed $report_dir $block
report_clock_skew > $report_dir/skew.rpt
report_clock_skew -hold >> $report_dir/skew.rpt
report_design_area > $report_dir/area.rpt
