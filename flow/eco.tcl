# ============================================================================
# eco.tcl  A1 metal-only change on the routed A0 database
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $num_cores

read_db $route_db
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

set block   [ord::get_db_block]
set dbu     [[ord::get_db_tech] getDbUnitsPerMicron]
set a1_dir  $build_dir/a1/route
set eco_db  $a1_dir/$design_top.odb
file mkdir $a1_dir/reports

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------
proc is_register {master} { regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName] }

# Registers by their RTL name, without the suffix that synthesis adds
set registers [dict create]
set spares    [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(u_[a-z_]+\.[^$]+)\$} $name -> rtl_name] && [is_register [$inst getMaster]]} {
        dict set registers [string map {\\ {}} $rtl_name] $inst
    } elseif {[regexp {^spare_c[0-9]+_([a-z0-9]+)_[0-9]+$} $name -> kind]} {
        dict lappend spares $kind $inst
    }
}

proc register {name} {
    if {![dict exists $::registers $name]} { error "no register $name in the A0 netlist" }
    return [dict get $::registers $name]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "[$inst getName]/$pin is not connected" }
    return [$iterm getNet]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return {}
}

proc inputs {inst} {
    lmap iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set iterm
    }
}

proc outputs {inst} {
    lmap iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set iterm
    }
}

# Sign of a gate's output change for a rising input, by cell family
proc unate {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^(INV|NAND|NOR|AOI|OAI)[0-9x]|^CKINV} $master]} { return -1 }
    if {[regexp {^(BUF|HB|AND|OR|AO|OA)[0-9x]} $master]} { return 1 }
    error "no single polarity through [$inst getName] ($master)"
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_point {net} {
    set iterm [driver $net]
    if {$iterm ne ""} { return [centre [$iterm getInst]] }
    set iterm [lindex [$net getITerms] 0]
    return [centre [$iterm getInst]]
}

# True when the link banks' read data reaches the net through logic alone
set link_data [dict create]
proc on_link_data {net} {
    set name [$net getName]
    if {[dict exists $::link_data $name]} { return [dict get $::link_data $name] }
    dict set ::link_data $name 0
    set iterm [driver $net]
    set result 0
    if {$iterm ne ""} {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set result [string equal [$master getName] fakeram7_2048x39]
        } elseif {![is_register $master]} {
            foreach input [inputs $inst] {
                if {[on_link_data [$input getNet]]} { set result 1; break }
            }
        }
    }
    dict set ::link_data $name $result
    return $result
}

# Registers and macros that a net reaches through logic
proc reached {net {seen {}}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [is_register $master]} {
            lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
            continue
        }
        if {[lsearch -exact $seen [$inst getName]] >= 0} continue
        lappend seen [$inst getName]
        foreach output [outputs $inst] {
            lappend found {*}[reached [$output getNet] $seen]
        }
    }
    return [lsort -unique $found]
}

# Follows a register's next-state logic back from its D pin along the one
# input that carries link data. Returns the first such pin of a gate with
# several inputs and its sign towards D, then the net where the data path
# forks (two data inputs) and its sign.
proc data_path {register} {
    set net  [pin_net $register D]
    set sign 1
    set entry {}
    while 1 {
        set iterm [driver $net]
        if {$iterm eq ""} { error "link data path of [$register getName] ends at a port" }
        set inst [$iterm getInst]
        set data [lmap input [inputs $inst] { if {![on_link_data [$input getNet]]} continue; set input }]
        if {[llength $data] > 1} {
            if {$entry eq ""} { error "[$register getName] takes link data on several inputs of [$inst getName]" }
            return [list {*}$entry $net $sign]
        }
        if {[llength $data] == 0} { error "no link data reaches [$register getName]" }
        set sign [expr {$sign * [unate $inst]}]
        if {$entry eq "" && [llength [inputs $inst]] > 1} { set entry [list [lindex $data 0] $sign] }
        set net [[lindex $data 0] getNet]
    }
}

# Output nets of inverters and buffers behind a net, with their sign
proc tree_nets {net sign} {
    set found [list [list $net $sign]]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(INV|CKINV|BUF|HB)} [[$inst getMaster] getName]]} continue
        foreach output [outputs $inst] {
            lappend found {*}[tree_nets [$output getNet] [expr {$sign * [unate $inst]}]]
        }
    }
    return $found
}

