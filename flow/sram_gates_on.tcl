# ============================================================================
# sram_gates_on.tcl  SRAM clock gates hung on the register tree
# ============================================================================
# The step above has put a buffer beside each macro clock pin on a register
# leaf, as in the ungated steppings. The buffer now takes the gate's output,
# the gate moves beside the buffer, and the gate's clock is tried on tree
# nets near it, leaves and the nets one and two buffers up, because gate and
# buffer together arrive later than a buffer alone.
#
# Most registers near the macros sit behind gates of their own, so the
# nearest free leaf can be far off, and the ungated step's arrival is then
# no measure of C0's. Each macro's target is instead the mean arrival at the
# core_clk registers plus the macro's offset from that mean on C0.

# Late clock arrival at a macro pin in one scene, for the link banks when
# both corners are balanced
proc corner_arrival {inst_name scene} {
    estimate_parasitics -placement
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 \
        [get_pins [string map {[ \\[ ] \\]} $inst_name]/clk]]
    if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} { error "no rising clock arrival at $inst_name/clk" }
    return $late
}

# Targets
set register_pins [all_registers -clock core_clk -clock_pins]
set arrival_sum 0.0
foreach pin $register_pins { set arrival_sum [expr {$arrival_sum + [get_property $pin arrival_max_rise]}] }
set register_arrival [expr {$arrival_sum / [llength $register_pins]}]
puts [format "mean clock arrival at %d core_clk registers %.1f ps" [llength $register_pins] $register_arrival]

set gate_targets {}
dict for {name gate_entry} $sram_gates {
    if {![info exists sram_clock_offset($name)]} { error "no clock offset for $name" }
    dict set gate_targets $name [expr {$register_arrival + $sram_clock_offset($name)}]
}

# A macro's own clock net ends behind that macro's gate once its gate is
# hung, so with sram_gate_tree_only it is no candidate for another gate.
proc macro_clock_net {net} {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { return 1 }
    }
    return 0
}

# Nearest leaves of a root, each with its parent and grandparent net, and
# the nearest tree nets of the root at any level
proc gate_candidates {leaves root point count} {
    set nets {}
    lassign $point x y
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        if {[[clock_root $net] getName] ne $root} continue
        if {$::sram_gate_tree_only && [macro_clock_net $net]} continue
        lassign [pin_center $driver] driver_x driver_y
        lappend found [list [expr {abs($driver_x - $x) + abs($driver_y - $y)}] $net]
    }
    foreach pair [lrange [lsort -integer -index 0 $found] 0 [expr {$count - 1}]] { lappend nets [lindex $pair 1] }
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
    set trials {}
    set both [expr {$link_gate_both_corners && [string match $link_bank_pattern $name]}]
    foreach net [gate_candidates $leaves $root [pin_center $gate_clock] $sram_gate_trials] {
        if {[$gate_clock getNet] ne "NULL"} { $gate_clock disconnect }
        $gate_clock connect $net
        lappend trials [expr {$both ? [list [clock_arrival $name] $net [corner_arrival $name fast]] \
                                    : [list [clock_arrival $name] $net]}]
    }
    if {![llength $trials]} { error "no tree net for the gate of $name" }
    set best [nearest_trial $trials $target]
    $gate_clock disconnect
    $gate_clock connect [lindex $best 1]
    dict set gate_choices $name [list $gate_clock $trials]
}

# The link banks read and write each other within one cycle, so they share
# one target, the mean of theirs. Where that leaves them spread over the
# allowance, every measured arrival is tried as the common target and the
# one with the least spread is taken.
set link_choices [dict filter $gate_choices key *link_bank*]
set link_targets {}
dict for {name choice} $link_choices { lappend link_targets [dict get $gate_targets $name] }
set link_target [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$link_targets]] / [llength $link_targets]}]
set link_own_target $link_target

proc link_spread {choices target} {
    set arrivals {}
    dict for {name choice} $choices { lappend arrivals [lindex [nearest_trial [lindex $choice 1] $target] 0] }
    expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}
}

set best_spread [link_spread $link_choices $link_target]
if {$best_spread > $link_bank_skew} {
    dict for {name choice} $link_choices {
        foreach trial [lindex $choice 1] {
            set spread [link_spread $link_choices [lindex $trial 0]]
            if {$spread < $best_spread} { set best_spread $spread; set link_target [lindex $trial 0] }
        }
    }
}
dict for {name choice} $link_choices {
    lassign $choice gate_clock trials
    $gate_clock disconnect
    $gate_clock connect [lindex [nearest_trial $trials $link_target] 1]
}

