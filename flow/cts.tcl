# ============================================================================
# cts.tcl  Clock trees and timing repair of hoiho_ctw
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $num_cores

define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $place_db
read_sdc $flow_sdc
source $platform_dir/setRC.tcl
source [file join [file dirname [info script]] estimate_rc.tcl]
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every switching port gets a buffer of its own, so that the block's pins see
# one known load and drive. Clock inputs are left to the tree.
buffer_ports -inputs -outputs
detailed_placement

# ----------------------------------------------------------------------------
# SRAM clock pins off
# ----------------------------------------------------------------------------
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers. Their clock pins are taken off the net here
# and hung on leaves of the register tree once it is built.
set sram_clock_pins {}
if {$sram_clock_gates} {
    source [file join [file dirname [info script]] sram_gates_off.tcl]
} else {
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set clock_pin [$inst findITerm clk]
        lappend sram_clock_pins [list [$inst getName] [[$clock_pin getNet] getName]]
        $clock_pin disconnect
    }
}
puts "SRAM clock pins taken off: [llength $sram_clock_pins]"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
clock_tree_synthesis -root_buf $clock_root_buffer -tree_buf $clock_tree_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------
proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Root net of a clock net, up through the tree's buffers
proc clock_root {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return $net }
        set inst [$driver getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} { return $net }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return $net }
        set net [$input getNet]
    }
}

estimate_parasitics -placement

# Leaves are the tree nets that reach register clock pins.
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set reaches_register 0
    foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] eq "CLK"} { set reaches_register 1; break }
    }
    if {!$reaches_register} continue
    set driver_pin [get_pins [string map {[ \\[ ] \\]} [$driver getName]]]
    lappend leaves [dict create net $net root [[clock_root $net] getName] place [pin_center $driver] \
        arrival [get_property $driver_pin arrival_max_rise]]
}
puts "register leaves: [llength $leaves]"

proc nearest_leaves {leaves root point count} {
    lassign $point x y
    set found {}
    foreach leaf $leaves {
        if {[dict get $leaf root] ne $root} continue
        lassign [dict get $leaf place] leaf_x leaf_y
        lappend found [list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] [dict get $leaf net]]
    }
    set nets {}
    foreach pair [lrange [lsort -integer -index 0 $found] 0 [expr {$count - 1}]] { lappend nets [lindex $pair 1] }
    return $nets
}

proc clock_arrival {inst_name} {
    estimate_parasitics -placement
    get_property [get_pins [string map {[ \\[ ] \\]} $inst_name]/clk] arrival_max_rise
}

# Each SRAM clock pin loads 25 fF, which behind a few tens of microns of
# resistive wire costs up to 150 ps. Every SRAM therefore gets a buffer of
# its own beside its clock pin, and that buffer is tried on the nearest
# leaves and measured there.
set tried {}
foreach entry $sram_clock_pins {
    lassign $entry name root
    set inst      [$block findInst $name]
    set clock_pin [$inst findITerm clk]
    set candidates [nearest_leaves $leaves $root [pin_center $clock_pin] $sram_leaf_trials]
    if {![llength $candidates]} { error "no register leaf of $root for $name" }

    lassign [pin_center $clock_pin] pin_x pin_y
    set macro_box [$inst getBBox]
    if {abs($pin_x - [$macro_box xMin]) < abs($pin_x - [$macro_box xMax])} {
        set buffer_x [expr {double([$macro_box xMin]) / $dbu - $macro_halo - 2.0}]
    } else {
        set buffer_x [expr {double([$macro_box xMax]) / $dbu + $macro_halo + 0.5}]
    }
    set buffer_y [expr {min(double($pin_y) / $dbu, $core_height - 2 * $row_height)}]
    $clock_pin connect [lindex $candidates 0]
    set buffer [insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins [string map {[ \\[ ] \\]} $name]/clk] \
        -location [list $buffer_x $buffer_y] -buffer_name sram_clkbuf -net_name sram_clknet]
    [$clock_pin getNet] setSigType CLOCK
    set buffer_input [[$block findInst [get_full_name $buffer]] findITerm A]

    set trials {}
    foreach net $candidates {
        $buffer_input disconnect
        $buffer_input connect $net
        lappend trials [list [clock_arrival $name] $net]
    }
    set trials [lsort -real -index 0 $trials]
    $buffer_input disconnect
    $buffer_input connect [lindex $trials 0 1]
    dict set tried $name [list $buffer_input $trials]
}

