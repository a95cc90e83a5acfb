===========================
Hoiho-CTW Release History
===========================

Hoiho-CTW is the compressed tile writer and chain-walking read engine of a 4K
display-path decoder SoC. It is one flat block, ``hoiho_ctw``, on ASAP7 with 18 SRAM
macros, and it has been released in eight steppings. A0 and its metal-only change A1 run
at 1.067 GHz on the specification's L-shaped outline. B0 is the 1.2 GHz speed grade on
A0's floorplan. C0 is a full-mask derivative at 1.067 GHz on a rectangle at 65%
utilization, D0 is the low-power stepping of C0, D1 is a metal-only change of D0, E0 is
the area-recovery stepping of D1, and F0 is the cost-down derivative of E0. After release
1.6 every stepping was laid out again from RTL with three function mends (section 2).
Every figure below names the run that made it. The
runs stand in the Run table, and each run that decided something has a record of its own.
The SRAM views are typical only, so every timing and power figure that rests on them is an
estimate.

1 Steppings
===========

The steppings are listed in the following table. The layout is the current one, laid out
again from the mended RTL, the commit is the one that builds it, and the section is that
of the Hoiho-CTW Specification. The layouts of releases 1.0 to 1.6 are named in section 2.

========  ===================================  ========  =========  ============  =========
Stepping  Kind                                 Layout    Commit     Build folder  Section
========  ===================================  ========  =========  ============  =========
A0        First layout, L outline, 937 ps      L10       83cbaf6    build         1 to 11
A1        Metal-only change of A0              E4        a1add3f    build/a1      8
B0        Speed grade, 833 ps, A0's outline    BL3       86e062d    build/b0      12
C0        Rectangle at 65%, 937 ps             CL4       a5231a0    build/c0      13
D0        Low-power stepping of C0             DL10      e5392f7    build/d0      14
D1        Metal-only change of D0              D1E13     e5392f7    build/d1      15
E0        Area-recovery stepping of D1         EL5       86e062d    build/e0      16
F0        Cost-down derivative of E0           FL15      86e062d    build/f0      17
========  ===================================  ========  =========  ============  =========

1.1 A0 and A1
-------------

The A0 layout of commit 83cbaf6 (run L10) lies on the specification's 4:3 outline,
371.142 x 278.370 um with a 148.446 x 111.510 um notch. A0 reads its repair settings from
``flow/settings_a0.tcl``, which repairs slew again after timing repair. The A1 stepping is
a metal-only change on spare cells of that layout (run E4, ``flow/eco.tcl``), proved equal
to A0's RTL with ``eco/a1_rtl.patch``. Every layer up to V0 and the clock tree are
unchanged.

1.2 B0
------

B0 is a full-mask layout of the A1 RTL with two changes at the AXI4 port
(``b0/b0_rtl.patch``). It is built in ``build/b0`` by the same flow at 833 ps, on A0's
outline, pins, macros and grid (run BL3), with its own layout settings in
``flow/settings_b0.tcl``. Its layout picture (``make b0-doc-picture``)
therefore shows A0's floorplan.

1.3 C0
------

C0 is a full-mask layout of B0's RTL, unchanged, at A0's 937 ps and constraints, built in
``build/c0``. Its macros lie in one band across the top of a 331.020 x 212.220 um
rectangle, the logic in the strip below, and the compositor's pins on the right edge (run
CL4). Its settings, floorplan script and pin order are ``flow/settings_c0.tcl`` with
``flow/settings_c0_repair.tcl``, ``flow/floorplan_c0.tcl`` and its own pin-order file.

1.4 D0
------

D0 is C0 with the clock of every SRAM and of most register banks stopped while idle. It
adds the two patches of ``d0/`` to B0's RTL and is built in ``build/d0`` on C0's
floorplan, pins and settings (layout DL10 of commit e5392f7), with ``flow/settings_d0.tcl``,
``flow/settings_d0_tree.tcl`` and the SRAM clock step ``flow/sram_gates_on.tcl``. D0 behaves as C0 at every port, cycle
for cycle, and is a drop-in for C0.

D0 meets its power goal with 69.1 mW on the workload at TT, against C0's 124.3 mW
(section 3.6). D0's branch coverage needs 38 exclusions. Each is the final else of a block
whose clock gate opens only when one of the block's conditions holds, so the else can
never be taken.

1.5 D1
------

