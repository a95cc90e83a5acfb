===========================
B0 closure at 833 ps
===========================

1 Runs
======

B0 was taken from A1's RTL at 1.2 GHz to a signed-off layout in four layout runs, each on
A0's floorplan, grid, spares and pin plan, at 8 threads, from synthesis on. The table gives
the flow's own timing after detailed routing (both corners in one session, extracted
parasitics) and ``make b0-paths`` (one corner a session, as sign-off reads the layout).

=====================================  ==========  ==========  ==========  ==========
Figure                                 BP1         BL1         BL2         BS2
=====================================  ==========  ==========  ==========  ==========
RTL                                    A1          A1 + R      500c2b5     500c2b5
                                                   edge
Placement seed                         1           1           1           2
Setup at placement (flow, ideal)       +42.5 ps    n/a         +22.8 ps    n/a
Setup at global route (flow)           n/a         +0.4 ps     +32.2 ps    n/a
Setup routed (flow)                    n/a         -3.7 ps     +43.4 ps    +48.2 ps
Hold routed (flow)                     n/a         +11.3 ps    +10.1 ps    +12.0 ps
Hop loop enables, SS                   +64.3 ps    +61.7 ps    +106.5 ps   +106.9 ps
AXI4 inputs, SS                        n/a         -3.0 ps     +43.4 ps    +49.0 ps
AXI4 R inputs, SS                      n/a         +48.3 ps    +56.0 ps    +74.2 ps
AXI4 R inputs, FF (hold)               n/a         +21.2 ps    +14.9 ps    +12.0 ps
Router violations                      n/a         0           0           0
Routed cells                           35,141      40,807      41,395      41,016
=====================================  ==========  ==========  ==========  ==========

BP1 is placement only, with A1's RTL and B0's constraints. Its hop loop figure is the
placement timer's. BL1's R input figures are its worst R data bit at SS (axi_rdata[5], by
hand from the routed database) and the worst AXI4 input at FF, since the R class was not
yet reported on its own. BL2 is the layout that was signed off (section 4). BS2 is BL2's
RTL and flow with placement seed 2 (``make b0-seed-paths``), which gives another placement
and clock tree.

2 BL1: the AW enable tree
=========================

BL1 took A1's RTL with every R bit in an edge register (section 12.10 of the
specification). It routed with 0 violations, and missed setup on the AW port registers::

  axi_awready (in)                    793.90
  input7083/Y (BUFx3_ASAP7_75t_SL)    811.24
  _32137_/Y (OR2x6_ASAP7_75t_SL)      838.27
  hold10244/Y (BUFx2_ASAP7_75t_R)     874.47
  hold15328/Y (BUFx2_ASAP7_75t_R)     905.16
  _32139_/Y (AO21x1_ASAP7_75t_SL)     928.35
  ...
  u_axi_write.axi_awaddr[16]/D       1015.39   slack -3.67 ps

axi_awready loaded the enables of the 41 AW address, length and ID registers, so hold repair for its 0 ps
minimum input delay put two buffers (66 ps) on the shared part of the tree, ahead of every
setup path. This is the R beat registers' fault of release 1.0 (finding G1) on the AW
channel. The AW port register now loads only when it is empty (section 12.9 of the
specification), so axi_awready reaches the valid flop alone. An address then takes two
cycles at least, against a burst's 32 beats. The W channel keeps its skid registers,
because a W beat a cycle is needed, and is now the worst AXI4 input class.

3 R inputs on two clock trees
=============================

In A0 the R inputs ended at the beat registers' enable mux, where the R valid tree and the
hold buffers of R data shared each D pin, and the class moved by 70 ps between two clock
trees (L4 and L5, Closure on the 4:3 outline, section 4). In B0 each R bit ends at its own
edge register. The worst R input moved by 18.2 ps at SS (+56.0 to +74.2 ps) and 2.9 ps at
FF (+14.9 to +12.0 ps) between BL2 and BS2, which differ only in the placement seed and so
in the clock tree, and BL1 and BL2 lie within the same spread. The R path is no longer the
worst AXI4 input on any of the three. This covers findings G1 and B4.

4 Sign-off of BL2
=================

