==========================
E0 area-recovery closure
==========================

1 Layouts
=========

E0 lays out D1's sources (D0's sources with d1/d1_rtl.patch) on D0's rectangle, pins,
macros, grid and SRAM gate table. D0's layout DL8 holds 6,985.8 um2 of standard cells, of
which 1,039.7 um2 are 12,849 hold buffers, and E0's goal is 6,300 um2 at no more than
70 mW. Every layout below ran the whole flow from synthesis at 8 or 10 threads (``make
e0-final``, ``make el0-final``), and the same sources and settings gave the same DEF at 4
and 8 threads. The following table lists them.

=====  ===================================================  =======  ========  ========  ========
Run    Flow                                                 Hold     Cell      Setup SS  Hold FF
                                                            buffers  area      (ps)      (ps)
=====  ===================================================  =======  ========  ========  ========
EL0    D0's flow unchanged (reference)                      12,477   6,967.8   +52.8     +21.3
EL1    Chains by gate at placement, restitched by clock     4,741    6,341.6   +61.4     +9.3
       arrival after the tree, 20 ps with 30 at the SRAMs,
       constraints read after the parasitics
EL2    EL1 with the scan ports' buffers held through        not      n/a       n/a       n/a
       repair                                               kept
EL3    EL2 with the SRAM gates kept off other macros'       not      n/a       n/a       n/a
       clock nets and the SRAM margin in the flow's SDC     kept
EL4    EL3 with each gate input timed alone and no logic    3,778    6,246.5   +66.8     +15.4
       rebuilt after the tree
EM1    EL4 at its measured class margins (15 ps, 30 ps at   3,166    6,188.5   +89.4     +11.0
       the SRAMs)                                                              (flow)    (flow)
EM2    EL4 with cells downsized after hold repair where     3,778    6,246.5   +58.7     +14.9
       setup keeps 42 ps                                                       (flow)    (flow)
=====  ===================================================  =======  ========  ========  ========

EL1's and EL4's slack and cell area are sign-off's (runs so_e0_l1 and so_e0_l4 with
``--only``, and the whole run ES1 for EL4), EL0's, EM1's and EM2's are the layout tool's
routed figures with their cell area from scripts/cell_area_classes.py. EL2 was stopped at its equivalence check and EL3 in routing, once EL1's and EL0's
netlists were found unequal to the RTL (section 3). Every routed layout ended its global
route with no overflow, since the routing stage stops on any overflow that it cannot
remove. Power was measured on EL4 alone (68.8 mW, ES1), because EL1's power check failed
on its unequal netlist and the other layouts had no power run. The AXI4 W ready input
reads +72.4 ps at SS on EL4 (``make e0-paths``) and was not read on the other layouts.

2 Chains by clock arrival
=========================

At placement each chain's strip is ordered by gate structure, each gated branch's flops
in one run and the ungated ones last (scan_order gates). After the tree and the SRAM
gates, before any repair, flow/scan_restitch.tcl walks each chain from its scan_in buffer
to its scan_out buffer, measures every flop's late clock arrival at FF, and orders the
chain's flops by clock leaf, latest first. Leaves within 4 ps of a group's latest are
toured together by location, and each leaf's flops are toured in one run. Each chain then
ends on the last flop of its final run that is no synchronizer stage. The walk follows the
placement's repair buffers and inverter pairs on the links, and 155 of them were left
without loads and removed on EL4. The following table compares the chains of the stitched
database with D0's (``make e0-chain-order`` on build/e0/cts/hoiho_ctw_stitched.odb, with
D0's tree database as reference).

==============================  ===========  ===========
Figure                          D0 (DL8)     E0 (EL4)
==============================  ===========  ===========
Scan links, 16 chains           8,682        8,693
Links into a later clock        1,136        192
Latest clock after its launch   +30.3 ps     +4.7 ps
Chain wire, pin to pin          25,939 um    25,535 um
Scan-chain hold buffers         7,828        589
==============================  ===========  ===========

No link of EL4's stitched database runs into a later clock by more than the step, and none
reads below 0 ps of hold through its later clock. One link 1.5 ps into a later clock reads
-1.6 ps and would read -0.1 ps with equal clocks, and two links into earlier clocks read
below 0 ps. Hold repair mends those. The global route of EL4 ended with no overflow.

