# ============================================================================
# port_skew.tcl  Port registers moved up from late clock leaves
# ============================================================================
# Sourced by cts.tcl once the tree is built and the function mode is read.
# Sign-off holds each port register's clock within a bound of the mean of
# its clock's port registers. A port register on a late leaf, behind a clock
# gate's buffers, moves to the input net of its leaf buffer, one level up.

set port_skew_report [file dirname $cts_db]/reports/port_skew.rpt
file mkdir [file dirname $port_skew_report]
set channel [open $port_skew_report w]

# Ports with a budget: every input but the clocks and the resets, and every
# output
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set budget_inputs {}
foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in $clock_ports || $name in $port_skew_free} continue
    lappend budget_inputs $port
}

proc register_names {cells} {
    lsort -unique [lmap cell $cells {
        set name [get_full_name $cell]
        if {$name eq "" || ![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} continue
        set name
    }]
}

set port_registers [register_names [concat \
    [get_fanout -from $budget_inputs -endpoints_only -only_cells] \
    [get_fanin -to [get_ports -filter "direction == output"] -startpoints_only -only_cells]]]

set moved 0
foreach clock_port $clock_ports {
    set domain [register_names [get_fanout -from [get_ports $clock_port] -endpoints_only -only_cells -trace_arcs all]]
    set arrivals [dict create]
    foreach name $domain {
        if {[lsearch -sorted -exact $port_registers $name] < 0} continue
        dict set arrivals $name [get_property [get_pins $name/CLK] arrival_max_rise]
    }
    if {![dict size $arrivals]} continue
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    puts $channel [format "%s: %d port registers, mean clock arrival %.1f ps" $clock_port [dict size $arrivals] $mean]

    dict for {name arrival} $arrivals {
        if {$arrival - $mean <= $port_skew_bound} continue
        set inst     [[ord::get_db_block] findInst $name]
        set clock_in [$inst findITerm CLK]
        set leaf     [[$clock_in getNet] getFirstOutput]
        if {$leaf eq "NULL" || ![regexp {^BUF} [[[$leaf getInst] getMaster] getName]]} {
            puts $channel [format "  %s at %.1f ps stays: its clock net has no leaf buffer" $name $arrival]
            continue
        }
        set upper [[[$leaf getInst] findITerm A] getNet]
        $clock_in disconnect
        $clock_in connect $upper
        incr moved
        puts $channel [format "  %s at %.1f ps moved from %s to %s" $name $arrival \
            [[$leaf getNet] getName] [$upper getName]]
    }
}
puts $channel "port registers moved: $moved"
close $channel
puts "port registers moved up a clock level: $moved"
