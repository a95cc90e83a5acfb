===========================
Hoiho-CTW Integration Notes
===========================

Hoiho-CTW is delivered as one hard block, hoiho_ctw, of 371.142 x 278.370 um (4:3) on
ASAP7. Its outline is an L, because the top-right 148.446 x 111.510 um is left to the
compositor's line-buffer SRAMs. The block holds about 40,000 standard cells and 18 SRAM
macros, uses M1 to M7 for signals and M8 and M9 for its supply, and runs on two
asynchronous clocks. It is delivered in five steppings. A0 and A1 share the outline, the
pins, the cells and every layer up to V0. B0, the 1.2 GHz speed grade, is a layout of its
own with the outline, pins, macros and supply pins of A0 (section 9). C0, for a second SoC,
is a layout of the B0 RTL at A0's clock on a rectangle of its own, with A0's ports and
budgets at other pin positions (section 10). D0 is the low-power stepping of C0 and a
drop-in for it (section 11).

Unless a figure names another source, the layout figures of sections 1 to 8 come from
the whole sign-off run of the L8 layout of commit 18d4d39 (run L8 of the Run table,
recorded in Closure on the 4:3 outline, L6 to L8, section 5), and the timing-model figures
from the A0 views written from that layout. That run passed every check but the comparison
with the figures recorded on the previous outline. The run with ``--record`` on a clean
checkout of the same layout ended in SIGNOFF PASS with the same figures, and A1 (run E2)
passed its own whole run. Section 9 gives B0's own figures. The SRAM timing views are
typical only, so every figure that rests on them is marked as an estimate.

1 Clocks
========

The block takes the clocks in the following table. Both are ideal at the block's pins,
and each is buffered inside by its own tree. In shift mode both clock pins run at 10 ns.

==========  ================================  ==========  =========  ==============================
Clock       Source                            Period      Shift      Relation
==========  ================================  ==========  =========  ==============================
core_clk    Fabric, LPDDR5X-8533 rate / 8     937 ps      10 ns      Asynchronous to dec_clk
dec_clk     Video decoder                     1,250 ps    10 ns      Asynchronous to core_clk
==========  ================================  ==========  =========  ==============================

The clock trees have the insertion delays in the following table, given as the mean
arrival at the registers of the port paths from an ideal edge at the pin. The SoC should
clock the far end of each interface at about this delay, because the port budgets of
section 3 count from it. The skew over the port registers was at most 11.8 ps on core_clk
and 1.9 ps on dec_clk (both at FF), the skew of the whole core_clk tree was 19.0 ps at SS,
and the worst clock slew at a register was 24.9 ps at TT.

==========  ==========  ==========  ==========  ===========================
Clock       SS          TT          FF          Pin capacitance, SS to FF
==========  ==========  ==========  ==========  ===========================
core_clk    270 ps      205 ps      168 ps      2.36 to 2.81 fF
dec_clk     157 ps      119 ps      98 ps       3.64 to 4.10 fF
==========  ==========  ==========  ==========  ===========================

The pin capacitances come from the timing models. The models also give a minimum
core_clk period of 852 ps at SS, which is an estimate, because it rests on the SRAM
views.

2 Resets and configuration
==========================

2.1 Resets
----------

core_rst_n and dec_rst_n are asynchronous and active low. Each is synchronized in its own
domain, so it may rise or fall at any time relative to either clock. In the functional
mode its path to the synchronizer is bounded to 937 ps with no hold check. Each must stay
low for the lengths in the following table, and both clocks must run during a reset of
either domain, because the FIFO pointers are cleared by a handshake between them.

==========  ==========================================  ======================
Reset       Minimum time low                            At the nominal clocks
==========  ==========================================  ======================
core_rst_n  16 core_clk cycles and 16 dec_clk cycles    20 ns
dec_rst_n   16 dec_clk cycles and 16 core_clk cycles    20 ns
==========  ==========================================  ======================

core_rst_n must also reset the far end of the AXI4 port and of the compositor link.
Bursts, B responses and credits that are outstanding at a core reset are abandoned by the
block and cannot be drained while it is in reset. The far end's AXI4 reset must not be
asserted before the third core_clk edge after core_rst_n falls (for example, by taking it
from the same synchronized reset), so that AWVALID, WVALID and ARVALID are low while
ARESETn is low, as the AMBA AXI Protocol Specification, section A3.1.2, requires.

With test_mode at 1 the synchronizers are bypassed, and each domain's reset follows its
pin directly. In shift mode the tester must hold core_rst_n and dec_rst_n high
(inactive) for the whole shift. The shift constraints take both resets as constant 1, so
the resets start no timed path in shift and have no timing there.

2.2 Configuration after a core reset
------------------------------------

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

3 Port budgets
==============

Every input is registered at the block's edge and every output comes from a register.
The block was closed against the external delays in the following table, each counted
from the mean clock arrival at the block's registers (section 1), with a BUFx2_ASAP7_75t_R
driving each input and 10 fF on each output. The minimum external delay is 0 on every
port.

======================  ==========  ================  ================  =================
Interface               Clock       External, func    External, shift   Left inside, func
======================  ==========  ================  ================  =================
AXI4 (axi\_)            core_clk    515 ps            515 ps            394 ps
Compositor (disp\_)     core_clk    330 ps            330 ps            579 ps
Decoder (vdec\_)        dec_clk     560 ps            560 ps            652 ps
Scan chains 0 to 13     core_clk    374.8 ps          4,000 ps
Scan chains 14 and 15   dec_clk     500 ps            4,000 ps
======================  ==========  ================  ================  =================

The budgets were met in both modes at SS, TT and FF in the L8 run, whose worst setup
slack was +78.9 ps (function, SS) and worst hold slack +7.7 ps (FF) over the whole block.
The timing models give each port its own figures, counted from an ideal edge at the clock
pin. The following table gives the worst of each interface, from the port timing that
make liberty-check-a0 reads from the routed L8 database with no input slew, 10 fF of load
and no clock uncertainty. Setup and hold are the times before and after the edge at which
an input must be stable, and the delays are the latest and earliest output change after
it.

