# ============================================================================
# pdn.tcl  Power grid of hoiho_ctw
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $num_cores

foreach lib $slow_libs { read_liberty $lib }
read_db $scan_db

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# The M9 straps are the block's supply pins, where the chip grid lands.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch [expr {2 * $row_height}] -offset 0 -followpins
foreach layer {M5 M6 M7 M8 M9} {
    if {[info exists mesh($layer)]} { set shape $mesh($layer) } else { set shape $strap($layer) }
    add_pdn_stripe -grid core -layer $layer -width [dict get $shape width] -spacing [dict get $shape spacing] \
        -pitch [dict get $shape pitch] -offset [dict get $shape offset]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# M6 and M8 both run across, so M7 straps at the pitch of the upper grid
# join them. The default cut pitch breaks the spacing rules of V6 and V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------
# The SRAM supply pins are M4 bars, which the core mesh on M5 crosses.
define_pdn_grid -name sram -macro -cells [join $macro_masters |] -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# The platform gives M8 and M9 no resistance, which stops the grid analysis.
dict for {layer resistance} $upper_layer_res {
    set_layer_rc -layer $layer -resistance $resistance
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------
file mkdir [file dirname $pdn_db]
write_db $pdn_db
write_def [file rootname $pdn_db].def
