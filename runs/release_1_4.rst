====================================================
Release 1.4: A0 to D0 and the D1 metal-only stepping
====================================================

1 Runs
======

Release 1.4 adds D1, the metal-only change of D0's layout DL8 whose status counts restart
at each report, to A0, A1, B0, C0 and D0, which stay as released. The runs that decided it
are listed in the following table, in their order.

=====  ==========================  ==============================================  ==================
Run    Commit and build            What ran                                        Outcome
=====  ==========================  ==============================================  ==================
D1E1   session build               the D1 change and make d1-paths                 -7.1 ps
D1E2   session build               the same, reset taken into the events           -2.4 ps
D1E3   session build               the same, read error through its own inverter   met
D1E4   5e24dab, session build      the same with the change's reports              met, DEF repeated
MX1    b53a1b5, session build      D0's mutants with the release bench             30/30, 20/20
D1S1   f7a1977, session build      whole sign-off of D1 (D1E4) with ``--record``   SIGNOFF PASS, 29
R9     833b0d9, clean clone        ``make -j4 release SIGNOFF_FLAGS="-j 12"``      six SIGNOFF PASS
C6     833b0d9, clean clone        ``.ci/run`` without a HOME                      20 passed, 0 failed
=====  ==========================  ==============================================  ==================

The ECO spare check now follows a clock gate's enable to the registers that the gate
clocks, the XOR check's header names the base and changed layouts, D0's configuration
gained the release bench, and the sign-off target builds D1 after D0. None of these may
move the released layouts, and R9 rebuilt each of them to its released final DEF.

2 CI rehearsal
==============

A clean clone of 833b0d9 with its own build folder and no HOME ran ``.ci/run`` (C6) while
the release build R9 ran beside it, so the machine was not idle. D1 adds its lock, design
and bench checks with the D1 bench's runs on D0's RTL, which must fail, the lockstep bench
against D0 with its two bad copies, and the release bench on D0 and D1 with mutant 98::

  PASS  function          318s
  PASS  a1-function        52s
  PASS  b0-function        49s
  PASS  flow               52s
  PASS  equivalence        15s
  PASS  spares             11s
  PASS  vt-share            5s
  PASS  four-state          5s
  PASS  early             181s
  PASS  b0-early          122s
  PASS  c0-function        20s
  PASS  c0-flow            98s
  PASS  c0-early          135s
  PASS  d0-function        66s
  PASS  d0-flow           107s
  PASS  d0-lockstep       114s
  PASS  d0-early          130s
  PASS  d1-function        89s
  PASS  d1-lockstep        76s
  PASS  release-wrap       30s

  20 passed, 0 failed    (28.0 minutes)

The run was not repeated on an idle machine, where it would take less.

3 Release build
===============

A clean clone of commit 833b0d9, with its own build folder and the lock folder beside it,
ran ``make -j4 release SIGNOFF_FLAGS="-j 12"`` without a HOME (run R9). With four jobs the
six steppings built and ran their own checks side by side, D1 once D0's layout was built,
and the sign-off runs took the lock in the build folder one at a time, in the order C0,
B0, D0, D1, A0, A1. The six final DEFs came out as the release DEF lists hold them::

  bbeeb972cfba35e8...  build/final/hoiho_ctw.def      (A0, equal to release 1.0)
  200a547287bb7234...  build/a1/final/hoiho_ctw.def   (A1, equal to release 1.0)
  c5db5a7b75860f0f...  build/b0/final/hoiho_ctw.def   (B0, equal to release 1.1)
  20b1172e2d5555ed...  build/c0/final/hoiho_ctw.def   (C0, equal to release 1.2)
  eefa895d83e0c533...  build/d0/final/hoiho_ctw.def   (D0, equal to release 1.3)
  5af77fb3416b1142...  build/d1/final/hoiho_ctw.def   (D1, equal to D1E4)

Every own check and proof passed, and each bad case was rejected. The following table
gives them.

==================================  ==================================================
Check                               Result
==================================  ==================================================
Release DEFs (A0 to D1)             all OK, A1's and B0's DEFs against A0's hash
                                    rejected
Floorplans                          0 faults on A0, B0, C0 and D0, the moved pins and
                                    the four bad C0 floorplans rejected
Spares, Vt share                    as in release 1.3 on A0 to D0, bad cases rejected
Free spares after D1's change       1,003 of 1,016, the used spare counted as free
                                    rejected
Scan shift                          16 chains on the routed netlists of A0, A1, B0, C0,
                                    D0 and D1, the cut chain and D1's moved scan cell
                                    rejected
Four-state run                      22 control outputs known, on A0's, B0's, C0's, D0's
                                    and D1's RTL
Lockstep, D0 against C0             13 runs without a mismatch, both bad copies
                                    rejected
Lockstep, D1 against D0             10 runs without a mismatch, both bad copies
                                    rejected
ECO spares, XOR up to V0            pass for A1 and D1, bad cases rejected, the gate-only
                                    group assigned
Equivalence of routed netlists      EQUIVALENT for A0, A1, B0, C0, D0 and D1
Liberty views                       LIBERTY CHECK PASS for A0 to D1 at SS, TT, FF, the
                                    bad views rejected
Exhaustion run                      passed on A0, C0, D0 and D1 at 937 ps and B0 at
                                    833 ps
Packer proof                        PROOF PASS, the bad mutation rejected
==================================  ==================================================

The sign-off runs with the release bars, each with its record compared and the lock
checked, ended as follows::

  SIGNOFF PASS hoiho_ctw_c0: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
  faults
  SIGNOFF PASS hoiho_ctw_b0: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
  faults
  SIGNOFF PASS hoiho_ctw_d0: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
  faults
  SIGNOFF PASS hoiho_ctw_d1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS hoiho_ctw: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
  faults
  SIGNOFF PASS hoiho_ctw_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults

With the release bars, D0's and D1's mutant checks count the locked testbench alone, 93.3%
of the draw and 90% of the control mutants (mutant 98 is caught only by the release
bench), and their coverage 98.2% of lines and 95.2% (D0) and 95.4% (D1) of branches with
the 38 exclusions of the gated blocks. D1 drew 69.5 mW on the workload, as recorded, with
setup +5.9 ps and hold +13.6 ps. The whole release build took 184 minutes.

Release 1.4 is the build of commit 833b0d9: A0 (layout L8) and A1 (layout E2) as in release
1.0, B0 (layout BL2) as in release 1.1, C0 (layout CL2) as in release 1.2, D0 (layout DL8)
as in release 1.3, and D1 (change D1E4 of DL8). The commits after it change only
documents and records.
