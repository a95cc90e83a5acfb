# ============================================================================
# floorplan.tcl  L-shaped outline, macros and pins of hoiho_ctw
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

set notch_x [expr {$core_width - $notch_width}]
set notch_y [expr {$core_height - $notch_height}]
set notch_box [list $notch_x $notch_y $core_width $core_height]

# Rows are cut back to the notch, so nothing can be placed under it. The
# row just below the notch is cut too, because its upper rail would run
# along the blockage edge and be trimmed away.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= round(($notch_y - $row_height) * $dbu)} continue
    set name   [$row getName]
    set site   [$row getSite]
    set orient [$row getOrient]
    set x      [$box xMin]
    set y      [$box yMin]
    set sites  [expr {int((round($notch_x * $dbu) - $x) / [$site getWidth])}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites [$site getWidth]
}

# The notch is blocked for placement and on every routing layer.
create_blockage -region $notch_box
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    odb::dbObstruction_create $block $layer \
        [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
        [expr {round($core_width * $dbu)}] [expr {round($core_height * $dbu)}]
}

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

# Link banks: four facing pairs flush with the top edge, pins into each channel
lassign [macro_size fakeram7_2048x39] link_width link_height
set link_banks [macros_of fakeram7_2048x39]
set link_y [expr {$core_height - $link_height}]
set pair_pitch [expr {2 * $link_width + $link_channel}]
foreach {left right} $link_banks pair {0 1 2 3} {
    set pair_x [expr {$pair * $pair_pitch}]
    place_macro -macro_name $left  -location [list $pair_x $link_y] -orientation MY
    place_macro -macro_name $right -location [list [expr {$pair_x + $link_width + $link_channel}] $link_y] -orientation R0
}
set link_row_width [expr {4 * $pair_pitch}]

# Staging SRAMs: a facing pair in the bottom-left band, under the link row
lassign [macro_size fakeram7_256x256] stage_width stage_height
set stage_y [expr {$link_y - $band_gap - $stage_height}]
set stage_x 36.0
lassign [macros_of fakeram7_256x256] stage_left stage_right
place_macro -macro_name $stage_left  -location [list $stage_x $stage_y] -orientation MY
place_macro -macro_name $stage_right -location [list [expr {$stage_x + $stage_width + $stage_channel}] $stage_y] -orientation R0

# Free-ID SRAMs under the channels of the two right pairs, beside the allocator
lassign [macro_size fakeram_256x64] free_width free_height
set free_y [expr {$link_y - $band_gap - $free_height}]
foreach name [macros_of fakeram_256x64] pair {2 3} {
    set channel_middle [expr {$pair * $pair_pitch + $link_width + $link_channel / 2.0}]
    place_macro -macro_name $name -location [list [expr {$channel_middle - $free_width / 2.0}] $free_y] -orientation R0
}

# Head cache: the four data SRAMs as two facing pairs in one row, flush with
# the right edge and one halo under the notch, and the two tags stacked
# beside them with their pins facing the walker. The return path keeps the
# column between the tags and the notch's vertical edge.
lassign [macro_size fakeram_256x128] data_width data_height
lassign [macro_size fakeram7_256x34] tag_width tag_height
set head_top [expr {$notch_y - $macro_halo}]
set data_y   [expr {$head_top - $data_height}]
set head_pair_width [expr {2 * $data_width + $head_channel}]
set pair_x   [expr {$core_width - 2 * $head_pair_width}]
set tag_x    [expr {$pair_x - $tag_width}]
foreach {left right} [macros_of fakeram_256x128] {
    place_macro -macro_name $left  -location [list $pair_x $data_y] -orientation MY
    place_macro -macro_name $right -location [list [expr {$pair_x + $data_width + $head_channel}] $data_y] -orientation R0
    set pair_x [expr {$pair_x + $head_pair_width}]
}
set tag_y [expr {$head_top - $tag_height}]
foreach name [macros_of fakeram7_256x34] {
    place_macro -macro_name $name -location [list $tag_x $tag_y] -orientation R0
    set tag_y [expr {$tag_y - $macro_halo - $tag_height}]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# The pin-order file gives each port its edge, group, place along the edge
# and layer. A group is spread evenly over its span, on the tracks of M4 and
# M5 (pitch 0.048, offset 0.012). Pins on the notch stand inside the L, one
# track pair from its edge, because the notch itself is blocked.
set pin_file [file join [file dirname [info script]] hoiho_ctw_pins.csv]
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

set notch_spacing 0.096
set edge_position(bottom)       0.0
set edge_position(left)         0.0
set edge_position(top)          $core_height
set edge_position(notch_right)  [expr {$notch_x - $notch_spacing}]
set edge_position(notch_bottom) [expr {$notch_y - $notch_spacing}]

proc place_edge_pin {port edge layer along} {
    global edge_position
    set depth 0.4
    set along [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
    set position $edge_position($edge)
    switch $edge {
        bottom       { set location [list $along [expr {$position + $depth / 2}]] }
        top          { set location [list $along [expr {$position - $depth / 2}]] }
        notch_bottom { set location [list $along [expr {$position - $depth / 2}]] }
        left         { set location [list [expr {$position + $depth / 2}] $along] }
        notch_right  { set location [list [expr {$position - $depth / 2}] $along] }
    }
    set size [expr {$edge in {bottom top notch_bottom} ? [list 0.024 $depth] : [list $depth 0.024]}]
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
}

# Groups in their order along each edge
foreach row [lsort -integer -index 3 $pin_rows] {
    lassign $row port edge group order layer
    lappend group_ports($group) [list $port $edge $layer]
}

foreach group {axi_write clock axi_read decoder request response} {
    lassign $pin_span($group) low high
    set step [expr {($high - $low) / [llength $group_ports($group)]}]
    set index 0
    foreach entry $group_ports($group) {
        lassign $entry port edge layer
        place_edge_pin $port $edge $layer [expr {$low + ($index + 0.5) * $step}]
        incr index
    }
}

# Test pins share the gaps of the link row on the top edge: the four
# channels and the strip between the row and the notch.
set windows {}
for {set pair 0} {$pair < 4} {incr pair} {
    set low [expr {$pair * $pair_pitch + $link_width + $macro_halo}]
    lappend windows [list $low [expr {$low + $link_channel - 2 * $macro_halo}]]
}
lappend windows [list [expr {$link_row_width + $macro_halo}] [expr {$notch_x - $macro_halo}]]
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
