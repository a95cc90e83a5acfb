# ============================================================================
# hoiho_ctw_d0.toml  Sign-off configuration of the D0 low-power stepping
# ============================================================================
include = "signoff/hoiho_ctw_d0.limits.toml"
design  = "d0/hoiho_ctw_d0.json"

[files]
synth = "build/d0/synth/hoiho_ctw.v"
def   = "build/d0/final/hoiho_ctw.def"
gds   = "build/d0/final/hoiho_ctw.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/hoiho_ctw_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hoiho_ctw_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The bench's own models write plainly. The link bank's can flip read bits on
# request, which is how the bench makes a parity error.
[[macro]]
name  = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Port budgets the limits leave open
# ----------------------------------------------------------------------------
# In func the scan ports are idle but still reach the chains' end flops, so
# they get 40% of the core_clk period on each side to keep those flops timed.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.3748]
output_ns = [0.0, 0.3748]

# In shift the functional ports keep their func budgets.
[[timing.port]]
name      = ["axi_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.515]
output_ns = [0.0, 0.515]

[[timing.port]]
name      = ["disp_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name      = ["vdec_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.560]
output_ns = [0.0, 0.560]

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n", "dec_rst_n"]
reason = "asynchronous reset inputs, each synchronized in its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_in_fifo.write_gray", "u_in_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, one bit changes per word"

[[crossing]]
scheme = "synchroniser"
from   = ["u_in_fifo.dec_request", "u_in_fifo.dec_cleared", "u_in_fifo.core_clear"]
reason = "reset handshake levels, each held until the other side answers"

[[crossing]]
scheme = "qualified"
from   = ["u_in_fifo.storage"]
reason = "FIFO words, read only behind the synchronized Gray write pointer"

# ----------------------------------------------------------------------------
# Extra bench
# ----------------------------------------------------------------------------
# The deferred-free queue's third slot and the free count after a core reset
# are checked against the status report, which the locked bench reads only
# loosely. Mutant 32 of B0's draw (push_slot[2] stuck at 0) survived it.
# D0 runs C0's RTL with gated clocks, so it keeps C0's extra benches.
[[extra_bench]]
top      = "b0_free_count_tb"
files    = ["build/d0/src/model/ctw_ref_pkg.sv", "build/d0/src/tb/ctw_tb_pkg.sv",
            "build/d0/src/tb/ctw_scoreboard_pkg.sv", "build/d0/src/tb/ctw_axi_memory.sv",
            "build/d0/src/tb/ctw_decoder_driver.sv", "build/d0/src/tb/ctw_compositor.sv",
            "tests/b0_free_count_tb.sv"]
plusargs = ["+test=deferred_free", "+test=core_reset"]

# After a core reset, new tiles must take segments 0 onwards in list order,
# past the cache's 2,048 IDs. It fails on a copy of the RTL whose free list
# keeps its head, state and count over a reset, but not on mutant 29 of C0's
# draw, whose list count has no reset and shows only when the pool runs out.
[[extra_bench]]
top      = "c0_free_list_tb"
files    = ["build/d0/src/model/ctw_ref_pkg.sv", "build/d0/src/tb/ctw_tb_pkg.sv",
            "build/d0/src/tb/ctw_scoreboard_pkg.sv", "build/d0/src/tb/ctw_axi_memory.sv",
            "build/d0/src/tb/ctw_decoder_driver.sv", "build/d0/src/tb/ctw_compositor.sv",
            "tests/c0_free_list_tb.sv"]
plusargs = ["+test=core_reset_list"]

# After a core reset alone the pool is filled to its last segment, and the
# segments stored and the report at exhaustion are checked. Mutant 29 of C0's
# draw is caught here. The one run takes about 18 s of the 40 s that all runs
# of a bench should stay under.
[[extra_bench]]
top      = "c0_exhaustion_reset_tb"
files    = ["build/d0/src/model/ctw_ref_pkg.sv", "build/d0/src/tb/ctw_tb_pkg.sv",
            "build/d0/src/tb/ctw_scoreboard_pkg.sv", "build/d0/src/tb/ctw_axi_memory.sv",
            "build/d0/src/tb/ctw_decoder_driver.sv", "build/d0/src/tb/ctw_compositor.sv",
            "tests/c0_exhaustion_reset_tb.sv"]
plusargs = ["+test=exhaustion_reset"]

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------
# Each block below runs on a clock gate whose enable is the OR of the
# block's conditions, so its clock ticks only when one of them holds, and the
# final else of the chain, which assigns nothing, is never taken.
[[coverage.exclude]]
module = "ctw_allocator"
text   = ["end else if (filling) begin",
          "if (refill_push) begin",
          "end else if (list_state == LIST_RELEASE && alloc_link_ready) begin",
          "if (queue_pop) begin",
          "end else if (slot_pop) begin"]
reason = "the block's clock gate opens only when one of its conditions holds"

[[coverage.exclude]]
module = "ctw_axi_read"
text   = ["end else if (fill_ar_valid && fill_ar_ready) begin",
          "if (edge_valid) begin"]
reason = "the block's clock gate opens only when one of its conditions holds"

[[coverage.exclude]]
module = "ctw_axi_write"
text   = ["end else if (aw_out_load && aw_push) begin",
          "if (!aw_out_load && aw_push) begin",
          "if (order_push) begin"]
reason = "the block's clock gate opens only when one of its conditions holds"

[[coverage.exclude]]
module = "ctw_config"
text   = ["end else if (take_quad) begin",
          "if (take_quad && store_quad) begin",
          "end else if (take_packet && opcode == OP_REPORT_ADDR) begin",
          "end else if (take_quad && storing && !fifo_start && tile_quads == 10'd1023) begin",
          "end else if (take_word && fifo_config && packet_drop && drop_count != 8'd255) begin",
          "if (take_packet && opcode == OP_REPORT) begin"]
reason = "the block's clock gate opens only when one of its conditions holds"

[[coverage.exclude]]
module = "ctw_head_cache"
text   = ["end else if (cache_state == CACHE_FILL_DATA && fill_valid) begin",
          "end else if (cache_state == CACHE_CLEAR) begin",
          "if (start_op && !replay) begin"]
reason = "the block's clock gate opens only when one of its conditions holds"

[[coverage.exclude]]
module = "ctw_in_fifo"
text   = ["if (storage_write && write_pointer[3:0] == 4'(entry)) begin",
          "if (pop) begin"]
reason = "the block's clock gate opens only when one of its conditions holds"

[[coverage.exclude]]
module = "ctw_pack"
text   = ["if (tile_start) begin",
          "end else if (s0_load && issuing && !issue_end) begin",
          "end else if (advance && r6_valid) begin",
          "if (advance && r6_valid && r6_end) begin"]
reason = "the block's clock gate opens only when one of its conditions holds"

[[coverage.exclude]]
module = "ctw_response"
text   = ["if (open_valid) begin",
          "if (record_valid) begin",
          "if (error_valid && error_ready) begin",
          "end else if (error_sent) begin"]
reason = "the block's clock gate opens only when one of its conditions holds"

[[coverage.exclude]]
module = "ctw_stage"
text   = ["end else if (take_quad) begin",
          "if (take_quad && quad_first) begin",
          "if (take_quad && quad_count[1:0] == 2'd3) begin"]
reason = "the block's clock gate opens only when one of its conditions holds"

[[coverage.exclude]]
module = "ctw_tile_writer"
text   = ["if (w_load) begin",
          "if (front_state == FRONT_ALLOC && alloc_valid) begin",
          "if (front_state == FRONT_DATA && beat_take && beat_last) begin",
          "end else if (back_state == BACK_COUNT) begin",
          "if (back_state == BACK_OLD && install_done) begin"]
reason = "the block's clock gate opens only when one of its conditions holds"

[[coverage.exclude]]
module = "ctw_walker"
text   = ["if (accept) begin"]
reason = "the block's clock gate opens only when one of its conditions holds"

# A rewrite releases a chain with the writer idle, and two more while the list
# is drawn past the cache's 2,048 IDs. Each chain must be stored again in chain
# order within that many segments. Mutant 98 of D0's draw is caught here.
[[extra_bench]]
top      = "d0_release_wrap_tb"
files    = ["build/d0/src/model/ctw_ref_pkg.sv", "build/d0/src/tb/ctw_tb_pkg.sv",
            "build/d0/src/tb/ctw_scoreboard_pkg.sv", "build/d0/src/tb/ctw_axi_memory.sv",
            "build/d0/src/tb/ctw_decoder_driver.sv", "build/d0/src/tb/ctw_compositor.sv",
            "tests/d0_release_wrap_tb.sv"]
plusargs = ["+test=release_early", "+test=release_wrap"]

# ----------------------------------------------------------------------------
# Packet, header fill and error beat benches
# ----------------------------------------------------------------------------

# Packets met while quads are discarded count as outside a tile: REPORT_ADDR,
# POOL_BASE and HEADER_BASE inside the decoder's first span after power-up,
# NEXT_TILE 300 quads after a decoder reset, and configuration after both
# resets inside a streamed tile.
[[extra_bench]]
top      = "fix_packet_discard_tb"
files    = ["build/d0/src/model/ctw_ref_pkg.sv", "build/d0/src/tb/ctw_tb_pkg.sv",
            "build/d0/src/tb/ctw_scoreboard_pkg.sv",
            "build/d0/src/tb/ctw_axi_memory.sv", "build/d0/src/tb/ctw_compositor.sv",
            "tests/fix_packet_discard_tb.sv"]
plusargs = ["+test=power_up +period_ns=0.937", "+test=power_up_base +period_ns=0.937",
            "+test=power_up_header +period_ns=0.937",
            "+test=dec_reset +period_ns=0.937", "+test=both_resets +period_ns=0.937"]

# Header fills answered with SLVERR, EXOKAY and DECERR leave both headers of
# the line invalid, after a lookup and inside an install whose beat names a
# stored chain. Mutant 13 of A0's draw (beat_resp[0] stuck at 0) is caught by
# the EXOKAY fill.
[[extra_bench]]
top      = "fix_fill_error_tb"
files    = ["build/d0/src/model/ctw_ref_pkg.sv", "build/d0/src/tb/ctw_tb_pkg.sv",
            "build/d0/src/tb/ctw_scoreboard_pkg.sv",
            "build/d0/src/tb/ctw_axi_memory.sv",
            "build/d0/src/tb/ctw_decoder_driver.sv",
            "build/d0/src/tb/ctw_compositor.sv", "tests/fix_fill_error_tb.sv"]
plusargs = ["+test=fill_error_read +period_ns=0.937", "+test=fill_error_install +period_ns=0.937",
            "+test=fill_error_codes +period_ns=0.937"]

# Error beats under a full R channel, one alone and two back to back, each
# within the bound of Interface section 8. Mutant 2 of A0's draw (error_ready
# stuck at 1 in the set of error_held) is caught by two_errors.
[[extra_bench]]
top      = "fix_error_beat_tb"
files    = ["build/d0/src/model/ctw_ref_pkg.sv", "build/d0/src/tb/ctw_tb_pkg.sv",
            "build/d0/src/tb/ctw_scoreboard_pkg.sv",
            "build/d0/src/tb/ctw_axi_memory.sv",
            "build/d0/src/tb/ctw_decoder_driver.sv",
            "build/d0/src/tb/ctw_compositor.sv", "tests/fix_error_beat_tb.sv"]
plusargs = ["+test=saturated +period_ns=0.937", "+test=two_errors +period_ns=0.937"]
