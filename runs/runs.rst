=========
Run table
=========

Each row is one layout of the block, at the stage that it reached. Timing is
the worst over modes and corners that the named source judged, in ps. Cells
are standard cells without taps, ties, fill and decap. DRC counts the router's
violations left after detailed routing. Records of the runs that decided
something are beside this file.

=====  ========================  ==========  ======  ========  =====  =========  =====  ========  ============  ============  ===================================
Run    Flow and RTL              Stage       WNS     TNS       Hold   Overflow   DRC    Cells     Die area      Cell area     Source, record
=====  ========================  ==========  ======  ========  =====  =========  =====  ========  ============  ============  ===================================
P1     a6c908f, 16 contexts      placement   -181    -1,079    n/a    n/a        n/a    n/a       not recorded  not recorded  placement timer, placement_trial
P2     a6c908f, 16 contexts      placement   +76.2   0         n/a    n/a        n/a    33,041    not recorded  not recorded  placement timer, placement_trial
L1     early 8ada54f, 16 ctx     routed      -162.8  -3,467    -1.3   0          4      38,785    108,802       5,798         sign-off whole run 1, signoff_first
L2     early 8ada54f, 24 ctx     routed      +43.6   0         +9.5   0          n/a    n/a       not recorded  not recorded  sign-off slack run 2, signoff_first
L3     early 8ada54f, 24 ctx     routed      +31.3   0         +7.5   0          31     n/a       not recorded  not recorded  sign-off slack run 3, signoff_first
L4     8ada54f, 24 contexts      routed      +23.0   0         +3.6   0          0      39,193    108,802       5,939         sign-off whole run 4, signoff_l4
L5     09fafbe, 24 contexts      routed      +92.8   0         +2.5   0          0      38,741    108,802       5,915         sign-off whole run 5, signoff_l4
L6     4:3 outline, first        routed      +5.5    0         +10.1  0          0      39,899    103,315       not recorded  flow timing, closure_43
L7     pins centred, margins     routed      +45.6   0         +13.7  0          0      39,880    103,315       not recorded  flow timing, closure_43
L8     18d4d39, hop reserve      routed      +78.9   0         +7.7   0          0      40,106    103,315       6,024         sign-off whole run 6, closure_43
E1     L4 with the A1 change     routed      +23.8   0         +3.6   n/a        0      39,193    108,802       5,939         sign-off timing groups, a1_eco
E2     ea7594e, A1 on L8         routed      +79.5   0         +7.7   n/a        0      40,106    103,315       6,024         sign-off whole run (record), a1_eco
BP1    B0, A1 RTL at 833 ps      placement   +42.5   0         n/a    n/a        n/a    35,141    103,315       not recorded  placement timer, b0_closure
BL1    B0, A1 RTL, R edge        routed      -3.7    -9.5      +11.3  0          0      40,807    103,315       not recorded  flow timing, b0_closure
BL2    500c2b5, B0 RTL           routed      +39.6   0         +7.1   0          0      41,395    103,315       6,258         sign-off whole run (record), b0_closure
BS2    500c2b5, seed 2           routed      +48.2   0         +12.0  0          0      41,016    103,315       not recorded  flow timing, b0_closure
CP1    C0 draft, uncommitted     placement   -2.3    -2.3      n/a    n/a        n/a    35,199    70,249        not recorded  placement timer, c0_closure
CL1    C0 draft, uncommitted     routed      +65.4   0         +15.4  0          3      40,995    70,249        not recorded  flow timing, c0_closure
CL2    afc99ec, tags abutted     routed      +67.1   0         +14.2  0          0      40,213    70,249        6,120         sign-off whole run (record), c0_closure
DL1    D0 draft, SRAM gates      routed      +82.9   n/a       +2.6   n/a        n/a    n/a       70,249        not recorded  make d0-paths, d0_closure
DL3    D0 draft, register gates  routed      +39.2   n/a       -5.3   n/a        n/a    n/a       70,249        not recorded  make d0-paths, d0_closure
DL4    D0 draft, C0 offsets      routed      -2.2    n/a       +25.5  n/a        n/a    n/a       70,249        not recorded  make d0-paths, d0_closure
DL5    D0 draft, hold 30 ps      routed      +28.6   n/a       +22.1  n/a        n/a    n/a       70,249        not recorded  make d0-paths, d0_closure
DL6    7eacd7f, buffers sized    routed      +12.8   0         +19.9  n/a        0      n/a       70,249        6,785         sign-off whole run DS1, d0_closure
DL7    D0 draft, slew margin     routed      +52.6   n/a       +12.6  n/a        n/a    n/a       70,249        not recorded  make d0-paths, d0_closure
DL8    6082fc3, packed FIFO      routed      +6.6    0         +13.6  0          0      49,726    70,249        6,986         sign-off whole run DS2 (record), d0_closure
D1E1   D1 draft, ECO of DL8      ECO routed  -7.1    n/a       +10.5  n/a        0      49,726    70,249        not recorded  make d1-paths, d1_eco
D1E2   D1 draft, events reset    ECO routed  -2.4    n/a       +10.5  n/a        0      49,726    70,249        not recorded  make d1-paths, d1_eco
D1E3   D1 draft, own inverter    ECO routed  +3.5    n/a       +10.5  n/a        0      49,726    70,249        not recorded  make d1-paths, d1_eco
D1E4   5e24dab, reports          ECO routed  +5.9    0         +13.6  0          0      49,726    70,249        6,986         sign-off whole run D1S1 (record), d1_eco
EL0    D0's flow, D1 RTL         routed      +52.8   0         +21.3  0          0      49,724    70,249        6,968         flow timing, e0_closure
EL1    E0 draft, restitched      routed      +61.4   0         +9.3   0          0      41,950    70,249        6,342         sign-off slack run so_e0_l1, e0_closure
EL2    E0 draft, ports held      routed      n/a     n/a       n/a    n/a        n/a    n/a       70,249        not recorded  equivalence check, e0_closure
EL3    E0 draft, SRAM gates      global      n/a     n/a       n/a    n/a        n/a    n/a       70,249        not recorded  stopped in routing, e0_closure
EL4    5eaae1b, single inputs    routed      +66.8   0         +15.4  0          0      40,889    70,249        6,247         sign-off whole run ES1 (record), e0_closure
EM1    EL4 at measured margins   routed      +89.4   0         +11.0  0          0      40,291    70,249        6,189         flow timing, e0_closure
FL1    F0 first floorplan        routed      +56.7   0         +17.7  0          2      42,303    47,308        not recorded  flow timing, f0_closure
FL2    F0, 217.836 um wide       routed      +44.5   0         +16.3  0          0      42,598    47,053        not recorded  flow timing, f0_closure
FL3    F0, fitted estimates      routed      +45.7   0         +19.4  0          0      42,323    47,053        6,401         sign-off whole run FS1 (failed), f0_closure
FL4    F0, slew margin 25%       routed      +32.5   0         +19.1  0          0      42,326    47,053        6,417         flow timing, so_f0_fl4, f0_closure
FL5    F0, rows removed          routed      +28.5   0         +16.8  0          0      42,193    47,053        not recorded  flow timing, so_f0_fl5, f0_closure
FL6    F0, port buffers          routed      +59.2   0         +16.6  0          0      42,196    47,053        6,363         sign-off run so_f0_fl6, f0_closure
FL7    F0, gates at SS and FF    routed      +14.9   0         +17.2  0          0      42,306    47,053        not recorded  flow timing, f0_closure
FL8    7cdfe7a, gates near own   routed      +45.2   0         +12.1  0          0      42,189    47,053        6,346         sign-off whole run FS2 (record), f0_closure
FL9    F0, leaves split          routed      +30.8   0         +17.7  0          0      41,953    47,053        not recorded  flow timing, f0_closure
FL10   F0, each flop alone       routed      +20.7   0         +15.4  0          0      n/a       47,053        not recorded  flow timing, f0_closure
FL11   F0, flops alone, 1 ps     routed      +21.1   0         +17.7  0          n/a    43,263    47,053        6,433         flow timing, f0_closure
FL12   F0, flops by arrival      routed      +23.1   0         +16.9  0          n/a    42,337    47,053        6,399         flow timing, f0_closure
FL13   F0, FL12 at 1 ps          routed      +32.0   0         +16.5  0          0      42,512    47,053        6,417         flow timing, f0_closure
FL14   c2a6236, bounded tour     routed      +33.6   0         +13.4  0          0      42,168    47,053        6,370         sign-off whole run FS3 (record), f0_closure
L9     86e062d, mended RTL       routed      +48.7   0         +10.1  0          0      n/a       103,315       6,054         sign-off whole run (failed), function_mends
L10    83cbaf6, slew repair      routed      +46.3   0         +11.8  0          0      41,060    103,315       6,057         sign-off whole run (record), function_mends
E3     83cbaf6, A1 on L10        ECO routed  +10.2   0         +11.8  n/a        0      n/a       103,315       6,057         sign-off whole run S3 (failed), function_mends
E4     a1add3f, pulse repeated   ECO routed  +10.5   0         +11.8  0          0      41,060    103,315       6,057         sign-off whole run S4 (record), function_mends
BL3    86e062d, B0 RTL           routed      +28.1   0         +10.0  0          0      41,636    103,315       6,212         sign-off whole run (record), function_mends
CL3    86e062d, B0 RTL           routed      +69.9   0         +11.4  0          0      n/a       70,249        6,192         sign-off whole run CS3 (failed), function_mends
CL4    a5231a0, slew repair      routed      +59.4   0         +12.0  0          0      41,793    70,249        6,183         sign-off whole run CS4 (record), function_mends
DL9    86e062d, D0 RTL           routed      +35.9   0         +19.3  0          0      n/a       70,249        6,850         sign-off whole run DS3 (failed), function_mends
DL10   e5392f7, port skew bound  routed      +18.5   0         +18.8  0          0      48,997    70,249        6,849         sign-off whole run DS4 (record), function_mends
D1E5   D1 draft, one inverter    ECO routed  -5.1    n/a       n/a    n/a        0      n/a       70,249        not recorded  make d1-paths, function_mends
D1E6   D1 draft, NOR2 per bit    ECO routed  -16.2   n/a       n/a    n/a        0      n/a       70,249        not recorded  make d1-paths, function_mends
D1E7   D1 draft, group inverter  ECO routed  -51.7   n/a       n/a    n/a        0      n/a       70,249        not recorded  make d1-paths, function_mends
D1E8   D1 draft, inverters near  ECO routed  -119.6  n/a       n/a    n/a        0      n/a       70,249        not recorded  make d1-paths, function_mends
D1E9   D1 draft, low bits near   ECO routed  -72.7   n/a       n/a    n/a        0      n/a       70,249        not recorded  make d1-paths, function_mends
D1E10  D1 draft, buffered nets   ECO routed  -7.1    n/a       n/a    n/a        0      n/a       70,249        not recorded  make d1-paths, function_mends
D1E11  D1 draft, gate first      ECO routed  +1.4    n/a       n/a    n/a        0      n/a       70,249        not recorded  make d1-paths, function_mends
D1E12  d136532, drops first      ECO routed  +36.1   n/a       n/a    n/a        0      n/a       70,249        not recorded  make d1-paths, function_mends
D1E13  e5392f7, D1E12 on DL10    ECO routed  +18.9   0         +19.7  n/a        0      48,997    70,249        6,849         sign-off whole run D1S2 (record), function_mends
EL5    86e062d, D1 RTL           routed      +31.2   0         +15.7  0          0      40,625    70,249        6,219         sign-off whole run ES2 (record), function_mends
FL15   86e062d, F0 RTL           routed      +38.6   0         +17.4  0          0      42,456    47,053        6,390         sign-off whole run FS4 (record), function_mends
=====  ========================  ==========  ======  ========  =====  =========  =====  ========  ============  ============  ===================================

