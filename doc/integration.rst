===========================
Hoiho-CTW Integration Notes
===========================

1 Clocks and resets
===================

The block takes core_clk at 1.067 GHz from the fabric (the LPDDR5X-8533 rate divided by
eight) and dec_clk at 800 MHz from the decoder. The two clocks are asynchronous. Both must
run during a reset of either domain, because the FIFO pointers are cleared by a handshake
between them.

The resets are asynchronous and active low, and each must stay low for the lengths in the
following table.

==========  ==========================================  ======================
Reset       Minimum time low                            At the nominal clocks
==========  ==========================================  ======================
core_rst_n  16 core_clk cycles and 16 dec_clk cycles    20 ns
dec_rst_n   16 dec_clk cycles and 16 core_clk cycles    20 ns
==========  ==========================================  ======================

core_rst_n must also reset the far end of the AXI4 port and of the compositor link. Bursts,
B responses and credits that are outstanding at a core reset are abandoned by the block
and cannot be drained while it is in reset.

2 Configuration after a core reset
==================================

Every segment is free after a core reset and the head cache is empty. Before HEADER_BASE is
sent, the SoC must write the whole 512 KB header table with zeros, so that no header in
DRAM names a segment of the free list. The decoder then finishes any tile cut by the reset
and sends POOL_BASE, HEADER_BASE and NEXT_TILE between tiles, followed by REPORT_ADDR
before the first REPORT. The block stores no quad and takes no compositor request until
the first three have been accepted.

After a dec_rst_n reset alone the decoder sends NEXT_TILE again before its next tile.
Packets that were waiting in the FIFO at either reset are lost and must be sent again.

The pool (16 MB, 16 MB aligned), the header table (512 KB, 512 KB aligned) and the status
report (32 bytes) must lie in DRAM without overlap. The header table in DRAM is the
block's own working area and is not current while lines are held in the head cache.

3 AXI4 port
===========

The port is an AXI4 master with 256-bit data. Write IDs are 1 bit wide and read IDs 5 bits
wide. The signals in the following table are not ports and must be tied as shown.

=================================  ==========  =========================================
Signal                             Value       Meaning
=================================  ==========  =========================================
AWSIZE, ARSIZE                     3'b101      32 bytes per beat
AWBURST, ARBURST                   2'b01       INCR
AWLOCK, ARLOCK                     1'b0        Normal access
AWCACHE, ARCACHE                   4'b0011     Normal, non-cacheable, bufferable
AWPROT, ARPROT                     3'b000      Set by the SoC security plan if needed
AWQOS, ARQOS                       4'b0000     No priority
AWREGION, ARREGION                 4'b0000     One region
=================================  ==========  =========================================

The block relies on a read that is sent after a write's B response returning the
written data. A bufferable write meets this in AXI4, and a fabric that gives B before the
write is visible to reads must not be used for this port.

4 Compositor link
=================

Responses have no ready signal. The compositor must hold a buffer of 32 x WALK_CONTEXTS
beats of 256 bits (768 beats, 24 KB, at the delivered 24 contexts) and return one credit on
disp_rsp_credit for each beat that leaves the buffer. Each credit should come back within
8 core_clk cycles of its beat when the buffer drains at full rate. A later return costs
read throughput but never data. Responses are matched by disp_rsp_tag, and outstanding
requests should carry distinct tags.

5 Scan
======

The block has 16 scan chains on scan_in[15:0] and scan_out[15:0], shifted at 100 MHz with
both clock ports at 10 ns. scan_en and test_mode are 1 in shift mode. test_mode bypasses
the reset synchronizers, so the resets are then taken straight from the ports. Two chains
hold the dec_clk flops and fourteen the core_clk flops, and the chain order is delivered
with the netlist.

6 Power
=======

The supply pins are VDD and VSS on the block's M9 straps, where the SoC grid lands. The
block uses M1 to M7 for signals and M8 and M9 for power, and no SoC signal routes over it.
The block keeps its static IR drop within 2.5% per rail measured from its M9 straps, so
the drop of the SoC grid down to those straps must be budgeted above that.

7 Hand-off views
================

Both A0 and A1 are delivered, with the views in the following table and the port order of
the Hoiho-CTW Interface, section 1.

=====================  ============================================================
View                   Content
=====================  ============================================================
GDS                    Routed layout with the kit's cell and macro layouts merged
LEF                    Abstract with pins, obstructions and the M9 supply straps
Liberty                Timing models at the slow, typical and fast corners
Netlist                Verilog netlist with scan chains stitched
SPEF                   Extracted parasitics at each corner
SDC                    Constraints for the func and shift modes
=====================  ============================================================

The macro timing views are typical only, so timing that rests on them is an estimate.
