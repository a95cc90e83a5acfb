# ============================================================================
# floorplan_f0.tcl  Rectangle, two-high macro band and pins of F0
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $num_cores

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_verilog $synth_netlist
link_design $design_top
read_sdc $func_sdc

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline and rows
# ----------------------------------------------------------------------------
initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $core_width $core_height] \
    -core_area [list 0 0 $core_width $core_height]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found [$inst getName] }
    }
    return [lsort -dictionary $found]
}

proc macro_size {master} {
    set cell [[ord::get_db] findMaster $master]
    set dbu  [[ord::get_db_tech] getDbUnitsPerMicron]
    list [expr {double([$cell getWidth]) / $dbu}] [expr {double([$cell getHeight]) / $dbu}]
}

# Places a column of macros downwards from the top edge, one halo apart.
proc place_column {names x orientation height} {
    global core_height macro_halo
    set y [expr {$core_height - $height}]
    foreach name $names {
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation
        set y [expr {$y - $macro_halo - $height}]
    }
}

# Link banks by instance name, the head-cache data by its own
proc macros_named {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend found [$inst getName] }
    }
    return [lsort -dictionary $found]
}

# Places two macros, one above the other, flush with the top edge. The lower
# one is mirrored so that the read data pins of both lie near the middle.
proc place_stack {upper lower x orientation height} {
    global core_height macro_halo
    set y [expr {$core_height - $height}]
    place_macro -macro_name $upper -location [list $x $y] -orientation $orientation
    set lower_orientation [dict get {R0 MX MY R180} $orientation]
    place_macro -macro_name $lower -location [list $x [expr {$y - $macro_halo - $height}]] -orientation $lower_orientation
}

# Staging SRAMs stacked at the left edge, pins facing right into their channel
lassign [macro_size fakeram7_256x256] stage_width stage_height
place_column [macros_of fakeram7_256x256] 0.0 MY $stage_height

# Link banks: two facing pairs, two high. Banks 0 to 3 form the upper row,
# 4 to 7 the lower one.
set link_names [macros_named u_link_banks.u_link_bank*]
if {[llength $link_names] != 8} { error "found [llength $link_names] link banks, not 8" }
lassign [macro_size fakeram_256x128] link_width link_height
set link_x [expr {$stage_width + $stage_channel}]
set pair_pitch [expr {2 * $link_width + $link_channel}]
foreach {upper_left upper_right} [lrange $link_names 0 3] {lower_left lower_right} [lrange $link_names 4 7] pair {0 1} {
    set pair_x [expr {$link_x + $pair * $pair_pitch}]
    place_stack $upper_left  $lower_left  $pair_x MY $link_height
    place_stack $upper_right $lower_right [expr {$pair_x + $link_width + $link_channel}] R0 $link_height
}
set link_end [expr {$link_x + 2 * $pair_pitch}]

# Head-cache data SRAMs: one facing pair, two high, backed onto the last
# link bank
set data_names [macros_named u_head_cache.u_head_data*]
lassign [macro_size fakeram_256x128] data_width data_height
set head_x $link_end
place_stack [lindex $data_names 0] [lindex $data_names 1] $head_x MY $data_height
place_stack [lindex $data_names 2] [lindex $data_names 3] [expr {$head_x + $data_width + $head_channel}] R0 $data_height

# Tag SRAMs (mirrored) and free-ID SRAMs, each stacked two high, facing one
# channel at the top-right corner, so that the right edge is free below
# them. The tags stand one halo off the data column, because the lower tag's
# corner met the lower data macro's 0.024 um apart and broke the M4 spacing
# rule. The free-ID column is flush with the right edge.
lassign [macro_size fakeram_256x64] free_width free_height
lassign [macro_size fakeram7_256x34] tag_width tag_height
set tag_x  [expr {$head_x + 2 * $data_width + $head_channel + $macro_halo}]
set free_x [expr {$core_width - $free_width}]
if {$free_x - $tag_x - $tag_width < $corner_channel} { error "no room for the corner channel" }
place_column [macros_of fakeram7_256x34] $tag_x MY $tag_height
place_column [macros_of fakeram_256x64] $free_x R0 $free_height

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Bottom rows
# The two bottom rows' rails lie under the AXI4 M5 pins, where no via stack
# from the mesh can land, so those rows are removed and no cell or tap sits
# on them.
foreach row [$block getRows] {
    if {[[$row getBBox] yMin] < round(2 * $row_height * $dbu)} { odb::dbRow_destroy $row }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# The pin-order file gives each port its edge, group, place along the edge
# and layer. A group is spread evenly over its span, on the tracks of M4 and
# M5 (pitch 0.048, offset 0.012).
set pin_rows {}
set channel [open $pin_file]
while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [string match "port,*" $line] || $line eq ""} continue
    lappend pin_rows [split $line ,]
}
close $channel

# Every port of the netlist must have its row, and every row its port.
set listed {}
foreach row $pin_rows { lappend listed [lindex $row 0] }
foreach port [get_ports *] {
    if {[get_full_name $port] ni $listed} { error "port [get_full_name $port] is not in $pin_file" }
}
if {[llength $listed] != [llength [get_ports *]]} { error "$pin_file lists ports the netlist lacks" }

set edge_position(bottom) 0.0
set edge_position(left)   0.0
set edge_position(top)    $core_height
set edge_position(right)  $core_width

proc place_edge_pin {port edge layer along} {
    global edge_position
    set depth 0.4
    set along [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
    set position $edge_position($edge)
    switch $edge {
        bottom { set location [list $along [expr {$position + $depth / 2}]] }
        top    { set location [list $along [expr {$position - $depth / 2}]] }
        left   { set location [list [expr {$position + $depth / 2}] $along] }
        right  { set location [list [expr {$position - $depth / 2}] $along] }
    }
    set size [expr {$edge in {bottom top} ? [list 0.024 $depth] : [list $depth 0.024]}]
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
}

# Groups in their order along each edge
foreach row [lsort -integer -index 3 $pin_rows] {
    lassign $row port edge group order layer
    lappend group_ports($group) [list $port $edge $layer]
}

foreach group {axi_write clock axi_read decoder response request} {
    lassign $pin_span($group) low high
    set step [expr {($high - $low) / [llength $group_ports($group)]}]
    set index 0
    foreach entry $group_ports($group) {
        lassign $entry port edge layer
        place_edge_pin $port $edge $layer [expr {$low + ($index + 0.5) * $step}]
        incr index
    }
}

# Test pins share the top edge's channels: the two of the link block and
# that of the head-cache data.
set windows {}
for {set pair 0} {$pair < 2} {incr pair} {
    set low [expr {$link_x + $pair * $pair_pitch + $link_width + $macro_halo}]
    lappend windows [list $low [expr {$low + $link_channel - 2 * $macro_halo}]]
}
set low [expr {$head_x + $data_width + $macro_halo}]
lappend windows [list $low [expr {$low + $head_channel - 2 * $macro_halo}]]
set test_ports $group_ports(test)
set per_window [expr {int(ceil([llength $test_ports] / double([llength $windows])))}]
foreach window $windows {
    set group [lrange $test_ports 0 [expr {$per_window - 1}]]
    set test_ports [lrange $test_ports $per_window end]
    lassign $window low high
    set step [expr {($high - $low) / max([llength $group], 1)}]
    set index 0
    foreach entry $group {
        lassign $entry port edge layer
        place_edge_pin $port $edge $layer [expr {$low + ($index + 0.5) * $step}]
        incr index
    }
}

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------
file mkdir [file dirname $floorplan_db]
write_db $floorplan_db
write_def [file rootname $floorplan_db].def