# The net of the wanted sign in a buffer tree whose driver lies nearest
proc nearest_in_tree {tree sign point} {
    set best {}
    set best_distance inf
    foreach item $tree {
        lassign $item net net_sign
        if {$net_sign != $sign} continue
        lassign [net_point $net] x y
        set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
set used           [dict create]
set touched        [dict create]
set held_registers [dict create]

proc touch {net} { dict set ::touched [$net getName] $net }

# A spare flop must hang on a leaf of the free-running core_clk tree.
proc on_free_clock {inst} {
    set net [pin_net $inst CLK]
    while 1 {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "core_clk"} { return 1 }
        }
        set iterm [driver $net]
        if {$iterm eq ""} { return 0 }
        set source [$iterm getInst]
        if {![regexp {^(BUF|INV)} [[$source getMaster] getName]]} { return 0 }
        set net [[lindex [inputs $source] 0] getNet]
    }
}

proc take_spare {change kind point} {
    set best {}
    set best_distance inf
    foreach inst [dict get $::spares $kind] {
        if {[dict exists $::used [$inst getName]]} continue
        if {$kind eq "flop" && ![on_free_clock $inst]} continue
        lassign [centre $inst] x y
        set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no spare $kind left for the $change change" }
    dict set ::used [$best getName] $change
    $best setDoNotTouch 0
    return $best
}

proc move_pin {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

# Moves a spare's inputs from the tie net and gives it a new output net
proc connect_gate {inst pins} {
    foreach {pin net} $pins { move_pin [$inst findITerm $pin] $net }
    set output [odb::dbNet_create $::block "eco_[$inst getName]_y"]
    [$inst findITerm Y] connect $output
    touch $output
    return $output
}

# Takes the spare of the given kind nearest its input drivers and the
# optional load point, and connects it.
proc spare_gate {change kind pins {toward {}}} {
    set points [lmap {pin net} $pins { net_point $net }]
    if {$toward ne ""} { lappend points $toward }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    return [connect_gate [take_spare $change $kind [list $x $y]] $pins]
}

# ----------------------------------------------------------------------------
# Hop limit: nets
# ----------------------------------------------------------------------------
# Every query runs on the A0 netlist, ahead of the first edit.
set last_hop_reg [register u_hop.last_hop]
set last_hop_n   [pin_net $last_hop_reg QN]

# The loads of last_hop that act on the walk move to the gated net. Its own
# hold logic and the scan chain keep the register's output. A buffer or
# inverter whose output serves both is looked through, and its walk loads
# move to a gated net of the same sign as that output.
proc walk_loads {net own} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if {[is_register [$inst getMaster]]} {
            if {$pin ne "SI"} { error "last_hop feeds [$inst getName]/$pin directly" }
            continue
        }
        set reach {}
        foreach output [outputs $inst] { lappend reach {*}[reached [$output getNet]] }
        set scan  [lsearch -all -inline -glob $reach */SI]
        set reach [lsort -unique [lsearch -all -inline -not -glob $reach */SI]]
        if {![llength $reach] || $reach eq [list $own]} continue
        if {[lsearch -exact $reach $own] < 0 && ![llength $scan]} {
            lappend loads [list $iterm 1 $net]
            continue
        }
        set master [[$inst getMaster] getName]
        if {![regexp {^(INV|CKINV|BUF|HB)} $master] || [llength [outputs $inst]] != 1} {
            error "[$inst getName] serves the walk and also last_hop's own hold logic or the scan chain"
        }
        set sign [unate $inst]
        foreach load [walk_loads [[lindex [outputs $inst] 0] getNet] $own] {
            lassign $load load_iterm load_sign load_net
            lappend loads [list $load_iterm [expr {$sign * $load_sign}] $load_net]
        }
    }
    return $loads
}

# Each load comes with its sign against last_hop's QN and the net it sits on.
set gated_loads [walk_loads $last_hop_n "[$last_hop_reg getName]/D"]
if {![llength $gated_loads]} { error "last_hop acts on nothing" }

# result_status[1] loads end flag or parity failure on a walk. The limit is
# ORed in at its first gate, which must pass that value unchanged in sign.
lassign [data_path [register {u_hop.result_status[1]}]] status_pin status_sign
if {$status_sign != 1} { error "result_status\[1\] takes the stop flag inverted at [[$status_pin getInst] getName]" }
set stop_flag [$status_pin getNet]

foreach bit {0 1 2} { set hop_n($bit) [pin_net [register "u_hop.hop_count\[$bit\]"] QN] }
foreach bit {0 1 2 3} {
    set count_n($bit) [pin_net [register "u_hop.segment_count\[$bit\]"] QN]
    set start_count_n($bit) [pin_net [register "u_head_cache.lookup_count\[$bit\]"] QN]
}

# The walk starts on the head-cache lookup register, which also holds the
# header's segment count.
set start_valid_n [pin_net [register u_head_cache.lookup_done] QN]
set walking_n     [pin_net [register u_hop.walking] QN]

proc inverter_on {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^INV} [[$inst getMaster] getName]]} { return [[lindex [outputs $inst] 0] getNet] }
    }
    return {}
}
set start_valid [inverter_on $start_valid_n]
set walking     [inverter_on $walking_n]