3 Logic rebuilt after the tree
==============================

EL1's final netlist failed the locked bench's workload run in sign-off's power check
(``NO_TILE for an installed tile`` after 16 us), and the equivalence check of EL1's, EL2's
and EL0's routed netlists with D1's RTL ended INCONCLUSIVE, with the staging SRAM's write
enable among the differing points. EL0's placed netlist was proved EQUIVALENT. Setup
repair after the tree rebuilds cones of logic (299 on EL1), and the write enable's cone
came out inverted at one load:

::

  placed  _34190_/Y (OR2x2) -> rebuffer5054 (BUFx2) -> _34191_/A, rebuffer5056 (INVx1) -> _34201_/B2
  tree    _34190_/Y (OR2x2) -> rebuffer5056 (INVx1) -> _34191_/A, rebuffer5054 (BUFx3) -> we_in

Since EL0 runs D0's flow unchanged and fails alike, the fault comes from the layout tool's
cone rebuilding on this netlist, not from E0's changes. D0's and C0's netlists proved
equal with the same flow. E0 sets repair_remap 0, so that setup repair after the tree and
after the global route rebuilds no cones, and EL4's routed netlist was proved EQUIVALENT
to D1's RTL.

4 Timing of tied inputs
=======================

The layout tool times the inputs of a gate that share one net as switching together, and
sign-off times each input arc alone. This holds for 5,972 of DL8's 6,739 AO32x1 and for
nearly every AO332x1, OA332x1 and OA33x2, whose tied stages read up to 20 ps fast in the
flow. With each input timed alone and sign-off's SPEF read, every register and macro
endpoint of DL8 comes within -0.84 to +1.65 ps of sign-off at SS and FF (``make
stage-compare``, D0 closure record section 9). E0's layout sessions time each input alone
through the layout timer hook (tools/ names it), so hold repair no longer pads those
cones for delay that sign-off does not see. What remains at SS is the flow's own
extraction, which gives the sample stages 4.7% more load than sign-off's SPEF, a mean of
-6.7 ps and at worst -21.9 ps on the cones against sign-off.

5 Hold margins by class
=======================

Repair aims at hold_margin everywhere, and at hold_margin plus sram_hold_extra at the
macros' inputs, which the flow's function mode sets as hold uncertainty at each macro's
clock pin. The constraints are read again once the parasitics are estimated or
extracted, so that the port delays' reference pins come from clock arrivals with wires.
``make hold-classes`` reads EL4's global route and routed database as the routing stage
does and sign-off's slack of run so_e0_l4, whose figures ES1 repeats. The following
table gives each class's worst slack, its drop from global route to routed over the
endpoints within 15 ps of its worst, and the routed flow's optimism against sign-off, in
ps.

==========================  ======  =======  =======  ========  ========  =========
Class                       Ends    Global   Routed   Sign-off  Drop max  Optimism
                                                                          max
==========================  ======  =======  =======  ========  ========  =========
AXI4 R edge registers       530     23.37    19.31    21.75     7.92      1.65
AXI4 W data                 512     23.74    22.47    21.88     5.43      2.23
Gated banks                 12,712  20.14    18.60    18.25     8.81      3.06
Input FIFO                  2,450   20.11    20.83    20.62     1.25      1.82
Link banks                  464     42.55    30.24    18.32     16.75     11.92
Other SRAM inputs           2,518   34.00    29.92    23.85     14.99     9.75
Other ungated registers     678     20.88    19.46    17.62     6.32      1.90
Scan chains                 17,450  20.02    16.09    15.44     8.86      3.21
Synchronizers               30      30.33    30.55    30.22     2.38      0.92
==========================  ======  =======  =======  ========  ========  =========

The SRAM inputs need 28.7 ps (link banks) and 24.7 ps (other macros), so their 30 ps
stands. Every other class needs at most 12.1 ps (scan chains, 8.9 ps drop and 3.2 ps
optimism), and the AXI4 R edge registers keep a floor of 6.5 ps, the spread seen on DL8's
pins, plus their 7.9 ps drop, 14.4 ps. C0's 20 ps therefore holds everywhere outside the
SRAMs on EL4. EM1 builds EL4's flow at 15 ps and 30 ps at the SRAMs
(``e0/settings_e0_measured.tcl``, ``make em1-final``) and takes 612 hold buffers and 58.0 um2 less. EM1 was
not signed off, and its classes were not measured again, so E0 keeps EL4's margins.

