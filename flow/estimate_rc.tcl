# ============================================================================
# estimate_rc.tcl  Per-layer wire values for placement and routing estimates
# ============================================================================

# The platform's values stand unless a stepping's settings give its own.
foreach {layer values} $estimate_layer_rc {
    set_layer_rc -layer $layer -resistance [lindex $values 0] -capacitance [lindex $values 1]
}
if {$estimate_signal_wire_rc ne ""} {
    set_wire_rc -signal -resistance [lindex $estimate_signal_wire_rc 0] -capacitance [lindex $estimate_signal_wire_rc 1]
}
