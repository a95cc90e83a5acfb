=====================================
A1 metal-only change, first layout
=====================================

1 Run
=====

The A1 change (``make eco``, flow/eco.tcl) ran on the routed A0 database of
run L4 (757 spares), at 4 threads. It used 25 spares, routed 57 nets again
and left no router violation. The own checks, both proofs and a sign-off run
of the groups frozen, equiv, rtl and timing followed on the same databases.

2 Cause and fix
===============

The first ECO compared hop count and segment count combinationally and gated
last_hop's loads with the result. The hop registers stand about 130 um from
the enable gating in channel 0, and every spare is an x1 RVT cell, so each
stage with its wire took 70 to 150 ps at SS and the bank enables lost their
margin. Three mappings of the compare were tried.

::

  enables  setup -96.9 ps  u_hop.hop_count[0] -> spare_c55_nand2_4 ... spare_c67_aoi22_2 -> u_link_bank7/ce_in
  enables  setup -68.2 ps  five XOR gates on the register outputs, gate next to last_hop
  enables  setup   +6.0 ps  compare on three bits and segment_count[3]

The RTL patch now sets hop_limit one hop ahead, as last_hop is, from the head
cache's count at the start of a walk and from hop count and segment count on
each hop. A spare flop next to the hop registers holds it, and the walk sees
one AO22 more behind last_hop.

The first proof of the A1 netlist ended undecided at bit 63 of the status
word, because no name tied the three spare flops to the new RTL registers.
The ECO now lists them, and make gives that list to the checker as a hint.

3 Results
=========

Slack at SS is from the flow's own extraction (``make a1-timing``) for the
hop loop, and from the sign-off command for the design. A0's sign-off figures
are those of run L4.

=================================  ==========  ==========
Figure                             A0          A1
=================================  ==========  ==========
Hop loop, bank enables, setup      +141.8 ps   +107.0 ps
Hop loop, bank addresses, setup    +249.2 ps   +221.5 ps
Hop loop, enables, hold at SS      +171.8 ps   +171.8 ps
Sign-off setup, func SS            +23.0 ps    +23.8 ps
Sign-off hold, worst (FF)          +3.6 ps     +3.6 ps
Spares used (hop limit, flag)      0           17, 8
Cells added, removed, moved        0           0
=================================  ==========  ==========

::

  PASS  frozen       5 of 5 items passed, 428 s
  PASS  slack        36 of 36 items passed, 1008 s
  SIGNOFF PARTIAL hoiho_ctw_a1 (not signed off): 11 passed

Equivalence of the A1 routed netlist with the patched RTL and of the A0
routed netlist with the frozen RTL both ended EQUIVALENT. The spare check,
the XOR of the 15 layer purposes below M1 and the scan shift through all 16
chains of the A1 netlist passed, and each check's bad case failed with its
expected messages. The bench of the A1 patches passed 16 of 16 runs on the
registered limit.

4 Not run
=========

The sign-off groups for DRC, LVS, antennas, routing, placement, power, IR
drop, crossings, structure, gate-level simulation, mutants and coverage were
not run on A1, and neither were its hand-off views.

5 The change on the L8 layout
=============================

The A0 layout moved to the 4:3 outline (run L8), and the ECO ran again on its
routed database (run E2). It stopped twice on netlist shapes that L4 did not
have, and each stop was fixed in flow/eco.tcl.

::

  Error: eco.tcl, 284 _52876_ serves both the walk and last_hop's own hold logic
  FAIL  chain 10 is cut after 25 flops

First, last_hop's true sign came from one inverter that fed both its own hold
mux and the walk. The search now looks through such an inverter and gates the
walk loads behind it with the true sign. Second, the A1 scan shift of the
release build found chain 10 cut at last_hop: the chain left the register
through a buffer and a clock inverter (CKINVDCx20, placed by repair) that
also drove the walk, and the ECO had moved them to the gated net. The search
now also looks through buffers and clock inverters, moves only the loads that
act on the walk, and stops when one gate serves both the scan chain and the
walk. The first fix alone had passed the proof, since equivalence is judged
with scan_en at 0, so the scan shift of the A1 netlist is part of make
signoff.

The following table gives the figures of the L8 change from the flow's own
extraction at SS (``make a1-timing``) and the own checks.

=================================  ==========  ==========
Figure                             A0 (L8)     A1 (E2)
=================================  ==========  ==========
Hop loop, bank enables, setup      +139.9 ps   +114.9 ps
Hop loop, bank addresses, setup    +206.9 ps   +174.8 ps
Worst path of the design, setup    +79.5 ps    +77.2 ps
Hop loop, enables, hold at SS      +166.6 ps   +166.8 ps
Spares used (hop limit, flag)      0           16, 8
Nets routed again                  0           57
Router violations                  0           0
=================================  ==========  ==========

The bank enables keep 114.9 ps after the change, and the worst A1 path on the
hop loop ends at result_status[1], whose CHAIN_END input gained one AO22. Both
proofs ended EQUIVALENT, the spare check counted 16 and 8 spares with no cell
added, removed or changed in type, the XOR of the 15 layer purposes below M1
found no difference, and the scan shift of the A1 netlist passed on all 16
chains.

The whole sign-off run of A1 with ``--record``, on the clean release build of commit
ea7594e (release record, run R2), took 38 minutes at 12 jobs and passed every check,
the frozen check and the four cell goals included::

  PASS  frozen       placement, base_layers, pins, pin_order, outline: 0 changes
  PASS  goals        cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (at most 0)
  PASS  equiv        8281 of 8281 registers' next states proved equal to the synthesised netlist
  PASS  bench        12 runs, BENCH PASS; gatesim on the synthesized and final netlists
  SIGNOFF PASS hoiho_ctw_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

===============================  ============  ============
Figure (sign-off)                A0 (L8)       A1 (E2)
===============================  ============  ============
Setup, func SS                   +78.9 ps      +79.5 ps
Hold, FF                         +7.7 ps       +7.7 ps
IR drop VDD, VSS                 0.75%, 0.81%  0.75%, 0.81%
Wire length                      428,725 um    429,868 um
Power, workload at TT            123.9 mW      123.9 mW
Mutants caught, all and control  29/30, 19/20  29/30, 19/20
===============================  ============  ============
