===========================
Hoiho-CTW Release History
===========================

Hoiho-CTW is the compressed tile writer and chain-walking read engine of a 4K
display-path decoder SoC. It is one flat block, ``hoiho_ctw``, on ASAP7 with 18 SRAM
macros, and it has been released in seven steppings. A0 and its metal-only change A1 run
at 1.067 GHz on the specification's L-shaped outline. B0 is the 1.2 GHz speed grade on
A0's floorplan. C0 is a full-mask derivative at 1.067 GHz on a rectangle at 65%
utilization, D0 is the low-power stepping of C0, D1 is a metal-only change of D0, and E0
is the area-recovery stepping of D1. Every figure below names the run that made it. The
runs stand in the Run table, and each run that decided something has a record of its own.
The SRAM views are typical only, so every timing and power figure that rests on them is an
estimate.

1 Steppings
===========

The steppings are listed in the following table. The commit is that of the released
layout, and the section is that of the Hoiho-CTW Specification.

========  ===================================  ========  =========  ============  =========
Stepping  Kind                                 Layout    Commit     Build folder  Section
========  ===================================  ========  =========  ============  =========
A0        First layout, L outline, 937 ps      L8        18d4d39    build         1 to 11
A1        Metal-only change of A0              E2        ea7594e    build/a1      8
B0        Speed grade, 833 ps, A0's outline    BL2       500c2b5    build/b0      12
C0        Rectangle at 65%, 937 ps             CL2       afc99ec    build/c0      13
D0        Low-power stepping of C0             DL8       6082fc3    build/d0      14
D1        Metal-only change of D0              D1E4      5e24dab    build/d1      15
E0        Area-recovery stepping of D1         EL4       5eaae1b    build/e0      16
F0        Cost-down derivative of E0           FL14      c2a6236    build/f0      17
========  ===================================  ========  =========  ============  =========

1.1 A0 and A1
-------------

The A0 layout of commit 18d4d39 (run L8) lies on the specification's 4:3 outline,
371.142 x 278.370 um with a 148.446 x 111.510 um notch. The RTL of A0 is frozen at commit
36bbd5e. The A1 stepping is a metal-only change on spare cells of that layout (run E2,
``flow/eco.tcl``), proved equal to A0's RTL with ``eco/a1_rtl.patch``. Every layer up to
V0 and the clock tree are unchanged.

1.2 B0
------

B0 is a full-mask layout of the A1 RTL with two changes at the AXI4 port
(``b0/b0_rtl.patch``). It is built in ``build/b0`` by the same flow at 833 ps, on A0's
outline, pins, macros and grid (run BL2), with its own layout settings in
``flow/settings_b0.tcl``. Its layout picture (``make b0-doc-picture``)
therefore shows A0's floorplan.

1.3 C0
------

C0 is a full-mask layout of B0's RTL, unchanged, at A0's 937 ps and constraints, built in
``build/c0``. Its macros lie in one band across the top of a 331.020 x 212.220 um
rectangle, the logic in the strip below, and the compositor's pins on the right edge (run
CL2). Its settings, floorplan script and pin order are ``flow/settings_c0.tcl``,
``flow/floorplan_c0.tcl`` and its own pin-order file.

1.4 D0
------

D0 is C0 with the clock of every SRAM and of most register banks stopped while idle. It
adds the two patches of ``d0/`` to B0's RTL and is built in ``build/d0`` on C0's
floorplan, pins and settings (layout DL8 of commit 6082fc3), with ``flow/settings_d0.tcl``
and the SRAM clock step ``flow/sram_gates_on.tcl``. D0 behaves as C0 at every port, cycle
for cycle, and is a drop-in for C0.

D0 meets its power goal with 69.5 mW on the workload at TT, against C0's 124.3 mW. The
SRAM views' share falls from 54.1 to 6.0 mW, and the clock and sequential share from 12.8
to 5.7 mW. D0's branch coverage needs 38 exclusions. Each is the final else of a block
whose clock gate opens only when one of the block's conditions holds, so the else can
never be taken.

1.5 D1
------

D1 is a metal-only change of DL8 on 13 spare cells (change D1E4 by ``flow/eco_d1.tcl``,
RTL patch in ``d1/``), and ``flow/eco_d1_timing.tcl`` reports its paths. It is built in
``build/d1`` from D0's routed database with D0's cells, placement, base layers, pins and
clock tree unchanged. The base layers are D0's, so D0's picture stands for D1. The change
rewires 28 nets of M1 and above near the status registers (Hoiho-CTW Specification,
section 15.4). The sign-off command counts 29 nets with changed wiring, the 28 and
net1633, whose pin access the router reworked beside one of them while it cleared its own
first-pass spacing faults (D1 metal change on D0 DL8, section 5).
``doc/hoiho_ctw_d1_change.png`` (``make d1-picture``) shows the change's region of D0 and
D1 side by side, with cluster 41's used spares and the rerouted nets highlighted (the same
record, sections 5 and 6).

