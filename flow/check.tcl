# ============================================================================
# check.tcl  Constraint, macro and supply checks on the placed block
# ============================================================================
# The mode comes from CHECK_MODE (func or shift). Constraints that match
# nothing are caught in the log, by the make rule that runs this script.

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $num_cores

set mode $::env(CHECK_MODE)
foreach lib $slow_libs { read_liberty $lib }
read_db $place_db
read_sdc [expr {$mode eq "shift" ? $shift_sdc : $func_sdc}]
source $platform_dir/setRC.tcl

set block  [ord::get_db_block]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set report_dir [file dirname $place_db]/reports
file mkdir $report_dir
set faults {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set setup_report $report_dir/check_setup_$mode.rpt
check_setup -verbose > $setup_report
set channel [open $setup_report]
set findings [string trim [read $channel]]
close $channel
if {$findings ne ""} { lappend faults "check_setup in $mode: see $setup_report" }

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set die [$block getDieArea]
set notch [list [expr {round(($core_width - $notch_width) * $dbu)}] [expr {round(($core_height - $notch_height) * $dbu)}]]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name is not fixed" }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend faults "$name lies outside the die"
    }
    if {[$box xMax] > [lindex $notch 0] && [$box yMax] > [lindex $notch 1]} { lappend faults "$name reaches into the notch" }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { lappend faults "$name is off the manufacturing grid" }
}
foreach first $macros {
    foreach second $macros {
        if {[lindex $first 0] >= [lindex $second 0]} continue
        lassign $first a ax0 ay0 ax1 ay1
        lassign $second b bx0 by0 bx1 by1
        if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} { lappend faults "$a overlaps $b" }
    }
}
puts "macros checked: [llength $macros]"

# ----------------------------------------------------------------------------
# Placement and supplies
# ----------------------------------------------------------------------------
if {[catch {check_placement -verbose -report_file_name $report_dir/placement_$mode.rpt} message]} {
    lappend faults "check_placement: $message"
}

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { incr open_supplies }
    }
}
if {$open_supplies} { lappend faults "$open_supplies supply pins are unconnected" }
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $report_dir/grid_$net.rpt} message]} {
        lappend faults "check_power_grid $net: $message"
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
foreach fault $faults { puts "FAULT: $fault" }
if {[llength $faults]} { error "[llength $faults] placement checks failed in $mode" }
puts "placement checks passed in $mode"