The whole sign-off run of BL2 with ``--record`` (8 jobs, 46.6 minutes) passed::

  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        4 of 4 items passed
  SIGNOFF PASS hoiho_ctw_b0: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
  faults, record

The main items are given in the following table.

=====================================  ==============================================
Item                                   Sign-off
=====================================  ==============================================
Setup, func, SS                        +39.6 ps, axi_wready to u_axi_write.w_skid_data[252]
Setup, shift, SS                       +363.5 ps
Hold, FF                               +7.1 ps (both modes)
Output setup, SS                       +90.9 ps, axi_wdata[79]
Port skew, core_clk, SS                10.7 ps (at most 41.7 ps)
Clock latency and skew, core_clk, SS   256 ps, 24.6 ps
Clock slew, TT                         33.1 ps (at most 60 ps)
Static IR drop                         VDD 0.90%, VSS 0.86% (at most 2.5%)
Router violations, DRC                 0, pass
Cells, cell area                       41,772 placed, 6,257.7 um2
Power, workload at TT                  139.3 mW, 123.4 mW of it in the SRAMs
Mutants                                28 of 30, 19 of 20 control
Bench                                  tile_cycles 1,024, read_beats_pct 100,
                                       eighth_segment_cycles 12
=====================================  ==============================================

Three mutants survived the locked bench. Mutant 108 is the packer's end flag, which the
project's own proof shows changes no output (make pack-proof). Mutant 32
(u_allocator.push_slot[2] stuck at 0) leaks the third chain of the deferred-free queue. The
B0 extra bench (tests/b0_free_count_tb.sv) catches it: its deferred_free run reads 16,347
free segments where 16,359 are due. Extra benches do not count at a release, so 32 stays a
survivor there. Mutant 29 (the free-list count kept over a core reset) shows only once the
whole pool is filled, which the exhaustion run of ``make b0-bench-long`` does.

5 Against the estimates
=======================

The specification estimated each class at 833 ps from L8 (section 12.8). The following
table compares BL2 with it.

=========================================  ============  ============
Class at SS                                Estimate      BL2
=========================================  ============  ============
Hop loop, link enables, with the A1 limit  +36 to +46    +106.5
Hop loop, link address                     +108          +67.2
AXI4 inputs                                -21           +43.4
AXI4 outputs                               +8            +65.1
Compositor inputs                          +25           +121.5
Compositor outputs                         +60           +123.5
Crossings                                  +55           +129.4
Macro inputs                               +39           +67.2
Registers                                  -16           +67.2
=========================================  ============  ============

Without the 60 ps reserve bound of A0's flow the repair worked on the hop loop at the
sign-off period, and the enables came out 60 ps better than estimated. The register paths
that were expected to need retiming (packer stages, walker request) met at placement
without an RTL change. The link address class came out 41 ps worse than estimated, and is
met with +67.2 ps.

6 Own checks on BL2
===================

``make signoff-checks-b0`` ran every own check of B0 on the final layout of BL2, after a
rebuild of B0 from synthesis that gave the same final DEF (SHA-256 c5db5a7b...). Each bad
case was rejected as expected. The results are given in the following table.

==================================  ========================================================
Check                               Result
==================================  ========================================================
Floorplan, against A0's final DEF   0 faults: outline, 10 routing and 1 placement blockage,
                                    1,073 pins (layer, position, orientation), 18 macros
Moved pin (disp_req_valid, 1 site)  rejected: 1 pin positions differ
Utilization over the L              53.59% placed, 54.26% final
Scan                                16 chains of 8,654 flops, all shift with 0 mismatches on
                                    the routed netlist
Spares                              874 cells in 115 clusters, 2.11% of 41,395, worst site
                                    18.97 um from a cluster
SLVT share                          9.52% (3,940 of 41,395)
Four-state run                      22 control outputs known over 2,608 cycles after reset
Equivalence, routed netlist         EQUIVALENT with B0's RTL (make b0-equiv-final)
Liberty views at SS, TT and FF      LIBERTY CHECK PASS, largest difference 1.65 ps (check)
                                    and 0.95 ps (delay)
Exhaustion run at 833 ps            passed, 2,054 tiles installed
==================================  ========================================================