Die area is the bounding box of the L, as sign-off reads it, and cell area is the
standard-cell area without fill, decap and taps that the sign-off command reports, both in
um2. The 18 macros add 40,454 um2. The sign-off runs of L1, L4 and L5 read the first box
of 380.16 x 286.2 um, and L6 to L8 are on the 4:3 outline of 371.142 x 278.370 um. E1 and
E2 keep the outline and the cells of L4 and L8, as their frozen checks show (outline and
placement unchanged, no cell added, removed or resized), and the sign-off run of E2
reports the same areas as L8. The placement trial, L2 and L3 were judged by checks that
report no area, although the flow's settings at a6c908f and at 8ada54f give the same
380.16 x 286.2 um box. L6 and L7 were read by the flow's own timing only, so their cell
area was not recorded. L5 adds the larger spare share of 3a644be and the halved M7 to M9
straps.

Rows BP1 to BS2 are the B0 stepping at 833 ps on A0's outline, with B0's
constraints, so their slack is against that period.

Rows CP1 to CL2 are C0, B0's RTL at 937 ps on the 331.020 x 212.220 um rectangle, whose
die area is the whole box. CP1 and CL1 are one run, before the tag SRAMs were moved onto
the head-cache data column. CP1's slack is the hop loop's enables against the flow's
877 ps bound with ideal clocks. They ran a draft of the C0 scripts of afc99ec that differed
in the tag placement and the spare channel search. CL2's layout is that of afc99ec, and
its sign-off record run CS2 ran at 6444f11.