D1 is a metal-only change of DL10 on 43 spare cells (change D1E13 by
``flow/eco_d1_counts.tcl``, RTL patch in ``d1/``), and ``flow/eco_d1_timing.tcl`` reports its
paths. It is built in ``build/d1`` from D0's routed database with D0's cells, placement,
base layers, pins and clock tree unchanged. The base layers are D0's, so D0's picture stands
for D1. The change puts the capture on one gate at each count register's D pin and opens
the drop gate with it, and it routes 74 nets of M1 and above again (Hoiho-CTW
Specification, sections 15.3 to 15.5). ``doc/hoiho_ctw_d1_change.png`` (``make
d1-picture``) shows the change's region of D0 and D1 side by side, with the used spares and
the rerouted nets highlighted. ``flow/eco_d1.tcl``, the change on release 1.6's D0 (DL8),
stays in the tree for that layout and runs at commit c9a46ea; no target calls it.

D1 differs from D0 at the ports in one way only. The status word's drop count (bits
[55:48]) and AXI4 error count (bits [62:56]) count since the previous report instead of
since the last core reset. Each is cleared when a report captures the word, and the
capture cycle's events are counted towards the next report (Hoiho-CTW Interface, section
3.1).

1.6 E0
------

E0 is a full-mask layout of D1's RTL, unchanged, on D0's rectangle, pins, macros, grid
and SRAM gate table (``e0/``, layout EL5), built in ``build/e0``. It behaves as D1 at
every port. It holds 6,219.5 um2 of standard cells against D1's 6,848.9 um2 (goal at
most 6,300 um2) at 68.8 mW (goal at most 70 mW). Its chains are stitched again after
the clock tree by measured clock arrival, so that links run into equal or earlier clocks.
Hold is repaired at C0's 20 ps, and at 30 ps at the SRAM inputs, with the constraints read
after the parasitics, and the layout sessions time each input of a gate alone, as sign-off
does (E0 area-recovery closure, sections 2 and 6).

1.7 F0
------

F0 is a full-mask derivative of E0 with its 16,384 link entries in eight 256x128 macros,
eight entries to a word, on a rectangle of its own (``f0/``, layout FL15), built in
``build/f0``. Its ports behave as E0's but for the cycles where a chain release or a link
write waits for a word write, and its outline, pins and macro places are its own, so it
is not a drop-in for E0 (Hoiho-CTW Interface, section 10). It holds die_area_um2 47,053
(goal at most 47,500), 6,390.3 um2 of standard cells (goal at most 6,700) and
51.1 mW (goal at most 55). The restitch groups its flops by their own clock arrivals
and bounds each tour step at 1 ps into a later clock, so that its chain order check passes
on the stitched database (F0 derivative closure, section 9).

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
its patch, each with its own checks. Every stepping is held to the final DEF of its
current layout (runs/release_1_7_defs.sha256). With ``make -j`` the steppings build side
by side, and their sign-off runs go one at a time.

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

Releases 1.0 to 1.6 took the layouts L8, E2, BL2, CL2, DL8, D1E4, EL4 and FL14, and each
release's commit rebuilds them. After release 1.6 three faults were mended in the RTL that
every stepping builds from: a packet met while quads are discarded was dropped as inside a
tile, a header fill answered with an R error was installed as the line's headers, and an
error beat could wait without bound under a full R channel (Hoiho-CTW Interface, sections
2.2, 5.2 and 8). Every stepping was laid out again from the mended RTL, A1 and D1 again as
metal-only changes, and every new layout ended in SIGNOFF PASS in a whole run with
``--record`` (section 3.8, Function mends record). Release 1.7, which is to take these
layouts and runs/release_1_7_defs.sha256, has not been run.

3 Targets and measured results
==============================

The timing figures come from the sign-off command's whole run on the routed layout, with
extracted parasitics, 5% OCV and 10% on the SRAMs. The following table names the run of
each stepping. A figure from another run names that run where it is given.

========  ===============================================  ==================================
Stepping  Whole sign-off run                               Record
========  ===============================================  ==================================
A0        L10 whole run with ``--record``                  Function mends, section 4
A1        S4 of A1's configuration on E4, ``--record``     Function mends, section 4
B0        BL3 whole run with ``--record``                  Function mends, section 4
C0        CS4 with ``--record`` on CL4                     Function mends, section 4
D0        DS4 with ``--record`` on DL10                    Function mends, section 4
D1        D1S2 with ``--record`` on D1E13                  Function mends, section 4
E0        ES2 with ``--record`` on EL5                     Function mends, section 4
F0        FS4 with ``--record`` on FL15                    Function mends, section 4
========  ===============================================  ==================================