D1 differs from D0 at the ports in one way only. The status word's drop count (bits
[55:48]) and AXI4 error count (bits [62:56]) count since the previous report instead of
since the last core reset. Each is cleared when a report captures the word, and the
capture cycle's events are counted towards the next report (Hoiho-CTW Interface, section
3.1).

1.6 E0
------

E0 is a full-mask layout of D1's RTL, unchanged, on D0's rectangle, pins, macros, grid
and SRAM gate table (``e0/``, layout EL4), built in ``build/e0``. It behaves as D1 at
every port. It holds 6,246.5 um2 of standard cells against D1's 6,985.8 um2 (goal at most
6,300 um2) at 68.8 mW (goal at most 70 mW). Its chains are stitched again after the clock
tree by measured clock arrival, so that links run into equal or earlier clocks. Hold is
repaired at C0's 20 ps, and at 30 ps at the SRAM inputs, with the constraints read after
the parasitics, and the layout sessions time each input of a gate alone, as sign-off
does. Its hold buffers fall from D0's 12,849 to 3,778, and 589 of them lie on the chains
against D0's 7,828 (E0 area-recovery closure, sections 2 and 6).

1.7 F0
------

F0 is a full-mask derivative of E0 with its 16,384 link entries in eight 256x128 macros,
eight entries to a word, on a rectangle of its own (``f0/``, layout FL14), built in
``build/f0``. Its ports behave as E0's but for the cycles where a chain release or a link
write waits for a word write, and its outline, pins and macro places are its own, so it
is not a drop-in for E0 (Hoiho-CTW Interface, section 10). It holds die_area_um2 47,053
(goal at most 47,500), 6,370.2 um2 of standard cells (goal at most 6,700) and
51.6 mW (goal at most 55). The restitch groups its flops by their own clock arrivals
and bounds each tour step at 1 ps into a later clock, so its chain order check passes on
the stitched database (F0 derivative closure, section 9).

2 Releases
==========

Each release is the build of one commit, made by ``make release`` (``make -j4 release``
from release 1.2 on) in a clean clone with its own build folder. It rebuilds every
earlier stepping to its released final DEF, builds the new one, runs every own check and
proof, and runs the sign-off command with the release bars on every configuration. The
release bars compare every figure with the recorded figures, which ``make signoff
SIGNOFF_FLAGS=--record`` writes.

``make signoff`` from a clean checkout builds A0 to GDS, the A1 change, the views of
both, every own check and proof, and the sign-off command on A0 and on A1. It then builds
B0, C0 and D0 to GDS and the D1 change on D0's routed database, with their views and own
checks and the sign-off command on each, then E0 from D1's sources and F0 from E0's with
its patch, each with its own checks. Every stepping is held to its released final DEF
(runs/release_1_0_defs.sha256 to runs/release_1_6_defs.sha256). With ``make -j`` the
steppings build side by side, and their sign-off runs go one at a time.

The following table lists the releases and the checks that each configuration passed.

=======  ========  ========  =============  ==============================================
Release  Adds      Commit    Run, time      Sign-off with the release bars
=======  ========  ========  =============  ==============================================
1.0      A0, A1    ea7594e   R2             SIGNOFF PASS, A0 29 checks, A1 30
1.1      B0        72e430d   R4, 148 min    SIGNOFF PASS, A0 28, A1 29, B0 29
1.2      C0        3d45e9f   R7, 126 min    SIGNOFF PASS, A0 29, A1 30, B0 29, C0 29
1.3      D0        da455b9   R8, 149 min    SIGNOFF PASS, A0 29, A1 30, B0 29, C0 29,
                                            D0 29
1.4      D1        833b0d9   R9, 184 min    SIGNOFF PASS, A0 29, A1 30, B0 29, C0 29,
                                            D0 29, D1 30
1.5      E0        8857fc7   R10, 216 min   SIGNOFF PASS, A0 29, A1 30, B0 29, C0 29,
                                            D0 29, D1 30, E0 29
1.6      F0        c9a46ea   R11, 244 min   SIGNOFF PASS, A0 29, A1 30, B0 29, C0 29,
                                            D0 29, D1 30, E0 29, F0 29
=======  ========  ========  =============  ==============================================

Release 1.0 is described in Release builds of A0 and A1, section 4.

Release 1.1 rebuilt A0 and A1 to the final DEFs of release 1.0 and built B0. It passed
every own check and proof, and every configuration ended within its record (Release 1.1,
section 5). The A0 and A1 release runs had no lock folder beside their clone, so their
lock check was not applicable. The lock passed in B0's release run and in ``signoff
lock`` on the same clone.

Release 1.2 rebuilt A0 and A1 to the final DEFs of release 1.0 and B0 to that of release
1.1, and built C0 to that of layout CL2. It passed every own check and proof, and every
configuration ended within its record with the lock checked (Release 1.2, section 4).

Release 1.3 rebuilt A0, A1, B0 and C0 to the final DEFs of release 1.2 and D0 to that of
layout DL8 (Release 1.3, section 3).

