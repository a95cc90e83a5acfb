# ============================================================================
# finish.tcl  Final DEF, netlist and GDS of hoiho_ctw
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $num_cores

read_db $route_db
file mkdir $final_dir

# ----------------------------------------------------------------------------
# DEF and netlist
# ----------------------------------------------------------------------------
set final_def [file normalize $final_dir/$design_top.def]
write_def $final_def

# Taps and fill have no function and no simulation model.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical_only [$master getName] }
    }
}
write_verilog -remove_cells $physical_only $final_dir/$design_top.v

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The SRAMs have no layout in the platform and stay empty cells.
set lef_files {}
foreach lef [list $tech_lef {*}$cell_lefs] { lappend lef_files [file normalize $lef] }
exec klayout -zz \
    -rd def_file=$final_def \
    -rd gds_file=[file normalize $final_dir/$design_top.gds] \
    -rd technology_file=$layer_technology \
    -rd lef_files=[join $lef_files] \
    -rd gds_files=[join $cell_gds] \
    -rd top=$design_top \
    -rd allow_empty=fakeram.* \
    -r [file join [file dirname [info script]] merge_gds.py] >@ stdout 2>@ stderr