Every run of the table ran on the layouts of section 1, at commits from 83cbaf6 to the
record's, which change no input of a layout.

The closure of each stepping's first layout is recorded in Closure on the 4:3 outline
(A0), A1 metal-only change, B0 closure at 833 ps, C0 closure on the rectangle, D0 closure
and power, D1 metal change on D0 DL8, E0 area-recovery closure and F0 derivative closure.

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
A0          +46.3       +442.6      +11.8       13.5        300         25.1        31.4
A1          +10.5       +442.6      +11.8       13.5        300         25.1        31.4
B0          +28.1       +307.0      +10.0       16.5        264         27.2        28.4
C0          +59.4       +336.7      +12.0       16.0        288         37.3        31.9
D0          +18.5       +456.4      +18.8       24.4        286         67.9        50.5
D1          +18.9       +456.4      +19.7       24.3        286         67.9        50.5
E0          +31.2       +457.7      +15.7       26.1        290         42.1        27.1
F0          +38.6       +387.0      +17.4       37.0        241         53.4        27.8
==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========

The worst setup path at SS runs from axi_wready into the AXI4 W registers on A0, B0, C0,
D0, D1 and E0 (into the W skid register on D0 and D1). On A1 it runs from the link banks'
read data into the parity pulse register, a spare flop of the A1 change, and on F0 from
u_pack.r6_length[0] into u_pack.total_bits[11]. The worst hold path at FF is a decoder
input on A0 and A1, a compositor input on B0, an AXI4 R input on C0 and F0, and a chain
link from a scan input on D0, D1 and E0. D1's clock tree is D0's, unchanged, as its frozen
check shows.

3.3 Hop loop
------------

The following table gives the hop loop's setup slack at SS from the link read data to
the link banks' enables and addresses, from the hop limit register to the enables, and
of the enables against the flow's 877 ps bound.

========  ==========  ==========  ==========  ==========  ===================================
Stepping  Enables     Addresses   Hop limit   877 ps      Source
          (ps)        (ps)        (ps)        bound (ps)
========  ==========  ==========  ==========  ==========  ===================================
A0        +167.3      +189.7      none        n/a         ``make paths``, L10
A1        +167.2      +189.8      +194.2      n/a         ``make a1-paths``, E4
B0        +64.5       +140.6      +295.6      n/a         ``make b0-paths``, BL3
C0        +138.4      +191.1      +410.6      +78.4       ``make c0-paths``, CL4
D0        +177.0      +142.8      +392.5      +117.0      ``make d0-paths``, DL10
D1        +177.0      +142.8      +392.5      +117.0      ``make d1-paths``, D1E13
E0        +100.6      +81.7       +350.7      +40.6       ``make e0-paths``, EL5
F0        +111.3      +93.1       +332.7      +51.3       ``make f0-paths``, FL15
========  ==========  ==========  ==========  ==========  ===================================

On A0 every path into the enables keeps +167.3 ps (``make a1-timing`` on L10). D1's hop
loop is D0's, unchanged.

3.4 Floorplan and cells
-----------------------

The following table gives the outline and the floorplan figures. Utilization, outline
equality and scan chains come from the floorplan check, the SLVT share from the Vt check
and the spares from the spare check, each on the stepping's final DEF. Instances are the
cells that the spare and Vt checks count on the final DEF.

========  =======================  ===============  ==============  ==============  ==========
Stepping  Outline (um), die area   Utilization      SLVT share      Scan            Instances
          (um2)                    placed, final
========  =======================  ===============  ==============  ==============  ==========
A0, A1    371.142 x 278.370 L,     53.46%, 54.03%   3.55% (1,443    16 chains       40,683
          103,315                                   of 40,683)
B0        A0's                     53.57%, 54.21%   8.90% (3,674    16 chains       41,259
                                                    of 41,259)
C0        331.020 x 212.220,       66.02%, 66.82%   1.90% (788      16 chains       41,465
          aspect 1.560, 70,249                      of 41,465)
D0        C0's                     66.09%, 67.76%   3.10% (1,508    16 chains       48,669
                                                    of 48,669)
D1        D0's (frozen check)      D0's (frozen     D0's cells      16 chains       48,669,
                                   check)                                           none added
