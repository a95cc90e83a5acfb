===========================
C0 closure on the rectangle
===========================

1 Runs
======

C0 was taken from B0's RTL at 937 ps to a signed-off layout on a 331.020 x 212.220 um
rectangle in two layout runs, each from synthesis on at 8 threads, with A0's constraints,
the flow's 877 ps bound on the hop loop's stop paths and the floorplan of specification
section 13. The table gives the flow's own timing (both corners in one session, extracted
parasitics after routing) and ``make c0-paths`` (one corner a session, as sign-off reads the
layout).

=====================================  ==========  ==========  ==========
Figure                                 CP1         CL1         CL2
=====================================  ==========  ==========  ==========
Stage                                  placement   routed      routed
Tags to the head data column           0.04 um     0.04 um     abutted
Spare columns over the tags            yes         yes         no
Setup at placement (flow, ideal)       -2.3 ps     -2.3 ps     0.0 ps
Setup at global route (flow)           n/a         not kept    +47.1 ps
Setup routed (flow)                    n/a         +65.4 ps    +62.0 ps
Hold routed (flow)                     n/a         +15.4 ps    +14.6 ps
Hop enables, SS, plain mode            n/a         +148.8 ps   +130.1 ps
Hop enables, SS, 877 ps bound          n/a         not run     +70.1 ps
Worst of all classes, SS               n/a         +60.6 ps    +62.0 ps
Worst of all classes, FF (hold)        n/a         not kept    +11.8 ps
Router violations                      n/a         3           0
Cells (flow count)                     35,199      40,995      40,213
Utilization (floorplan check)          66.03%      66.83%      66.73%
=====================================  ==========  ==========  ==========

CP1 is the placement of the first layout and CL1 its routed result. CP1's placement slack
is the hop loop's enables against the flow's 877 ps bound with ideal clocks, which the
clock tree and repair recovered. CL1's utilization was read from its final DEF by the
same count as the floorplan check, before the check learned the rectangle. CL2 is the
layout that was signed off (section 4).

2 Outline from the trial placement
==================================

CP1 placed 5,928 um2 of cells (taps and ties counted, as the floorplan check counts them)
and 40,454 um2 of macros, 46,382 um2 in all, which is 66.03% of the 70,249 um2 rectangle.
At 65.0% that placement allows 71,357 um2. The width is fixed by the macro band (331.02
um), and the height was kept at 786 rows (212.22 um), so the die stays 750 um2 under the
71,000 um2 limit and the placed figure keeps one point of utilization over 65% for the
run-to-run spread of cell area (A0 and B0 placed 46,331 and 46,496 um2). Routing adds
about 500 um2 of cells, so the routed figure is the higher one.

3 CL1: the tags 0.04 um from the data column
============================================

CL1 met timing at the first route and left three router violations, all metal spacing on
M4 between the right head-cache data column and the tag column::

  Metal Spacing  u_head_data3 / u_head_tag1  (297.330, 126.240) - (297.370, 126.240) on M4
  Metal Spacing  u_head_data2 / u_head_tag1  (297.330, 128.208) - (297.370, 168.240) on M4
  Metal Spacing  u_head_data2 / u_head_tag0  (297.330, 170.208) - (297.370, 212.208) on M4

The floorplan script placed the free-ID column flush with the right edge and the tags one
8 um channel to its left, which left the tags' backs 0.04 um from the data column's. The
macros' M4 blockages then stand closer than the spacing rule allows. The tags now abut the
data column and the corner channel takes what is left (8.04 um).

The spare script's channel search found the 17 um gap between the data column and the
free-ID column, with the tags standing in it, and put two columns of clusters over the tag
column. A gap now counts as a channel only where no third macro stands in it.

4 CL2 and its sign-off
======================

CL2 routed with 0 violations and met setup and hold in the flow. The global route
(``make c0-congestion``) had no overflow after four extra iterations, one track being left
after the third. Its tightest gcells lie in the head-cache data channel at the halo
between the two stacks, at (273.6, 126.5) to (275.9, 128.8) um, 102% of what detailed
routing can fill, with no part of the die above 100%. M4 is the fullest layer at 22.4% of
its tracks, and 12.5% of all tracks are used.

