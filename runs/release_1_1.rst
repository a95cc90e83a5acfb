==========================================
Release 1.1: A0, A1 and the B0 speed grade
==========================================

1 Runs
======

Release 1.1 adds B0, the 1.2 GHz stepping, to A0 and A1, which stay as released in 1.0.
The runs that decided it are listed in the following table, in their order.

=====  ==========================  ==============================================  ==================
Run    Commit and build            What ran                                        Outcome
=====  ==========================  ==============================================  ==================
R3     513754c, session build      A0 and A1 from synthesis to final DEF after     both DEFs equal to
                                   the constraint split                            release 1.0's
S1     c10a2cd, session build      whole sign-off of B0 with ``--record``          SIGNOFF PASS, 28
S2     979b00b, session build      whole sign-off of A1 (E2) with ``--record``,    SIGNOFF PASS, 29
                                   clock_tree now kept
C1     62dce83, clean clone        ``.ci/run`` with an empty HOME                  10 passed, 0 failed
R4     72e430d, clean clone        ``make release SIGNOFF_FLAGS=-j 12``            three SIGNOFF PASS
C2     ced605d, clean clone        ``.ci/run`` with an empty HOME                  10 passed, 0 failed
=====  ==========================  ==============================================  ==================

2 A0 and A1 rebuilt
===================

The A0 constraints were split into a file per speed grade and shared mode files, and the
layout settings gained a hook for a grade's own file. A0 and A1 were then rebuilt from
synthesis (run R3), and again in the release build (run R4), each time to the final DEFs
of release 1.0, whose full hashes ``runs/release_1_0_defs.sha256`` holds::

  bbeeb972cfba35e8bdc5438ce10d0dc454295693b7f888e7d896075c7ff27ae6  build/final/hoiho_ctw.def
  200a547287bb7234880771213c0f9d608572b9931d0dc024ca354b888ee67f26  build/a1/final/hoiho_ctw.def

``make signoff`` now checks them (``release-defs``), and holds A1's DEF to A0's hash as its
bad case, which fails::

  build/final/hoiho_ctw.def: OK
  build/a1/final/hoiho_ctw.def: OK
  wrong DEF rejected as expected

3 Records
=========

B0 was recorded by the whole run of its signed-off layout BL2 (S1, B0 closure at 833 ps,
section 4). A1's configuration now keeps A0's clock tree as well (finding G2), so A1 was
run again whole with ``--record`` on layout E2 (S2, 8 jobs). Its frozen check passed with
the new item, and its figures came out equal to release 1.0's record, so
``runs/signoff.csv`` did not change for A1::

  PASS  frozen       6 of 6 items passed
        clock_tree: 0 changes
  SIGNOFF PASS hoiho_ctw_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults,
  record

The frozen check counts 62 nets whose wiring changed (nets_rerouted), where the ECO
script's own report counts the 57 nets that it rerouted. Both figures stand in the README
with their sources.

A first start of S2 stopped in its design check because the session's build held A1's
routed layout but not its patched sources (``make a1-synth`` had not run). It was run
again after ``make a1-synth``.

4 CI rehearsal
==============

A clean clone of 62dce83, with its own build folder and an empty HOME, ran ``.ci/run``
while S2 ran beside it. B0's steps add 221 s to the run::

  PASS  function          369s
  PASS  a1-function        58s
  PASS  b0-function        66s
  PASS  flow               61s
  PASS  equivalence        16s
  PASS  spares              9s
  PASS  vt-share            3s
  PASS  four-state          2s
  PASS  early             257s
  PASS  b0-early          155s

  10 passed, 0 failed    (16.6 minutes)

The same run on a clean clone of the release record's commit ced605d (C2), on an idle
machine, passed every step in 15.0 minutes.

5 Release build
===============

A clean clone of commit 72e430d, with its own build folder, ran ``make release
SIGNOFF_FLAGS=-j 12`` (run R4). It built A0 and A1 to their final DEFs and views, ran every
own check and proof of A0 and A1, the sign-off command on each with the release bars, then
built B0 in build/b0, ran B0's own checks and the sign-off command on B0 with the release
bars. The three final DEFs came out as before::

  bbeeb972cfba35e8...  build/final/hoiho_ctw.def      (A0, equal to release 1.0)
  200a547287bb7234...  build/a1/final/hoiho_ctw.def   (A1, equal to release 1.0)
  c5db5a7b75860f0f...  build/b0/final/hoiho_ctw.def   (B0, equal to BL2)

Every own check and proof passed, and each bad case was rejected. The following table
gives them.

==================================  ==================================================
Check                               Result
==================================  ==================================================
Release 1.0 DEFs (A0, A1)           both OK, A1's DEF against A0's hash rejected
Floorplan, A0                       0 faults
Floorplan, B0 against A0's DEF      0 faults, the moved pin rejected
Spares, Vt share                    A0 2.16% and 5.40%, B0 2.11% and 9.52%, bad cases
                                    rejected
Scan shift                          16 chains on the routed netlists of A0, A1 and B0,
                                    the cut chain rejected
Four-state run                      22 control outputs known, on A0's and B0's RTL
ECO spares, XOR up to V0            pass, 15 layer purposes identical, bad cases rejected
Equivalence of routed netlists      EQUIVALENT for A0, A1 and B0
Liberty views                       LIBERTY CHECK PASS for A0, A1 and B0 at SS, TT, FF,
                                    the bad views rejected
Exhaustion run                      passed on A0 at 937 ps and B0 at 833 ps
Packer proof                        PROOF PASS, the bad mutation rejected
==================================  ==================================================

The sign-off runs with the release bars, each with its record compared (record 18 of 18
items on each), ended as follows. The whole release build took 148 minutes::

  SIGNOFF PASS hoiho_ctw: 28 passed; not applicable: lock, frozen, antenna, rebuilt,
  levels, faults
  SIGNOFF PASS hoiho_ctw_a1: 29 passed; not applicable: lock, antenna, rebuilt, levels,
  faults
  SIGNOFF PASS hoiho_ctw_b0: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
  faults

The lock check is not applicable in a clone that has no lock folder beside it, which was
so for A0 and A1. A link to it was added beside the clone before B0's run, and
``signoff lock`` in the clone gave LOCK PASS. The packer proof is A0's and serves B0
unchanged, because neither the A1 nor the B0 patch touches the packer.

Release 1.1 is the build of commit 72e430d: A0 (layout L8) and A1 (layout E2) as in
release 1.0, and B0 (layout BL2). The commits after it change only documents and records.