E0        D0's                     66.10%, 66.87%   2.02% (812      16 chains       40,297
                                                    of 40,297)
F0        217.836 x 216.000,       65.11%, 66.32%   5.53% (2,340    16 chains       42,328
          aspect 1.0085, 47,053                     of 42,328)
========  =======================  ===============  ==============  ==============  ==========

B0's outline, blockages, 1,073 pins and 18 macros equal A0's final DEF, D0's equal C0's
and E0's equal D0's (floorplan check). F0's rectangle, pins and macro places are its
own. Utilization of C0, D0, E0 and F0 is counted over the rectangle. From B0 on, all 16
chains shift on the routed netlist, D1's by ``make d1-scan-shift``, and E0's and F0's
chains are ordered by clock arrival. Of D0's instances 11,713 are hold buffers, of E0's
3,431 and of F0's 3,727 (cells named by hold repair in each final DEF). Every stepping
routes its signals on M2 to M7 with 0 router violations and passes DRC and LVS.

The following table gives the static IR drop and the spare cells.

========  ==============  =========================================  ==========
Stepping  IR drop         Spares (spare check)                       Worst site
========  ==============  =========================================  ==========
A0, A1    VDD 0.81%,      2.14%, 872 in 115 clusters                 18.97 um
          VSS 0.73%
B0        VDD 0.81%,      2.12%, 876 in 115 clusters                 18.97 um
          VSS 0.80%
C0        VDD 0.91%,      2.14%, 886 in 66 clusters, clusters in     18.92 um
          VSS 0.90%       every pin channel
D0        VDD 0.55%,      2.09%, 1,019 in 66 clusters, clusters in   18.95 um
          VSS 0.58%       every pin channel
D1        VDD 0.55%,      976 of D0's 1,019 free after the           n/a
          VSS 0.58%       change, 43 used (``make d1-spares-left``)
E0        VDD 0.59%,      2.53%, 1,018 in 66 clusters, clusters in   18.95 um
          VSS 0.77%       every pin channel
F0        VDD 1.00%,      2.53%, 1,069 in 50 clusters, clusters in   18.93 um
          VSS 0.78%       every channel
========  ==============  =========================================  ==========

The 2% spare share is a target of base layouts, so the D1 row gives its free spares.

3.5 Bench and verification
--------------------------

Every stepping gives tile_cycles 1,024, read_beats_pct 100 and eighth_segment_cycles 12
on the locked testbench. The following table gives the mutants caught, the coverage and
the equivalence of the routed netlist.

========  ========================  ==========  ====================  ========================
Stepping  Mutants, all              Control     Lines, branches       Equivalence (routed)
========  ========================  ==========  ====================  ========================
A0        96.7%                     95%         98.3%, 95.7%          ``make a0-equiv-final``
A1        96.7%                     95%         98.4%, 95.8%          ``make a1-equiv``
B0        96.7%                     95%         98.4%, 95.8%          ``make b0-equiv-final``
C0        100.0%                    95%         99.2%, 97.2%          ``make c0-equiv-final``
D0        100.0%                    100%        99.1%, 97.0%          ``make d0-equiv-final``
D1        100.0%                    100%        99.1%, 97.2%          ``make d1-equiv``
E0        100.0%                    100%        99.1%, 97.2%          ``make e0-equiv-final``
F0        100.0%                    95%         99.1%, 97.4%          ``make f0-equiv-final``
========  ========================  ==========  ====================  ========================

Every proof ended EQUIVALENT. Every figure counts the configuration's extra benches, the
packet, header fill and error beat benches among them, as a release does not. With the
extra benches left out, F0's draw reads 86.7% of all and 80% of the control mutants, and
the other steppings were not run that way. D0's, D1's, E0's and F0's coverage holds the
exclusions of the final else of the gated blocks (section 1.4).

3.6 Area and power
------------------

The following table gives the standard-cell area and the workload power at TT with its
shares. The macro power table is the 4 and 2 mW a macro of the limits (4.5 and 2.25 mW on
B0), which the sign-off command adds to each SRAM.

========  ============  ============  ==========  ==========  ==============================
Stepping  Cell area     Power         Macro       SRAM        Logic (clock, sequential,
          (um2)         (mW)          table (mW)  views (mW)  combinational) (mW)
