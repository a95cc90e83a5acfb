===================================================
Release 1.6: A0 to E0 and the F0 cost-down stepping
===================================================

1 Runs
======

Release 1.6 adds F0, E0's function with its link banks on eight 256x128 macros on a
47,053 um2 rectangle, to A0, A1, B0, C0, D0, D1 and E0, which stay as released. The runs
that decided it are listed in the following table, in their order. FL1 to FL9 and the
sign-off runs FS1 and FS2 are in the F0 derivative closure record, sections 1 and 8.

=====  ==========================  ==============================================  ==================
Run    Commit and build            What ran                                        Outcome
=====  ==========================  ==============================================  ==================
FL10   session build               restitch, each flop toured alone, 4 ps groups   check failed
FL11   session build               the same, 1 ps groups                           6,432.9 um2
FL12   session build               flops by own arrival, leaves together, 4 ps     check failed
FL13   session copy of build/f0    FL12 with 1 ps groups                           6,416.6 um2
FL14   c2a6236, session build      FL12 with each tour step at most 1 ps later     6,370.2 um2, kept
FS3    c2a6236, session build      whole sign-off of F0 (FL14) with ``--record``   SIGNOFF PASS, 28
R11    c9a46ea, clean clone        ``make -j4 release SIGNOFF_FLAGS="-j 12"``      eight SIGNOFF PASS
=====  ==========================  ==============================================  ==================

FL10 to FL14 change only the restitch after F0's clock tree, by two settings that are
off by default (``scan_restitch_by_flop``, ``scan_tour_later_ps``). Before the release,
E0 was rebuilt with the scripts of c2a6236 and gave its release 1.5 final DEF byte for
byte, and FL14 was built twice to the same DEF (F0 derivative closure, section 9).

2 Release build
===============

R11 ran ``make -j4 release SIGNOFF_FLAGS="-j 12"`` in a clean clone of c9a46ea with its own
build folder and no HOME, from 17:39 to 21:43 UTC, in 244 minutes, so it ended within
the five hours in which one run may stand for the release and was not split. In its first
100 minutes the runs of section 3 ran beside it on the session's build. Every final DEF
matched its release hash (runs/release_1_0_defs.sha256 to runs/release_1_6_defs.sha256)::

  build/c0/final/hoiho_ctw.def: OK
  build/d0/final/hoiho_ctw.def: OK
  build/d1/final/hoiho_ctw.def: OK
  build/e0/final/hoiho_ctw.def: OK
  build/f0/final/hoiho_ctw.def: OK
  build/b0/final/hoiho_ctw.def: OK
  build/final/hoiho_ctw.def: OK
  build/a1/final/hoiho_ctw.def: OK

Every own check and proof passed, each with its bad case rejected, F0's among them: the
chain order check on F0's stitched database (94 links into a later clock, none below
0 ps of hold through it) and routed database (379), the cell area by class equal to
sign-off's figure (6,370.2 um2), the link banks' gated clocks within 9.4 ps at SS and
10.1 ps at FF, and the routed netlist equivalent to F0's RTL. The sign-off command ended
with the release bars, the record comparison and the lock on all eight configurations::

  SIGNOFF PASS hoiho_ctw_c0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS hoiho_ctw_d0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS hoiho_ctw_d1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS hoiho_ctw_e0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS hoiho_ctw_f0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS hoiho_ctw_b0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS hoiho_ctw_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS hoiho_ctw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

F0's figures in R11 equal those of its record run FS3 (cell area 6,370.2 um2, power
51.6 mW, setup +33.6 ps, hold +13.4 ps).

3 After the release
===================

The commits after c9a46ea change documents and records (a541d77 and the record of this
release), add ``make f0-own-bench-netlist`` with its bad netlist and
scripts/swap_bus_nets.py (0d4607f), and let flow/clock_gates.tcl read a SPEF file for
``make f0-clock-gate-table-spef`` (994767c). No layout step reads any of them, so every
released DEF stays as R11 built it. These targets and a run of F0's protocol model with
two walker contexts ran beside R11's first 100 minutes, on the session's build:

- ``make f0-own-bench-netlist``: the six runs of F0's own bench passed on FL14's routed
  netlist in 5.6 minutes, and the bad netlist failed four of them (F0 derivative
  closure, section 6).
- ``make f0-clock-gate-table-spef`` with FS3's SPEF files: the link banks' gated clocks
  spread 8.5 ps at SS and 11.5 ps at FF (section 4 there).
- chain_lifetime_f0.m with two walker contexts, outside ``make model``'s five-minute
  limit: no error, 9,292,578 states in 528 s, every cover point hit, as the run of the
  previous session (495 s).

CI was not rehearsed again in this session, since no step was added; the last idle
rehearsal is C9 (22.3 minutes, Release history and README).