With the constraints read after extraction the routed flow takes other reference pins
than sign-off, each near its clock's mean arrival, and the R edge registers read at most
1.65 ps above sign-off, against -2.25 to +4.15 ps on DL8. The following table gives both.

=========  ==========================================  ==========================================
Clock      Flow, routed                                Sign-off at FF
=========  ==========================================  ==========================================
core_clk   u_config.header_base[9]$_DFFE_PP_/CLK       u_head_cache.write_line[91]$_DFFE_PP_/CLK
dec_clk    u_in_fifo.storage[142]$_DFFE_PP_/CLK        u_in_fifo.storage[376]$_DFFE_PP_/CLK
=========  ==========================================  ==========================================

The AXI4 W ready input into the W data registers, D0's worst setup path at +6.6 ps on
DL8, reads +72.4 ps on EL4 at SS (``make e0-paths``, AXI4 inputs).

6 Cell area by class
====================

The following table gives the cell area by class of each stage's DEF, from
scripts/cell_area_classes.py, whose total of a final DEF equals sign-off's cell_area_um2.
Taps and end caps (300.6 um2), fill and macros are not counted.

============================  ==========  ==========  ==========  ==========  ==========
Class (um2)                   C0 (CL2)    D0 (DL8)    EL0         EL4 tree    EL4
============================  ==========  ==========  ==========  ==========  ==========
Scan flops                    3,105.2     3,102.8     3,107.7     3,095.6     3,106.0
Logic                         1,741.6     1,746.0     1,730.8     1,723.5     1,724.0
Hold buffers                  307.0       1,039.7     1,009.5     225.1       319.7
Other buffers and inverters   812.0       894.9       914.4       887.4       891.8
Spares                        138.0       157.7       162.0       161.7       161.7
Clock gates                   4.8         33.3        31.9        31.9        31.9
Tie cells                     11.5        11.5        11.5        11.5        11.5
Total                         6,120.1     6,985.8     6,967.8     6,136.7     6,246.5
============================  ==========  ==========  ==========  ==========  ==========

Synthesis of D1's RTL gives 31,247 cells, the same netlist as D1's: 8,474 flops, 99 clock
gates, 8,699 buffers and inverters, 13,974 other logic cells and one tie cell, beside the
18 macros. The following table gives each stage's cell area, with the hold buffers' share
in parentheses, for DL8, the reference EL0 and EL4.

=========  =========================  =========================  =========================
Stage      DL8 (um2)                  EL0 (um2)                  EL4 (um2)
=========  =========================  =========================  =========================
Placement  5,653.8 (0.1)              5,667.6 (0.1)              5,682.6 (0.0)
Tree       6,708.2 (779.6, 9,537)     6,701.9 (780.7, 9,603)     6,136.7 (225.1, 2,748)
Routed     6,985.8 (1,039.7, 12,849)  6,967.8 (1,009.5, 12,477)  6,246.5 (319.7, 3,778)
=========  =========================  =========================  =========================

The following table gives the hold buffers by the endpoint class that they reach, after
the tree and after routing (``make build/hold_compare/buffers_e0.txt`` and the same
session on the tree databases).

==========================  ======  ======  ======  ======  ======  ======
Class                       D0      DL8     EL0     EL0     EL4     EL4
                            tree            tree            tree
==========================  ======  ======  ======  ======  ======  ======
Scan chains                 6,239   7,828   6,423   7,864   512     589
Other SRAM inputs           575     1,222   1,218   2,091   1,164   1,769
AXI4 R edge registers       760     1,266   647     733     692     856
Gated banks                 66      285     30      196     150     246
Input FIFO                  57      105     63      128     76      123
Link banks                  20      45      173     283     54      79
AXI4 W data                 47      262     0       19      1       1
Other ungated registers     19      24      16      19      18      19
Several classes             1,754   1,811   1,033   1,144   81      96
Total                       9,537   12,849  9,603   12,477  2,748   3,778
==========================  ======  ======  ======  ======  ======  ======

7 Downsizing
============