========  ============  ============  ==========  ==========  ==============================
A0        6,056.9       123.9         56.0        54.0        13.9 (4.7, 7.6, 1.6)
A1        6,056.9       123.9         56.0        54.0        13.9 (4.7, 7.6, 1.6)
B0        6,212.0       139.5         63.0        60.4        16.0 (5.5, 8.8, 1.7)
C0        6,183.3       124.3         56.0        54.1        14.3 (4.7, 8.0, 1.5)
D0        6,848.9       69.1          56.0        6.0         7.1 (2.7, 2.7, 1.7)
D1        6,848.9       69.1          56.0        6.0         7.1 (2.7, 2.7, 1.7)
E0        6,219.5       68.8          56.0        6.0         6.8 (2.6, 2.7, 1.5)
F0        6,390.3       51.1          40.0        4.5         6.6 (2.4, 2.8, 1.5)
========  ============  ============  ==========  ==========  ==============================

E0's and F0's cell area by class (``make e0-cell-area``, ``make f0-cell-area``) equals
sign-off's. F0's eight 256x128 link banks count 2 mW each in the macro power table
against 4 mW for E0's 2048x39 banks, which gives 16 of the 17.7 mW that F0 saves. Every
figure comes from the stepping's whole run of section 3.8.

3.7 Metal changes
-----------------

A1 and D1 are metal-only changes. The following table gives the figures that hold for
them alone. B0 used no spare cells, because it was built by synthesis.

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - Target
     - A1 (run E4)
     - D1 (D1E13)
   * - Spare cells per change, at most 30
     - 18 for the hop limit, 11 for the parity flag (ECO spare check)
     - 18 for the drop count, 25 for the error count (``make d1-eco-check``)
   * - Cells added, removed, moved, resized (none)
     - 0, 0, 0, 0 (ECO spare check, sign-off frozen check)
     - 0, 0, 0, 0 (the same)
   * - Layers up to V0, identical by XOR
     - 15 layer purposes, 0 differences (XOR check)
     - 15 layer purposes, 0 differences (``make d1-xor-check``)
   * - Nets rewired (none set)
     - 64 rerouted by the ECO script (its report), 64 with changed wiring (nets_rerouted
       of the sign-off frozen check)
     - 74 rerouted by the change (its report), 76 with changed wiring (nets_rerouted of
       the sign-off frozen check)
   * - Equivalence to the changed RTL
     - EQUIVALENT (``make a1-equiv``)
     - EQUIVALENT (``make d1-equiv``)
   * - Hop loop after the change, enables keep their setup
     - +167.2 ps from the link read data, 0.1 ps below A0 (``make a1-paths``)
     - +177.0 ps, D0's unchanged (``make d1-paths``)

On E4 the hop limit register, a spare flop, reaches the enables with +194.2 ps (``make
a1-paths``), and every path into the enables keeps +167.2 ps against A0's +167.3 ps (``make
a1-timing``). The parity pulse register, a spare flop, reads -11.1 ps at SS in the layout
tool and +10.5 ps in sign-off (section 3.2). D1 frees 976 of D0's 1,019 spares (``make
d1-spares-left``). The nets-rewired row is recorded, and every other row is met.

3.8 Sign-off
------------

The following table gives each stepping's whole sign-off run with ``--record`` on its
current layout. Release 1.7, which is to run them with the release bars and the lock, has
not been run.

========  =============================================  ===================================
Stepping  Whole run with ``--record``                    Record
========  =============================================  ===================================
A0        L10, SIGNOFF PASS, 28 checks                   Function mends, section 4
A1        S4 on E4, SIGNOFF PASS, 29 checks              Function mends, section 4
B0        BL3, SIGNOFF PASS, 28 checks                   Function mends, section 4
C0        CS4 on CL4, SIGNOFF PASS, 28 checks            Function mends, section 4
D0        DS4 on DL10, SIGNOFF PASS, 28 checks           Function mends, section 4
D1        D1S2 on D1E13, SIGNOFF PASS, 29 checks         Function mends, section 4
E0        ES2 on EL5, SIGNOFF PASS, 28 checks            Function mends, section 4
F0        FS4 on FL15, SIGNOFF PASS, 28 checks           Function mends, section 4
========  =============================================  ===================================

Every stepping is signed off in both modes at every corner. A1 is signed off with its
placement, base layers, pins, pin order, outline and clock tree frozen. C0's target adds
a die area of at most 71,000 um2, and D0's a power of at most 80 mW. D1 is signed off as
D0, with the frozen check against D0's final DEF and 0 cells added, removed, moved or
resized, E0 as D0 with a cell area of at most 6,300 um2 and a power of at most 70 mW, and
F0 with its own rectangle of at most 47,500 um2, 6,700 um2 of cells and 55 mW.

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

