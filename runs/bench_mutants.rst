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
