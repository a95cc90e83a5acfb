=====================================
Closure on the 4:3 outline, L6 to L8
=====================================

1 Runs
======

The outline of RTL freeze is 371.142 x 278.370 um (4:3) with a 148.446 x 111.510 um notch,
so the area under the notch is 166.9 um high instead of 172.3 um. Three layouts were built
on it from the frozen RTL (36bbd5e, WALK_CONTEXTS = 24), each to routing at 8 threads. The
figures of the table come from the flow's own timing after detailed routing (both corners
in one session, extracted parasitics) and from ``make paths`` (one corner a session), which
reads the layout as sign-off does.

=====================================  ==========  ==========  ==========
Figure                                 L6          L7          L8
=====================================  ==========  ==========  ==========
Setup at global route (flow)           +16.0 ps    +47.1 ps    +67.9 ps
Setup routed (flow)                    +5.5 ps     +45.6 ps    +79.5 ps
Hold routed (flow)                     +10.1 ps    +13.7 ps    +11.7 ps
Hop loop enables, SS (make paths)      not run     +79.5 ps    +161.9 ps
Hop loop addresses, SS (make paths)    not run     +182.6 ps   +209.1 ps
Router violations                      0           0           0
Routed cells                           39,899      39,880      40,106
=====================================  ==========  ==========  ==========