Release 1.4 rebuilt A0 to D0 to the final DEFs of releases 1.0 to 1.3 and D1 to that of
change D1E4 (Release 1.4, section 3). The commits after it change documents and records
only.

Release 1.5 rebuilt A0 to D1 to the final DEFs of releases 1.0 to 1.4 and E0 to that of
layout EL4 (Release 1.5, section 3). The commits after it change CI's E0 step, its
checks' bad cases, records and documents only. CI run C8 of commit 9d4d145 passed 22
steps.

Release 1.6 rebuilt A0 to E0 to the final DEFs of releases 1.0 to 1.5 and F0 to that of
layout FL14 (Release 1.6, section 2). The commits after it add F0's netlist bench and the
gate table with sign-off's SPEF, which no layout step reads, and records and documents.

3 Targets and measured results
==============================

The timing figures come from the sign-off command's whole run on the routed layout, with
extracted parasitics, 5% OCV and 10% on the SRAMs. The following table names the run of
each stepping. A figure from another run names that run where it is given.

========  ===============================================  ==================================
Stepping  Whole sign-off run                               Record
========  ===============================================  ==================================
A0        L8 of commit 18d4d39 (RTL frozen at 36bbd5e)     Closure on the 4:3 outline, L6 to
                                                           L8, section 5
A1        S2 of A1's configuration on E2, at 979b00b       Release 1.1, section 3
B0        BL2 with ``--record`` (B0 RTL of 500c2b5)        B0 closure at 833 ps, section 4
C0        CS2 with ``--record`` at commit 6444f11 on CL2   C0 closure on the rectangle,
          (layout of afc99ec)                              sections 4 and 5
D0        DS2 with ``--record`` on DL8 (commit 6082fc3)    D0 closure and power, section 6
D1        D1S1 with ``--record`` at commit f7a1977 on      D1 metal change on D0 DL8,
          D1E4 (change of 5e24dab)                         section 4
E0        ES1 with ``--record`` on EL4 (commit 5eaae1b)    E0 area-recovery closure,
                                                           sections 1 and 8
F0        FS3 with ``--record`` at commit c2a6236 on       F0 derivative closure, sections
          FL14 (layout of c2a6236)                         1, 8 and 9
========  ===============================================  ==================================

3.1 Targets
-----------

The specification's targets are those of A0 and A1. The following table gives them with
each other stepping's difference and the status over all steppings. D0's targets are C0's
with the power goal, D1's are D0's, E0's are D0's with a cell area goal and a tighter
power goal, and F0's are E0's with a smaller rectangle, a looser cell area goal and a
tighter power goal.

=============================  =============================  ===========================  ==========
Target                         A0 and A1                      Other steppings              Status
=============================  =============================  ===========================  ==========
core_clk setup at SS, func     937 ps, 3% uncertainty,        B0 833 ps                    met
                               5% OCV
Setup at SS, shift             10 ns, both clocks             the same                     met
Hold at FF, both modes         8 ps uncertainty               the same                     met
Hop loop                       one cycle, 60 ps kept for A1   60 ps kept for later         met
                                                              changes in C0 and D0, none
                                                              in B0
dec_clk                        800 MHz, asynchronous,         B0 bounded to 833 ps         met
                               crossings bounded to 937 ps
Port budgets                   AXI4 515 ps, compositor        the same in B0               met
                               330 ps, decoder 560 ps
Clock tree                     none beyond sign-off's         the same                     met
SLVT share                     at most 25% of cells           the same                     met
Outline                        4:3 with a 40% x 40% notch,    B0 103,320 um2, A0's box.    met
                               die area at most 104,200 um2   C0 and D0 a rectangle of
                                                              aspect 1.4 to 1.6, at most
                                                              71,000 um2. F0 a rectangle
                                                              of aspect 1.0 to 1.6, at
                                                              most 47,500 um2
Utilization                    53% over the L                 C0, D0 and F0 at least       met
                                                              65.0% over the rectangle,
                                                              placed and routed
Signal layers                  M1 to M7                       the same                     met
Static IR drop                 2.5% per rail                  B0 with 4.5 and 2.25 mW per  met
                                                              macro, C0 and D0 with 4
                                                              and 2 mW
Spares                         2% of instances, 20 um cover   the same                     met
Full scan                      16 chains                      the same                     met
tile_cycles                    at most 1,024                  the same                     met
read_beats_pct                 at least 95                    the same                     met
eighth_segment_cycles          at most 13                     the same                     met
Instances                      about 52,000 (estimate)        the same                     estimate
                                                                                           corrected
DRC, LVS                       no error beyond a stock block  the same                     met
Mutants                        85% of all, 70% of control     the same                     met
Coverage                       90% of lines and branches      the same                     met
Equivalence, routed netlist    proved                         the same                     met
Standard-cell area             none                           E0 at most 6,300 um2, F0 at  E0, F0
                                                              most 6,700 um2               met,
                                                                                           others
                                                                                           recorded