===========================  ========  ==========  ==========  ==========  ==========
Interface                    Clock     Setup, SS   Hold, FF    Late, SS    Early, FF
===========================  ========  ==========  ==========  ==========  ==========
AXI4 write (AW, W, B)        core_clk  28 ps       121 ps      505 ps      230 ps
AXI4 read (AR, R)            core_clk  29 ps       137 ps      479 ps      227 ps
Compositor                   core_clk  167 ps      125 ps      654 ps      244 ps
Decoder                      dec_clk   56 ps       55 ps       367 ps      195 ps
Scan chains 0 to 13          core_clk  13 ps       135 ps      579 ps      241 ps
Scan chains 14 and 15        dec_clk   62 ps       33 ps       417 ps      191 ps
===========================  ========  ==========  ==========  ==========  ==========

The hold times are long because the registers are clocked after the tree's insertion
delay. A far end clocked at the same delay meets them with the 0 ps minimum external
delay.

4 Pins
======

The pins are ordered by the pin-order file flow/hoiho_ctw_pins.csv, which the floorplan
reads and which is the same for every stepping. It has one row for each port bit, with the
columns port, edge, group, order and layer. The order counts along the edge from its left
end on the bottom, top and notch_bottom edges, and from its lower end on the left and
notch_right edges. notch_right is the block's edge that faces the notch (x = 222.696 um),
and notch_bottom is its edge under the notch (y = 166.860 um). Every pin is 0.024 um wide
and reaches 0.4 um into the block.

The following table gives the groups of the file. The allowed span is the pin_span
setting of flow/settings.tcl, within which the floorplan spreads each group, and the
placed span runs from the first to the last pin centre in the L8 layout.

===============  ============  ======  =================  =================  ======
Edge             Group         Pins    Allowed span (um)  Placed span (um)   Layer
===============  ============  ======  =================  =================  ======
bottom           axi_write     339     4 to 200           4.3 to 199.7       M5
bottom           clock         2       204 to 218         207.5 to 214.5     M5
bottom           axi_read      313     228 to 366         228.2 to 365.8     M5
left             decoder       69      4 to 106           4.7 to 105.3       M4
notch_right      request       29      171 to 276         172.8 to 274.2     M4
notch_bottom     response      285     226 to 368         226.2 to 367.7     M5
top              test          34      Five windows       22.9 to 220.0      M5
===============  ============  ======  =================  =================  ======

The clock group holds core_clk and core_rst_n. The decoder group holds dec_clk and
dec_rst_n with the vdec\_ ports, and the test group holds scan_in, scan_out, scan_en and
test_mode. The test pins stand in five windows of the top edge, one over the channel of
each link-bank pair and one in the strip between the link row and the notch, because the
banks reach the top edge.

Each AXI4 group starts with its address channel (AW or AR, at 4.3 to 28.6 um and 228.2 to
248.5 um). The valid, ready, last, strobe, ID and response pins of the W and B channels
stand in the middle of the write data (103.2 to 125.7 um), and those of the R channel in
the middle of the read data (305.4 to 309.3 um), so that the enable tree that they drive
spans half the bus. The notch is blocked on every layer, and no SoC
signal may be routed over the block, which uses every layer from M1 to M9.

5 Interfaces
============

5.1 AXI4 port
-------------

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

5.2 Compositor link
-------------------

Responses have no ready signal. The compositor must hold a buffer of 32 x WALK_CONTEXTS
beats of 256 bits (768 beats, 24 KB, at the delivered 24 contexts) and return one credit on
disp_rsp_credit for each beat that leaves the buffer. Each credit should come back within
8 core_clk cycles of its beat when the buffer drains at full rate. A later return costs
read throughput but never data. Responses are matched by disp_rsp_tag, and outstanding
requests should carry distinct tags.

5.3 Scan
--------

The block has 16 scan chains on scan_in[15:0] and scan_out[15:0], shifted at 100 MHz with
both clock pins at 10 ns. scan_en and test_mode are 1 in shift mode, and both resets are
held high (section 2.1). Chains 14 and 15 hold the dec_clk flops and chains 0 to 13 the
core_clk flops, 8,377 scan flops in all in the L8 netlist, and the chain order is given by
the netlist.

6 Power
=======

The supply pins are VDD and VSS. The SoC grid lands on their M9 straps, which are 1.6 um
wide at a pitch of 14.4 um and run up from the bottom edge. The straps left of the notch
reach the top edge, and those under the notch end 1 um below it. The pins also carry the
ends of the block's M1 and M2 rails, M6 mesh and M8 straps where these meet the left and
right edges. The following table counts the shapes of each pin in the DEF of the L8
layout, and the abstract carries the same shapes.

======  ==========  ==========  ======================================================
Layer   VDD         VSS         Shapes
======  ==========  ==========  ======================================================
M9      26          26          Straps, 15 of VDD and 16 of VSS over the full height
M8      31          31          Strap ends, 1.6 um long and 0.04 um deep
M6      83          83          Mesh ends, 0.288 um long and 0.032 um deep
M2      349         351         Rail ends, 0.018 um square
M1      349         351         Rail ends, 0.018 um square
======  ==========  ==========  ======================================================

Every M9 strap must be connected, because the block's grid was analyzed with all of them
fed and with nothing fed at the edge shapes.

The block's share of the static IR drop is 2.5% per rail (17.5 mV at 0.7 V), measured from
its M9 straps with ideal supplies there. The drop of the SoC grid down to the straps adds
to it and must be budgeted above this share. The following table gives what the L8 run
measured against the share. Both rails are worst at the same core_clk tree buffer in the
write band.

======  ==========  ==================  ============================================
Rail    Share       Measured            Worst point
======  ==========  ==================  ============================================
VDD     2.5%        0.749% (5.24 mV)    clkbuf_6_2__f_core_clk (173.34, 90.99)
VSS     2.5%        0.806% (5.64 mV)    clkbuf_6_2__f_core_clk (173.34, 90.72)
======  ==========  ==================  ============================================

The analysis takes 4 mW for each 2048x39 and 256x256 SRAM and 2 mW for each other SRAM,
56 mW in all. The sign-off power check adds these macro powers to the power of the SRAM
views, so its total holds the SRAMs twice, once from the views and once from this table.
The following table splits the power of the testbench's sustained workload at TT as the
sign-off runs of release run R4 report it (Release 1.1: A0, A1 and the B0 speed grade,
section 5).

