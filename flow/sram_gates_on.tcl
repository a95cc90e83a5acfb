# ============================================================================
# sram_gates_on.tcl  SRAM clock gates hung on the register tree
# ============================================================================
# The step above has put a buffer beside each macro clock pin on a register
# leaf, as in the ungated steppings. That arrival is the target. The buffer
# now takes the gate's output, the gate moves beside the buffer, and the
# gate's clock is tried on tree nets near it, leaves and the nets one and two
# buffers up, because gate and buffer together arrive later than a buffer.

# Targets
set gate_targets {}
dict for {name gate_entry} $sram_gates {
    dict set gate_targets $name [clock_arrival $name]
}

# Nearest leaves of a root, each with its parent and grandparent net
proc gate_candidates {leaves root point count} {
    set nets {}
    foreach net [nearest_leaves $leaves $root $point $count] {
        for {set level 0} {$level < 3} {incr level} {
            if {[lsearch -exact $nets $net] < 0} { lappend nets $net }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set input [[$driver getInst] findITerm A]
            if {$input eq "NULL" || [$input getNet] eq "NULL"} break
            set net [$input getNet]
            if {[$net getFirstOutput] eq "NULL"} break
        }
    }
    return $nets
}

set gate_spacing [expr {round(0.5 * $dbu)}]
set gate_choices {}
dict for {name gate_entry} $sram_gates {
    lassign $gate_entry gate_name gated_net_name
    set buffer_input [lindex [dict get $tried $name] 0]
    set buffer       [$buffer_input getInst]
    set gate         [$block findInst $gate_name]
    set gated_net    [$block findNet $gated_net_name]
    set macro_box    [[$block findInst $name] getBBox]

    # Buffer on the gate's output
    $buffer_input disconnect
    $buffer_input connect $gated_net
    $gated_net setSigType CLOCK

    # Gate beside the buffer, on the side away from the macro
    lassign [$buffer getLocation] buffer_x buffer_y
    set gate_width [[$gate getMaster] getWidth]
    if {$buffer_x < [$macro_box xMin]} {
        set gate_x [expr {$buffer_x - $gate_width - $gate_spacing}]
    } else {
        set gate_x [expr {$buffer_x + [[$buffer getMaster] getWidth] + $gate_spacing}]
    }
    $gate setLocation $gate_x $buffer_y
    $gate setPlacementStatus PLACED

    # Gate clock on the tree net that lands nearest the target
    set gate_clock [$gate findITerm CLK]
    set root       [lindex [lsearch -inline -index 0 $sram_clock_pins $name] 1]
    set target     [dict get $gate_targets $name]
    set best {}
    foreach net [gate_candidates $leaves $root [pin_center $gate_clock] $sram_gate_trials] {
        if {[$gate_clock getNet] ne "NULL"} { $gate_clock disconnect }
        $gate_clock connect $net
        set arrival [clock_arrival $name]
        if {$best eq "" || abs($arrival - $target) < abs([lindex $best 0] - $target)} {
            set best [list $arrival $net]
        }
    }
    if {$best eq ""} { error "no tree net for the gate of $name" }
    $gate_clock disconnect
    $gate_clock connect [lindex $best 1]
}

# Report beside the targets
set link_arrivals {}
dict for {name gate_entry} $sram_gates {
    set arrival [clock_arrival $name]
    set gate    [$block findInst [lindex $gate_entry 0]]
    puts [format "%-40s gate on %-28s clock at %6.1f ps, ungated target %6.1f ps" $name \
        [[[$gate findITerm CLK] getNet] getName] $arrival [dict get $gate_targets $name]]
    if {[string match *link_bank* $name]} { lappend link_arrivals $arrival }
}
set link_spread [expr {[tcl::mathfunc::max {*}$link_arrivals] - [tcl::mathfunc::min {*}$link_arrivals]}]
puts [format "gated link bank clock spread %.1f ps" $link_spread]
if {$link_spread > $link_bank_skew} { puts "WARNING: gated link bank clocks spread over $link_bank_skew ps" }