# ----------------------------------------------------------------------------
# Parity flag: nets
# ----------------------------------------------------------------------------
# The core reset is the synchronizer's output behind its test-mode bypass.
# Its root is the net, a few gates past the synchronizer, that heads the
# largest buffer tree.
proc reset_root {} {
    set frontier [list [list [pin_net [register u_core_reset_sync.sync_stage2] QN] -1]]
    set best {}
    set best_size 0
    for {set level 0} {$level < 3} {incr level} {
        set next {}
        foreach item $frontier {
            lassign $item net sign
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock] || [is_register [$inst getMaster]]} continue
                set output_sign [expr {$sign * [unate $inst]}]
                foreach output [outputs $inst] {
                    set item [list [$output getNet] $output_sign]
                    lappend next $item
                    set size [llength [tree_nets {*}$item]]
                    if {$size > $best_size} {
                        set best $item
                        set best_size $size
                    }
                }
            }
        }
        set frontier $next
    }
    if {$best eq ""} { error "the core reset synchronizer drives no logic" }
    return $best
}
set reset_tree [tree_nets {*}[reset_root]]

# The parity check is where the data path into result_status[0] forks.
# That bit loads the inverse of parity_ok on a walk.
lassign [data_path [register {u_hop.result_status[0]}]] - - parity_net parity_sign
set parity_ok_sign [expr {-$parity_sign}]

# Bit 63 of the status word holds a zero from the first report on: the
# register reloads its own output, cleared on the capture. The clearing
# input of that gate is the capture.
set status_bit [register {u_config.report_word[63]}]
set status_hold [pin_net $status_bit D]
set hold_gate [[driver $status_hold] getInst]
set capture {}
foreach input [inputs $hold_gate] {
    if {[$input getNet] ne [pin_net $status_bit QN]} { set capture [$input getNet] }
}
if {![regexp {^NOR2} [[$hold_gate getMaster] getName]] || [llength [inputs $hold_gate]] != 2 || $capture eq ""} {
    error "status bit 63 is not held by a NOR2 of its own output and the capture"
}

# ----------------------------------------------------------------------------
# Hop limit: gates
# ----------------------------------------------------------------------------
global_route -start_incremental

# hop_limit is a spare flop next to the hop registers. The gate that takes
# it into the walk is placed first, next to last_hop, since it lies on the
# path to the bank enables.
set limit_reg  [take_spare hop flop [centre $last_hop_reg]]
set limit_n    [pin_net $limit_reg QN]
set walk_cell  [take_spare hop ao22 [centre $last_hop_reg]]
dict set held_registers u_hop.hop_limit $limit_reg

if {$start_valid eq ""} { set start_valid [spare_gate hop inv [list A $start_valid_n]] }
if {$walking eq ""}     { set walking     [spare_gate hop inv [list A $walking_n]] }

# At the start: start_count == 1
set start_high  [spare_gate hop nand2 [list A $start_count_n(1) B $start_count_n(2)]]
set start_low   [spare_gate hop nor2  [list A $start_count_n(0) B $start_high]]
set start_one_n [spare_gate hop nand2 [list A $start_low B $start_count_n(3)]]

# On a hop: ~segment_count[3] & (hop_count + 2 == segment_count[2:0])
set mismatch0   [spare_gate hop xor2  [list A $hop_n(0) B $count_n(0)]]
set match1      [spare_gate hop xor2  [list A $hop_n(1) B $count_n(1)]]
set high_sum    [spare_gate hop xor2  [list A $hop_n(2) B $hop_n(1)]]
set match2      [spare_gate hop xor2  [list A $high_sum B $count_n(2)]]
set upper_n     [spare_gate hop nand2 [list A $match1 B $match2]]
set lower       [spare_gate hop nor2  [list A $mismatch0 B $upper_n]]
set hop_hit_n   [spare_gate hop nand2 [list A $lower B $count_n(3)]]

# Load at the start, load on a hop, hold otherwise
set next_n  [spare_gate hop ao22  [list A1 $walking A2 $hop_hit_n B1 $walking_n B2 $limit_n]]
set limit_d [spare_gate hop aoi22 [list A1 $start_valid A2 $start_one_n B1 $start_valid_n B2 $next_n] \
    [centre $limit_reg]]
move_pin [$limit_reg findITerm D] $limit_d

# The walk goes on only while last_hop and hop_limit are both clear. Loads
# behind an inverter of last_hop take the stop of the true sign.
set walk_on [connect_gate $walk_cell [list A1 $last_hop_n A2 $limit_n B1 $last_hop_n B2 $limit_n]]
set limit   [spare_gate hop inv [list A $limit_n]]
foreach load $gated_loads {
    lassign $load iterm sign net
    if {$sign == 1} {
        move_pin $iterm $walk_on
        continue
    }
    if {![info exists walk_off($net)]} {
        set walk_off($net) [spare_gate hop ao22 [list A1 $net A2 $net B1 $limit B2 $limit] [centre [$iterm getInst]]]
    }
    move_pin $iterm $walk_off($net)
}