==================================  ========  ========  ========
Part (mW)                           A0        A1        B0
==================================  ========  ========  ========
Clock tree                          4.8       4.8       5.4
Sequential cells                    7.6       7.6       8.8
Combinational cells                 1.6       1.6       1.7
Logic                               13.9      13.9      15.9
SRAM views                          54.0      54.0      60.4
Macro power table                   56.0      56.0      63.0
SRAMs (macro_power_mw)              110.0     110.0     123.4
Total (power_mw)                    123.9     123.9     139.3
==================================  ========  ========  ========

The views give each SRAM 3.0 mW at 937 ps and 3.4 mW at 833 ps, nearly all of it the
energy of the clock pin, which the views charge on every cycle whatever the chip enable.
That share does not follow the workload, and only the 13.9 mW of logic (15.9 mW in B0)
does. Every SRAM figure rests on the typical-only views and is an estimate.

7 Hand-off views
================

7.1 Files
---------

make views writes the views of A0 into build/views/a0/ and those of A1 into
build/views/a1/ (make views-a0 and make views-a1 write one stepping). A0 comes from the
routed database of the flow and A1 from the routed database of its ECO. The views of B0
are written by make views-b0 (section 9.5). Each stepping has the files in the following
table.

==========================  ==============================================================
File                        Content
==========================  ==============================================================
hoiho_ctw.gds               Routed layout with the kit's cell layouts merged. The SRAMs
                            are empty cells, because the kit has no layout for them.
hoiho_ctw.lef               Abstract of the bounding box with the signal pins, the
                            supply pins of section 6 and every layer from M1 to M9
                            blocked over the whole box
hoiho_ctw_ss.lib            Timing model at SS
hoiho_ctw_tt.lib            Timing model at TT
hoiho_ctw_ff.lib            Timing model at FF
hoiho_ctw.v                 Netlist without taps, fill and decap, with the scan chains
                            stitched and the 18 SRAMs as instances of their macros
hoiho_ctw_ss.spef           Parasitics extracted for SS
hoiho_ctw_tt.spef           Parasitics extracted for TT
hoiho_ctw_ff.spef           Parasitics extracted for FF
hoiho_ctw_func.sdc          Constraints of the functional mode, as signed off
hoiho_ctw_shift.sdc         Constraints of the scan shift mode, as signed off
==========================  ==============================================================

The abstract's size is the bounding box, because the kit's technology file defines no
overlap layer for an L-shaped outline. Its obstructions are cut back to the L on every
layer (the left 222.696 um at full height and the right part up to y = 166.860 um), so
the notch is free in the abstract. The SoC floorplan must allow the line buffers to be
placed inside the block's bounding box, over the notch.

The kit has one set of extraction rules, so the three SPEF files hold the same
parasitics. The SDC files are written out flat, and their port delays name the register
clock pin whose arrival stands for the mean of section 1. The shift file holds both
resets at 1, as section 2.1 describes.

7.2 Corners
-----------

The views are written at the corners in the following table, each timing model from a
session that had only its own corner loaded.

======  ==========  ============  =====================================================
Corner  Supply      Temperature   Libraries
======  ==========  ============  =====================================================
SS      0.63 V      100 C         Kit's SS cell views in RVT, LVT and SLVT
TT      0.70 V      25 C          Kit's TT cell views in RVT, LVT and SLVT
FF      0.77 V      0 C           Kit's FF cell views in RVT, LVT and SLVT
======  ==========  ============  =====================================================

The SRAM views are typical only and serve all three corners, with a 10% derate in the
constraints.

7.3 Timing models
-----------------

Each model is written from the functional mode and holds, for every data port, the setup
and hold times against core_clk or dec_clk, or the latest and earliest clock-to-output
delays, as tables over the slews at the clock and data pins and the output load. The
clock pins carry their insertion delays, minimum pulse widths and minimum period. The
models are read as follows.

* The clock uncertainty is left out, and the SoC sets its own.
* The setup and hold times hold the block's 5% OCV derate. The delays hold none, so the
  SoC derates them as it derates any cell.
* The load of an output table is the whole net, the pin's own capacitance included. That
  capacitance is the wire from the block's output buffer to the pin, up to 3.8 fF (on
  disp_rsp_data[192]). A timer that leaves a driving pin's capacitance out of the net
  reads these outputs up to 13.2 ps early at SS.
* The setup arcs of core_rst_n and dec_rst_n stand for the 937 ps bound of section 2.1,
  which ignores clock latency and has no clock relation. At the top each reset is bounded
  the same way, and these arcs are not used.
* No driving cell is counted into the arcs. The models were written from constraints
  without set_driving_cell, because that cell would otherwise be counted twice.

make liberty-check compares every model with the routed block's own timing at the same
corner, read from the routed database with that corner's SPEF at two points of the
tables (no slew and 10 fF, 40 ps of slew and 46.08 fF). It fails where an arc differs by
more than 5 ps, where an arc is missing or where a line of either file is not understood.
On the A0 views of the L8 layout the 8,520 readings of the 4,264 model arcs passed at
each corner. The following table gives the largest differences, all at the second point
of the tables. Those of the checks arise because the model adds the effects of the clock
and data slews separately. The reset arcs (4) and the clock pins' arcs (8) are not
compared.

======  ====================================  ====================================
Corner  Largest difference, checks            Largest difference, delays
======  ====================================  ====================================
SS      2.16 ps, setup fall disp_req_tag[7]   1.04 ps, late fall disp_rsp_data[136]
TT      2.16 ps, setup rise disp_req_tag[7]   0.50 ps, late rise disp_rsp_data[245]
FF      2.17 ps, setup rise disp_req_tag[7]   0.54 ps, late fall disp_rsp_data[216]
======  ====================================  ====================================

make liberty-check-bad runs the check on a bad case (a setup arc moved by 15 ps, a
missing clock-to-output arc and an unparsed line) and on the SS model of the L8 A0 views
read against the TT timing. Both failed as expected, the case with its three faults and
the SS model with 7,472 moved readings.

8 Steppings A0 and A1
=====================