Power (workload, TT)           none                           D0 at most 80 mW, E0 at      D0, D1,
                                                              most 70 mW, F0 at most       E0, F0
                                                              55 mW                        met,
                                                                                           others
                                                                                           recorded
Macro power table              4 and 2 mW a macro             B0 4.5 and 2.25 mW           recorded
=============================  =============================  ===========================  ==========

3.2 Timing
----------

The following table gives the worst setup slack of each mode at SS, the worst hold slack
at FF, the port skew and the core_clk tree's latency, skew and slew. The sdc and clocks
checks pass on every stepping, and dec_clk is timed in both modes on every stepping.

==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
Stepping    Setup SS    Setup SS    Hold FF     Port skew   Latency     Skew        Slew
            func (ps)   shift (ps)  (ps)        (ps)        (ps)        (ps)        (ps)
==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
A0, A1      +78.9       +382.5      +7.7        11.8        270         19.0        24.9
B0          +39.6       +363.5      +7.1        13.0 (FF)   256         24.6        33.1
C0          +67.1       +505.8      +14.2       14.9        262         38.0        27.2
D0          +6.6        +359.2      +13.6       27.2        288         45.2        25.9
D1          +5.9        +359.2      +13.6       27.2        288         45.2        25.9
E0          +66.8       +519.7      +15.4       23.5        319         43.4        29.1
F0          +33.6       +452.5      +13.4       21.5        268         34.5        31.5
==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========

B0's worst setup path runs from axi_wready to the W skid register, and D0's (+6.6 ps) and
D1's (+5.9 ps, D1S1) from axi_wready to the W data register. E0's worst setup endpoint is
u_tile_writer.b_count[5] (ES1), and its worst hold endpoint a scan input of the input
FIFO. F0's worst setup path runs from axi_wready to the W data register and its worst hold
path is a chain link into u_tile_writer.link_entry[5] (FS3). D1's clock tree is D0's, unchanged, as its frozen check shows.

3.3 Hop loop
------------

The following table gives the hop loop's setup slack at SS from the link read data to
the link banks' enables and addresses, from the hop limit register to the enables, and
of the enables against the flow's 877 ps bound.

========  ==========  ==========  ==========  ==========  =================================
Stepping  Enables     Addresses   Hop limit   877 ps      Source
          (ps)        (ps)        (ps)        bound (ps)
========  ==========  ==========  ==========  ==========  =================================
A0        +161.9      +209.1      none        n/a         ``make paths``
B0        +106.5      +67.2       +196.2      n/a         ``make b0-paths``
C0        +130.1      +185.0      +411.6      +70.1       ``make c0-paths``, CL2
D0        +108.3      +133.5      +430.3      +48.3       ``make d0-paths``, DL8
D1        +108.3      +133.5      n/a         +48.3       ``make d1-paths``, D1E4
E0        +134.9      +138.7      +364.2      +74.9       ``make e0-paths``, EL4
F0        +87.7       +71.5       +411.6      +27.7       ``make f0-paths``, FL14
========  ==========  ==========  ==========  ==========  =================================

On A0 every path into the enables keeps +139.9 ps (``make a1-timing``). D1's hop loop is
D0's, unchanged.

3.4 Floorplan and cells
-----------------------

The following table gives the outline and the floorplan figures. Utilization, outline
equality and scan chains come from the floorplan check, the SLVT share from the Vt check
and the spares from the spare check, each on the stepping's final DEF. Instances are the
flow's count after detailed routing.

========  =======================  ===============  ==============  ==============  ==========
Stepping  Outline (um), die area   Utilization      SLVT share      Scan            Instances
          (um2)                    placed, final
========  =======================  ===============  ==============  ==============  ==========
A0, A1    371.142 x 278.370 L,     53.4%, 54.0%     5.40% (2,167    16 chains of    40,106
          103,315                                   of 40,106)      8,377 flops
B0        A0's                     53.6%, 54.3%     9.52% (3,940    16 chains of    41,395
                                                    of 41,395)      8,654 flops
C0        331.020 x 212.220,       66.03%, 66.73%   1.79% (719 of   16 chains of    40,213
          aspect 1.560, 70,249                      40,213)         8,668 flops
D0        C0's                     66.06%, 67.96%   1.70% (846 of   16 chains of    49,726
                                                    49,726)         8,698 flops
D1        D0's (frozen check)      D0's (frozen     D0's cells      16 chains       49,726,
                                   check)                                           none added
E0        D0's                     66.10%, 66.91%   3.80% (1,552    16 chains of    40,889
                                                    of 40,889)      8,709 flops
F0        217.836 x 216.000,       65.17%, 66.27%   7.27% (3,057    16 chains of    42,040
          aspect 1.0085, 47,053                     of 42,040)      8,726 flops
========  =======================  ===============  ==============  ==============  ==========

