# ============================================================================
# views.tcl  Hand-off views of hoiho_ctw for one corner
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $num_cores

set corner   $::env(VIEW_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

foreach lib [set ${corner}_libs] { read_liberty $lib }
read_db $route_db

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The timing model is written from a copy of the constraints without
# set_driving_cell. The port drive names a slow-corner cell and would be
# counted into every arc of the model, so the top would read its own driver
# twice.
set sdc_dir $view_dir/constraints_$corner
file mkdir $sdc_dir
foreach sdc [glob constraints/*.sdc] {
    set source [open $sdc]
    set copy   [open $sdc_dir/[file tail $sdc] w]
    foreach line [split [read $source] \n] {
        if {![regexp {^\s*set_driving_cell\s} $line]} { puts $copy $line }
    }
    close $source
    close $copy
}
set ::clock_tree_built 1
read_sdc $sdc_dir/[file tail $func_sdc]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $extraction_rules
set spef_file $view_dir/${design_top}_$corner.spef
write_spef $spef_file
read_spef $spef_file

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_timing_model -library_name ${design_top}_$corner $view_dir/${design_top}_$corner.lib

# The corner-free views are written once, in the slow session.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design_top.lef
    set physical_only {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical_only [$master getName] }
        }
    }
    write_verilog -remove_cells $physical_only $view_dir/$design_top.v
    write_sdc $view_dir/$design_top.sdc
}
