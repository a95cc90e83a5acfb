=====================================
Placement trial, first full-size RTL
=====================================

1 Run
=====

The first complete RTL (commit 340d8dc, WALK_CONTEXTS = 16) was taken through
synthesis, floorplan, scan swap, power grid and global placement with the flow
at commit a6c908f, 8 threads. Timing was read at SS with scan flops, clock
gates, 5% derates and the setup uncertainty, on ideal clocks.

2 Cause and fix
===============

The first placement ran repair_design alone and missed core_clk by 181 ps. The
worst path ran from the rd_out pins of the head-cache tag SRAM through the tag
compare into the cache state register, with the SRAM's derated 240 ps access in
front of it and no buffering of the long nets to the compare. The hop loop
missed by 65 ps on the net that crosses from bank 0's channel to bank 4's
enable.

::

  core_clk  worst slack  -181.0 ps  u_head_cache.u_head_tag0.u_macro/rd_out -> cache_state
  hop loop  worst slack   -65.0 ps  u_link_bank0/rd_out[3] -> u_link_bank4/ce_in

Setup repair after repair_design (flow/place.tcl) sized the tag compare and
buffered the cross-pair nets. The hop loop kept its SLVT mux and parity cells.

3 Results
=========

The table below compares the two placements.

=============================  ==========  ==========
Figure                         Before      After
=============================  ==========  ==========
core_clk worst slack (ps)      -181        +76.2
Hop loop worst slack (ps)      -65         +76.2
dec_clk worst slack (ps)       n/a         +406
TNS (ps)                       -1,079      0
Placed cells (no taps, ties)   n/a         33,041
SLVT share                     n/a         5.4%
=============================  ==========  ==========

The hop loop's worst path (u_link_bank0/rd_out[3] to u_link_bank4/ce_in) spends
239.8 ps in the derated access, about 320 ps in the SLVT mux and parity cells,
and 111 ps on one INVx3 that drives the wire across the pairs. The plan expects
145 ps of margin with 60 ps kept for the A1 change, and placement leaves 76 ps.
Hold, shift mode and the fast corner were not examined at this stage.