B0's outline, blockages, 1,073 pins and 18 macros equal A0's final DEF, D0's equal C0's
and E0's equal D0's (floorplan check). F0's rectangle, pins and macro places are its
own. Utilization of C0, D0, E0 and F0 is counted over the rectangle. From B0 on, all 16
chains shift on the routed netlist, D1's by ``make d1-scan-shift``, and E0's and F0's
chains are ordered by clock arrival. Of D0's instances 12,849 are hold buffers, of E0's
3,778 and of F0's 3,627. Every stepping routes its signals on M2 to M7 with 0 router
violations and passes DRC and LVS.

The following table gives the static IR drop and the spare cells.

========  ==============  =========================================  ==========
Stepping  IR drop         Spares (spare check)                       Worst site
========  ==============  =========================================  ==========
A0, A1    VDD 0.75%,      2.16%, 865 in 115 clusters                 19.0 um
          VSS 0.81%
B0        VDD 0.90%,      2.11%, 874 in 115 clusters                 19.0 um
          VSS 0.86%
C0        VDD 0.91%,      2.17%, 874 in 66 clusters, clusters in     18.9 um
          VSS 0.90%       every pin channel
D0        VDD 0.73%,      2.04%, 1,016 in 66 clusters, clusters in   19.0 um
          VSS 0.73%       every pin channel
D1        VDD 0.73%,      1,003 of D0's 1,016 free after the         n/a
          VSS 0.73%       change, 13 used (``make d1-spares-left``)
E0        0.66%           2.51%, 1,027 in 66 clusters, clusters in   19.0 um
                          every pin channel
F0        0.85%           2.54%, 1,069 in 50 clusters, clusters in   18.9 um
                          every channel
========  ==============  =========================================  ==========

The 2% spare share is a target of base layouts, so the D1 row gives its free spares.

3.5 Bench and verification
--------------------------

Every stepping gives tile_cycles 1,024, read_beats_pct 100 and eighth_segment_cycles 12
on the locked testbench. The following table gives the mutants caught, the coverage and
the equivalence of the routed netlist.

========  ========================  ==========  ====================  ======================
Stepping  Mutants, all              Control     Lines, branches       Equivalence (routed)
========  ========================  ==========  ====================  ======================
A0, A1    96.7%                     95%         98.3%, 95.7%          ``make a0-equiv-final``
B0        93.3%                     95%         98.4%, 95.8%          ``make b0-equiv-final``
C0        96.7%                     95%         98.4%, 95.8%          ``make c0-equiv-final``
D0        100% (93.3% by the        95%         99.1%, 97.0%          ``make d0-equiv-final``
          locked bench alone)
D1        100% (93.3% by the        100% (90%)  99.1%, 97.2%          ``make d1-equiv``, to
          locked bench alone)                                         D0's RTL with the D1
                                                                      patch
E0        100%                      100%        99.1%, 97.2%          ``make e0-equiv-final``,
                                                                      to D1's RTL
F0        100% (90% by the locked   95% (80%)   99.1%, 97.4%          ``make f0-equiv-final``,
          bench alone)                                                to E0's RTL with the
                                                                      F0 patch
========  ========================  ==========  ====================  ======================

Every proof ended EQUIVALENT. D0's coverage comes from a coverage run on D0's RTL after
DS2, with the final else of 38 gated blocks excluded (section 1.4). By the locked
testbench alone that run covers 98.2% and 95.2%, and DS2 read 99.2% and 91.3% without the
exclusions (Hoiho-CTW Specification, section 14). D0's and D1's mutant figures count their
extra benches, D1's with the release bench. E0's mutant figures include the extra benches,
and the locked bench alone was not run on E0.

3.6 Area and power
------------------

The following table gives the standard-cell area and the workload power at TT with its
shares. The macro power table is the 4 and 2 mW a macro of the limits (4.5 and 2.25 mW on
B0), which the sign-off command adds to each SRAM.

========  ============  ============  ==========  ==========  ============================
Stepping  Cell area     Power         Macro       SRAM        Logic (clock, sequential,
          (um2)         (mW)          table (mW)  views (mW)  combinational) (mW)
========  ============  ============  ==========  ==========  ============================
A0, A1    6,024.2       123.9 (R4)    56.0        54.0        13.9 (4.8, 7.6, 1.6)
B0        6,258         139.3 (R4)    63.0        60.4        15.9 (5.4, 8.8, 1.7)
C0        6,120.1       124.3 (CS2)   56.0        54.1        14.2 (4.7, 8.1, 1.5)
D0        6,985.8       69.5 (DS2)    56.0        6.0         7.5 (3.0, 2.7, 1.8)
D1        6,985.8       69.5 (D1S1)   56.0        6.0         7.5 (3.0, 2.7, 1.8)
E0        6,246.5       68.8 (ES1)    56.0        6.0         6.8 (2.5, 2.8, 1.5)
F0        6,370.2       51.6 (FS3)    40.0        4.5         7.1 (2.8, 2.8, 1.5)
========  ============  ============  ==========  ==========  ============================