# With link_gate_both_corners the banks take the trials that leave the least
# spread at SS and FF together, the larger of the two counting, because
# wire and cell delays scale apart between the corners.
proc nearest_both {trials target_slow target_fast} {
    set best [lindex $trials 0]
    set best_cost 1e9
    foreach trial $trials {
        set cost [expr {max(abs([lindex $trial 0] - $target_slow), abs([lindex $trial 2] - $target_fast))}]
        if {$cost < $best_cost} { set best $trial; set best_cost $cost }
    }
    return $best
}

proc both_spread {choices target_slow target_fast} {
    set slow {}
    set fast {}
    dict for {name choice} $choices {
        set trial [nearest_both [lindex $choice 1] $target_slow $target_fast]
        lappend slow [lindex $trial 0]
        lappend fast [lindex $trial 2]
    }
    expr {max([tcl::mathfunc::max {*}$slow] - [tcl::mathfunc::min {*}$slow], \
              [tcl::mathfunc::max {*}$fast] - [tcl::mathfunc::min {*}$fast])}
}

# The common target is looked for first among the trials within the
# allowance of the banks' own target, so that the banks keep their place
# against the registers, and among all trials only when none of those holds
# the allowance.
if {$link_gate_both_corners} {
    foreach window [list $link_bank_skew 1e9] {
        set best_spread 1e9
        dict for {name choice} $link_choices {
            foreach trial [lindex $choice 1] {
                if {abs([lindex $trial 0] - $link_own_target) > $window} continue
                set spread [both_spread $link_choices [lindex $trial 0] [lindex $trial 2]]
                if {$spread < $best_spread} {
                    set best_spread $spread
                    set link_target [lindex $trial 0]
                    set link_target_fast [lindex $trial 2]
                }
            }
        }
        if {$best_spread <= $link_bank_skew} break
    }
    dict for {name choice} $link_choices {
        lassign $choice gate_clock trials
        $gate_clock disconnect
        $gate_clock connect [lindex [nearest_both $trials $link_target $link_target_fast] 1]
    }
    puts [format "link bank targets %.1f ps at SS, %.1f ps at FF, trial spread %.1f ps" \
        $link_target $link_target_fast $best_spread]
}

# The tree's levels lie 20 to 30 ps apart, so each link bank's buffer is then
# sized towards the common target, a few ps a step.
dict for {name choice} $link_choices {
    set buffer [[lindex [dict get $tried $name] 0] getInst]
    set sizes {}
    foreach master $link_buffer_sizes {
        $buffer swapMaster [[ord::get_db] findMaster $master]
        lappend sizes [expr {$link_gate_both_corners ? [list [clock_arrival $name] $master [corner_arrival $name fast]] \
                                                     : [list [clock_arrival $name] $master]}]
    }
    set best [expr {$link_gate_both_corners ? [nearest_both $sizes $link_target $link_target_fast] \
                                            : [nearest_trial $sizes $link_target]}]
    $buffer swapMaster [[ord::get_db] findMaster [lindex $best 1]]
}

# Report beside the targets
set link_arrivals {}
dict for {name gate_entry} $sram_gates {
    set arrival [clock_arrival $name]
    set gate    [$block findInst [lindex $gate_entry 0]]
    puts [format "%-40s gate on %-28s clock at %6.1f ps, target %6.1f ps" $name \
        [[[$gate findITerm CLK] getNet] getName] $arrival [dict get $gate_targets $name]]
    if {[string match *link_bank* $name]} { lappend link_arrivals $arrival }
}
set link_spread [expr {[tcl::mathfunc::max {*}$link_arrivals] - [tcl::mathfunc::min {*}$link_arrivals]}]
puts [format "gated link bank clock spread %.1f ps" $link_spread]
if {$link_gate_both_corners} {
    set fast_arrivals {}
    dict for {name choice} $link_choices { lappend fast_arrivals [corner_arrival $name fast] }
    puts [format "gated link bank clock spread at FF %.1f ps" \
        [expr {[tcl::mathfunc::max {*}$fast_arrivals] - [tcl::mathfunc::min {*}$fast_arrivals]}]]
}
if {$link_spread > $link_bank_skew} { puts "WARNING: gated link bank clocks spread over $link_bank_skew ps" }