Rows DL1 to DL8 are D0, C0's RTL with its clock gates on C0's rectangle. DL1 holds the SRAM
gates alone, and DL3 on also the register gates. DL2, with the SRAM gates alone, was judged
by its clock gate table only, and its paths report was not made. Their slack is that of
``make d0-paths`` unless the row names a sign-off run. DL4 missed setup by 2.2 ps on one
endpoint, the AXI4 W ready input. The draft rows ran the D0 scripts of the next commit
before it was made, and DL7 ran in a folder of its own. The rows judged by ``make
d0-paths`` give the worst slack of every class, without TNS, router violations or cells.

Rows D1E1 to D1E4 are D1, the metal change of DL8, and keep its cells and outline, as the
frozen check of D1S1 shows. The draft rows give the layout tool's worst slack from ``make
d1-paths`` (+3.5 ps in that reading is the AXI4 W ready input, as on DL8) and the change's
router violations. D1E4's edits are D1E3's.

Rows EL0 to EM1 are E0, D1's RTL on D0's rectangle. EL0 runs D0's flow unchanged, and
its routed netlist was not proved equal to the RTL (E0 closure record section 3), so it
stands as an area reference only. EL2 and EL3 were stopped before their figures were
taken. EL4 is the layout that E0 signs off, and EM1 builds EL4's flow at the hold class
margins measured on EL4 and was not signed off. EL0's and EM1's rows give the layout
tool's routed timing, and EL1's and EL4's sign-off's.

