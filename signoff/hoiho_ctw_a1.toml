# ============================================================================
# hoiho_ctw_a1.toml  Sign-off configuration of the A1 stepping
# ============================================================================
include = "signoff/hoiho_ctw.limits.toml"
design  = "eco/hoiho_ctw_a1.json"

[files]
synth = "build/a1/synth/hoiho_ctw.v"
def   = "build/a1/final/hoiho_ctw.def"
gds   = "build/a1/final/hoiho_ctw.gds"

# ----------------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------------
# A1 starts from the routed A0 layout. Its DEF stands for the database, which
# only the layout tool reads.
[frozen]
start  = "build/final/hoiho_ctw.def"
keep   = ["placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
reason = "A1 keeps the A0 base masks and clock tree, so spare cells are only rewired in metal"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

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
# Packet, header fill and error beat benches
# ----------------------------------------------------------------------------

# Packets met while quads are discarded count as outside a tile: REPORT_ADDR,
# POOL_BASE and HEADER_BASE inside the decoder's first span after power-up,
# NEXT_TILE 300 quads after a decoder reset, and configuration after both
# resets inside a streamed tile.
[[extra_bench]]
top      = "fix_packet_discard_tb"
files    = ["build/a1/src/model/ctw_ref_pkg.sv", "build/a1/src/tb/ctw_tb_pkg.sv",
            "build/a1/src/tb/ctw_scoreboard_pkg.sv",
            "build/a1/src/tb/ctw_axi_memory.sv", "build/a1/src/tb/ctw_compositor.sv",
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
files    = ["build/a1/src/model/ctw_ref_pkg.sv", "build/a1/src/tb/ctw_tb_pkg.sv",
            "build/a1/src/tb/ctw_scoreboard_pkg.sv",
            "build/a1/src/tb/ctw_axi_memory.sv",
            "build/a1/src/tb/ctw_decoder_driver.sv",
            "build/a1/src/tb/ctw_compositor.sv", "tests/fix_fill_error_tb.sv"]
plusargs = ["+test=fill_error_read +period_ns=0.937", "+test=fill_error_install +period_ns=0.937",
            "+test=fill_error_codes +period_ns=0.937"]

# Error beats under a full R channel, one alone and two back to back, each
# within the bound of Interface section 8. Mutant 2 of A0's draw (error_ready
# stuck at 1 in the set of error_held) is caught by two_errors.
[[extra_bench]]
top      = "fix_error_beat_tb"
files    = ["build/a1/src/model/ctw_ref_pkg.sv", "build/a1/src/tb/ctw_tb_pkg.sv",
            "build/a1/src/tb/ctw_scoreboard_pkg.sv",
            "build/a1/src/tb/ctw_axi_memory.sv",
            "build/a1/src/tb/ctw_decoder_driver.sv",
            "build/a1/src/tb/ctw_compositor.sv", "tests/fix_error_beat_tb.sv"]
plusargs = ["+test=saturated +period_ns=0.937", "+test=two_errors +period_ns=0.937"]