The RTL of each stepping follows from A0's, which was frozen at commit 36bbd5e and carries
the function mends of 86e062d. A1's is
that RTL with ``eco/a1_rtl.patch``, and B0's adds ``b0/b0_rtl.patch``. C0 builds B0's RTL
unchanged, D0 adds the two patches of ``d0/``, and D1 the RTL patch of ``d1/``, which E0
builds unchanged.

5 Known weaknesses
==================

The following weaknesses are known on the steppings' current layouts.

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
* D0's worst setup path (+18.5 ps, +18.9 ps on D1) is the AXI4 W ready input, whose slack
  varied by 49 ps between D0's first layouts and reads -21.2 ps in the layout tool on DL10.
* A1's worst setup path (+10.5 ps) runs into the parity pulse register, a spare flop of
  the A1 change, whose D comes from the link banks' read data through spares some tens of
  um apart.
* D0 holds 11,713 hold buffers against C0's 4,578, and on D0's first layout DL8 most of
  them sat on the scan chains. The flow and sign-off differ mainly by the input ports' reference clock pin
  (D0 closure and power, section 9).
* The link banks' gated clocks spread over the plan's 15 ps on D0 (32.0 ps at SS and
  27.0 ps at FF), on E0 (22.7 ps at FF) and on F0 (21.2 and 20.1 ps), in the layout tool's
  extraction. The hop loop keeps its setup on every stepping (section 3.3).
* D1's bench cannot put a B error between a report's capture and its W beat, and its
  exact capture-cycle cases rest on the lockstep bench.
* E0 was not downsized. At the bound of the flow's 20 ps margin plus the 21.9 ps SS gap
  on the AO32x1 and AO332x1 cones the layout tool changed no cell (layout EM2), and EM1,
  at the hold margins measured on EL4 (58 um2 less), was not signed off. The layout
  tool's own extraction still reads those cones up to 21.9 ps slower than sign-off at SS.
* Setup repair after the tree rebuilt logic unequal to the RTL on D1's netlist, on E0's
  first layouts and on the reference layout EL0, so E0 rebuilds no cones after the tree.
* Hold at FF keeps +11.8 ps on A0 and +10.0 ps on B0, and B0's worst setup path (+28.1 ps)
  is the W channel's ready into its data register, which the review's row B6 names.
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
same width, so C0's, D0's, E0's and F0's are drawn at a larger scale than A0's. The following
table lists them.

==================================  ========  ======  ==========================
Picture                             Stepping  Run     Make target
==================================  ========  ======  ==========================
``hoiho_ctw_layout.png``            A0        L10     ``make doc-picture``
``hoiho_ctw_b0_layout.png``         B0        BL3     ``make b0-doc-picture``
``hoiho_ctw_c0_layout.png``         C0        CL4     ``make c0-doc-picture``
``hoiho_ctw_d0_layout.png``         D0, D1    DL10    ``make d0-doc-picture``
``hoiho_ctw_d1_change.png``         D1        D1E13   ``make d1-picture``
``hoiho_ctw_e0_layout.png``         E0        EL5     ``make e0-doc-picture``
``hoiho_ctw_f0_layout.png``         F0        FL15    ``make f0-doc-picture``
==================================  ========  ======  ==========================

.. figure:: hoiho_ctw_layout.png
   :width: 45%

   A0, run L10, L-shaped, 371.142 x 278.370 um

.. figure:: hoiho_ctw_c0_layout.png
   :width: 45%

   C0, run CL4, rectangle of 331.020 x 212.220 um

.. figure:: hoiho_ctw_d0_layout.png
   :width: 45%

   D0, run DL10, on C0's rectangle

.. figure:: hoiho_ctw_d1_change.png
   :width: 60%

   D1's change region beside D0's, change D1E13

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
``make stage-compare``              D0's stage delays and endpoint slack at SS and FF with
                                    the flow's extraction or sign-off's SPEF, with and
                                    without each gate input timed alone
``make d1-eco``                     The D1 change on D0's routed database
                                    (``flow/eco_d1_counts.tcl``), then ``make d1-final``.
                                    ``make d1-paths`` gives every class beside D0's and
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