Rows FL1 to FL14 are F0, E0's function with its link banks on eight 256x128 macros, on
its own rectangle. FL1 is the trial placement and global route that fixed the
rectangle and the pin file (217.836 x 216.000 um from FL2 on). FL3's figures are those
of the whole run FS1, which failed electrical, IR and mutants, FL6's those of the run
so_f0_fl6 with ``--only electrical,slack,ir``, and FL8's those of the whole run FS2,
which ended in SIGNOFF PASS. The other rows give the layout tool's routed timing, and
FL7's WNS is the hop loop against the flow's 877 ps bound, its worst class. FL9 ran
the restitch with long leaves split and was not kept. FL10 to FL14 change the
restitch's grouping and tour after the clock tree (F0 closure record, section 9), and
FL14's figures are those of the whole run FS3, which ended in SIGNOFF PASS. Their
cells and cell areas were counted by scripts/cell_area_classes.py on each final DEF as
sign-off counts them, and FL10's DEF was not kept.

Rows L9 to FL15 are the layouts of every stepping from the mended RTL of 86e062d
(Function mends record). L9's and CL3's figures are those of whole runs that failed the
electrical check on slew, which L10 and CL4 mend with slew repaired again after timing.
D1E5 to D1E11 are forms of D1's change on DL9 judged by ``make d1-paths`` and not kept,
whose WNS is the layout tool's worst count path at SS. Every other row gives the figures
of its whole sign-off run with ``--record``, and its cells are the placed cells that
sign-off counts.