A1 keeps the base masks of A0. Every layer up to V0 is the same in both layouts, and no
cell is added, moved or resized. The A1 change uses spare cells that were placed in A0 and
is wired in M1 and above, so the two layouts differ only from M1 upwards. The pins, the
abstract and the supply straps are the same. The behaviour at the ports differs as the
following table shows, as the Hoiho-CTW Interface states in sections 3 and 4.3.

=============================  ========================  ====================================
Behaviour                      A0                        A1
=============================  ========================  ====================================
Status word, bit 63            Reserved, 0               Sticky link parity error, set by a
                                                         parity error on a walk and cleared
                                                         by the report that captures it
CHAIN_END (status 2)           The walk met the end      Also when the hop count reaches the
                               flag before segment k     header's segment count
=============================  ========================  ====================================

A1 has its own views, written the same way from the ECO's routed database (run E2 of the
Run table, made from the L8 layout). The change uses 16 spare cells for the hop limit and
8 for the parity flag and reroutes 57 nets. At SS it leaves 114.9 ps of setup slack on
every path into the bank enables (A1 metal-only change, first layout, section 5) and
122.7 ps on the hop loop from the link read data (Review findings on release 1.1). The
A1 Liberty views passed their check at SS, TT and FF with the same 8,520 readings a
corner as A0, the largest difference 2.2 ps on a setup check and 1.0 ps on a delay. The
SoC takes the A1 views for the A1 die.

9 B0 stepping
=============

B0 is the 1.2 GHz speed grade of the block for the SoC's faster bin. It is a full-mask
layout of its own, built from the A1 RTL with two changes at the AXI4 port, and it is a
drop-in for A0. Unless a figure names another source, the B0 figures below come from the
whole sign-off run with ``--record`` of layout BL2 (run BL2 of the Run table, recorded in
B0 closure at 833 ps, section 4), which ended in SIGNOFF PASS with 28 checks passed.
Sections 2, 4, 5 and 6 hold for B0 except where this section gives other values.

9.1 Clocks
----------

B0 takes the clocks in the following table. In shift mode both clock pins run at 10 ns,
as in A0.

==========  ================================  ==========  =========  ==============================
Clock       Source                            Period      Shift      Relation
==========  ================================  ==========  =========  ==============================
core_clk    Fabric, LPDDR5X-9600 rate / 8     833 ps      10 ns      Asynchronous to dec_clk
dec_clk     Video decoder                     1,250 ps    10 ns      Asynchronous to core_clk
==========  ================================  ==========  =========  ==============================

The clock trees of BL2 have the insertion delays in the following table, measured as in
section 1. The skew over the port registers was at most 13.0 ps on core_clk (at FF, 10.7 ps
at SS) and 2.7 ps on dec_clk (at SS), the skew of the whole core_clk tree was 24.6 ps at
SS, and the worst clock slew at a register was 33.1 ps at TT. The pin capacitances and the
minimum period are given in the B0 timing models.

==========  ==========  ==========  ==========
Clock       SS          TT          FF
==========  ==========  ==========  ==========
core_clk    256 ps      194 ps      159 ps
dec_clk     152 ps      116 ps      95 ps
==========  ==========  ==========  ==========

In the functional mode the reset paths to their synchronizers are bounded to 833 ps. The
minimum reset lengths of section 2.1 still come to 20 ns at the nominal clocks, because
16 dec_clk cycles are the longer part.

9.2 Port budgets
----------------

The port budgets stay in ps, because the neighbours' clock-to-output and the SoC wiring do
not shrink with the period. B0 was closed against the external delays in the following
table, counted as in section 3, with the same driving cell and load.

======================  ==========  ================  ================  =================
Interface               Clock       External, func    External, shift   Left inside, func
======================  ==========  ================  ================  =================
AXI4 (axi\_)            core_clk    515 ps            515 ps            293 ps
Compositor (disp\_)     core_clk    330 ps            330 ps            478 ps
Decoder (vdec\_)        dec_clk     560 ps            560 ps            652 ps
Scan chains 0 to 13     core_clk    333.2 ps          4,000 ps
Scan chains 14 and 15   dec_clk     500 ps            4,000 ps
======================  ==========  ================  ================  =================

The budgets were met in both modes at SS, TT and FF in BL2, whose worst setup slack was
+39.6 ps (function, SS, from axi_wready) and worst hold slack +7.1 ps (FF) over the whole
block. The worst output had +90.9 ps of setup at SS (axi_wdata[79]). The B0 timing models
give each port its own figures.

9.3 Outline, pins and macros
----------------------------

B0 has A0's outline (371.142 x 278.370 um, 103,314.8 um2 of bounding box), pin-order file,
pin positions and layers, 18 macros in the same places and orientations, power grid and
supply pins. Signals use M1 to M7 and the supply M8 and M9, as in A0. The floorplan check
compares B0's final DEF with A0's final DEF: the outline, the placement and routing
blockages, the layer, position and orientation of every pin, and the master, location and
orientation of every macro. On BL2 it reported 0 faults, so section 4 and the supply pins
of section 6 hold for B0 unchanged. BL2 holds 41,395 standard cells without taps, ties,
fill and decap, and 6,257.7 um2 of standard-cell area.

9.4 Power
---------

The drop analysis of B0 takes 4.5 mW for each 2048x39 and 256x256 SRAM and 2.25 mW for
each other SRAM, 63 mW in all, which are A0's figures scaled by the clock. The following
table gives what BL2 measured against the block's share of 2.5% per rail. Both rails are
worst at the same core_clk tree buffer.

======  ==========  ==================  ============================================
Rail    Share       Measured            Worst point
======  ==========  ==================  ============================================
VDD     2.5%        0.902% (6.31 mV)    clkbuf_5_11__f_core_clk (180.954, 146.61)
VSS     2.5%        0.855% (5.99 mV)    clkbuf_5_11__f_core_clk (180.954, 146.34)
======  ==========  ==================  ============================================

In the testbench's sustained workload at TT B0 drew an estimated 139.3 mW in release run
R4, of which the logic draws 15.9 mW, the SRAM views 60.4 mW and the macro powers above
63 mW. Section 6 splits it beside A0 and A1.

9.5 Hand-off views
------------------

