# ============================================================================
# scan_swap.tcl  Replace every flop with its scan twin
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $num_cores

foreach lib $slow_libs { read_liberty $lib }
read_db $floorplan_db

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# DFFHQNx<n> becomes SDFHx<n> and DFFLQNx<n> becomes SDFLx<n>. Both keep QN,
# so the data polarity is unchanged. SE joins scan_en and SI is left open
# until the chains are stitched after global placement. ICG cells stay.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive flavor]} continue
    set twin [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${flavor}"]
    if {$twin eq "NULL"} { error "no scan twin for $master_name" }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

set left_over 0
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} { incr left_over }
}
puts "scan flops: $swapped swapped, $left_over plain flops left"
if {$left_over} { error "flops without a scan twin remain" }

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------
file mkdir [file dirname $scan_db]
write_db $scan_db
write_def [file rootname $scan_db].def
