# ============================================================================
# scan_restitch.tcl  Stitch the scan chains again by clock arrival
# ============================================================================
# Sourced by cts.tcl once the tree is built and the constraints are read with
# propagated clocks. Each chain keeps its flops and its scan ports. Within a
# chain the flops are ordered by the late clock arrival at FF at their clock
# leaf, latest first, so that every link runs into an equal or earlier clock
# and needs no hold buffer. Leaves whose arrivals lie within
# scan_arrival_step of each other form one group, ordered by location. With
# scan_restitch_by_flop the groups are formed by the flops' own arrivals.

set block [ord::get_db_block]

proc sdc_pin {inst_name pin} {
    get_pins "[string map {[ \\[ ] \\]} $inst_name]/$pin"
}

proc is_scan_flop {inst} { regexp {^SDF[HL]x} [[$inst getMaster] getName] }
proc is_buffer {inst} { regexp {^(BUF|HB)} [[$inst getMaster] getName] }
proc is_repeater {inst} { regexp {^(BUF|HB|INV|CKINV|CKBUF)} [[$inst getMaster] getName] }

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# ----------------------------------------------------------------------------
# Chain ends at the port buffers
# ----------------------------------------------------------------------------
# The tree stage buffered every port, so each scan_in port drives one buffer
# and each scan_out port is driven by one.
proc port_buffer {port} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port] getNet]
    if {$net eq "NULL"} { error "$port has no net" }
    set cells {}
    foreach iterm [$net getITerms] { lappend cells $iterm }
    if {[llength $cells] != 1 || ![is_buffer [[lindex $cells 0] getInst]]} {
        error "$port does not reach exactly one buffer"
    }
    return [[lindex $cells 0] getInst]
}

proc buffer_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "[$inst getName] has no output"
}

# ----------------------------------------------------------------------------
# Present chain
# ----------------------------------------------------------------------------
# Each link is followed from a net to the next SI pin or to the scan_out
# buffer, through any repair buffers and inverter pairs on the way. Those
# that serve the link alone are returned, since the new links leave them
# without loads.
proc next_link {root tail_buffer} {
    set found {}
    set queue [list [list $root {}]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net path
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {$inst eq $tail_buffer} {
                lappend found [list tail $inst $path]
            } elseif {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop $inst]} {
                lappend found [list flop $inst $path]
            } elseif {[is_repeater $inst] && [[buffer_output $inst] getNet] ne "NULL"} {
                lappend queue [list [[buffer_output $inst] getNet] [concat $path [list $inst]]]
            }
        }
    }
    if {[llength $found] != 1} {
        set pins [lmap iterm [$root getITerms] {
            list [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]
        }]
        error "net [$root getName] leads to [llength $found] scan loads: $pins"
    }
    return [lindex $found 0]
}

proc walk_chain {chain} {
    set head_buffer [port_buffer "scan_in\[$chain\]"]
    set tail_buffer [port_buffer "scan_out\[$chain\]"]
    set net [[buffer_output $head_buffer] getNet]
    set flops {}
    set link_buffers {}
    while {[llength $flops] < 100000} {
        lassign [next_link $net $tail_buffer] kind inst path
        foreach buffer $path {
            set loads [llength [[[buffer_output $buffer] getNet] getITerms]]
            if {$loads == 2} { lappend link_buffers $buffer }
        }
        if {$kind eq "tail"} { return [list $flops $link_buffers $head_buffer $tail_buffer] }
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} { error "chain $chain ends on an unconnected QN" }
    }
    error "chain $chain does not reach scan_out\[$chain\]"
}

# ----------------------------------------------------------------------------
# Order by clock leaf
# ----------------------------------------------------------------------------
proc late_arrival {inst_name scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 [sdc_pin $inst_name CLK]]
    if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        error "no rising clock arrival at $inst_name/CLK"
    }
    return $late
}

# Nearest-neighbour tour of items {inst place}, from a point
proc tour {items start} {
    set order {}
    set point $start
    while {[llength $items]} {
        set best 0
        set best_distance [distance $point [lindex $items 0 1]]
        for {set index 1} {$index < [llength $items]} {incr index} {
            set candidate [distance $point [lindex $items $index 1]]
            if {$candidate < $best_distance} { set best $index; set best_distance $candidate }
        }
        lappend order [lindex $items $best]
        set point [lindex $items $best 1]
        set items [lreplace $items $best $best]
    }
    return $order
}

# Flops {inst place arrival} by clock leaf, as {leaf latest members},
# latest leaf first
proc leaf_entries {timed} {
    set leaves [dict create]
    foreach member $timed {
        dict lappend leaves [[[[lindex $member 0] findITerm CLK] getNet] getName] $member
    }
    set ranked {}
    dict for {leaf members} $leaves {
        set latest [tcl::mathfunc::max {*}[lmap member $members { lindex $member 2 }]]
        lappend ranked [list $leaf $latest $members]
    }
    return [lsort -real -decreasing -index 1 $ranked]
}