make views-b0 writes the views of B0 into build/views/b0/, from B0's routed database and
GDS in build/b0/. They are the files of section 7.1 at the corners of section 7.2, and they
are read as section 7.3 describes. Their SDC files are B0's, with core_clk at 833 ps and
the crossings and resets bounded to 833 ps, and the setup arcs of core_rst_n and dec_rst_n
stand for that bound.

make liberty-check-b0 checks the B0 models against the routed B0 database at each corner,
in the same way as section 7.3 describes for A0. It runs in make signoff-checks-b0. On BL2
it passed at SS, TT and FF, with the largest difference 1.65 ps on a check and 0.95 ps on a
delay (B0 closure at 833 ps, section 6).

9.6 Differences from A0 and A1
------------------------------

The following table compares B0 with the two earlier steppings. The SoC takes the B0
views for the B0 die. The B0 die takes the place of A0 without a change to the SoC
floorplan, grid or pin routing, and the SoC closes its timing against the B0 models at
833 ps.

.. list-table::
   :header-rows: 1
   :widths: 19 27 27 27

   * - Item
     - A0
     - A1
     - B0
   * - core_clk
     - 937 ps
     - 937 ps
     - 833 ps
   * - RTL
     - Frozen RTL
     - Frozen RTL with the A1 changes
     - A1 RTL with every R bit in an edge register and an AW port register that loads
       only when empty
   * - Layout
     - L8
     - L8 with a metal-only change (E2)
     - Own full-mask layout (BL2)
   * - Hop limit and parity flag of A1
     - Not present
     - On 16 and 8 spare cells
     - Made by synthesis, no spare cell used
   * - Spare cells
     - 865, 2.16% of the routed cells
     - Those of A0, 24 of them used
     - B0's own, 874 cells, 2.11% of the routed cells, for B0's later metal changes
   * - Routed standard cells
     - 40,106
     - 40,106
     - 41,395
   * - Worst setup at SS, hold at FF
     - +78.9 ps, +7.7 ps
     - +79.5 ps, +7.7 ps
     - +39.6 ps, +7.1 ps
   * - Behaviour at the ports
     - Hoiho-CTW Interface, section 4.4
     - Hoiho-CTW Interface, section 4.4
     - That of A1, with the R and AW timing of the Hoiho-CTW Interface, section 9
   * - Views
     - build/views/a0/
     - build/views/a1/
     - build/views/b0/

10 C0 rectangular derivative
============================

C0 is the block for the SoC family's second member, whose floorplan places the
compositor's line-buffer SRAMs elsewhere and gives the block a plain rectangle at 65%
utilization. It is a full-mask layout of the B0 RTL at 937 ps, with A0's ports, clocks,
port budgets, macros and supply scheme on an outline of its own. C0 is not a drop-in for
A0. Its outline, its pin positions and the edge that carries the compositor's pins differ,
and the SoC floorplan, grid and pin routing must be made for it. Unless a figure names
another source, the C0 figures below come from the whole sign-off run CS2 of the routed
layout CL2, which the Hoiho-CTW Specification describes in section 13. Sections 2 and 5
hold for C0, with 8,668 scan flops in the CL2 netlist, and sections 1, 3, 4 and 6 hold
except where this section gives other values.

10.1 Clocks
-----------

C0 takes the clocks of section 1, core_clk at 937 ps and dec_clk at 1,250 ps, both at
10 ns in shift mode, and its reset paths are bounded to 937 ps as in A0. The clock trees
of CL2 have the insertion delays in the following table, measured as in section 1. The
skew over the port registers was at most 14.9 ps on core_clk (at SS) and 1.7 ps on dec_clk
(at FF), the skew of the whole core_clk tree was 38.0 ps at SS, and the worst clock slew at
a register was 27.2 ps at TT. The pin capacitances and the minimum period are given in the
C0 timing models.

==========  ==========  ==========  ==========
Clock       SS          TT          FF
==========  ==========  ==========  ==========
core_clk    262 ps      197 ps      162 ps
dec_clk     137 ps      104 ps      85 ps
==========  ==========  ==========  ==========

10.2 Port budgets
-----------------

C0 was closed against the external delays of section 3, with the same driving cell and
load, in both modes. The budgets were met in both modes at SS, TT and FF in CS2, whose
worst setup slack was +67.1 ps (function, SS, from axi_wready) and worst hold slack
+14.2 ps (FF, into the R edge register of axi_rdata[38]) over the whole block. The worst
output had +96.6 ps of setup at SS (axi_awaddr[13]).

The following table gives the worst port timing of each interface, read as in section 3
from the routed CL2 database by make liberty-check-c0. The R inputs land in edge registers
that load every cycle (Hoiho-CTW Interface, section 9), so their setup time is negative.

===========================  ========  ==========  ==========  ==========  ==========
Interface                    Clock     Setup, SS   Hold, FF    Late, SS    Early, FF
===========================  ========  ==========  ==========  ==========  ==========
AXI4 write (AW, W, B)        core_clk  57 ps       114 ps      530 ps      222 ps
AXI4 read (AR, R)            core_clk  -27 ps      117 ps      504 ps      222 ps
Compositor                   core_clk  183 ps      109 ps      610 ps      222 ps
Decoder                      dec_clk   65 ps       49 ps       357 ps      176 ps
Scan chains 0 to 13          core_clk  26 ps       119 ps      583 ps      218 ps
Scan chains 14 and 15        dec_clk   112 ps      11 ps       461 ps      214 ps
===========================  ========  ==========  ==========  ==========  ==========

10.3 Outline, pins and macros
-----------------------------

The block is a rectangle of 331.020 x 212.220 um (70,249 um2), with no notch and no
blocked corner. All 18 macros stand in one band along the top edge, with the bottom
42.22 um of the block left to standard cells. Signals use M1 to M7 and the supply M8 and
M9, as in A0, and no SoC signal may be routed over the block.

The pins are ordered by the pin-order file flow/hoiho_ctw_c0_pins.csv, with the columns
of section 4. It keeps A0's order within each interface, so only the positions, and for
the compositor the edge and layer, differ from A0. The order counts along the edge from
its left end on the bottom and top edges and from its lower end on the left and right
edges. The following table gives the groups, with the placed span from the first to the
last pin centre in CL2.

