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

# Head cache: data in two columns at the right edge, tags beside them, pins facing left
lassign [macro_size fakeram_256x128] data_width data_height
lassign [macro_size fakeram7_256x34] tag_width tag_height
set head_top [expr {$notch_y - $macro_halo}]
set column_x [expr {$core_width - $data_width}]
set data_rams [macros_of fakeram_256x128]
# The lower SRAM of each column stands one halo below the upper one. Abutted,
# the upper SRAM's lowest pin could only be reached over the lower one's edge.
foreach {upper lower} $data_rams {
    place_macro -macro_name $upper -location [list $column_x [expr {$head_top - $data_height}]] -orientation R0
    place_macro -macro_name $lower -location [list $column_x [expr {$head_top - 2 * $data_height - $macro_halo}]] -orientation R0
    set column_x [expr {$column_x - $head_channel - $data_width}]
}
set tag_x [expr {$column_x + $data_width - $tag_width}]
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
# Pins are spread evenly over a span of one edge, on the tracks of M4 and
# M5 (pitch 0.048, offset 0.012). Those on the notch stand inside the L,
# two tracks from its edge, because the notch itself is blocked.
proc spread_pins {ports edge span edge_position} {
    global pin_layer
    lassign $span low high
    set step  [expr {($high - $low) / max([llength $ports], 1)}]
    set layer [expr {$edge in {bottom top} ? $pin_layer(vertical) : $pin_layer(horizontal)}]
    set depth 0.4
    set index 0
    foreach port $ports {
        set along [expr {$low + ($index + 0.5) * $step}]
        set along [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
        switch $edge {
            bottom { set location [list $along [expr {$edge_position + $depth / 2}]] }
            top    { set location [list $along [expr {$edge_position - $depth / 2}]] }
            left   { set location [list [expr {$edge_position + $depth / 2}] $along] }
            right  { set location [list [expr {$edge_position - $depth / 2}] $along] }
        }
        set size [expr {$edge in {bottom top} ? [list 0.024 $depth] : [list $depth 0.024]}]
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size
        incr index
    }
}

proc ports_named {args} {
    set names {}
    foreach pattern $args {
        foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
    }
    return [lsort -dictionary $names]
}

set axi_write [ports_named axi_aw* axi_w* axi_b*]
set axi_read  [ports_named axi_ar* axi_r*]
spread_pins $axi_write bottom $pin_span(axi_write) 0.0
spread_pins [ports_named core_clk core_rst_n] bottom $pin_span(clock) 0.0
spread_pins $axi_read bottom $pin_span(axi_read) 0.0
spread_pins [ports_named vdec_* dec_clk dec_rst_n] left $pin_span(decoder) 0.0
set notch_spacing 0.096
spread_pins [ports_named disp_req_*] right $pin_span(request) [expr {$notch_x - $notch_spacing}]
spread_pins [ports_named disp_rsp_*] top $pin_span(response) [expr {$notch_y - $notch_spacing}]

# Test pins share the gaps of the link row on the top edge: the four
# channels and the strip between the row and the notch.
set windows {}
for {set pair 0} {$pair < 4} {incr pair} {
    set low [expr {$pair * $pair_pitch + $link_width + $macro_halo}]
    lappend windows [list $low [expr {$low + $link_channel - 2 * $macro_halo}]]
}
lappend windows [list [expr {$link_row_width + $macro_halo}] [expr {$notch_x - $macro_halo}]]
set test_ports {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lappend test_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend test_ports scan_en test_mode
set per_window [expr {int(ceil([llength $test_ports] / double([llength $windows])))}]
foreach window $windows {
    set group [lrange $test_ports 0 [expr {$per_window - 1}]]
    set test_ports [lrange $test_ports $per_window end]
    if {[llength $group]} { spread_pins $group top $window $core_height }
}

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------
file mkdir [file dirname $floorplan_db]
write_db $floorplan_db
write_def [file rootname $floorplan_db].def