EM2 runs EL4's flow with the layout tool's power and area recovery after hold repair at
the global route, sizes only, at a setup bound of 42 ps: the flow's 20 ps margin plus the
widest SS gap between the flow's own extraction and sign-off on the AO32x1 and AO332x1
cones with each input timed alone, 21.9 ps (section 4). The global route's worst setup was
38.1 ps, under the bound, and the step changed no cell, so EM2's cells and area are EL4's
(6,246.5 um2). No downsizing is counted in E0's figures.

8 Checks and what stays open
============================

``make signoff-checks-e0`` ran on EL4: the release DEF, ``make e0-paths`` (hop loop at SS
+134.9 ps on the enables, +74.9 ps against the flow's 877 ps bound, +233.1 ps at FF), the
SRAM gate table against D0, the floorplan check against D0's final DEF and its moved-pin
case, the spare, Vt, scan shift and four-state checks with their bad cases, the chain
order on the stitched database (with the 4 ps step) and on the routed one (by hold alone:
228 links into a later clock, none below 0 ps through it, 26,023 um of chain wire against
D0's 1,278 and 27,312 um), the scan ports after the tree and after routing, the chain ends,
the cell area by class, each with its bad input, equivalence, the views with their Liberty
check and the exhaustion run. The SRAM gate table gives the link banks' clock spread as
22.0 ps at SS and 11.9 ps at FF, over the plan's 15 ps at SS (D0: 10.6 and 15.8 ps), with
the hop loop's enables at +134.9 ps. The macros' offsets from the mean register arrival
differ from D0's by at most 35.0 ps (the free-ID SRAM 0 at SS). EM1 was not signed off,
and its hold classes were not measured again. The restitch's 4 ps step lets 192 links
run up to 4.7 ps into a later clock. The flow's own extraction still reads the AO32x1 and
AO332x1 cones slower than sign-off at SS (mean 6.7 ps, at worst 21.9 ps), a cause not
found.

9 Link bank clock spread
========================

The SRAM gate table reads EL4's gated link-bank clocks 22.0 ps apart at SS and 11.9 ps at
FF against the 15 ps allowance (``make e0-clock-gate-table``). The tree step had already
printed 21.7 ps with its warning on the placement estimates (flow/sram_gates_on.tcl in
build/e0/cts/cts.log), so routing did not cause the spread. Each bank's gate, the tree
net that clocks it, the buffer at the macro clock pin and the path up to the root were
traced in a timing session of each corner on EL4's routed database
(build/e0/route/hoiho_ctw.odb), once with the layout tool's extraction and once with
ES1's SPEF, and on DL8's (build/d0/route/hoiho_ctw.odb) with the tool's extraction. The
following table gives EL4's tree at SS with the tool's extraction, and the arrival at each
macro clock pin in all four readings (ps).

======  ====================  =======  ======  =====  =====  =====  ======  ======  ======  ======  ======
Bank    Net at the gate       Buffers  Length  Loads  Wire   Slew   Pin     SS      SS      FF      FF
                              above    (um)           delay  at     buffer          SPEF            SPEF
                                                             gate
======  ====================  =======  ======  =====  =====  =====  ======  ======  ======  ======  ======
0       clknet_leaf_5         6        298.6   9      36.7   123.4  BUFx5   380.0   387.0   237.8   243.7
1       clknet_leaf_5         6        298.6   9      36.7   123.5  BUFx5   378.0   385.4   237.1   243.2
2       clknet_leaf_4         6        235.9   7      33.2   108.9  BUFx6f  375.4   373.9   235.7   235.1
3       clknet_leaf_4         6        235.9   7      33.3   109.0  BUFx6f  373.6   372.6   235.1   234.6
4       clknet_7_1__f         8        70.6    3      3.4    24.1   BUFx6f  390.2   388.7   239.5   238.7
5       clknet_leaf_6         6        244.9   7      35.4   114.7  BUFx5   377.7   383.4   235.7   240.6
6       clknet_6_1_0          7        156.1   3      17.2   58.9   BUFx6f  368.2   366.9   227.6   226.9
7       clknet_leaf_14        6        257.4   6      31.7   106.2  BUFx5   381.1   391.0   235.2   244.1
Spread                                                                      22.0    24.1    11.9    17.2
======  ====================  =======  ======  =====  =====  =====  ======  ======  ======  ======  ======

Two causes add. Bank 4's gate hangs on a net two buffers deeper than the six gates on
register leaves, and its clock reaches the gate at 313.8 ps against 285.0 to 289.7 ps. The
gate step then sizes each pin buffer towards the common target, but bank 4 already has
the fastest size of the list (BUFx6f), so nothing takes the level back out. Bank 6, one
level deeper than the leaves on a shorter net, has the same size and ends earliest.
Without bank 4 the spread would read 12.9 ps at SS.

The other six gates sit at the far end of register leaves of 236 to 299 um. The banks'
clock pins lie at the top of the 167 um macros, where no registers are, and the leaves
reach them from registers outside the band. These wires carry 32 to 37 ps of delay and
106 to 124 ps of slew to the gate, about twice the tree's 60 ps sink target, which the
tree builder never sees because the gates are hung after it. The gate's own delay follows
that slew (ICGx1, 39.5 ps at 123 ps against 30.7 ps at 24 ps, at SS). The step balances long
wires against short ones with buffer sizes at SS, and wire delay does not scale with the
corner as cell delay does. DL8 shows the same effect the other way round. Its slow BUFx4
pin buffers balance two long leaves (228 and 262 um) at SS to 10.6 ps and leave 15.8 ps
at FF.

With ES1's SPEF three of the four long leaves are 3.6 to 8.3 ps slower to the gate
(clknet_leaf_14 40.0 against 31.7 ps, 33.3 against 32.1 fF). They run 80 to 90% on M7,
which the tool's extraction reads light (section 10). EL4 then spreads 24.1 ps at SS and
17.2 ps at FF, so the gate table, which times with the tool's extraction, reads the FF
spread 5.3 ps low.

F0 places its eight fakeram_256x128 link banks as two facing pairs, two high, with the
lower row mirrored. Their clock pins then fall at both ends of each hop channel, the upper
row's at the top edge of the band and the lower row's at its bottom, about 170 um apart.
Hung on the nearest register leaves, the upper four can get long leaves as on EL4 and the
lower four short ones from the strip. F0's clock step must therefore:

- clock the eight gates from one subtree of their own, in which every gate is the same
  number of buffers from the root and sees the same wire length, load and slew, for
  example one buffer at mid-height in each hop channel driving its four gates over equal
  wires, both fed from one buffer at equal distance, so that the banks match at every
  corner without sizing;
- keep the slew at every gate clock pin within the tree's 60 ps sink target;
- choose the subtree's tap on the register tree, and any buffer size, from the arrivals
  at SS and FF together, taking the larger of the two spreads as the measure;
- stop, not warn, when the gated spread exceeds 15 ps at either corner after the tree,
  and hold the routed layout to 15 ps at SS and FF with sign-off's SPEF as well as with
  the tool's extraction;
- take the banks' target from F0's own macro offsets, because D0's belong to the places
  of the 2048x39 banks.

10 Wire resistance and capacitance against sign-off
===================================================

``make f0-layer-rc-compare`` reads EL4's routed database as the routing stage does
(flow/layer_rc_compare.tcl), writes the placement and global-route estimates and the
extraction as SPEF, and compares them with ES1's SS SPEF on 299 sample nets
(scripts/layer_rc_compare.py). The sample holds about 40 nets that run at least 85% on
each of M2 to M7 and 30 nets driven by each of AO32x1 and AO332x1. Each net's wire by
layer and vias by cut come from the final DEF. Couplings count in full on both nets, as
the timer grounds them, and the tool's timer gave the same wire load as its SPEF on the
four clock nets checked. ``make f0-layer-rc-compare-bad`` cuts one sample net out of
ES1's SPEF and drops M4 from the layer table, and both inputs are refused. The following
table gives the sample totals less sign-off's (%).

==============  ==========  ==========  ==========  ==========  ==========  ==========
Nets            Extraction  Extraction  Global      Global      Placement   Placement
                C           R           route C     route R     C           R
==============  ==========  ==========  ==========  ==========  ==========  ==========
AO32x1 output   +17.4       -1.9        +18.1       +17.2       +15.8       -23.7
AO332x1 output  +10.4       -1.2        +15.7       +7.3        +14.1       +16.6
Mainly M2       +7.0        -0.3        +33.5       -8.4        +40.5       +0.1
Mainly M3       +7.2        -0.4        +37.5       -14.5       +40.0       -4.7
Mainly M4       +7.2        -0.8        +28.3       +14.2       +21.3       +39.3
Mainly M5       +7.6        -0.6        +14.6       +19.5       +21.5       +41.5
Mainly M6       -0.6        -0.8        +26.3       +25.2       +26.9       +101.6
Mainly M7       -4.5        -0.8        +5.5        +49.2       +12.1       +91.0
All 299 nets    +2.9        -0.6        +21.8       +11.4       +24.6       +37.9
==============  ==========  ==========  ==========  ==========  ==========  ==========

The following table gives the per-layer values fitted to each extraction beside the
flow's layer table (the platform's setRC.tcl), capacitance over the nets that run mainly
on one layer and resistance over all sample nets. The per-via row is in fF and the cut
rows in ohm.

=======  ========  ========  ==========  ========  ========  ==========
Layer    Table C   Sign-off  Extraction  Table R   Sign-off  Extraction
         (fF/um)   C         C           (ohm/um)  R         R
=======  ========  ========  ==========  ========  ========  ==========
M2       0.1845    0.1090    0.1165      46.23     29.71     29.71
M3       0.1540    0.1070    0.1147      36.33     31.29     31.28
M4       0.1894    0.1104    0.1205      20.31     18.03     18.03
M5       0.1716    0.1315    0.1426      19.30     18.99     18.99
M6       0.1761    0.1082    0.1066      11.86     11.88     11.88
M7       0.1470    0.1263    0.1181      12.53     12.51     12.51
Per via  n/a       0.1036    0.1061      n/a       n/a       n/a
V1       n/a       n/a       n/a         17.20     17.49     17.16
V4       n/a       n/a       n/a         11.80     12.25     11.67
=======  ========  ========  ==========  ========  ========  ==========

The extraction matches sign-off's resistance within 2% on every group of nets, with the
same per-layer values and fitted cut resistances within 0.8 ohm of sign-off's. Sign-off
sets the same cut resistance as the table (17.2 ohm on V1 to V3), so no via resistance is
missing. The extraction's capacitance is 7.0 to 7.6% high on M2 to M5, 0.6% low on M6 and
4.5% low on M7. The cone nets are short (2.0 um on average behind AO32x1, 8.3 um
behind AO332x1), and there the share of pins and vias beyond the fitted wire reads 45%
and 25% above sign-off's (3.56 against 2.46 fF and 10.34 against 8.24 fF over 30 nets).
The extraction does not read the layer table. Without setRC.tcl, with -context_depth 5,
with -cc_model 10 and with the engine version f48ff27f it wrote the same SPEF byte for
byte, and the three older engine versions read +2.6% over the sample and +12.0% behind
AO32x1. The cones' excess is therefore the tool's extraction against sign-off's on the
same rules file, and no value that the flow sets corrects it. Timing the routed layout
with the open extractor's SPEF, made as sign-off makes it, would remove the term, and was
not tried.

The estimates on which placement, hold repair and downsizing run do come from the flow's
table, which was fitted to other designs, and they read 21.8% more capacitance and 11.4%
more resistance than sign-off at global route, and 24.6% and 37.9% more at placement. The
following values, sign-off's per-layer resistance with capacitance scaled per layer to
ES1's totals, bring the same 299 nets to -0.3% and +0.2% at global route and +0.3% and
+1.5% at placement, and a wider sample of 1,251 nets to -1.5% and -0.8% at global route.
The capacitance figures are factors of the estimate, not the layers' own values, which
are the sign-off column above.

=======  ==============  ==============
Layer    R (kohm/um)     C (fF/um)
=======  ==============  ==============
M2       2.971E-02       1.342E-01
M3       3.129E-02       9.879E-02
M4       1.803E-02       1.480E-01
M5       1.899E-02       1.540E-01
M6       1.188E-02       1.401E-01
M7       1.251E-02       1.545E-01
Signal   2.344E-02       1.391E-01
=======  ==============  ==============

The signal row is the value for estimates without routes (set_wire_rc). No E0 layout was
built with these values, so their effect on E0's repair, hold buffers and EM2's
downsizing is not known. F0's layouts take them from their own settings (F0 closure
record), and its hold margins by class are measured with them.