===============  ============  ======  =================  ======================  ======
Edge             Group         Pins    Allowed span (um)  Placed span (um)        Layer
===============  ============  ======  =================  ======================  ======
bottom           axi_write     339     4 to 176           4.236 to 175.740        M5
bottom           clock         2       180 to 192         182.988 and 188.988     M5
bottom           axi_read      313     196 to 327         196.188 to 326.796      M5
left             decoder       69      4 to 38            4.236 to 37.740         M4
right            response      285     4 to 104           4.188 to 103.836        M4
right            request       29      106 to 122         106.284 to 121.740      M4
top              test          34      Five windows       64.140 to 277.932       M5
===============  ============  ======  =================  ======================  ======

The test pins stand seven to a window (six in the last) over the channel of each
link-bank pair and over the head-cache channel, because the macros reach the top edge.
The compositor's responses and requests, which A0 has on the notch's two edges, both
stand on the right edge of C0, below the tag and free-ID SRAMs at 126.24 um. Every pin is
0.024 um wide and reaches 0.4 um into the block. The floorplan check reported 0 faults on
the placed and on the final DEF of CL2, with the pins of every edge in the order of the
file.

10.4 Power
----------

The supply pins are VDD and VSS, on the grid of section 6. The M9 straps, 1.6 um wide at
a pitch of 14.4 um, run over the full height, and the pins also carry the ends of the
block's M1 and M2 rails, M6 mesh and M8 straps at the left and right edges. The following
table counts the shapes of each pin in the final DEF of CL2. Every M9 strap must be
connected, as in A0.

======  ==========  ==========  ==============================
Layer   VDD         VSS         Shapes
======  ==========  ==========  ==============================
M9      23          23          Straps over the full height
M8      30          30          Strap ends
M6      80          80          Mesh ends
M2      305         306         Rail ends
M1      305         306         Rail ends
======  ==========  ==========  ==============================

The drop analysis takes A0's macro powers, 56 mW in all (section 6). The following table
gives what CS2 measured against the block's share of 2.5% per rail.

======  ==========  ==================  ============================================
Rail    Share       Measured            Worst point
======  ==========  ==================  ============================================
VDD     2.5%        0.910% (6.37 mV)    u_head_tag0.u_macro (301.795, 191.376)
VSS     2.5%        0.899% (6.29 mV)    u_head_tag0.u_macro (301.795, 190.992)
======  ==========  ==================  ============================================

Both rails are worst on the upper tag SRAM in the top-right corner of the band. The
following table splits the power of the testbench's sustained workload at TT as CS2
reports it, beside A0's of section 6. As there, the total holds the SRAMs twice, and
every SRAM figure rests on the typical-only views and is an estimate.

==================================  ========  ========
Part (mW)                           A0        C0
==================================  ========  ========
Clock tree                          4.8       4.7
Sequential cells                    7.6       8.1
Combinational cells                 1.6       1.5
Logic                               13.9      14.2
SRAM views                          54.0      54.1
Macro power table                   56.0      56.0
SRAMs (macro_power_mw)              110.0     110.1
Total (power_mw)                    123.9     124.3
==================================  ========  ========

10.5 Hand-off views
-------------------

make views-c0 writes the views of C0 into build/views/c0/, from C0's routed database and
GDS in build/c0/. They are the files of section 7.1 at the corners of section 7.2, and they
are read as section 7.3 describes. The abstract is a plain rectangle, and its obstructions
cover the whole box on every layer. The SDC files are A0's constraints, with core_clk at
937 ps.

make liberty-check-c0 checks the C0 models against the routed C0 database at each corner,
as section 7.3 describes for A0, and runs in make signoff-checks-c0. On CL2 it passed at
SS, TT and FF with the same 8,520 readings a corner as A0. The largest difference was
1.95 ps on a check (setup of scan_in[12] at FF) and 0.99 ps on a delay (disp_rsp_head[4]
at SS).

10.6 Differences from A0
------------------------

The following table compares C0 and D0 with A0. The SoC takes the C0 views for the C0 die,
and closes its timing against the C0 models at 937 ps. D0 takes the place of C0 without a
change to the SoC floorplan, grid or pin routing (section 11).

.. list-table::
   :header-rows: 1
   :widths: 18 27 27 28

   * - Item
     - A0
     - C0
     - D0
   * - Outline
     - L of 371.142 x 278.370 um with a 148.446 x 111.510 um notch
     - Rectangle of 331.020 x 212.220 um
     - That of C0
   * - RTL
     - Frozen RTL
     - B0's RTL: the A1 changes, every R bit in an edge register and an AW port
       register that loads only when empty
     - C0's RTL with a clock gate in each SRAM wrapper and on most register banks
   * - Layout
     - L8
     - Own full-mask layout (CL2)
     - Own full-mask layout (DL8)
   * - Compositor pins
     - Requests on the notch's vertical edge, responses on its horizontal edge (M5)
     - Both on the right edge on M4, responses below requests
     - Those of C0
   * - Other pins
     - Positions of section 4
     - The same order and layers at the positions of section 10.3
     - Those of C0
   * - Supply straps
     - 26 M9 straps of each net
     - 23 M9 straps of each net
     - 23 M9 straps of each net
   * - Spare cells
     - 865, 2.16% of the routed cells
     - C0's own, 874 cells, 2.17% of the routed cells, for C0's later metal changes
     - D0's own, 1,016 cells, 2.04% of the 49,726 cells that the spare check counts
   * - Routed standard cells
     - 40,106
     - 40,213
     - 49,726, of which 12,849 are hold buffers
   * - Worst setup at SS, hold at FF
     - +78.9 ps, +7.7 ps
     - +67.1 ps, +14.2 ps
     - +6.6 ps, +13.6 ps
   * - Behaviour at the ports
     - Hoiho-CTW Interface, section 4.4
     - That of A1, with the R and AW timing of the Hoiho-CTW Interface, section 9
     - That of C0, cycle for cycle
   * - Views
     - build/views/a0/
     - build/views/c0/
     - build/views/d0/

11 D0 low-power stepping
========================

