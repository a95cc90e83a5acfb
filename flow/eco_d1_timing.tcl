# ============================================================================
# eco_d1_timing.tcl  Status count paths of a routed database, one corner
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $num_cores

# One corner a session, as sign-off reads it
set corner $::env(PATH_CORNER)
set libs   [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]
set delay  [expr {$corner eq "slow" ? "max" : "min"}]
foreach lib $libs { read_liberty $lib }
read_db $::env(PATH_DB)
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl
foreach {layer resistance} $upper_layer_res { set_layer_rc -layer $layer -resistance $resistance }
extract_parasitics -for_timing -ext_model_file $extraction_rules

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------
proc pins_of {pattern pin} {
    set found {}
    foreach cell [get_cells -quiet $pattern] {
        foreach item [get_pins -of_objects $cell] {
            if {[get_property $item lib_pin_name] eq $pin} { lappend found $item }
        }
    }
    if {![llength $found]} { error "no $pin pin on a cell that matches $pattern" }
    return $found
}

set drop_pins   [pins_of u_config.drop_count* D]
set error_pins  [pins_of u_config.error_count* D]
set gate_pin    [get_pins u_config.u_drop_gate.u_icg/ENA]
set report_pins [pins_of u_config.report_word* D]

# The capture's root is the gate behind the report gate's enable buffers.
set capture [get_pins u_config.u_report_word_gate.u_icg/ENA]
while 1 {
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $capture] -filter "direction == output"] 0]
    set cell [get_cells -of_objects $driver]
    if {![string match BUF* [get_property $cell ref_name]]} break
    set capture [get_pins -of_objects $cell -filter "direction == input"]
}

proc worst {arguments} {
    set paths [find_timing_paths {*}$arguments -path_delay $::delay -group_path_count 1]
    if {![llength $paths]} { return [list none -] }
    set best [lindex $paths 0]
    foreach path $paths {
        if {[get_property $path slack] < [get_property $best slack]} { set best $path }
    }
    list [format %.1f [get_property $best slack]] [get_full_name [get_property $best endpoint]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [file normalize $::env(PATH_REPORT)]
set channel [open $report w]
puts $channel "capture root: [get_full_name $driver]"
puts $channel [format "%-32s %10s  %s" "paths ($corner, $delay)" "slack ps" endpoint]
foreach {label arguments} [list \
    "drop count D, any"         [list -to $drop_pins] \
    "drop count D, capture"     [list -through $driver -to $drop_pins] \
    "error count D, any"        [list -to $error_pins] \
    "error count D, capture"    [list -through $driver -to $error_pins] \
    "drop gate enable, any"     [list -to $gate_pin] \
    "drop gate enable, capture" [list -through $driver -to $gate_pin] \
    "report word D, any"        [list -to $report_pins] \
] {
    lassign [worst $arguments] slack endpoint
    puts $channel [format "%-32s %10s  %s" $label $slack $endpoint]
}
close $channel

set details [file rootname $report]_paths.rpt
report_checks -through $driver -to [concat $drop_pins $error_pins $gate_pin] -path_delay $delay \
    -format full_clock_expanded -group_path_count 3 > $details
set eco_nets [get_nets -quiet eco_*]
if {[llength $eco_nets]} {
    report_checks -through $eco_nets -path_delay $delay -group_path_count 10 -endpoint_path_count 1 >> $details
}
