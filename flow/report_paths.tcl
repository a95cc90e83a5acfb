# ============================================================================
# report_paths.tcl  Worst path of each path class on the routed layout
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $num_cores

# One corner a session, as sign-off reads it: setup at the slow corner and
# hold at the fast one.
set corner $::env(PATH_CORNER)
set routed $::env(PATH_DB)
set report [file normalize $::env(PATH_REPORT)]
set libs [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]
set delay [expr {$corner eq "slow" ? "max" : "min"}]

foreach lib $libs { read_liberty $lib }
read_db $routed
set ::clock_tree_built 1

# With PATH_SDC=flow the flow's function mode is read instead, so that the
# hop loop's stop paths are reported against the flow's tighter bound.
set sdc $func_sdc
if {[info exists ::env(PATH_SDC)] && $::env(PATH_SDC) eq "flow"} { set sdc $flow_sdc }
read_sdc $sdc
source $platform_dir/setRC.tcl
foreach {layer resistance} $upper_layer_res { set_layer_rc -layer $layer -resistance $resistance }
extract_parasitics -for_timing -ext_model_file $extraction_rules

# ----------------------------------------------------------------------------
# Path classes
# ----------------------------------------------------------------------------
proc macro_pins {master pattern} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set name [string map {[ \\[ ] \\]} [$inst getName]]
        lappend pins {*}[get_pins -quiet "$name/$pattern"]
    }
    return $pins
}

# Link banks by instance name, since F0's share the head cache's master
proc link_bank_pins {pattern} {
    global link_bank_pattern
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock] || ![string match $link_bank_pattern [$inst getName]]} continue
        set name [string map {[ \\[ ] \\]} [$inst getName]]
        lappend pins {*}[get_pins -quiet "$name/$pattern"]
    }
    if {$pins eq ""} { error "no link bank pin $pattern matches $link_bank_pattern" }
    return $pins
}

set link_data     [link_bank_pins rd_out*]
set link_enables  [link_bank_pins ce_in]
set link_address  [link_bank_pins addr_in*]
puts "link bank pins: [llength $link_data] read data, [llength $link_enables] enables, [llength $link_address] address"
set macro_inputs  {}
foreach master $macro_masters {
    foreach pattern {addr_in* ce_in we_in wd_in*} { lappend macro_inputs {*}[macro_pins $master $pattern] }
}
set gate_enables  {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gate_enables {*}[get_pins [string map {[ \\[ ] \\]} [$inst getName]]/ENA]
    }
}
set sync_inputs   [get_pins -quiet -hierarchical *sync_stage1*/D]
set fifo_outputs  [get_pins -quiet {u_in_fifo.fifo_*/D}]

# The A1 hop limit enters the enables from its own register, which only the
# A1 and B0 netlists hold.
set hop_limit     [get_pins -quiet {u_hop.hop_limit*/CLK}]

# On A1 a spare flop holds the hop limit, named in the change's register list.
if {![llength $hop_limit] && [info exists ::env(PATH_REGISTERS)]} {
    set channel [open $::env(PATH_REGISTERS)]
    foreach line [split [read $channel] \n] {
        lassign $line register cell
        if {$register eq "u_hop.hop_limit"} { set hop_limit [get_pins $cell/CLK] }
    }
    close $channel
    if {![llength $hop_limit]} { error "no hop limit register in $::env(PATH_REGISTERS)" }
}

set classes [list \
    "hop loop, link enables"  [list -from $link_data -to $link_enables] \
    "hop limit, link enables" [expr {[llength $hop_limit] ? [list -from $hop_limit -to $link_enables] : "none"}] \
    "hop loop, link address"  [list -from $link_data -to $link_address] \
    "AXI4 inputs"             [list -from [get_ports axi_* -filter "direction == input"]] \
    "AXI4 R inputs"           [list -from [get_ports axi_r* -filter "direction == input"]] \
    "AXI4 outputs"            [list -to [get_ports axi_* -filter "direction == output"]] \
    "compositor inputs"       [list -from [get_ports disp_* -filter "direction == input"]] \
    "compositor outputs"      [list -to [get_ports disp_* -filter "direction == output"]] \
    "decoder inputs"          [list -from [get_ports vdec_* -filter "direction == input"]] \
    "crossings"               [list -to [concat $sync_inputs $fifo_outputs]] \
    "macro inputs"            [list -to $macro_inputs] \
    "clock gate enables"      [list -to $gate_enables] \
    "registers"               [list -from [all_registers -clock_pins] -to [all_registers -data_pins]] \
    "all"                     {} \
]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set channel [open $report w]
puts $channel "constraints: $sdc"
puts $channel [format "%-24s %10s  %s" "class ($corner, $delay)" "slack ps" "endpoint"]
foreach {label arguments} $classes {
    if {$arguments eq "none"} {
        puts $channel [format "%-24s %10s  %s" $label none -]
        continue
    }
    set paths [find_timing_paths {*}$arguments -path_delay $delay -group_path_count 1]
    if {![llength $paths]} {
        puts $channel [format "%-24s %10s  %s" $label none -]
        continue
    }
    set worst [lindex $paths 0]
    foreach path $paths {
        if {[get_property $path slack] < [get_property $worst slack]} { set worst $path }
    }
    puts $channel [format "%-24s %10.1f  %s" $label [get_property $worst slack] \
        [get_full_name [get_property $worst endpoint]]]
}
close $channel

# Full paths of the hop loop, which the A1 change lengthens
report_checks -from $link_data -to $link_enables -path_delay $delay -format full_clock_expanded \
    > [file rootname $report]_hop_enables.rpt
report_checks -from $link_data -to $link_address -path_delay $delay -format full_clock_expanded \
    > [file rootname $report]_hop_address.rpt

# Read data to write data of the link banks, F0's word merge
report_checks -from $link_data -to [link_bank_pins wd_in*] -path_delay $delay -format full_clock_expanded \
    > [file rootname $report]_link_merge.rpt
