# ============================================================================
# views.tcl  Hand-off views of hoiho_ctw at one corner
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $num_cores

set corner   $::env(VIEW_CORNER)
set view_db  $::env(VIEW_DB)
set view_dir $::env(VIEW_DIR)
set work_dir $view_dir/work/$corner
file mkdir $work_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The typical cell views carry the slow ones' names with _TT_ for _SS_. The
# SRAMs have typical views only, which every corner uses.
set corner_libs(ss) $slow_libs
set corner_libs(ff) $fast_libs
set corner_libs(tt) [string map {_SS_ _TT_} $slow_libs]

foreach lib $corner_libs($corner) { read_liberty $lib }
read_db $view_db

# ----------------------------------------------------------------------------
# Constraints of the model
# ----------------------------------------------------------------------------
# The model is written from copies of the constraints without
# set_driving_cell. The port drive names a slow-corner cell and would be
# counted into every arc of the model, so the top would count its own
# driver twice and read hold about 25 ps too good.
foreach sdc [glob constraints/*.sdc] {
    set source [open $sdc]
    set copy   [open $work_dir/[file tail $sdc] w]
    foreach line [split [read $source] \n] {
        if {![regexp {^\s*set_driving_cell\s} $line]} { puts $copy $line }
    }
    close $source
    close $copy
}
set ::clock_tree_built 1
read_sdc $work_dir/[file tail $func_sdc]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $extraction_rules
set spef_file $view_dir/${design_top}_$corner.spef
write_spef $spef_file
read_spef $spef_file

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
write_timing_model -library_name ${design_top}_$corner $view_dir/${design_top}_$corner.lib

# ----------------------------------------------------------------------------
# Corner-free views
# ----------------------------------------------------------------------------
# The abstract, the netlist and the constraints of both modes are written
# once, in the slow session.
if {$corner ne "ss"} { exit }

write_abstract_lef -bloat_occupied_layers $view_dir/$design_top.lef

# The abstract blocks the whole bounding box on every layer. The notch is
# the compositor's, so each such blockage is cut back to the L: the left
# part at full height and the right part under the notch. C0's rectangle
# keeps the blockages whole.
if {$notch_width == 0.0} {
    puts "abstract: rectangle, blockages kept"
} else {
    set notch_x [expr {$core_width - $notch_width}]
    set notch_y [expr {$core_height - $notch_height}]
    set channel [open $view_dir/$design_top.lef]
    set lines [split [read $channel] \n]
    close $channel
    set cut 0
    set kept {}
    foreach line $lines {
        if {[regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x0 y0 x1 y1]
                && $x0 <= 0.0 && $x1 >= $core_width - 0.001 && $y1 >= $core_height - 0.001} {
            lappend kept [format "%sRECT %s %s %.3f %s ;" $indent $x0 $y0 $notch_x $y1]
            lappend kept [format "%sRECT %.3f %s %s %.3f ;" $indent $notch_x $y0 $x1 $notch_y]
            incr cut
            continue
        }
        lappend kept $line
    }
    if {!$cut} { error "the abstract has no blockage over the whole box to cut back to the L" }
    set channel [open $view_dir/$design_top.lef w]
    puts -nonewline $channel [join $kept \n]
    close $channel
    puts "abstract: $cut blockages cut back to the L"
}

set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical_only [$master getName] }
    }
}
write_verilog -remove_cells $physical_only $view_dir/$design_top.v

# The delivered constraints are the signed-off ones, port drive included,
# written out flat so that they need none of the sourced files. Each mode
# is read into a timed scene, because the port delays count from the mean
# clock arrival at the registers, which picks a register pin by its timing.
read_spef -name $corner $spef_file
foreach mode {func shift} {
    set_mode $mode
    define_scene ${mode}_$corner -mode $mode -liberty $corner_libs($corner) -spef $corner
    read_sdc -mode $mode [set ${mode}_sdc]
    write_sdc -mode $mode $view_dir/${design_top}_$mode.sdc
}