# A leaf ranks by its latest flop, so the flops of a long leaf may spread
# over more than one step. With by_flop the flops are grouped by their own
# arrivals instead, and within a group the flops of each leaf are toured
# together, so that a leaf whose flops spread over a group's bound is split
# there and no link runs more than the step into a later clock.
proc order_chain {flops start scene step by_flop later} {
    set timed {}
    foreach inst $flops {
        lappend timed [list $inst [inst_center $inst] [late_arrival [$inst getName] $scene]]
    }

    set groups {}
    if {$by_flop} {
        set group {}
        set top ""
        foreach member [lsort -real -decreasing -index 2 $timed] {
            if {$top ne "" && $top - [lindex $member 2] > $step} {
                lappend groups [leaf_entries $group]
                set group {}
                set top ""
            }
            if {$top eq ""} { set top [lindex $member 2] }
            lappend group $member
        }
        if {[llength $group]} { lappend groups [leaf_entries $group] }
    } else {
        # Leaves within one step of a group's latest are toured together.
        set group {}
        foreach entry [leaf_entries $timed] {
            if {[llength $group] && [lindex $group 0 1] - [lindex $entry 1] > $step} {
                lappend groups $group
                set group {}
            }
            lappend group $entry
        }
        if {[llength $group]} { lappend groups $group }
    }

    set order {}
    set point $start
    if {$later ne ""} { return [bounded_order $groups $start $later] }
    foreach group $groups {
        set leaf_items [lmap entry $group {
            set members [lindex $entry 2]
            set x [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 0 }]] / [llength $members]}]
            set y [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 1 }]] / [llength $members]}]
            list $members [list $x $y]
        }]
        foreach leaf_item [tour $leaf_items $point] {
            set run [tour [lmap member [lindex $leaf_item 0] { list $member [lindex $member 1] }] $point]
            foreach item $run { lappend order [lindex $item 0] }
            set point [lindex $run end 1]
        }
    }
    return $order
}

# Index of the item {payload place arrival ...} nearest a point among those
# whose arrival is at most later ps after the given one, or of the nearest of
# all where none is
proc bounded_next {items point arrival later} {
    set best ""
    set best_distance ""
    foreach pass {bounded all} {
        for {set index 0} {$index < [llength $items]} {incr index} {
            if {$pass eq "bounded" && [lindex $items $index 2] > $arrival + $later} continue
            set candidate [distance $point [lindex $items $index 1]]
            if {$best eq "" || $candidate < $best_distance} { set best $index; set best_distance $candidate }
        }
        if {$best ne ""} { return $best }
    }
    error "no item to tour"
}

# Within each group the next leaf and the next flop of a leaf are the nearest
# whose clock comes at most later ps after the last flop's, so that a link
# runs into a later clock only where the group leaves no other.
proc bounded_order {groups start later} {
    set order {}
    set point $start
    set arrival 1e9
    foreach group $groups {
        set leaf_items [lmap entry $group {
            set members [lindex $entry 2]
            set x [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 0 }]] / [llength $members]}]
            set y [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 1 }]] / [llength $members]}]
            set latest [tcl::mathfunc::max {*}[lmap member $members { lindex $member 2 }]]
            list $members [list $x $y] $latest
        }]
        while {[llength $leaf_items]} {
            set index [bounded_next $leaf_items $point $arrival $later]
            set members [lindex $leaf_items $index 0]
            set leaf_items [lreplace $leaf_items $index $index]
            while {[llength $members]} {
                set index [bounded_next $members $point $arrival $later]
                set member [lindex $members $index]
                set members [lreplace $members $index $index]
                lappend order $member
                set point [lindex $member 1]
                set arrival [lindex $member 2]
            }
        }
    }
    return $order
}

# A chain must not end on a synchronizer stage, so its last flop is the last
# one of the final run that is none, moved to the end.
proc choose_last {order} {
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        set name [[lindex $order $index 0] getName]
        if {![string match *sync_stage* $name]} {
            set last [lindex $order $index]
            return [concat [lreplace $order $index $index] [list $last]]
        }
    }
    error "every flop of the chain is a synchronizer stage"
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
proc restitch {chain order head_buffer tail_buffer} {
    set block [ord::get_db_block]
    set previous [[buffer_output $head_buffer] getNet]
    foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set qn [$inst findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            $qn connect $previous
        }
    }
    set tail_input [$tail_buffer findITerm A]
    $tail_input disconnect
    $tail_input connect $previous
}

# Buffers that the old links leave without loads, last of a series first
proc remove_unloaded {buffers} {
    set removed 0
    foreach inst [lreverse $buffers] {
        set net [[buffer_output $inst] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        odb::dbInst_destroy $inst
        incr removed
    }
    return $removed
}

set lengths {}
set stale_buffers {}
set report [open $scan_restitch_report w]
puts $report [format "%-6s %6s %6s %9s %9s %8s" chain flops leaves first_ps last_ps later]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lassign [walk_chain $chain] flops link_buffers head_buffer tail_buffer
    lappend stale_buffers {*}$link_buffers
    set order [choose_last [order_chain $flops [inst_center $head_buffer] fast $scan_arrival_step $scan_restitch_by_flop $scan_tour_later_ps]]
    if {[llength $order] != [llength $flops]} { error "chain $chain lost flops in the order" }

    set arrivals [lmap item $order { lindex $item 2 }]
    set later 0
    for {set index 1} {$index < [llength $arrivals]} {incr index} {
        if {[lindex $arrivals $index] > [lindex $arrivals [expr {$index - 1}]] + 0.5} { incr later }
    }
    set leaf_count [llength [lsort -unique [lmap item $order { [[[lindex $item 0] findITerm CLK] getNet] getName }]]]
    puts $report [format "%-6d %6d %6d %9.1f %9.1f %8d" $chain [llength $order] $leaf_count \
        [lindex $arrivals 0] [lindex $arrivals end] $later]

    restitch $chain [lmap item $order { lindex $item 0 }] $head_buffer $tail_buffer
    lappend lengths "$chain:[llength $order]"

    # Repair after the tree rebuffered a scan port's net past its buffer, so
    # the port buffers and the port nets are held.
    foreach buffer [list $head_buffer $tail_buffer] port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
        $buffer setDoNotTouch 1
        [[$block findBTerm $port] getNet] setDoNotTouch 1
    }
}
close $report
puts "link buffers removed: [remove_unloaded $stale_buffers]"
puts "scan chains (chain:flops): $lengths"
