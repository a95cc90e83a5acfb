# ============================================================================
# eco_d1_counts.tcl  D1 count change at the register pins of D0
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $num_cores

read_db $route_db
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

set block   [ord::get_db_block]
set d1_dir  $::env(D1_DIR)
set eco_db  $d1_dir/$design_top.odb
file mkdir $d1_dir/reports

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------
proc is_register {master} { regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName] }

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
    if {![dict exists $::registers $name]} { error "no register $name in the D0 netlist" }
    return [dict get $::registers $name]
}

proc instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "no instance $name in the D0 netlist" }
    return $inst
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

proc driver_inst {net} {
    set iterm [driver $net]
    if {$iterm eq ""} { error "[$net getName] has no driving cell" }
    return [$iterm getInst]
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

proc master_of {inst} { [$inst getMaster] getName }

proc unate {inst} {
    set master [master_of $inst]
    if {[regexp {^(INV|NAND|NOR|AOI|OAI)[0-9x]|^CKINV} $master]} { return -1 }
    if {[regexp {^(BUF|HB|AND|OR|AO|OA)[0-9x]} $master]} { return 1 }
    error "no single polarity through [$inst getName] ($master)"
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc mean_point {points} {
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    list $x $y
}

proc distance {a b} { expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])} }

proc net_point {net} {
    set iterm [driver $net]
    if {$iterm ne ""} { return [centre [$iterm getInst]] }
    return [centre [[lindex [$net getITerms] 0] getInst]]
}

# Nets of a buffer and inverter tree with their sign against its root
proc tree_nets {net sign} {
    set found [list [list $net $sign]]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(INV|CKINV|BUF|HB)} [master_of $inst]]} continue
        foreach output [outputs $inst] {
            lappend found {*}[tree_nets [$output getNet] [expr {$sign * [unate $inst]}]]
        }
    }
    return $found
}

proc tree_sign {tree net} {
    foreach item $tree {
        if {[lindex $item 0] eq $net} { return [lindex $item 1] }
    }
    return 0
}

