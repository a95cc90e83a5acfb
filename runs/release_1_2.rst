=============================================
Release 1.2: A0, A1, B0 and the C0 rectangle
=============================================

1 Runs
======

Release 1.2 adds C0, B0's RTL at 1.067 GHz on a rectangle at 65% utilization, to A0, A1
and B0, which stay as released. The runs that decided it are listed in the following
table, in their order.

=====  ==========================  ==============================================  ==================
Run    Commit and build            What ran                                        Outcome
=====  ==========================  ==============================================  ==================
R5     afc99ec, session build      A0 and A1 from placement to final DEF after     both DEFs equal to
                                   the spare script's change for C0                release 1.0's
R6     afc99ec, session build      B0 from placement to final DEF                  equal to BL2's
CS1    afc99ec, session build      whole sign-off of C0 (CL2)                      28 passed, record
                                                                                   missing
CS2    6444f11, session build      whole sign-off of C0 (CL2) with ``--record``    SIGNOFF PASS, 28
C3     96f083a, clean clone        ``.ci/run`` with an empty HOME                  13 passed, 0 failed
CM1    3d45e9f, session build      C0's bench, gate simulation, coverage and       4 passed, mutant
                                   mutants with its extra bench                    29 survives
R7     3d45e9f, clean clone        ``make -j4 release SIGNOFF_FLAGS="-j 12"``      four SIGNOFF PASS
C4     f2eadca, clean clone        ``.ci/run`` with an empty HOME                  13 passed, 0 failed
=====  ==========================  ==============================================  ==================

2 A0, A1 and B0 rebuilt
=======================

The spare script gained a column of clusters in every pin channel, behind C0's setting
``spare_channels all``, and the paths report gained the flow's function mode. Neither may
move the released layouts. A0 and A1 were rebuilt from placement (R5) and B0 from placement
(R6), each to its released final DEF::

  build/final/hoiho_ctw.def: OK
  build/a1/final/hoiho_ctw.def: OK
  build/b0/final/hoiho_ctw.def: OK

B0's full hash now stands in ``runs/release_1_1_defs.sha256`` and C0's, that of CL2, in
``runs/release_1_2_defs.sha256``. ``make signoff`` checks all four (``release-defs``,
``release-defs-b0``, ``release-defs-c0``), and holds A1's and B0's DEFs to A0's hash as bad
cases, which fail.

3 CI rehearsal
==============

A clean clone of 96f083a, with its own build folder and an empty HOME, ran ``.ci/run`` on
an otherwise idle machine (C3). C0 adds its lock and design checks, its flow through
placement with the rectangle's checks and their bad cases, and its early run on the
synthesized netlist::

  PASS  function          380s
  PASS  a1-function        64s
  PASS  b0-function        61s
  PASS  flow               57s
  PASS  equivalence        17s
  PASS  spares             10s
  PASS  vt-share            3s
  PASS  four-state          3s
  PASS  early             259s
  PASS  b0-early          156s
  PASS  c0-function        16s
  PASS  c0-flow            66s
  PASS  c0-early          130s

  13 passed, 0 failed    (20.4 minutes)

The same run on a clean clone of f2eadca (C4), whose code differs from 96f083a in the
content stamps' temporary files, C0's extra bench and the C0 release DEF check, passed
every step in 15.1 minutes on an idle machine.

4 Release build
===============

A clean clone of commit 3d45e9f, with its own build folder and the lock folder beside it,
ran ``make -j4 release SIGNOFF_FLAGS="-j 12"`` (run R7). With four jobs the four steppings
built and ran their own checks side by side, and the sign-off runs took the lock in the
build folder one at a time, in the order C0, B0, A0, A1. The four final DEFs came out as
released::

  bbeeb972cfba35e8...  build/final/hoiho_ctw.def      (A0, equal to release 1.0)
  200a547287bb7234...  build/a1/final/hoiho_ctw.def   (A1, equal to release 1.0)
  c5db5a7b75860f0f...  build/b0/final/hoiho_ctw.def   (B0, equal to release 1.1)
  20b1172e2d5555ed...  build/c0/final/hoiho_ctw.def   (C0, equal to CL2)

Every own check and proof passed, and each bad case was rejected. The following table
gives them.

==================================  ==================================================
Check                               Result
==================================  ==================================================
Release DEFs (A0, A1, B0, C0)       all OK, A1's and B0's DEFs against A0's hash
                                    rejected
Floorplan, A0                       0 faults
Floorplan, B0 against A0's DEF      0 faults, the moved pin rejected
Floorplan, C0 placed and final      0 faults (66.03% and 66.73%), the four bad C0
                                    floorplans rejected
Spares, Vt share                    A0 2.16% and 5.40%, B0 2.11% and 9.52%, C0 2.17%
                                    and 1.79%, bad cases and the empty channel rejected
Scan shift                          16 chains on the routed netlists of A0, A1, B0 and
                                    C0, the cut chain rejected
Four-state run                      22 control outputs known, on A0's, B0's and C0's RTL
ECO spares, XOR up to V0            pass, 15 layer purposes identical, bad cases rejected
Equivalence of routed netlists      EQUIVALENT for A0, A1, B0 and C0
Liberty views                       LIBERTY CHECK PASS for A0, A1, B0 and C0 at SS, TT,
                                    FF, the bad views rejected
Exhaustion run                      passed on A0 and C0 at 937 ps and B0 at 833 ps
Packer proof                        PROOF PASS, the bad mutation rejected
==================================  ==================================================

The sign-off runs with the release bars, each with its record compared (record 18 of 18
items on each), ended as follows::

  SIGNOFF PASS hoiho_ctw_c0: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
  faults
  SIGNOFF PASS hoiho_ctw_b0: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
  faults
  SIGNOFF PASS hoiho_ctw: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
  faults
  SIGNOFF PASS hoiho_ctw_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lock folder stood beside the clone this time, so the lock check passed in all four
runs. The whole release build took 126 minutes.

Release 1.2 is the build of commit 3d45e9f: A0 (layout L8) and A1 (layout E2) as in release
1.0, B0 (layout BL2) as in release 1.1, and C0 (layout CL2). The commits after it change
only documents and records.