E0's and F0's cell area by class (``make e0-cell-area``, ``make f0-cell-area``) equals
sign-off's. F0's eight 256x128 link banks count 2 mW each in the macro power table
against 4 mW for E0's 2048x39 banks, which gives 16 of the 17.2 mW that F0 saves. The power shares of A0,
A1 and B0 are those of the sign-off runs of release run R4 (Review findings on release
1.1, section 1).

3.7 Metal changes
-----------------

A1 and D1 are metal-only changes. The following table gives the figures that hold for
them alone. B0 used no spare cells, because it was built by synthesis.

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - Target
     - A1 (run E2)
     - D1 (D1E4)
   * - Spare cells per change, at most 30
     - 16 for the hop limit, 8 for the parity flag (ECO spare check)
     - 3 for the drop count, 10 for the error count (``make d1-eco-check``)
   * - Cells added, removed, moved, resized (none)
     - 0, 0, 0, 0 (ECO spare check, sign-off frozen check)
     - 0, 0, 0, 0 (the same)
   * - Layers up to V0, identical by XOR
     - 15 layer purposes, 0 differences (XOR check)
     - 15 layer purposes, 0 differences (``make d1-xor-check``)
   * - Nets rewired (none set)
     - 57 rerouted by the ECO script (its report), 62 with changed wiring (nets_rerouted of
       the sign-off frozen check)
     - 28 rerouted by the change (its report), 29 with changed wiring (nets_rerouted of the
       sign-off frozen check, D1S1)
   * - Equivalence to the changed RTL
     - EQUIVALENT (``make a1-equiv``)
     - EQUIVALENT (``make d1-equiv``)
   * - Hop loop after the change, enables keep their setup
     - +122.7 ps from the link read data, 39.2 ps below A0 (``make a1-paths``)
     - unchanged, +108.3 ps (``make d1-paths``)

On E2 the hop limit register, a spare flop, reaches the enables with +227.8 ps (``make
a1-paths``), and every path into the enables keeps +114.9 ps, 25.0 ps below A0 (``make
a1-timing``). The nets-rewired row is recorded, and every other row is met.

3.8 Sign-off
------------

The following table gives each stepping's whole sign-off run with ``--record`` and its
release run with the release bars and the lock.

========  =============================================  =================================
Stepping  Whole run with ``--record``                    Release bars and the lock
========  =============================================  =================================
A1        S2 on E2, SIGNOFF PASS, 29 checks, frozen      30 checks (R2, R7 to R10)
          check 6 of 6 with clock_tree 0 changes,
          setup +79.5 ps at SS, hold +7.7 ps at FF
B0        BL2, SIGNOFF PASS, 28 checks                   29 checks (R4)
C0        CS2 on CL2, SIGNOFF PASS, 28 checks            29 checks (R7)
D0        DS2 on DL8, SIGNOFF PASS, 28 checks            29 checks (R8 and R9)
D1        D1S1 on D1E4, SIGNOFF PASS, 29 checks          30 checks (R9)
E0        ES1 on EL4, SIGNOFF PASS, 28 checks            29 checks (R10)
========  =============================================  =================================

Every stepping is signed off in both modes at every corner. A1 is signed off with its
placement, base layers, pins, pin order, outline and clock tree frozen. C0's target adds
a die area of at most 71,000 um2, and D0's a power of at most 80 mW. D1 is signed off as
D0, with the frozen check against D0's final DEF and 0 cells added, removed, moved or
resized, and E0 as D0 with a cell area of at most 6,300 um2 and a power of at most
70 mW. A0's own record
run is described in Closure on the 4:3 outline, L6 to L8, section 5.

4 Checks of the project
=======================

The sign-off command is the project's sign-off. The design is flat, so flat timing
across a hierarchy does not apply. The project's own scripts (``make own-checks``,
``make bench-long`` and their ``b0-``, ``c0-`` and ``d0-`` forms) cover scan shift, the
four-state run, the SLVT share, utilization over the L and over C0's rectangle, C0's
channels and pin spans, the spares and the floorplan's equality with A0 (with C0 for D0).
``make d0-lockstep`` compares D0 with C0 at every port in every cycle, and ``make
d1-lockstep`` compares D1 with D0, where only the two event counts of a report may
differ, derived from D0's.

The RTL of each stepping follows from A0's, which is frozen at commit 36bbd5e. A1's is
that RTL with ``eco/a1_rtl.patch``, and B0's adds ``b0/b0_rtl.patch``. C0 builds B0's RTL
unchanged, D0 adds the two patches of ``d0/``, and D1 the RTL patch of ``d1/``, which E0
builds unchanged.

5 Known weaknesses
==================

The following weaknesses are known on the released steppings.

* Mutant 29 of the sign-off draw (the free-list count without its reset) survives the
  locked bench's short runs of every stepping. C0 and D0 catch it with a one-run
  exhaustion bench (``tests/c0_exhaustion_reset_tb.sv``), which the release bars do not
  count, and the exhaustion run of ``make bench-long`` catches it on every stepping.