proc nearest_in_tree {tree sign point} {
    set best {}
    set best_distance inf
    foreach item $tree {
        lassign $item net net_sign
        if {$net_sign != $sign} continue
        set distance [distance [net_point $net] $point]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no net of sign $sign in the tree" }
    return $best
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
set used    [dict create]
set touched [dict create]
set moved   {}

proc touch {net} { dict set ::touched [$net getName] $net }

proc take_spare {change kind point} {
    set best {}
    set best_distance inf
    foreach inst [dict get $::spares $kind] {
        if {[dict exists $::used [$inst getName]]} continue
        set distance [distance [centre $inst] $point]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no spare $kind left for the $change change" }
    dict set ::used [$best getName] [list $change $point]
    $best setDoNotTouch 0
    return $best
}

proc nearest_free {kind point} {
    set best inf
    foreach inst [dict get $::spares $kind] {
        if {[dict exists $::used [$inst getName]]} continue
        set best [expr {min($best, [distance [centre $inst] $point])}]
    }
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
    lappend ::moved [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$old getName] [$net getName]]
}

# A spare of the given kind, placed nearest the mean of its input drivers and
# of the loads it will drive, with its inputs moved off the tie net
proc spare_gate {change kind pins loads} {
    set points [lmap {pin net} $pins { net_point $net }]
    foreach load $loads { lappend points [centre $load] }
    set inst [take_spare $change $kind [mean_point $points]]
    foreach {pin net} $pins { move_pin [$inst findITerm $pin] $net }
    set output [odb::dbNet_create $::block "eco_[$inst getName]_y"]
    [$inst findITerm Y] connect $output
    touch $output
    return $output
}

# ----------------------------------------------------------------------------
# Shared nets
# ----------------------------------------------------------------------------
# Every query runs on the D0 netlist, ahead of the first edit. The change is
# made at the registers' D pins and the drop gate's enable, so it does not
# depend on how synthesis built the next-state logic.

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

# The capture is the enable of the report word's clock gate. Its tree is
# followed back through buffers to the gate that makes it.
set report_gate [instance u_config.u_report_word_gate.u_icg]
set capture_net [pin_net $report_gate ENA]
while {[regexp {^BUF} [master_of [driver_inst $capture_net]]]} {
    set capture_net [[lindex [inputs [driver_inst $capture_net]] 0] getNet]
}
set capture_tree [tree_nets $capture_net 1]

# New loads go on the tree's buffered nets, since the gate that makes the
# capture is small.
set buffered [lmap item $capture_tree {
    if {![regexp {^BUF} [master_of [driver_inst [lindex $item 0]]]]} continue
    set item
}]
if {[llength $buffered]} { set capture_tree $buffered }

set drop_gate   [instance u_config.u_drop_gate.u_icg]
set drop_enable [pin_net $drop_gate ENA]

for {set bit 0} {$bit < 8} {incr bit} { lappend drop_registers [register "u_config.drop_count\[$bit\]"] }
for {set bit 0} {$bit < 7} {incr bit} { lappend error_registers [register "u_config.error_count\[$bit\]"] }
set error_point [mean_point [lmap reg $error_registers { centre $reg }]]

# Every count register's D net must feed that pin alone, so that the new
# gate takes the whole next state.
foreach reg [concat $drop_registers $error_registers] {
    set loads [lmap iterm [[pin_net $reg D] getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    if {[llength $loads] != 1} { error "[$reg getName]/D shares its net with [expr {[llength $loads] - 1}] other pins" }
}

# Cells on the counts' outputs that also drive a scan input, which the scan
# shift check's bad case uses
set scan_shared {}
foreach reg [concat $drop_registers $error_registers] {
    foreach iterm [[pin_net $reg QN] getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register [$inst getMaster]]} continue
        foreach output [outputs $inst] {
            foreach load [[$output getNet] getITerms] {
                if {[[$load getMTerm] getName] eq "SI"} { lappend scan_shared [list [$inst getName] [$reg getName]] }
            }
        }
    }
}

# The capture cycle's errors come from the B response registers and the read
# error register, each from its QN.
set b_valid_n  [pin_net [register u_axi_write.b_valid] QN]
set b_resp_n0  [pin_net [register {u_axi_write.b_resp[0]}] QN]
set b_resp_n1  [pin_net [register {u_axi_write.b_resp[1]}] QN]
set read_error_n [pin_net [register u_axi_read.read_error] QN]

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
global_route -start_incremental

# The capture is late, and a spare inverter of it would drive many loads
# over tens of um, so it enters each register's last gate directly from the
# buffered tree. A register cleared at the capture takes a NOR2 of the capture
# and the complement of its old next state, which comes early.
proc cleared_next {change reg} {
    set next    [pin_net $reg D]
    set next_n  [spare_gate $change inv [list A $next] [list $reg]]
    set capture [nearest_in_tree $::capture_tree 1 [centre $reg]]
    spare_gate $change nor2 [list A $next_n B $capture] [list $reg]
}

# The drop gate's enable has the least time, a clock gate's setup, so its
# gates take the nearest spares first. The gate opens on the capture too.
set capture     [nearest_in_tree $capture_tree 1 [centre $drop_gate]]
set gate_closed [spare_gate drop nor2 [list A $drop_enable B $capture] [list $drop_gate]]
set gate_enable [spare_gate drop inv [list A $gate_closed] [list $drop_gate]]
move_pin [$drop_gate findITerm ENA] $gate_enable

# Error count bits 0 and 1 next, so that they take the nearest spares: each
# adds the capture cycle's errors to its cleared next state through the
# nearer of an AO22 and an AOI22 with an inverter. The events take the core
# reset in, since the reset wins over the capture.
set low_registers [lrange $error_registers 0 1]
set low_kept {}
foreach reg $low_registers { lappend low_kept [cleared_next error $reg] }

set reset       [nearest_in_tree $reset_tree 1 $error_point]
set reset_n     [nearest_in_tree $reset_tree -1 $error_point]
set b_valid     [spare_gate error inv [list A $b_valid_n] {}]
set resp_error  [spare_gate error nand2 [list A $b_resp_n0 B $b_resp_n1] {}]
set axi_error_n [spare_gate error nand2 [list A $b_valid B $resp_error] {}]
set read_error  [spare_gate error inv [list A $read_error_n] {}]
set one_error_n [spare_gate error xor2 [list A $axi_error_n B $read_error] $low_registers]
set one_error   [spare_gate error nor2 [list A $one_error_n B $reset] $low_registers]
set read_kept_n [spare_gate error nand2 [list A $read_error B $reset_n] $low_registers]
set two_errors  [spare_gate error nor2 [list A $axi_error_n B $read_kept_n] $low_registers]

foreach reg $low_registers kept $low_kept event [list $one_error $two_errors] {
    set capture [nearest_in_tree $capture_tree 1 [centre $reg]]
    set pins    [list A1 $capture A2 $event B1 $kept B2 $kept]
    if {[nearest_free ao22 [centre $reg]] <= [nearest_free aoi22 [centre $reg]]} {
        set loaded [spare_gate error ao22 $pins [list $reg]]
    } else {
        set loaded_n [spare_gate error aoi22 $pins [list $reg]]
        set loaded   [spare_gate error inv [list A $loaded_n] [list $reg]]
    }
    move_pin [$reg findITerm D] $loaded
}

# The drop count and then error count bits 2 to 6, cleared at the capture.
# The drop count's old next state comes later, so it goes first.
foreach reg $drop_registers { move_pin [$reg findITerm D] [cleared_next drop $reg] }
foreach reg [lrange $error_registers 2 end] { move_pin [$reg findITerm D] [cleared_next error $reg] }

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
detailed_route -output_drc $d1_dir/reports/route_drc.rpt -verbose 1

write_db $eco_db
write_def [file rootname $eco_db].def

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set channel [open $d1_dir/reports/spares.rpt w]
puts $channel [format "%-6s %-24s %-20s %12s" change spare cell "distance um"]
foreach change {drop error} {
    set count 0
    foreach name [lsort [dict keys $used]] {
        lassign [dict get $used $name] owner point
        if {$owner ne $change} continue
        incr count
        set inst [$block findInst $name]
        puts $channel [format "%-6s %-24s %-20s %12.1f" $change $name [master_of $inst] \
            [expr {[distance [centre $inst] $point] / double($dbu)}]]
    }
    puts $channel [format "%-6s %3d spares" $change $count]
}
puts $channel [format "nets routed again: %d" [dict size $touched]]
puts $channel "moved pins (pin, from, to):"
foreach item $moved { puts $channel "  [join $item {  }]" }
close $channel

set channel [open $d1_dir/reports/nets.txt w]
foreach {label net} [list drop_gate_enable $gate_enable one_error $one_error two_errors $two_errors] {
    puts $channel "$label [$net getName]"
}
close $channel

set channel [open $d1_dir/reports/scan_shared.txt w]
foreach item $scan_shared { puts $channel [join $item] }
close $channel

set violation_count 0
set channel [open $d1_dir/reports/route_drc.rpt]
foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" $line]} { incr violation_count }
}
close $channel
puts [format "eco: %d spares, %d nets routed again, %d violations" [dict size $used] [dict size $touched] $violation_count]
if {$violation_count} { error "$violation_count routing violations after the change" }
