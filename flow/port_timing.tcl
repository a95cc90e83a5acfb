# ============================================================================
# port_timing.tcl  Port timing of the routed hoiho_ctw at one corner
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $num_cores

set corner   $::env(VIEW_CORNER)
set view_db  $::env(VIEW_DB)
set view_dir $::env(VIEW_DIR)
set report   $::env(PORT_REPORT)

set corner_libs(ss) $slow_libs
set corner_libs(ff) $fast_libs
set corner_libs(tt) [string map {_SS_ _TT_} $slow_libs]

foreach lib $corner_libs($corner) { read_liberty $lib }
read_db $view_db
set ::clock_tree_built 1
read_sdc $view_dir/work/$corner/[file tail $func_sdc]
read_spef $view_dir/${design_top}_$corner.spef

# ----------------------------------------------------------------------------
# Port delays
# ----------------------------------------------------------------------------
# Every port is timed from an edge at its own clock port, as a Liberty arc
# is, and the clocks are kept apart. The first clock's delays replace those
# of the constraints.
set clock_ports [get_ports {core_clk dec_clk}]
set data_inputs [delete_from_list [all_inputs] $clock_ports]
set outputs     [all_outputs]
set_clock_groups -asynchronous -group core_clk -group dec_clk
set_input_delay  0.0 -clock core_clk $data_inputs
set_output_delay 0.0 -clock core_clk $outputs
set_input_delay  0.0 -clock dec_clk -add_delay $data_inputs
set_output_delay 0.0 -clock dec_clk -add_delay $outputs

# The model leaves out the clock uncertainty, which the top sets itself.
set_clock_uncertainty 0.0 [all_clocks]

# The raw resets reach only their synchronizers, under the crossing bound
# of the constraints, which a setup arc cannot hold. They are listed apart.
set asynchronous {}
foreach port $raw_resets { lappend asynchronous [get_full_name $port] }
set data_inputs  [delete_from_list $data_inputs $raw_resets]

# ----------------------------------------------------------------------------
# Arcs at two points of the model's tables
# ----------------------------------------------------------------------------
# The model keeps the block's derates in its setup and hold checks but not
# in its clock-to-output delays, which the top derates as it does any cell's.
# Outputs are therefore timed without them, after the inputs.
set points {A 0.0 10.0 B 40.0 46.08}

proc input_arcs {channel point ports} {
    foreach port $ports {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            foreach {kind delay} {setup max hold min} {
                foreach path [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1 \
                                  -endpoint_path_count 1] {
                    set clock [get_property $path endpoint_clock]
                    if {$clock eq ""} continue
                    set slack [get_property $path slack]
                    if {$kind eq "setup"} {
                        set value [expr {[get_property $clock period] - $slack}]
                    } else {
                        set value [expr {-$slack}]
                    }
                    puts $channel [format "arc %s %s %s %s %s %.3f" $point $name [get_name $clock] $kind $edge $value]
                }
            }
        }
    }
}

proc output_arcs {channel point ports} {
    foreach port $ports {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            foreach {kind delay} {late max early min} {
                foreach path [find_timing_paths -${edge}_to $port -path_delay $delay -group_path_count 1 \
                                  -endpoint_path_count 1] {
                    set clock [get_property $path startpoint_clock]
                    if {$clock eq ""} continue
                    puts $channel [format "arc %s %s %s %s %s %.3f" $point $name [get_name $clock] $kind $edge \
                        [get_property $path arrival]]
                }
            }
        }
    }
}

set channel [open $report w]
puts $channel "corner $corner"
foreach {point slew load} $points {
    puts $channel [format "point %s clock_slew %.2f input_slew %.2f load %.2f" $point $slew $slew $load]
}
foreach port $asynchronous { puts $channel "asynchronous $port" }

foreach {point slew load} $points {
    set_input_transition $slew [all_inputs]
    input_arcs $channel $point $data_inputs
}

unset_timing_derate
foreach {point slew load} $points {
    set_input_transition $slew [all_inputs]
    set_load $load $outputs
    output_arcs $channel $point $outputs
}
puts $channel "end"
close $channel