# A walk stopped by the limit reports CHAIN_END.
set chain_end [spare_gate hop ao22 [list A1 $stop_flag A2 $stop_flag B1 $limit B2 $limit] \
    [centre [$status_pin getInst]]]
move_pin $status_pin $chain_end

# ----------------------------------------------------------------------------
# Parity flag: gates
# ----------------------------------------------------------------------------
# The active-high core reset nearest a point
proc core_reset {point} {
    set net [nearest_in_tree $::reset_tree 1 $point]
    if {$net eq ""} { error "the core reset tree has no active-high net" }
    return $net
}

# The pulse register of the hop engine has no load in A0, so synthesis left
# it out. One spare flop stands in for it next to the hop engine, and the
# sticky flag takes another next to the status word.
set parity_ok [expr {$parity_ok_sign == 1 ? $parity_net : [spare_gate flag inv [list A $parity_net]]}]
set pulse_reg [take_spare flag flop [net_point $parity_net]]
set flag_reg  [take_spare flag flop [centre $status_bit]]
dict set held_registers u_hop.parity_error $pulse_reg
dict set held_registers u_config.parity_sticky $flag_reg
set pulse_n   [pin_net $pulse_reg QN]
set flag_n    [pin_net $flag_reg QN]

# parity_error <= walking & ~parity_ok, cleared by the core reset
set no_error  [spare_gate flag ao22 [list A1 $walking_n A2 $walking_n B1 $parity_ok B2 $parity_ok]]
set reset     [core_reset [centre $pulse_reg]]
set pulse_d   [spare_gate flag nor2 [list A $no_error B $reset] [centre $pulse_reg]]
move_pin [$pulse_reg findITerm D] $pulse_d

# The pulse crosses from the hop engine to the status word, farther than a
# spare flop's output can drive within the slew limit (0.349 ns at SS on
# L10), so two spare inverters repeat it, at about a third and two thirds of
# the way.
proc repeated {change net to} {
    set from   [net_point $net]
    set toward [list [expr {([lindex $from 0] + 2 * [lindex $to 0]) / 3}] \
                     [expr {([lindex $from 1] + 2 * [lindex $to 1]) / 3}]]
    set first  [spare_gate $change inv [list A $net] $toward]
    return [spare_gate $change inv [list A $first] $to]
}

# Set wins over the clear at a capture, and the core reset over both.
set flag_drop [spare_gate flag ao22 [list A1 $flag_n A2 $flag_n B1 $capture B2 $capture]]
set reset     [core_reset [centre $flag_reg]]
set pulse_far [repeated flag $pulse_n [centre $flag_reg]]
set flag_d    [spare_gate flag aoi22 [list A1 $pulse_far A2 $flag_drop B1 $reset B2 $reset] [centre $flag_reg]]
move_pin [$flag_reg findITerm D] $flag_d

# The capture loads the flag into bit 63.
set flag      [spare_gate flag inv [list A $flag_n]]
set status_d  [spare_gate flag ao22 [list A1 $flag A2 $capture B1 $status_hold B2 $status_hold] [centre $status_bit]]
move_pin [$status_bit findITerm D] $status_d

# ----------------------------------------------------------------------------
# Metal-only routing
# ----------------------------------------------------------------------------
# Every net that gained or lost a pin is routed again from scratch. Cells,
# fill and every layer up to V0 stay as they are.
foreach name [lsort [dict keys $used]] { [$block findInst $name] setDoNotTouch 1 }
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $a1_dir/reports/route_drc.rpt -verbose 1

write_db $eco_db
write_def [file rootname $eco_db].def

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set channel [open $a1_dir/reports/spares.rpt w]
foreach change {hop flag} {
    set names [lsort [dict keys [dict filter $used value $change]]]
    puts $channel [format "%-6s %3d  %s" $change [llength $names] [join $names]]
}
puts $channel [format "%-6s %3d" nets [dict size $touched]]
close $channel

# RTL registers that spare flops hold, for the equivalence check's hints
set channel [open $a1_dir/reports/registers.txt w]
dict for {name inst} $held_registers { puts $channel "$name [$inst getName]" }
close $channel

set violation_count 0
set channel [open $a1_dir/reports/route_drc.rpt]
foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" $line]} { incr violation_count }
}
close $channel
puts [format "eco: %d spares, %d nets routed again, %d violations" [dict size $used] [dict size $touched] $violation_count]
if {$violation_count} { error "$violation_count routing violations after the change" }
