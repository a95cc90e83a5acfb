# ============================================================================
# eco_timing.tcl  Hop loop timing of a routed database at SS
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $num_cores

foreach lib $slow_libs { read_liberty $lib }
read_db $::env(TIMING_DB)
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl

# Extraction drops the router's patches, so this session writes no database.
extract_parasitics -for_timing -ext_model_file $extraction_rules

# Worst slack in ps of the paths into a set of pins
proc slack_to {pins delay} {
    set worst inf
    foreach path [find_timing_paths -to $pins -path_delay $delay -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

set report $::env(TIMING_REPORT)
set banks  [get_cells -filter "ref_name == fakeram7_2048x39" *]
set enable_pins  {}
set address_pins {}
foreach bank $banks {
    lappend enable_pins  {*}[get_pins [get_full_name $bank]/ce_in]
    lappend address_pins {*}[get_pins [get_full_name $bank]/addr_in*]
}

# ----------------------------------------------------------------------------
# Hop loop endpoints
# ----------------------------------------------------------------------------
set channel [open $report w]
puts $channel [format "%-12s %10s %10s" endpoints setup_ps hold_ps]
foreach {label pins} [list enables $enable_pins addresses $address_pins] {
    set setup [slack_to $pins max]
    set hold  [slack_to $pins min]
    puts $channel [format "%-12s %10.1f %10.1f" $label $setup $hold]
}
puts $channel [format "%-12s %10.1f %10.1f" design [sta::worst_slack -max] [sta::worst_slack -min]]
close $channel

report_checks -path_delay max -to $enable_pins -format full_clock_expanded >> $report
report_checks -path_delay max -to $address_pins -format full_clock_expanded >> $report

# Paths through the changed nets, where the database holds them
set eco_nets [get_nets -quiet eco_*]
if {[llength $eco_nets]} {
    report_checks -path_delay max -through $eco_nets -group_path_count 5 >> $report
    report_checks -path_delay min -through $eco_nets -group_path_count 5 >> $report
}