L6 is the first layout on the new outline, with the head-data SRAMs as two facing pairs in
one row under the notch (the specification's floorplan section gives the arrangement). Its
pins kept the old order, in which every AXI4 group starts with its valid and ready pins, and
repair stopped at zero slack.

2 Causes and fixes
==================

2.1 L6: AXI4 R enable tree and repair margin
--------------------------------------------

The worst routed paths of L6 were the R channel's enable and a packer stage::

  core_clk  axi_rvalid                 u_axi_read.beat_data[173]  +5.46 ps
  core_clk  u_pack.r3_group_max[3][3]  u_pack.r4_max[7]           +7.62 ps

On the 4:3 outline the AXI4 read pins spread over 138 um of the bottom edge under the
notch, against 82 um before. axi_rvalid stood at the left end of its group, so the tree
from it to the 256 beat registers, which sit over their data pins, spanned 116 um. The pin
order now puts the valid, ready, ID, response and last pins of the R and W channels in the
middle of their data pins (scripts/pin_order.py), which halves that span. Repair also
stopped as soon as the slack was positive, and detailed routing took 10 ps from the global
route, so setup and hold repair now aim at 20 ps in hand (flow/settings.tcl).

2.2 L7: the hop loop lost its reserve
-------------------------------------

L7 met setup with +45.6 ps, but the hop loop's enable paths had only +79.5 ps at SS, against
+153.7 ps in L5. Repair works only on paths below its margin, so it left the loop in the LVT
and RVT cells that placement gave it::

  u_link_bank0/rd_out[6]  AO332x1_R  OR3x1_L  XOR2x1_L ... OR3x2_L  BUFx3_R  u_link_bank2/ce_in  +79.46 ps

The A1 compare enters this path on spare cells with no buffer to add, and the
specification keeps 60 ps of it for that gate. The flow's own function mode
(flow/hoiho_ctw_func_flow.sdc) now bounds the loop's stop paths, from the link read data to
the chip enables and to the walking, result-valid and status registers, at 877 ps. L8,
with that bound, gave +161.9 ps on the enables and +79.5 ps as the worst path overall.

3 Worst path of each class
==========================

The following table gives the worst path of each class from ``make paths`` on the routed
databases of L5 (the last layout on the old outline, commit 09fafbe) and L8, in ps.

=========================  ========  ========  ========  ========
Class                      L5 SS     L8 SS     L5 FF     L8 FF
=========================  ========  ========  ========  ========
Hop loop, link enables     +153.7    +161.9    +223.4    +234.3
Hop loop, link address     +244.8    +209.1    +226.5    +244.5
AXI4 inputs                +89.2     +79.5     +6.8      +11.7
AXI4 outputs               +92.1     +108.9    +43.4     +40.8
Compositor inputs          +180.7    +125.9    +19.1     +19.6
Compositor outputs         +163.3    +160.6    +55.3     +58.5
Decoder inputs             +473.0    +438.8    +7.8      +18.6
Crossings                  +130.8    +158.9    +39.1     +42.5
Macro inputs               +153.7    +139.9    +13.6     +14.5
Registers                  +96.7     +85.0     +12.7     +14.1
=========================  ========  ========  ========  ========

4 The 70 ps between L4 and L5
=============================

Setup at SS moved from +23.0 ps in L4 to +92.8 ps in L5 with no change of RTL or
constraints. In both sign-off runs the worst path of every group is the same kind of path,
as the following table shows (func, SS, from each run's setup report).

==========  ============================================  ==========  ==========
Group       Worst path                                    L4          L5
==========  ============================================  ==========  ==========
core_clk    axi_rvalid to u_axi_read.beat_data[n]         +23.0 ps    +92.8 ps
dec_clk     u_in_fifo.vdec_ready to vdec_ready            +400.0 ps   +397.7 ps
path delay  FIFO storage word to u_in_fifo.fifo_data[n]   +445.9 ps   +468.0 ps
==========  ============================================  ==========  ==========

The core_clk path runs from the R valid pin through the enable tree to the AO32 mux in
front of each beat register's D pin. That D pin is also the end of the R data path, whose
input delay is 0 ps at hold, so hold repair puts its delay buffers on the D pin, where they
lengthen the valid path too. In L4 the endpoint had three BUFx4 hold buffers (123 ps), in
L5 two BUFx2 (53 ps), and the 70 ps is that difference::

  L4  _40602_/Y AO32x1_R 1.0129  hold9512 BUFx4 1.0545  hold9513 BUFx4 1.0953  hold11367 BUFx4 1.1361  +23.0 ps
  L5  _40649_/Y AO32x1_R 0.9571  hold9147 BUFx2 0.9857  hold10478 BUFx2 1.0104                          +92.8 ps

The clock arrivals differ by about 45 ps between the runs, but the input delay counts from
the mean register arrival, so launch and capture moved together and cancel. The number of
hold buffers follows the local skew between the beat registers' leaves and the mean
arrival at the fast corner, which changes with each clock tree. On L8 the same endpoint
class has two hold buffers (71 ps) and +78.9 ps at sign-off. The slack of this class
therefore rests on hold repair and can move by about 70 ps between trees. It stays above
the 20 ps repair margin because setup repair sees it, but it is the first path to watch.

5 Whole sign-off of L8
======================

The layout of commit 18d4d39 (L8) went through one whole run of the sign-off command in
the working tree, at 8 jobs, in 45 minutes. Every check passed but ``record``, whose
figures were last recorded on the old outline. The outline, the exceptions and the wire
length moved on purpose, so the figures are recorded again by a run with ``--record``
from a clean checkout::

  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed
        pass drop/VDD: 0.74871 % (at most 2.5), 5.24 mV at clkbuf_6_2__f_core_clk (173.34, 90.99)
        pass drop/VSS: 0.80643 % (at most 2.5), 5.64 mV at clkbuf_6_2__f_core_clk (173.34, 90.72)
  PASS  exceptions   3 of 3 items passed
  FAIL  record       14 of 18 items passed
        fail die_area_um2: 1.0331e+05, recorded as 1.088e+05 (within 2.18e+03)
        fail excepted_endpoints: 326, recorded as 3490 (within 0.02)
        fail exceptions: 17, recorded as 16 (within 0.02)
        fail wire_length_um: 4.2872e+05, recorded as 4.5429e+05 (within 9.09e+03)
  SIGNOFF FAIL hoiho_ctw (not signed off): 28 passed; failed: record

The following table compares the main figures with L5.

===============================  ==================  ===========================
Figure                           L5 (09fafbe)        L8 (18d4d39)
===============================  ==================  ===========================
Die area                         108,802 um2         103,315 um2
Utilization over the L           50.7%               53.4% placed, 54.0% routed
Setup, func SS                   +92.8 ps            +78.9 ps
Setup, shift SS                  +131.9 ps           +382.5 ps
Hold, FF (both modes)            +2.5 ps             +7.7 ps
IR drop VDD, VSS                 0.81%, 0.75%        0.75%, 0.81%
Port skew, core_clk              11.6 ps             11.8 ps
Clock skew, latency at SS        21.1 ps, 246 ps     19.0 ps, 270 ps
Excepted endpoints               3,490               326
Cell area (sign-off)             5,915 um2           6,024 um2
Wire length                      454,290 um          428,720 um
Power, workload at TT            123.6 mW            123.9 mW
Router violations, DRC           0, pass             0, pass
===============================  ==================  ===========================

The run with ``--record`` from a clean checkout of commit a2836d7 rebuilt the same layout
(the final DEF has the same SHA-256 as in the working tree) and ended as follows after 53
minutes at 8 jobs. Its figures are those of the table, and runs/signoff.csv holds them::

  PASS  drc          3 of 3 items passed, 3173 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS hoiho_ctw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup in shift rose because the resets no longer start paths there. The worst hold path
is the R data input into the beat registers (axi_rdata[224], +7.7 ps at FF), which the A1
change does not touch.

6 Cell count
============

The routed L8 layout holds 40,106 standard cells without taps, ties, fill and decap (flow
count), against 38,741 in L5 and 39,193 in L4. The planned size stays corrected at about
40,000 instances, and nothing was added or cut to reach a size.
