# ============================================================================
# spares.tcl  Spare-cell clusters for metal-only changes
# ============================================================================

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set site  [expr {round($site_width * $dbu)}]

# ----------------------------------------------------------------------------
# Rows and fixed cells
# ----------------------------------------------------------------------------
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$box yMax]]
}

set occupied [dict create]
foreach cell [get_cells -filter "ref_name =~ TAPCELL*" *] {
    set box [[sta::sta_to_db_inst $cell] getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

# ----------------------------------------------------------------------------
# Geometry helpers
# ----------------------------------------------------------------------------
# Parts of the rows whose middle lies in the window and that no centre
# reaches, as {x_low x_high y_middle}.
proc uncovered {x_low x_high y_low y_high centres reach} {
    global rows
    set pieces {}
    foreach row $rows {
        lassign $row y x0 x1 orient y_top
        set middle [expr {($y + $y_top) / 2.0}]
        if {$middle < $y_low || $middle >= $y_high} continue
        set x0 [expr {max($x0, $x_low)}]
        set x1 [expr {min($x1, $x_high)}]
        if {$x0 >= $x1} continue
        set spans {}
        foreach centre $centres {
            lassign $centre cx cy
            set dy [expr {abs($cy - $middle)}]
            if {$dy >= $reach} continue
            set half [expr {sqrt($reach * $reach - $dy * $dy)}]
            lappend spans [list [expr {$cx - $half}] [expr {$cx + $half}]]
        }
        set start $x0
        foreach span [lsort -real -index 0 $spans] {
            lassign $span low high
            if {$low >= $x1} break
            if {$low > $start} { lappend pieces [list $start $low $middle] }
            set start [expr {max($start, $high)}]
        }
        if {$start < $x1} { lappend pieces [list $start $x1 $middle] }
    }
    return $pieces
}

# Nearest row point to a location, as {x y_middle}
proc nearest_row_point {x y} {
    global rows
    set best {}
    set best_distance inf
    foreach row $rows {
        lassign $row row_y x0 x1 orient y_top
        set middle [expr {($row_y + $y_top) / 2.0}]
        set near_x [expr {min(max($x, $x0), $x1)}]
        set distance [expr {hypot($near_x - $x, $middle - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $near_x $middle]
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Cluster centres
# ----------------------------------------------------------------------------
# Every channel of the link row gets its own column of clusters on its
# centre line, because the banks on both sides hold no sites.
set banks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match $link_bank_pattern [$inst getName]]} continue
    lappend banks [list $inst [[$inst getBBox] xMin]]
}
set banks [lsort -integer -index 1 $banks]

set channels {}
foreach {left right} $banks {
    set left_box  [[lindex $left 0] getBBox]
    set right_box [[lindex $right 0] getBBox]
    lappend channels [list [$left_box xMax] [$right_box xMin] [$left_box yMin] [$left_box yMax]]
}

# On C0 every gap between two macros side by side that is narrow enough to
# be a pin channel gets its column, over the height that both macros share.
if {[info exists spare_channels] && $spare_channels eq "all"} {
    set channels {}
    set boxes [lmap inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    foreach first $boxes {
        lassign $first ax0 ay0 ax1 ay1
        foreach second $boxes {
            lassign $second bx0 by0 bx1 by1
            set gap [expr {$bx0 - $ax1}]
            if {$gap < 4.0 * $dbu || $gap > 20.0 * $dbu} continue
            set low  [expr {max($ay0, $by0)}]
            set high [expr {min($ay1, $by1)}]
            if {$high - $low < $dbu} continue
            # A third macro standing in the gap leaves no channel there.
            set between 0
            foreach third $boxes {
                lassign $third cx0 cy0 cx1 cy1
                if {$cx0 < $bx0 && $cx1 > $ax1 && $cy0 < $high && $cy1 > $low} { set between 1 }
            }
            if {!$between} { lappend channels [list $ax1 $bx0 $low $high] }
        }
    }
}

set centres {}
set channel_clusters 0
foreach channel $channels {
    lassign $channel channel_left channel_right low high
    set x [expr {($channel_left + $channel_right) / 2.0}]
    set count [expr {int(ceil(($high - $low) / ($spare_channel_pitch * $dbu)))}]
    set step [expr {($high - $low) / double($count)}]
    for {set index 0} {$index < $count} {incr index} {
        lappend centres [list $x [expr {$low + ($index + 0.5) * $step}]]
        incr channel_clusters
    }
}

# A square of the grid gets a cluster when the clusters so far leave any
# of its sites uncovered. The cluster goes to the middle of those sites and
# onto the nearest row, and the planning reach is kept 1 um short to allow
# for the spread of the cluster's own cells.
set reach [expr {($spare_reach - 1.0) * $dbu}]
set core [$block getCoreArea]
set core_width_dbu  [expr {[$core xMax] - [$core xMin]}]
set core_height_dbu [expr {[$core yMax] - [$core yMin]}]
set columns [expr {int(ceil($core_width_dbu / ($spare_grid_pitch * $dbu)))}]
set lines   [expr {int(ceil($core_height_dbu / ($spare_grid_pitch * $dbu)))}]
set step_x  [expr {$core_width_dbu / double($columns)}]
set step_y  [expr {$core_height_dbu / double($lines)}]

for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        set x_low  [expr {[$core xMin] + $column * $step_x}]
        set y_low  [expr {[$core yMin] + $line * $step_y}]
        set pieces [uncovered $x_low [expr {$x_low + $step_x}] $y_low [expr {$y_low + $step_y}] $centres $reach]
        if {![llength $pieces]} continue
        set left   [tcl::mathfunc::min {*}[lmap piece $pieces { lindex $piece 0 }]]
        set right  [tcl::mathfunc::max {*}[lmap piece $pieces { lindex $piece 1 }]]
        set bottom [tcl::mathfunc::min {*}[lmap piece $pieces { lindex $piece 2 }]]
        set top    [tcl::mathfunc::max {*}[lmap piece $pieces { lindex $piece 2 }]]
        lappend centres [nearest_row_point [expr {($left + $right) / 2.0}] [expr {($bottom + $top) / 2.0}]]
    }
}

# A centre pulled onto a row can leave a corner of its square behind.
set core_box [list [$core xMin] [$core xMax] [$core yMin] [$core yMax]]
while {[llength [set pieces [uncovered {*}$core_box $centres $reach]]]} {
    lassign [lindex $pieces 0] left right middle
    lappend centres [nearest_row_point [expr {($left + $right) / 2.0}] $middle]
}

# ----------------------------------------------------------------------------
# Cluster contents
# ----------------------------------------------------------------------------
set counted 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|TIE|FILLER|DECAP)} [$master getName]]} continue
    incr counted
}

