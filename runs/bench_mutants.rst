===========================================
Bench strength, mutants and the long run
===========================================

1 Runs
======

The sign-off command's mutant check ran on the bench of commit 2d9d2ef
(``signoff run signoff/hoiho_ctw.toml --only mutants``), then again after the
bench was extended (commit 97a7aa8). The long exhaustion run (``make
bench-long``) fills all 16,384 segments with 2,048 tiles and then replays the
protocol models' cases C2, C4 and C9.

2 Survivors and the tests that answer them
==========================================

The first draw caught 24 of 30 mutants over all modules (26 needed) and 16 of
20 in control logic. The survivors and their answers are listed below.

=====  ==========================================================  ============================================
Draw   Mutant                                                      Answer
=====  ==========================================================  ============================================
0      free-ID hold count drops IDs while idle                     +test=packing stores tiles after 60 us idle
4      AW skid register reloads every cycle                        +test=packing holds AWREADY low up to 400 cycles
24     packer range bit stuck, width codes 0 and 1 become 2        exact subblock ranges 0 to 1023 in +test=packing
97     deferred-free queue shifts its counts on the wrong cycles   two chains behind one read in +test=rewrite_read
17     one head-data address bit inverted on every access          set aside: rows are only reordered
26     tag-write bounds check always true                          proved equivalent
103    packer last-read flag                                       proved equivalent
105    stage write address loads every cycle                       proved equivalent
108    packer issue_end                                            survivor, no port effect, proof unfinished
29     free-list count not cleared by core reset                   caught by the long run only
=====  ==========================================================  ============================================

After the change the draw caught 29 of 30 and 19 of 20, with 98.7% of lines
and 96.0% of branches covered.

3 Design fault found by the long run
====================================

The first long run hung at case C2. With one segment free, a tile of eight
segments was dropped after its first burst, and the one-segment tile behind it
never sent a burst.

::

  [2651237000] status report 0000000000010802: installed 2050, free 1, lost 0
  0 of 1 bursts of tile 802 sent at 2656217 ns, watchdog at 4 ms

Freed IDs reach the free-ID cache four at a time through an assembly word. With
the ring empty, one to three freed IDs waited there for a fourth, were counted
free, and the writer neither stored nor dropped its tile. The allocator now
passes a partial word straight to its output register once the free list and
the ring are empty (commit 36bbd5e). The long run then passed every case, and
the twelve sign-off runs still pass.

=====================================  ==========  ==========
Figure                                 Before      After
=====================================  ==========  ==========
Long run                               hang (C2)   pass
Tiles installed, lost at the end       2050, 0     2054, 5
Mutants caught, all                    24 of 30    29 of 30
Mutants caught, control                16 of 20    19 of 20
=====================================  ==========  ==========

The long run is outside the sign-off bench (its 30 s exceed the 40 s budget of
all runs together), so survivor 29 rests on ``make bench-long``.

4 Draws 29 and 108
==================

Draw 29 keeps the free-list count of the allocator (``list_count``) over a
core reset. The test ``+test=reset_core`` now sends a report right after the
block is configured again, while tiles held part of the pool before the
reset, and compares the whole word with the reference model's word for an
empty block (16,384 free) before three tiles refill the free-ID cache. The
draw still survives, and no short test can catch it. The count leaves the
ports only through the cache refill, when the list runs empty, and the reset
value of 14,336 is reached only after that many more segments have been
allocated than released. At 32 beats a segment that is over 458,000 cycles,
close to the whole long run, which is outside the 40 s bench budget. The draw
rests on ``make bench-long``, as before.

Draw 108 makes ``issue_end`` of the packer fall when ``issuing`` falls,
where the packer keeps it set until the next tile. The flag then differs only
while no stage holds a valid beat, and every use of the end marks is gated by
the stage's valid bit, so no output changes. ``tb/proofs/pack_issue_end.py``
proves this. It compares the packer with the changed packer (clock gates taken
as enables, scan_en at 0) under a 2-step induction from a start of zeros,
with the relation between the two copies and the packer's own tile sequence
as the assertions. The proof passes, and
``tests/cases/pack_issue_end_bad.mutation`` (an end mark that never leaves
the sequencer) is refused. The mutant check itself still lists the draw as a
survivor, because its own proof did not finish.

The function checks were run on this bench with ``signoff run
signoff/hoiho_ctw.toml --only lock,design,bench,mutants,coverage -j 4``.

=====================================  ==========  ==========
Figure                                 Before      After
=====================================  ==========  ==========
Mutants caught, all                    29 of 30    29 of 30
Mutants caught, control                19 of 20    19 of 20
Draw 108                               survivor    proved equivalent (own proof)
Lines covered                          98.34%      98.34%
Branches covered                       95.71%      95.71%
Bench runs, simulation time            4.4 s       3.7 s
tile_cycles, read_beats_pct            1024, 100   1024, 100
eighth_segment_cycles                  12          12
=====================================  ==========  ==========

Lock, design, bench, coverage and mutants passed. Gate-level simulation of
the new report check was not run.

5 A1 bench
==========

``eco/a1_bench.patch`` applies to tb/ and model/ for A1 only. It adds the
walk limit and the sticky parity bit to the reference model, and tests in
three of the twelve runs. ``+test=errors`` clears the end flag of the tail
entry with parity kept, which points at segment 0 of another tile, and
requires CHAIN_END for every segment past the chain, as early as with the
flag in place. It then sweeps a parity error in steps of one cycle across the
capture of a report and requires it in exactly one of the two reports that
follow. ``+test=reset_core`` and ``+test=reset_dec`` assert each reset four
hops into a walk for segment 7.

The following table gives the runs of the A1 bench on both steppings.

======================================  ==============  ===================
Run                                     A1 RTL          A0 RTL
======================================  ==============  ===================
``--only lock,design,bench``, A1 file   pass, 12 of 12  not run
``+test=errors``                        pass            fail: segment past
                                                        the chain read OK,
                                                        bit 63 never set
``+test=reset_dec``                     pass            fail: bit 63 lost
Other nine runs                         pass            pass
======================================  ==============  ===================

The A0 column comes from the simulator run directly on rtl/ with the patched
bench. A copy of the A1 RTL in which the report's clear wins over a parity
error in the same cycle also failed the sweep (an error one cycle after the
REPORT was in neither report), so the sweep reaches the capture cycle.
