# ============================================================================
# congestion.tcl  Global route demand by layer and tightest area
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $num_cores

foreach lib $slow_libs { read_liberty $lib }
read_db $cts_db
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# The router prints its demand by layer and the tightest area of the die.
global_route -verbose