set clusters [llength $centres]
set wanted [expr {int(ceil($spare_share * $counted / (1.0 - $spare_share)))}]
set base_kinds {INVx1 NAND2x1 NOR2x1 AOI22x1 XOR2x1 AO22x1 SDFHx1}
set extra_kinds {SDFHx1 INVx1 NAND2x1 NOR2x1}
for {set cluster 0} {$cluster < $clusters} {incr cluster} { set kinds($cluster) $base_kinds }

# The channel clusters come first, so the hop engine gets the second flops.
set extra [expr {$wanted - $clusters * [llength $base_kinds]}]
for {set pass 0} {$extra > 0} {incr pass} {
    for {set cluster 0} {$cluster < $clusters && $extra > 0} {incr cluster} {
        lappend kinds($cluster) [lindex $extra_kinds [expr {$pass % [llength $extra_kinds]}]]
        incr extra -1
    }
}

# ----------------------------------------------------------------------------
# Legal spot next to a centre
# ----------------------------------------------------------------------------
proc free_at {y x_low x_high} {
    global occupied
    if {![dict exists $occupied $y]} { return 1 }
    foreach span [dict get $occupied $y] {
        if {$x_low < [lindex $span 1] && $x_high > [lindex $span 0]} { return 0 }
    }
    return 1
}