D0 is a full-mask stepping of C0 that stops the clocks of idle SRAMs and register banks.
Each SRAM wrapper holds a clock gate, which drives the clock buffer beside the macro's
clock pin, and register banks that load in under half of the workload's cycles have gates
of their own. The activity counts (make c0-activity and make d0-activity) find 7,735 of
D0's 8,474 flops on gated clocks, against 2,863 of C0's 8,470. D0 has C0's outline, pins,
pin order, layers, supply pins and 18 macros in C0's places, its clocks, modes, port
budgets and WALK_CONTEXTS of 24, and it behaves as C0 at every port, cycle for cycle. It
is a drop-in for C0. The lockstep bench (make d0-lockstep) runs C0's RTL and D0's on the
same inputs and compares every output in every cycle of both clocks.

Unless a figure names another source, the D0 figures below come from the whole sign-off
run DS2 of the routed layout DL8, which ended in SIGNOFF PASS. Section 10.3 holds for D0,
because the floorplan check found DL8's outline, blockages, 1,073 pins and 18 macros equal
to C0's final DEF. The supply pins of DL8's final DEF have the shapes of section 10.4.

11.1 Clocks and port timing
---------------------------

The clock trees of DL8 have the insertion delays in the following table, measured as in
section 1. They are longer than C0's, 288 against 262 ps on core_clk at SS, because most
registers now take their clock through a gate. The skew over the port registers was at
most 27.2 ps on core_clk and 5.0 ps on dec_clk (both at SS), the skew of the whole
core_clk tree was 45.2 ps, and the worst clock slew at a register was 25.9 ps at TT.

==========  ==========  ==========  ==========
Clock       SS          TT          FF
==========  ==========  ==========  ==========
core_clk    288 ps      218 ps      180 ps
dec_clk     215 ps      163 ps      134 ps
==========  ==========  ==========  ==========

The port budgets of section 3 were met in both modes at SS, TT and FF. The worst setup
slack was +6.6 ps (function, SS, from axi_wready to the W data register) and the worst
hold slack +13.6 ps (FF, from the head-cache write line register to a data SRAM's write
data). Because the port budgets count from the mean clock arrival at the registers, the SoC
must close its timing against D0's own timing models, which make views-d0 writes.

Hold at the fast corner is sign-off's figure, read with the fast corner alone and the
extracted SPEF. The layout flow, which loads both corners in one session and extracts
parasitics of its own, read DL8's worst hold 3.1 ps lower (+10.5 against +13.6 ps) and the
AXI4 R inputs up to 6.3 ps lower, and no endpoint more than 11 ps higher (make
hold-compare, D0 closure record, section 9). The input ports' figures in
the flow are counted from a register clock pin that the flow chooses before the wires are
extracted, so they move from layout to layout by a few picoseconds against sign-off's.
The SoC should close hold at D0's ports against D0's own timing models, not against the
flow's reports.

D0 holds 12,849 hold buffers against C0's 3,798, because hold was repaired with a 30 ps
margin against C0's 20 ps. By the endpoints that each buffer reaches (make hold-buffers),
9,618 sit on the scan chains, 1,266 before the AXI4 R edge registers, 1,267 before SRAM
inputs and 285 before gated register banks. The buffers on the AXI4 R inputs stand inside
the block between each input's buffer and its edge register (three on axi_rdata[9]), and
the port figures of D0's timing models include them. The flow's optimism against sign-off
was at most 4.8 ps on the scan chains, which hold 7,722 of the 9,051 extra buffers, so a
targeted repair would keep the 30 ps margin only on the SRAM inputs, where the worst hold
fell by 19.5 ps from global route to routing, and C0's 20 ps elsewhere, with the
constraints read after extraction to remove the reference pin's term. D0's layout stays
as released, and the buffers such a repair would save were not measured.

11.2 Power
----------

The following table splits the power of the testbench's sustained workload at TT, beside
C0's of section 10.4. D0's limits add a goal of at most 80 mW on this figure, which D0
meets. The macro power table and the drop analysis are C0's.

==================================  ==========  ==========
Part (mW)                           C0, CS2     D0, DS2
==================================  ==========  ==========
Clock tree                          4.7         3.0
Sequential cells                    8.1         2.7
Combinational cells                 1.5         1.8
Logic                               14.2        7.5
SRAM views                          54.1        6.0
Macro power table                   56.0        56.0
SRAMs (macro_power_mw)              110.1       62.0
Total (power_mw)                    124.3       69.5
==================================  ==========  ==========

The macros' clock pins see 32,489 rising edges in the workload run of D0 against 465,948
in C0's (make d0-activity and make c0-activity). The SRAM views charge each clock edge
with no condition on the chip enable. A real macro draws less on a disabled cycle than the
views charge, so it would save less than the 48.1 mW that the views show. Every SRAM
figure rests on the typical-only views and is an estimate.

The drop analysis takes C0's macro powers, 56 mW in all. The following table gives what
DS2 measured against the block's share of 2.5% per rail.

======  ==========  ==================  ============================================
Rail    Share       Measured            Worst point
======  ==========  ==================  ============================================
VDD     2.5%        0.726% (5.08 mV)    clkbuf_leaf_14_core_clk (70.956, 131.49)
VSS     2.5%        0.726% (5.08 mV)    clkbuf_leaf_14_core_clk (70.956, 131.22)
======  ==========  ==================  ============================================

12 D1 metal-only stepping
=========================

D1 is a metal-only change of D0's layout DL8 on spare cells. It keeps D0's base masks,
cells, placement, clock tree, pins and pin order, and it is a drop-in for D0 and for C0.
The status word's drop count and error count count since the previous report in D1
(Hoiho-CTW Interface, section 3.1), and everything else at every port behaves as in D0,
cycle for cycle. The D1 figures below come from the whole sign-off run D1S1 of the change
D1E4, which ended in SIGNOFF PASS with the frozen check against D0's final DEF.

The following table sets D1 beside D0. Every item that the table does not list is D0's,
as section 11 gives it.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - D0
     - D1
   * - Layout
     - Own full-mask layout (DL8)
     - DL8 with 13 spare cells rewired in M1 and above and 29 nets rerouted (D1E4)
   * - Status word bits [55:48] and [62:56]
     - Counts since the last core reset
     - Counts since the previous report
   * - Clock trees, insertion delay at SS
     - core_clk 288 ps, dec_clk 215 ps
     - Those of D0, unchanged
   * - Worst setup at SS, hold at FF
     - +6.6 ps, +13.6 ps
     - +5.9 ps, +13.6 ps
   * - Port skew at SS
     - 27.2 ps
     - 27.2 ps
   * - Power (workload, TT)
     - 69.5 mW
     - 69.5 mW
   * - IR drop per rail
     - 0.73%
     - 0.73%
   * - Free spare cells
     - 1,016
     - 1,003 (3 used by the drop count, 10 by the error count)
   * - Views
     - build/views/d0/
     - build/views/d1/

