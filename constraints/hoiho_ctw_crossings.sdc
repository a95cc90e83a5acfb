# ============================================================================
# hoiho_ctw_crossings.sdc  Asynchronous crossings and raw resets
# ============================================================================
# Each crossing lands on a two-flop synchronizer, or is a FIFO word that a
# synchronized Gray pointer qualifies. Each is bounded to one core_clk period
# without clock latency, and hold is not checked across the clocks, because
# the receiving side samples these nets only after they have settled. The mode
# file sets crossing_bound.

# ----------------------------------------------------------------------------
# Raw resets
# ----------------------------------------------------------------------------
# In function a zero delay on the clock of each reset's synchronizer gives
# its paths a start point for the crossing bound below. In shift the mode
# file holds both resets inactive, so they start no path and need no bound.
set raw_resets [get_ports {core_rst_n dec_rst_n}]
set_input_delay {*}$core_outside 0.0 [get_ports core_rst_n]
set_input_delay {*}$dec_outside  0.0 [get_ports dec_rst_n]

if {!$resets_held} {
    # The resets are asserted at any time and are synchronized inside.
    set_max_delay $crossing_bound -ignore_clock_latency -from $raw_resets
    # The synchronizer resolves a reset edge that arrives near the clock.
    set_false_path -hold -from $raw_resets
}

# ----------------------------------------------------------------------------
# Input FIFO
# ----------------------------------------------------------------------------
set write_pointer_sync [get_cells u_in_fifo.u_write_pointer_sync.sync_stage1*]
set read_pointer_sync  [get_cells u_in_fifo.u_read_pointer_sync.sync_stage1*]
set fifo_words         [get_cells u_in_fifo.storage*]
set fifo_output        [get_cells {u_in_fifo.fifo_data* u_in_fifo.fifo_config* u_in_fifo.fifo_start*}]

# The Gray write pointer must reach the core side within the bound of the
# words it announces.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks dec_clk] -to $write_pointer_sync
# The write pointer changes one bit at a time into a synchronizer.
set_false_path -hold -from [get_clocks dec_clk] -to $write_pointer_sync

# Storage words are read only behind the synchronized write pointer, two
# core_clk cycles or more after they were written.
set_max_delay $crossing_bound -ignore_clock_latency -from $fifo_words -to $fifo_output
# A word is held steady from its write until the core side has read it.
set_false_path -hold -from $fifo_words -to $fifo_output

# The Gray read pointer frees words for the decoder side.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $read_pointer_sync
# The read pointer changes one bit at a time into a synchronizer.
set_false_path -hold -from [get_clocks core_clk] -to $read_pointer_sync

# ----------------------------------------------------------------------------
# Reset handshake
# ----------------------------------------------------------------------------
set handshake_sync [get_cells u_in_fifo.u_handshake_sync.sync_stage1*]
set clear_sync     [get_cells u_in_fifo.u_core_clear_sync.sync_stage1*]

# Request and cleared flags of the decoder side, level signals held until the
# core side answers.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks dec_clk] -to $handshake_sync
# Each flag enters its own synchronizer stage.
set_false_path -hold -from [get_clocks dec_clk] -to $handshake_sync

# Clear request of the core side, held until the decoder side has cleared.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $clear_sync
# The request enters a synchronizer.
set_false_path -hold -from [get_clocks core_clk] -to $clear_sync