* Control mutant 98 of D0's draw (the release term of the free list's gate) is caught by
  the release bench ``tests/d0_release_wrap_tb.sv`` of D0 and D1, which the release bars
  do not count.
* Mutant 32 of B0's draw (the third slot of the deferred-free queue) is caught by B0's
  extra bench (``tests/b0_free_count_tb.sv``), which the release bars do not count. B0's
  extra bench repeats the locked bench's port wiring, because an extra bench is a top of
  its own.
* Mutant 108 is proved equivalent by the project's own proof (``make pack-proof``), which
  the sign-off command does not read. C0 shares B0's RTL and so its mutant survivors (29
  and 108), and 32 is caught by the same extra bench.
* D0's worst setup path (+6.6 ps, +5.9 ps on D1) is the AXI4 W ready input, whose slack
  varied by 49 ps between D0's layouts.
* D0 holds 12,849 hold buffers against C0's 3,798, and 9,618 of them sit on the scan
  chains. The flow and sign-off differ mainly by the input ports' reference clock pin
  (D0 closure and power, section 9).
* D0's link banks' clocks spread over 15.8 ps at FF against the plan's 15 ps. E0's link
  banks' gated clocks also spread over the plan's 15 ps (22.0 ps at SS, E0 area-recovery
  closure, section 8).
* D1's bench cannot put a B error between a report's capture and its W beat, and its
  exact capture-cycle cases rest on the lockstep bench.
* E0 was not downsized. At the bound of the flow's 20 ps margin plus the 21.9 ps SS gap
  on the AO32x1 and AO332x1 cones the layout tool changed no cell (layout EM2), and EM1,
  at the hold margins measured on EL4 (58 um2 less), was not signed off. The layout
  tool's own extraction still reads those cones up to 21.9 ps slower than sign-off at SS.
* Setup repair after the tree rebuilt logic unequal to the RTL on D1's netlist, on E0's
  first layouts and on the reference layout EL0, so E0 rebuilds no cones after the tree.
* Hold at FF keeps +7.7 ps on A0 and +7.1 ps on B0, and B0's worst setup path (+39.6 ps)
  is the W channel's ready into its skid register, which the review's row B6 names.
* SRAM timing and power rest on typical-only views. The power total counts the SRAMs
  twice, once from their views and once from the macro power table of the limits, which
  the sign-off command adds to each SRAM.
* The views' share is nearly all clock-pin energy, charged on every clock edge whatever
  the chip enable, so in A0 to C0 only the logic's share follows the workload. D0 stops
  each macro's clock while it is idle, and its views' share falls from 54.1 to 6.0 mW. A
  real macro draws less on a disabled cycle than the views charge, so it would save less
  than the views show.
* C0's worst IR point is the tag SRAM at the top-right corner (0.91%), and its tightest
  global route lies in the head-cache data channel at the halo between its two stacks
  (102% of what detailed routing can fill, no overflow). No second placement seed was run
  for C0.

6 Layout pictures
=================

The pictures are drawn from the final DEFs by ``flow/picture.tcl`` and reduced to the
same width, so C0's, D0's and E0's are drawn at a larger scale than A0's. The following
table lists them.

==================================  ========  ======  ==========================
Picture                             Stepping  Run     Make target
==================================  ========  ======  ==========================
``hoiho_ctw_layout.png``            A0        L8      ``make doc-picture``
``hoiho_ctw_b0_layout.png``         B0        BL2     ``make b0-doc-picture``
``hoiho_ctw_c0_layout.png``         C0        CL2     ``make c0-doc-picture``
``hoiho_ctw_d0_layout.png``         D0, D1    DL8     ``make d0-doc-picture``
``hoiho_ctw_d1_change.png``         D1        D1E4    ``make d1-picture``
``hoiho_ctw_e0_layout.png``         E0        EL4     ``make e0-doc-picture``
==================================  ========  ======  ==========================

.. figure:: hoiho_ctw_layout.png
   :width: 45%

   A0, run L8, L-shaped, 371.142 x 278.370 um

.. figure:: hoiho_ctw_c0_layout.png
   :width: 45%

   C0, run CL2, rectangle of 331.020 x 212.220 um

.. figure:: hoiho_ctw_d0_layout.png
   :width: 45%

   D0, run DL8, on C0's rectangle

.. figure:: hoiho_ctw_d1_change.png
   :width: 60%

   D1's change region beside D0's, change D1E4

7 Make targets of the steppings
===============================

Each stepping after A0 builds in its own folder by a prefix on any target. The following
table gives the targets of single steppings and of the comparisons between them, and the
flow's own report and proof targets.

==================================  ========================================================
Command                             What it does
==================================  ========================================================
``make eco``                        The A1 change on the routed A0 database
                                    (``flow/eco.tcl``), then ``make a1-final`` for its DEF,
                                    netlist and GDS
``make a1-equiv``                   Equivalence of the A1 routed netlist with the patched
                                    RTL (``a0-equiv-final`` for A0)
