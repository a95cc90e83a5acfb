# ============================================================================
# clock_gates.tcl  Clock gates and macro clock arrivals at one corner
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $num_cores

# One corner a session, as sign-off reads it
set corner $::env(GATE_CORNER)
set libs   [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]
foreach lib $libs { read_liberty $lib }
read_db $::env(GATE_DB)
set ::clock_tree_built 1
read_sdc $func_sdc

# With GATE_SPEF the parasitics are read from that file, such as sign-off's
# extraction at the corner, instead of the layout tool's own extraction.
if {[info exists ::env(GATE_SPEF)] && $::env(GATE_SPEF) ne ""} {
    if {![file readable $::env(GATE_SPEF)]} { error "cannot read $::env(GATE_SPEF)" }
    read_spef $::env(GATE_SPEF)
} else {
    source $platform_dir/setRC.tcl
    foreach {layer resistance} $upper_layer_res { set_layer_rc -layer $layer -resistance $resistance }
    extract_parasitics -for_timing -ext_model_file $extraction_rules
}

set block [ord::get_db_block]

proc sta_pin {inst pin} {
    get_pins [string map {[ \\[ ] \\]} [$inst getName]]/$pin
}

# Sinks behind a clock net, through the tree's buffers and inverters
proc clock_sinks {net} {
    set count 0
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst   [$load getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CLKBUF)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { incr count [clock_sinks [$output getNet]] }
            }
        } else {
            incr count
        }
    }
    return $count
}

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------
set channel [open $::env(GATE_REPORT) w]
puts $channel [join {kind instance sinks enable_slack_ps macro clock_arrival_ps} \t]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm GCLK]
    set net    [$output getNet]
    if {$net eq "NULL"} { error "[$inst getName]: gate output unconnected" }
    set paths [find_timing_paths -to [sta_pin $inst ENA] -path_delay [expr {$corner eq "slow" ? "max" : "min"}]]
    set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "untimed"}]

    # A macro gate drives one buffer and the macro's clock pin behind it.
    set macro -
    set arrival -
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set buffer [$load getInst]
        foreach buffer_output [$buffer getITerms] {
            if {![$buffer_output isOutputSignal] || [$buffer_output getNet] eq "NULL"} continue
            foreach sink [[$buffer_output getNet] getITerms] {
                if {[[[$sink getInst] getMaster] isBlock]} {
                    set macro [[$sink getInst] getName]
                    set arrival [format %.1f [get_property [sta_pin [$sink getInst] clk] arrival_max_rise]]
                }
            }
        }
    }
    set kind [expr {$macro eq "-" ? "register" : "macro"}]
    puts $channel [join [list $kind [$inst getName] [clock_sinks $net] $slack $macro $arrival] \t]
}

# Mean clock arrival at the core_clk registers, against which the macro
# arrivals are compared
set register_pins [all_registers -clock core_clk -clock_pins]
set arrival_sum 0.0
foreach pin $register_pins { set arrival_sum [expr {$arrival_sum + [get_property $pin arrival_max_rise]}] }
puts $channel [join [list registers - [llength $register_pins] - - \
    [format %.1f [expr {$arrival_sum / [llength $register_pins]}]]] \t]

# Macros without a gate of their own, as in the ungated steppings
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set driver [[[$inst findITerm clk] getNet] getFirstOutput]
    set previous [[[$driver getInst] findITerm A] getNet]
    if {$previous ne "NULL" && [$previous getFirstOutput] ne "NULL" &&
        [string match ICG* [[[[$previous getFirstOutput] getInst] getMaster] getName]]} continue
    puts $channel [join [list ungated - 1 - [$inst getName] \
        [format %.1f [get_property [sta_pin $inst clk] arrival_max_rise]]] \t]
}
close $channel
