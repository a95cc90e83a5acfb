===========================
Release builds of A0 and A1
===========================

1 Runs
======

Each release build starts from a clean checkout with its own build folder and runs
``make release``, which builds A0 to GDS, the A1 change on A0's routed database, the views
of both steppings, every own check with its bad case, both equivalence proofs, the long
exhaustion run and the packer proof, and then the sign-off command on each stepping.

=====  ========  ==================================================  =========================
Run    Commit    Stopped at                                          Cause
=====  ========  ==================================================  =========================
R1     24d41d1   A1 scan shift: chain 10 cut after 25 flops          ECO moved a scan buffer
R2     ea7594e   Both sign-off runs: SIGNOFF ERROR                   --release with --record
=====  ========  ==================================================  =========================

2 R1: the A1 scan chain
=======================

The own checks of A0 passed, and the scan shift of the A1 routed netlist stopped::

  FAIL  chain 10 is cut after 25 flops
  FAIL  chain 10 holds 25 flops in the netlist, 516 in the stitch report

The 25th flop of chain 10 is last_hop. Its scan output left through a buffer and a clock
inverter that also drove the walk, and the ECO had moved both onto the gated net. The
proofs run with scan_en at 0, so they did not see it. The ECO now leaves the scan path on
last_hop's own output (commit ea7594e, A1 metal-only change, first layout, section 5).

3 R2: the sign-off flags
========================

Every own check of R2 passed, with each bad case rejected, both proofs ended EQUIVALENT,
and the A0 layout came out with the same final DEF as L8::

  floorplan check: 0 faults
  SCAN SHIFT PASS: 16 chains            (A0, then A1)
  XCHECK PASS: 22 control outputs known over 2608 core_clk cycles after reset
  ECO SPARES PASS
  XOR PASS: 15 layer purposes below M1 identical
  Verdict: EQUIVALENT                   (A0 final netlist, then A1)
  LIBERTY CHECK PASS                    (A0 and A1, at SS, TT and FF)
  exhaustion run passed
  PROOF PASS pack_issue_end.mutation: every packer output equal, 2-step induction from zeros

Both sign-off runs then refused their flags::

  signoff run signoff/hoiho_ctw.toml --release --record
  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release compares its figures with the record, so the record is written first by a run of
its own. ``make signoff SIGNOFF_FLAGS=--record`` and ``make release`` are now separate
runs. The sign-off runs that followed on the R2 build are in section 4.

4 Sign-off runs on the R2 build
===============================

On the R2 build, A1 was recorded first by a whole run with ``--record`` (38 minutes at 12
jobs, SIGNOFF PASS, 29 checks), because the A1 configuration had no recorded figures. A0's
figures were recorded on the same layout from a clean checkout of commit a2836d7 (Closure
on the 4:3 outline, section 5). The release runs followed, one at a time, at 12 jobs.

::

  signoff run signoff/hoiho_ctw.toml -j 12 --release
  SIGNOFF PASS hoiho_ctw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  (36.6 minutes)

  signoff run signoff/hoiho_ctw_a1.toml -j 12 --release
  SIGNOFF PASS hoiho_ctw_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  (37.6 minutes)

Both steppings pass with the release bars, their figures within the record, and nothing
open. The build of R2 is release 1.0 of A0 (layout L8) and A1 (layout E2), from commit
ea7594e. The commits after it change only documents, the record file and make targets
that the release does not run.
