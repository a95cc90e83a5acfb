=========================================================
Release 1.3: A0, A1, B0, C0 and the D0 low-power stepping
=========================================================

1 Runs
======

Release 1.3 adds D0, C0 with gated SRAM and register clocks, to A0, A1, B0 and C0, which
stay as released. The runs that decided it are listed in the following table, in their
order.

=====  ==========================  ==============================================  ==================
Run    Commit and build            What ran                                        Outcome
=====  ==========================  ==============================================  ==================
DP1    df109a5, session build      D0's power check alone on DL1                   76.1 mW
DS1    7eacd7f, session build      whole sign-off of D0 (DL6) with ``--record``    25 passed, 3 failed
CM2    bench of 7345ac8, session   C0's bench and mutants with the one-run         mutant 29 caught
       build                       exhaustion bench
DS2    6082fc3, session build      whole sign-off of D0 (DL8) with ``--record``    SIGNOFF PASS, 28
R8     da455b9, clean clone        ``make -j4 release SIGNOFF_FLAGS="-j 12"``      five SIGNOFF PASS
C5     0b814e7, clean clone        ``.ci/run`` without a HOME                      17 passed, 0 failed
=====  ==========================  ==============================================  ==================

The clock-tree script gained D0's SRAM clock step and its slew repair a margin setting,
the settings files now stack and the path report gained a class for the clock gate
enables. None of these may move the released layouts, and R8 rebuilt each of them to its
released final DEF.

2 CI rehearsal
==============

A clean clone of 0b814e7, which differs from the release commit da455b9 in documents
only, with its own build folder and no HOME, ran ``.ci/run`` (C5) while the release build
R8 ran beside it, so the machine was not idle. D0 adds its lock, design and bench checks,
its flow through placement with the floorplan held to C0's placed DEF, the lockstep bench
with its two bad copies, and its early run on the synthesized netlist::

  PASS  function          308s
  PASS  a1-function        45s
  PASS  b0-function        50s
  PASS  flow               74s
  PASS  equivalence        17s
  PASS  spares             11s
  PASS  vt-share            3s
  PASS  four-state          4s
  PASS  early             196s
  PASS  b0-early          100s
  PASS  c0-function        11s
  PASS  c0-flow            87s
  PASS  c0-early          116s
  PASS  d0-function        63s
  PASS  d0-flow            95s
  PASS  d0-lockstep       100s
  PASS  d0-early          122s

  17 passed, 0 failed    (23.4 minutes)

3 Release build
===============

A clean clone of commit da455b9, with its own build folder and the lock folder beside it,
ran ``make -j4 release SIGNOFF_FLAGS="-j 12"`` without a HOME (run R8). With four jobs the
five steppings built and ran their own checks side by side, and the sign-off runs took the
lock in the build folder one at a time, in the order C0, B0, D0, A0, A1. The five final
DEFs came out as the release DEF lists hold them::

  bbeeb972cfba35e8...  build/final/hoiho_ctw.def      (A0, equal to release 1.0)
  200a547287bb7234...  build/a1/final/hoiho_ctw.def   (A1, equal to release 1.0)
  c5db5a7b75860f0f...  build/b0/final/hoiho_ctw.def   (B0, equal to release 1.1)
  20b1172e2d5555ed...  build/c0/final/hoiho_ctw.def   (C0, equal to release 1.2)
  eefa895d83e0c533...  build/d0/final/hoiho_ctw.def   (D0, equal to DL8)

Every own check and proof passed, and each bad case was rejected. The following table
gives them.

==================================  ==================================================
Check                               Result
==================================  ==================================================
Release DEFs (A0, A1, B0, C0, D0)   all OK, A1's and B0's DEFs against A0's hash
                                    rejected
Floorplan, A0                       0 faults
Floorplan, B0 against A0's DEF      0 faults, the moved pin rejected
Floorplan, C0 placed and final      0 faults, the four bad C0 floorplans rejected
Floorplan, D0 against C0's DEF      0 faults, the moved pin rejected
Spares, Vt share                    A0 2.16% and 5.40%, B0 2.11% and 9.52%, C0 2.17%
                                    and 1.79%, D0 2.04% and 1.70%, bad cases and the
                                    empty channel rejected
Scan shift                          16 chains on the routed netlists of A0, A1, B0, C0
                                    and D0, the cut chain rejected
Four-state run                      22 control outputs known, on A0's, B0's, C0's and
                                    D0's RTL
Lockstep, D0 against C0             13 runs without a mismatch, both bad copies
                                    rejected
ECO spares, XOR up to V0            pass, bad cases rejected
Equivalence of routed netlists      EQUIVALENT for A0, A1, B0, C0 and D0
Liberty views                       LIBERTY CHECK PASS for A0, A1, B0, C0 and D0 at
                                    SS, TT, FF, the bad views rejected
Exhaustion run                      passed on A0, C0 and D0 at 937 ps and B0 at 833 ps
Packer proof                        PROOF PASS, the bad mutation rejected
==================================  ==================================================

The sign-off runs with the release bars, each with its record compared (record 18 of 18
items on each) and the lock checked, ended as follows::

  SIGNOFF PASS hoiho_ctw_c0: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
  faults
  SIGNOFF PASS hoiho_ctw_b0: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
  faults
  SIGNOFF PASS hoiho_ctw_d0: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
  faults
  SIGNOFF PASS hoiho_ctw: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
  faults
  SIGNOFF PASS hoiho_ctw_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults

With the release bars, D0's mutant check counts the locked testbench alone, 93.3% of the
draw and 90% of the control mutants, and its coverage 98.2% of lines and 95.2% of branches
with the 38 exclusions of the gated blocks. D0 drew 69.5 mW on the workload, as recorded.
The whole release build took 149 minutes (8,941 s).

Release 1.3 is the build of commit da455b9: A0 (layout L8) and A1 (layout E2) as in release
1.0, B0 (layout BL2) as in release 1.1, C0 (layout CL2) as in release 1.2, and D0 (layout
DL8). The commits after it change only documents and records.