# Searches the given rows, up to 8 um along each, for the free spot
# nearest the centre. Returns {x y orient} or {}.
proc spot_for {near_rows width cx cy} {
    global site dbu
    set best {}
    set best_distance inf
    set window [expr {8.0 * $dbu}]
    foreach row $near_rows {
        lassign $row y x0 x1 orient y_top
        set dy [expr {abs(($y + $y_top) / 2.0 - $cy)}]
        if {$dy >= $best_distance} continue
        set start [expr {$x0 + round(($cx - $width / 2.0 - $x0) / $site) * $site}]
        for {set offset 0} {$offset * $site <= $window} {incr offset} {
            if {hypot($offset * $site, $dy) >= $best_distance} break
            foreach x [list [expr {$start - $offset * $site}] [expr {$start + $offset * $site}]] {
                if {$x < $x0 || $x + $width > $x1} continue
                if {![free_at $y $x [expr {$x + $width}]]} continue
                set distance [expr {hypot(abs($x + $width / 2.0 - $cx), $dy)}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best [list $x $y $orient]
                }
            }
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
set db           [ord::get_db]
set clock_net    [sta::sta_to_db_net [get_nets -of_objects [get_ports core_clk]]]
set enable_net   [sta::sta_to_db_net [get_nets -of_objects [get_ports scan_en]]]
set kind_names   {INVx1 inv NAND2x1 nand2 NOR2x1 nor2 AOI22x1 aoi22 XOR2x1 xor2 AO22x1 ao22 SDFHx1 flop TIELOx1 tie}
set placed_cells 0

for {set cluster 0} {$cluster < $clusters} {incr cluster} {
    lassign [lindex $centres $cluster] cx cy
    set number($cluster) 0
    set tie_net [odb::dbNet_create $block "spare_c${cluster}_zero"]

    set near_rows [lmap row $rows {
        if {abs(([lindex $row 0] + [lindex $row 4]) / 2.0 - $cy) > 6.0 * $dbu} continue
        set row
    }]

    # Tie first, then the widest cells nearest the centre
    set by_width [lmap kind $kinds($cluster) { list $kind [[$db findMaster ${kind}_ASAP7_75t_R] getWidth] }]
    set order [concat TIELOx1 [lmap item [lsort -integer -decreasing -index 1 $by_width] { lindex $item 0 }]]
    foreach kind $order {
        set master [$db findMaster ${kind}_ASAP7_75t_R]
        set name "spare_c${cluster}_[dict get $kind_names $kind]"
        if {$kind ne "TIELOx1"} { append name "_$number($cluster)"; incr number($cluster) }
        set inst [odb::dbInst_create $block $master $name]

        set spot [spot_for $near_rows [$master getWidth] $cx $cy]
        if {$spot eq ""} { error "no room for $name near ([expr {$cx / $dbu}], [expr {$cy / $dbu}])" }
        # FIRM keeps the incremental placement and the legalizer off the
        # clusters, which are already on legal sites.
        lassign $spot x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict lappend occupied $y [list $x [expr {$x + [$master getWidth]}]]

        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
            switch -- [[$iterm getMTerm] getName] {
                L       { $iterm connect $tie_net }
                CLK     { $iterm connect $clock_net }
                SE      { $iterm connect $enable_net }
                SI - QN - Y {}
                default { $iterm connect $tie_net }
            }
        }
        incr placed_cells
    }
}

# Flops stay free for the tree builder and the stitching.
set_dont_touch [get_cells -filter "ref_name !~ SDFH*" spare_*]
set_dont_touch [get_nets spare_*_zero]

puts [format "spares: %d clusters (%d in the link-row channels), %d cells and %d ties, %d counted cells before"\
    $clusters $channel_clusters [expr {$placed_cells - $clusters}] $clusters $counted]