# The link banks read and write each other within one cycle. Every measured
# arrival is tried as a common target, and each bank takes its leaf nearest
# the target that leaves the least spread.
proc nearest_trial {trials target} {
    set best [lindex $trials 0]
    foreach trial $trials {
        if {abs([lindex $trial 0] - $target) < abs([lindex $best 0] - $target)} { set best $trial }
    }
    return $best
}

set link_trials [dict filter $tried key *link_bank*]
set best_spread {}
dict for {name attempt} $link_trials {
    foreach trial [lindex $attempt 1] {
        set target [lindex $trial 0]
        set arrivals {}
        dict for {other other_attempt} $link_trials {
            lappend arrivals [lindex [nearest_trial [lindex $other_attempt 1] $target] 0]
        }
        set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
        if {$best_spread eq "" || $spread < $best_spread} { set best_spread $spread; set link_target $target }
    }
}
dict for {name attempt} $link_trials {
    lassign $attempt buffer_input trials
    $buffer_input disconnect
    $buffer_input connect [lindex [nearest_trial $trials $link_target] 1]
}

set link_arrivals {}
dict for {name attempt} $tried {
    set arrival [clock_arrival $name]
    set buffer_input [lindex $attempt 0]
    puts [format "%-40s on %-28s clock at %6.1f ps" $name [[$buffer_input getNet] getName] $arrival]
    if {[string match *link_bank* $name]} { lappend link_arrivals $arrival }
}
set link_spread [expr {[tcl::mathfunc::max {*}$link_arrivals] - [tcl::mathfunc::min {*}$link_arrivals]}]
puts [format "link bank clock spread %.1f ps" $link_spread]
if {$link_spread > $link_bank_skew} { puts "WARNING: link bank clocks spread over $link_bank_skew ps" }

# Gated SRAM clocks: each gate goes between the leaf and the buffer
if {$sram_clock_gates} {
    source [file join [file dirname [info script]] sram_gates_on.tcl]
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Port budgets count from the mean arrival at the registers, which the mode
# file reads only once the tree is built.
set ::clock_tree_built 1
read_sdc -mode func $flow_sdc

# Shift mode is repaired beside function, so that the chains get their hold
# buffers.
read_sdc -mode shift $shift_sdc
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
estimate_parasitics -placement

# Port registers on late leaves, moved up before any repair
if {$port_skew_bound > 0} {
    source [file join [file dirname [info script]] port_skew.tcl]
    estimate_parasitics -placement
}

# Chains stitched again by clock arrival, saved before any repair
if {$scan_restitch} {
    set scan_restitch_report [file dirname $cts_db]/reports/restitch.rpt
    file mkdir [file dirname $scan_restitch_report]
    source [file join [file dirname [info script]] scan_restitch.tcl]
    write_db [file rootname $cts_db]_stitched.odb
    estimate_parasitics -placement
}
if {$constraints_after_parasitics} {
    read_sdc -mode func $flow_sdc
    read_sdc -mode shift $shift_sdc
}

if {$repair_slew_margin > 0} {
    repair_design -slew_margin $repair_slew_margin
} else {
    repair_design
}
repair_timing -setup -setup_margin $setup_margin {*}[expr {$repair_remap ? {} : {-skip_remap}}]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set report_dir [file dirname $cts_db]/reports
file mkdir $report_dir
estimate_parasitics -placement
foreach scene {slow fast shift_slow shift_fast} {
    report_checks -path_delay max -scenes $scene -group_path_count 1 -format end > $report_dir/setup_$scene.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 1 -format end > $report_dir/hold_$scene.rpt
}
report_wns > $report_dir/wns.rpt
report_tns > $report_dir/tns.rpt
report_wns -min > $report_dir/hold_wns.rpt
report_tns -min > $report_dir/hold_tns.rpt

# Instances without taps, ties and fill
set cell_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|TIE|FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    incr cell_count
}
set count_file [open $report_dir/instances.rpt w]
puts $count_file [format "%-12s %7d" total $cell_count]
close $count_file
report_clock_skew > $report_dir/skew.rpt
report_clock_skew -hold >> $report_dir/skew.rpt
report_clock_latency > $report_dir/latency.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/hold.rpt
report_design_area > $report_dir/area.rpt

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------
write_db $cts_db
write_def [file rootname $cts_db].def