The worst setup path is D0's, from axi_wready into the W data register. The views of D1
(make views-d1) passed their Liberty check at SS, TT and FF. D0's timing models, read
against D1's port timing by the same check, also passed at every corner, with at most
0.99 ps between a model's delay and D1's (late rise of axi_wdata[95] at SS), so the SoC
can keep D0's models for D1.

13 E0 area-recovery stepping
============================

E0 is a full-mask stepping with D1's function on a layout of its own. It is a drop-in for
D0 and D1: it keeps D0's rectangle, pins, pin order, blockages, macro places and power
grid, and it behaves as D1 at every port, cycle for cycle, the status word's counts since
the previous report included (Hoiho-CTW Interface, section 3.1). Its cells, placement,
clock trees and scan chain order are its own, so the SoC takes E0's own views. The E0
figures below come from the whole sign-off run ES1 of layout EL4, which ended in SIGNOFF
PASS.

The following table sets E0 beside D0 and D1. Every item that the table does not list is
D0's, as section 11 gives it.

.. list-table::
   :header-rows: 1
   :widths: 24 25 25 26

   * - Item
     - D0
     - D1
     - E0
   * - Layout
     - Own full-mask layout (DL8)
     - DL8 with 13 spare cells rewired
     - Own full-mask layout (EL4)
   * - Status word bits [55:48] and [62:56]
     - Counts since the last core reset
     - Counts since the previous report
     - Counts since the previous report
   * - Cell area
     - 6,985.8 um2
     - 6,985.8 um2
     - 6,246.5 um2
   * - Clock trees, insertion delay at SS
     - core_clk 288 ps, dec_clk 215 ps
     - D0's
     - core_clk 319 ps, dec_clk 165 ps
   * - Worst setup at SS, hold at FF
     - +6.6 ps, +13.6 ps
     - +5.9 ps, +13.6 ps
     - +66.8 ps, +15.4 ps
   * - Port skew at SS
     - 27.2 ps
     - 27.2 ps
     - 23.5 ps
   * - Power (workload, TT)
     - 69.5 mW
     - 69.5 mW
     - 68.8 mW
   * - IR drop per rail
     - 0.73%
     - 0.73%
     - 0.66%
   * - Scan chains
     - 16, stitched by location
     - D0's
     - 16 on the same ports, ordered by clock arrival, ends moved
   * - Views
     - build/views/d0/
     - build/views/d1/
     - build/views/e0/

E0's insertion delays differ from D0's by +31 ps on core_clk and -50 ps on dec_clk, so
D0's and D1's timing models do not stand for E0: read against E0's port timing by the
Liberty check of make liberty-check-e0, D0's models had 8,214 arcs moved at SS and 8,229
at FF. E0's own views passed that check at SS, TT and FF. The scan ports and the shift
constraints are D0's, and a test program must take E0's chain contents, whose order
differs from D0's (the scan shift check of make e0-own-checks traces them from the routed netlist).

14 F0 cost-down derivative
==========================

F0 is a full-mask derivative with E0's function on a smaller rectangle, with its link
banks on eight 256x128 macros. It is not a drop-in for E0: its outline, pin positions
and macro places are its own, and its ports behave as E0's except in the cycles where a
chain release or a link write waits for a word write (Hoiho-CTW Interface, section 10).
The F0 figures below come from the whole sign-off run FS3 of layout FL14.

The following table sets F0 beside E0. Every item that the table does not list is E0's,
as section 13 gives it.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - E0
     - F0
   * - Outline
     - 331.020 x 212.220 um, 70,249 um2
     - 217.836 x 216.000 um, 47,053 um2
   * - Macros
     - 18, link banks on fakeram7_2048x39
     - 18, link banks on fakeram_256x128, stacked two high in one band
   * - Ports, order within each interface
     - D0's pin-order file
     - f0/hoiho_ctw_f0_pins.csv, C0's order on F0's spans
   * - Port behaviour
     - D1's, cycle for cycle
     - E0's, but for the waits for a word write
   * - Cell area
     - 6,246.5 um2
     - 6,370.2 um2
   * - Worst setup at SS, hold at FF
     - +66.8 ps, +15.4 ps
     - +33.6 ps, +13.4 ps
   * - Power (workload, TT)
     - 68.8 mW
     - 51.6 mW
   * - IR drop per rail
     - 0.66%
     - 0.85%
   * - Clock trees, insertion delay at SS
     - core_clk 319 ps, dec_clk 165 ps
     - core_clk 268 ps, dec_clk 207 ps
   * - Port skew at SS
     - 23.5 ps
     - 21.5 ps
   * - Views
     - build/views/e0/
     - build/views/f0/

The following table gives the pin groups, with the placed span from the first to the
last pin centre in FL6. Every pin is 0.024 um wide and reaches 0.4 um into the block, and
signals use M1 to M7 as in E0.

===============  ============  ======  =================  ======================  ======
Edge             Group         Pins    Allowed span (um)  Placed span (um)        Layer
===============  ============  ======  =================  ======================  ======
bottom           axi_write     339     2 to 112           2.172 to 111.852        M5
bottom           clock         2       113 to 117         114.012 and 115.980     M5
bottom           axi_read      313     118 to 216         118.140 to 215.820      M5
left             decoder       69      4 to 40            4.284 to 39.756         M4
right            response      285     2 to 102           2.172 to 101.820        M4
right            request       29      104 to 126         104.364 to 125.628      M4
top              test          34      Three windows      60.300 to 158.460       M5
===============  ============  ======  =================  ======================  ======

The test pins stand in the channels of the two link-bank pairs and of the head-cache data
pair. The compositor's pins stand on the right edge below the tag and free-ID stacks,
which end at 130.0 um. The SoC takes F0's own views: its clock trees, port timing and
chain contents differ from E0's, and the liberty check of make liberty-check-f0 passed on
F0's views at SS, TT and FF.