Its own checks all passed (``make signoff-checks-c0``): floorplan check on the placed and
final DEF with 0 faults (66.03% and 66.73%, aspect 1.560, channels 8.00 to 12.00 um with
row pieces of 3.94 to 7.99 um, every interface within its span), the four bad floorplans
and the empty channel rejected, spares 2.17% (874 in 66 clusters, every channel holding
clusters, worst site 18.92 um), SLVT 1.79%, scan shift through all 16 chains on the routed
netlist with the cut chain rejected, the four-state run with 22 control outputs known,
equivalence of the routed netlist with B0's RTL, the views at SS, TT and FF with their
Liberty check, and the exhaustion run at 937 ps.

5 Sign-off
==========

The whole sign-off of CL2 ran twice. The first run (CS1, 6 jobs, 38 minutes) passed 28
checks and failed only the record check, because ``runs/signoff.csv`` held no C0 row yet.
The second (CS2, 12 jobs, 19 minutes) ran with ``--record`` on commit 6444f11 and wrote
C0's 16 recorded figures. Both gave the same figures. CS2 ended::

  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        4 of 4 items passed
  SIGNOFF PASS hoiho_ctw_c0: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
  faults, record

The following table gives its main figures beside A0's record (layout L8).

==================================  ======================  ======================
Figure                              A0, L8                  C0, CL2 (CS2)
==================================  ======================  ======================
Die                                 371.142 x 278.370 um    331.020 x 212.220 um
Die area                            103,315 um2             70,249 um2
Utilization (floorplan check)       54.0% over the L        66.73% over the box
Setup, func, SS                     +78.9 ps                +67.1 ps
Setup, shift, SS                    +382.5 ps               +505.8 ps
Hold, both modes, FF                +7.7 ps                 +14.2 ps
core_clk latency, skew, slew        270, 19.0, 24.9 ps      262, 38.0, 27.2 ps
Port skew, core_clk, SS             11.8 ps                 14.9 ps
IR drop VDD, VSS                    0.75%, 0.81%            0.91%, 0.90%
Power, workload at TT               123.9 mW                124.3 mW
Cell area (sign-off)                6,024 um2               6,120 um2
Router violations, DRC              0, pass                 0, pass
Mutants all, control                96.7%, 95%              96.7%, 95%
Lines, branches                     98.3%, 95.7%            98.4%, 95.8%
==================================  ======================  ======================

The worst IR drop lies on the tag SRAM u_head_tag0 at the top-right corner (VDD 6.37 mV at
(301.8, 191.4) um), not among the strip's cells, where A0's and B0's worst point was. The power splits as on A0: logic 14.2 mW (clock 4.7, sequential 8.1,
combinational 1.5), SRAM views 54.1 mW and the macro power table's 56 mW, which the
command adds to each SRAM.

Mutants 29 and 108 survive the short bench runs, as on B0. Mutant 32 is caught by B0's
extra bench, which C0's configuration runs. The exhaustion run catches 29 and the packer
proof covers 108.

6 Extra bench for mutant 29
===========================

Mutant 29 drops the core reset of the free list's count (u_allocator.list_count), so the
count keeps its value over a reset while the list itself is rewritten. An extra bench of
C0's own, tests/c0_free_list_tb.sv, draws IDs from the list, resets the core alone at the
minimum length and then stores 2,112 segments, which must be segments 0 to 2,111 in list
order. It passes on C0's RTL in about 5 s and fails on a copy of the RTL without the whole
reset branch of the list (head, state and count), from zero and from random power-up
states::

  ERROR past the cache: free segments 0, expected 14272
  ERROR segment 0 of tile b923 (live chain) reallocated to tile ba23
  BENCH FAIL

Run CM1 (``signoff run signoff/hoiho_ctw_c0.toml --only bench,mutants,coverage,gatesim``
with the bench added) passed its four checks, but mutant 29 still survived: with the
count alone kept, the bench's 2,112 segments never reach the list's end, and the mutant's
run passed::

  [352705000] past the cache: segments 0 to 2111 stored, in list order
  BENCH PASS

The count matters only when the pool runs out after 16,384 allocations, which the
exhaustion run reaches in about 24 s, against the sign-off command's limit of 40 s for all
of a bench's runs together. The bench stays in C0's configuration for the order that it
checks, and mutant 29 stays a listed survivor, caught by ``make c0-bench-long``.


7 Not checked
=============

SRAM timing and power rest on typical-only views and are estimates. No second placement
seed was run for C0. CL1's global route and FF figures were not kept, because its folder
was rebuilt for CL2.