``make eco-check xor-check``        Spare cells of each change, and the XOR of the layers
                                    up to V0, each also run on a bad input
``make b0-TARGET``                  Any target for B0, in ``build/b0`` from B0's sources
                                    (``b0-place``, ``b0-final``, ``b0-paths``,
                                    ``b0-own-checks``, ``b0-equiv-final``,
                                    ``b0-bench-long``)
``make b0-seed-paths``              The path classes of a second B0 layout from placement
                                    seed 2, in its own folder
``make c0-TARGET``                  Any target for C0, in ``build/c0`` from B0's sources
                                    with C0's floorplan (``c0-place``, ``c0-final``,
                                    ``c0-paths``, ``c0-floorplan-check``,
                                    ``c0-own-checks``, ``c0-equiv-final``,
                                    ``c0-bench-long``, ``c0-congestion``)
``make pin-order-c0``               Writes C0's pin-order file from the top RTL's ports
``make d0-TARGET``                  Any target for D0, in ``build/d0`` from B0's sources
                                    with ``d0/`` applied, on C0's floorplan, pins and
                                    settings (``d0-final``, ``d0-paths``,
                                    ``d0-own-checks``, ``d0-equiv-final``,
                                    ``d0-activity``)
``make d0-lockstep``                C0's RTL and D0's side by side on the same inputs,
                                    every output compared in every cycle.
                                    ``d0-lockstep-bad`` must fail on a D0 copy whose gate
                                    misses an access and on one whose gate misses a reset
``make clock-gate-table``           D0's clock gates with their sinks and enable slack,
                                    and each SRAM's clock arrival beside C0's
``make hold-compare``               D0's hold at FF read as the flow reads it and with one
                                    change at a time, beside sign-off's. ``hold-buffers``
                                    counts D0's and C0's hold buffers by endpoint class
``make power-shares-d0``            D0's workload power by share, macro and phase, from a
                                    sign-off run and the activity counts
``make stage-compare``              DL8's stage delays and endpoint slack at SS and FF with
                                    the flow's extraction or sign-off's SPEF, with and
                                    without each gate input timed alone
``make d1-eco``                     The D1 change on D0's routed database
                                    (``flow/eco_d1.tcl``), then ``make d1-final``.
                                    ``make d1-paths`` gives every class beside DL8's and
                                    the paths of the two counts
``make d1-own-checks``              D1's spare use per change, XOR up to V0, free spares
                                    after the change, scan shift on the routed netlist and
                                    four-state run, with their bad cases. ``d1-equiv``
                                    proves the routed netlist
``make d1-lockstep``                D0's RTL and D1's side by side, every output compared
                                    in every cycle, the report's event counts derived from
                                    D0's. ``d1-lockstep-bad`` must fail on two bad D1
                                    copies, and ``d1-bench-d0`` runs D1's bench on D0's
                                    RTL, which must fail
``make d1-wire-diff``               Nets whose wiring differs between D0's and D1's final
                                    DEFs, against the change's own list. ``d1-picture``
                                    draws the change's region of both
``make release-wrap``               The release bench on D0 and D1. ``release-wrap-bad``
                                    must fail on both with mutant 98
``make e0-TARGET``                  Any target for E0, in ``build/e0`` from D1's sources on
                                    D0's floorplan, pins and settings with
                                    ``e0/settings_e0.tcl`` (``e0-final``, ``e0-paths``,
                                    ``e0-own-checks``, ``e0-equiv-final``,
                                    ``e0-clock-gate-table``). ``el0-TARGET``,
                                    ``em1-TARGET`` and ``em2-TARGET`` build the comparison
                                    layouts EL0, EM1 and EM2
``make e0-scan-checks``             E0's chain order on the stitched and routed databases,
                                    scan ports after the tree and after routing, chain ends
                                    and cell area by class, with their bad inputs
                                    (``e0-chain-order-bad``, ``e0-scan-ports-bad``,
                                    ``e0-chain-ends-bad``, ``cell-area-classes-bad``)
``make hold-classes``               E0's hold slack at FF by endpoint class at the global
                                    route and routed, beside sign-off's, with each class's
                                    drop and the flow's optimism
``make views-STEPPING``             Hand-off views of one stepping (``a0`` to ``e0``): GDS,
                                    LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC,
                                    with their Liberty check ``liberty-check-STEPPING``
``make paths``                      Worst path of each class at SS and FF on the routed
                                    layout, and at SS under the flow's bound on the hop
                                    loop (``a1-paths``, ``b0-paths``, ``c0-paths`` and the
                                    other prefixes)
``make congestion``                 The global route's demand by layer and its tightest
                                    area (``c0-congestion`` for C0)
``make pin-order``                  Writes the pin-order file from the top RTL's ports
                                    (``pin-order-c0`` for C0's)
``make pack-proof``                 The proof that the packer's end-flag mutant changes no
                                    output, and its bad case
==================================  ========================================================
