# ============================================================================
# scan_links.tcl  Scan chain links with clock arrival and hold
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $num_cores

# LINKS_TASK=netlist writes the connectivity of the database alone. The
# default task times every chain link in shift mode.
set database [file normalize $::env(LINKS_DB)]
set out_file [file normalize $::env(LINKS_OUT)]
set task     [expr {[info exists ::env(LINKS_TASK)] ? $::env(LINKS_TASK) : "links"}]
set corner   [expr {[info exists ::env(LINKS_CORNER)] ? $::env(LINKS_CORNER) : "fast"}]
set routed   [expr {[info exists ::env(LINKS_ROUTED)] && $::env(LINKS_ROUTED)}]
if {$task ni {links netlist}} { error "LINKS_TASK must be links or netlist, not \"$task\"" }
if {$corner ni {slow fast}} { error "LINKS_CORNER must be slow or fast, not \"$corner\"" }
file mkdir [file dirname $out_file]

# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------
# One line a port, cell and cell pin. Unconnected pins carry the net "-".
if {$task eq "netlist"} {
    read_db $database
    set block [ord::get_db_block]
    set channel [open $out_file.new w]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        puts $channel [join [list port [$bterm getName] [string tolower [$bterm getIoType]] \
            [expr {$net eq "NULL" ? "-" : [$net getName]}]] \t]
    }
    # Fill, decap, taps and end caps have no signal pin and are left out.
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
        puts $channel [join [list cell [$inst getName] [$master getName] [$master getType]] \t]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            puts $channel [join [list pin [$inst getName] [$mterm getName] [string tolower [$mterm getIoType]] \
                [expr {$net eq "NULL" ? "-" : [$net getName]}]] \t]
        }
    }
    close $channel
    file rename -force $out_file.new $out_file
    puts "netlist: [llength [$block getBTerms]] ports, [llength [$block getInsts]] cells"
    exit
}

# ----------------------------------------------------------------------------
# Libraries, database and shift constraints
# ----------------------------------------------------------------------------
foreach lib [expr {$corner eq "fast" ? $fast_libs : $slow_libs}] { read_liberty $lib }
read_db $database
set ::clock_tree_built 1
read_sdc $shift_sdc
source $platform_dir/setRC.tcl
source [file join [file dirname [info script]] estimate_rc.tcl]

# A routed database is extracted as the routing stage does, others are
# estimated from placement as the clock-tree stage does.
if {$routed} {
    foreach {layer resistance} $upper_layer_res { set_layer_rc -layer $layer -resistance $resistance }
    extract_parasitics -for_timing -ext_model_file $extraction_rules
} else {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
proc is_flop {inst} { regexp {^SDF[HL]x} [[$inst getMaster] getName] }
proc is_repeater {inst} { regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName] }

proc pin_point {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {from to} {
    lassign [pin_point $from] x0 y0
    lassign [pin_point $to] x1 y1
    expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

# From a chain net, through repeaters only, to the one SI pin or scan_out
# port that it reaches. The result is that end, the repeaters passed and
# the pin-to-pin length in database units.
proc next_in_chain {driver net} {
    set start [expr {$net eq "NULL" ? "an open pin" : [$net getName]}]
    set waiting [list [list $net $driver 0 {}]]
    set found {}
    array set seen {}
    while {[llength $waiting]} {
        lassign [lindex $waiting 0] net from length repeaters
        set waiting [lrange $waiting 1 end]
        if {$net eq "NULL" || [info exists seen([$net getName])]} continue
        set seen([$net getName]) 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list $bterm [expr {$length + [distance $from $bterm]}] $repeaters]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list $iterm [expr {$length + [distance $from $iterm]}] $repeaters]
            } elseif {[is_repeater $inst]} {
                foreach output [$inst getITerms] {
                    if {![$output isOutputSignal]} continue
                    lappend waiting [list [$output getNet] $output [expr {$length + [distance $from $iterm]}] \
                        [concat $repeaters [list [$inst getName]]]]
                }
            }
        }
    }
    if {[llength $found] != 1} {
        error "chain net $start reaches [llength $found] scan inputs or outputs"
    }
    return [lindex $found 0]
}

proc sta_pin {inst pin} { get_pins [string map {[ \\[ ] \\]} [$inst getName]]/$pin }

# Clock arrivals are the late ones at the clock pin, as the clock-tree
# stage measures them.
proc clock_arrival {inst} { get_property [sta_pin $inst CLK] arrival_max_rise }

set channel [open $out_file.new w]
puts $channel [join {link chain position launch capture launch_arrival capture_arrival difference hold_slack wire_um repeaters} \t]
set chain_lines {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "scan_in\[$chain\] is not connected" }
    lassign [next_in_chain $port [$port getNet]] end length repeaters
    if {[$end getTypeName] ne "dbITerm"} { error "chain $chain holds no flop" }

    set launch [$end getInst]
    set first  [$launch getName]
    set flops 1
    set total 0.0
    set worst ""
    array unset member
    set member($first) 1
    while {1} {
        set qn [$launch findITerm QN]
        lassign [next_in_chain $qn [$qn getNet]] end length repeaters
        if {[$end getTypeName] eq "dbBTerm"} {
            if {[$end getName] ne "scan_out\[$chain\]"} { error "chain $chain ends at [$end getName]" }
            break
        }
        set capture [$end getInst]
        if {[info exists member([$capture getName])]} { error "chain $chain loops at [$capture getName]" }
        set member([$capture getName]) 1
        incr flops

        set launch_arrival  [clock_arrival $launch]
        set capture_arrival [clock_arrival $capture]
        set difference [expr {$capture_arrival - $launch_arrival}]
        set slack [get_property [sta_pin $capture SI] slack_min]
        set wire [expr {double($length) / $dbu}]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        set total [expr {$total + $wire}]
        puts $channel [join [list link $chain [expr {$flops - 1}] [$launch getName] [$capture getName] \
            [format %.2f $launch_arrival] [format %.2f $capture_arrival] [format %.2f $difference] \
            [format %.2f $slack] [format %.3f $wire] [llength $repeaters]] \t]
        set launch $capture
    }
    lappend chain_lines [join [list chain $chain $flops $first [$launch getName] [format %.3f $total] \
        [expr {$worst eq "" ? "-" : [format %.2f $worst]}]] \t]
}
puts $channel [join {chain chain flops first last wire_um worst_hold} \t]
foreach line $chain_lines { puts $channel $line }
close $channel
file rename -force $out_file.new $out_file
puts "scan links: $scan_chain_count chains, corner $corner, [expr {$routed ? "extracted" : "estimated"}] parasitics"
