=====================
F0 derivative closure
=====================

1 Layouts
=========

F0 lays out E0's function with its link banks on eight fakeram_256x128 macros
(f0/f0_rtl.patch) on a rectangle of its own. Its goals are die_area_um2 at most
47,500, power_mw at most 55 on the locked workload and cell_area_um2 at most
6,700, with E0's timing, ports, IR drop and layers, at least 65.0% utilization
placed and routed, the hop loop within the flow's 877 ps bound and the link
banks' gated clocks within 15 ps of each other at SS and FF. Every layout below
ran the whole flow from synthesis (``make f0-final``) at 8 threads, except FL4,
which ran at 4 threads in a folder of its own, and FL13, which ran at 8 threads
in a copy of the build folder beside FL14. FL1 to FL14 share the synthesis of
f0/f0_rtl.patch (32,765 cells, section 7), and FL10 to FL14 change only the
restitch after the clock tree (section 9). The following table lists them.

=====  ===================================================  ========  =======  ========  ========  ========  ========
Run    Change                                               Die       Placed   Cell      Setup SS  Hold FF   Router
                                                            (um)      util.    area      (ps)      (ps)      viol.
=====  ===================================================  ========  =======  ========  ========  ========  ========
FL1    First floorplan (architecture plan, section 16),     219.024   64.91%   n/a       +56.7     +17.7     2
       E0's flow settings, D0's SRAM clock offsets          x 216.0                      (flow)    (flow)
FL2    Die 1.188 um narrower, tags one halo off the data    217.836   65.22%   n/a       +44.5     +16.3     0
       column                                               x 216.0                      (flow)    (flow)
FL3    One clock target for the eight link banks, wire      217.836   65.16%   6,401.0   +45.7     +19.4     0
       estimates fitted to sign-off's extraction            x 216.0
FL4    Slew margin 25%, slew repair again after timing      217.836   65.16%   6,417.2   +32.5     +19.1     0
       repair                                               x 216.0                      (flow)    (flow)
FL5    Test inputs free in the second slew repair, two      217.836   65.17%   n/a       +28.5     +16.8     0
       bottom rows removed under the AXI4 pins              x 216.0                      (flow)    (flow)
FL6    Input ports left on logic by timing repair get       217.836   65.17%   6,362.9   +59.2     +16.6     0
       their buffer back                                    x 216.0
FL7    Link-bank gates and buffers chosen at SS and FF      217.836   n/a      n/a       +14.9     +17.2     0
       together over every trial                            x 216.0                      (flow)    (flow)
FL8    FL7 with the common target searched first near the   217.836   65.17%   6,345.7   +45.2     +12.1     0
       banks' own target                                    x 216.0
FL9    FL8 with the restitch splitting clock leaves whose   217.836   n/a      n/a       +30.8     +17.7     0
       flops spread over one step (not kept)                x 216.0                      (flow)    (flow)
FL10   FL8 with each flop toured alone by its own           217.836   n/a      n/a       +20.7     +15.4     0
       arrival, 4 ps groups (not kept)                      x 216.0                      (flow)    (flow)
FL11   FL10 with 1 ps groups (not kept)                     217.836   n/a      6,432.9   +21.1     +17.7     n/a
                                                            x 216.0                      (flow)    (flow)
FL12   Flops grouped by their own arrivals, each leaf's     217.836   n/a      6,399.1   +23.1     +16.9     n/a
       flops toured together, 4 ps groups (not kept)        x 216.0                      (flow)    (flow)
FL13   FL12 with 1 ps groups (not kept)                     217.836   n/a      6,416.6   +32.0     +16.5     0
                                                            x 216.0                      (flow)    (flow)
FL14   FL12 with each tour step at most 1 ps into a later   217.836   65.17%   6,370.2   +33.6     +13.4     0
       clock where the group allows                         x 216.0
=====  ===================================================  ========  =======  ========  ========  ========  ========

FL3's figures are those of the whole sign-off run FS1, FL6's those of the
sign-off run so_f0_fl6 with ``--only electrical,slack,ir``, FL8's those of
the whole run FS2 and FL14's those of the whole run FS3. The other rows give the layout tool's routed timing, with
the cell area from scripts/cell_area_classes.py where it was counted. Utilization counts cells,
taps and macros over the rectangle, as the floorplan check does, on the placed
DEF. FL1's and FL2's databases were not kept, so their cell area by class was
not counted.

2 Trial placement and global route
==================================

FL1 placed the first floorplan on 219.024 x 216.0 um and routed it. The hop loop
read +43.3 ps against the flow's 877 ps bound on the first placed database, from
link bank 5's read data to bank 4's chip enable, through the field select
(AO332x1), the bank select and the end and parity check. The global route ended
with 13 gcell edges over their adjusted capacity by one track each, every one
with free tracks left, and no overflow. The following table gives the demand by
layer (``make f0-congestion`` on FL1's tree database).

=====  ==========  ==========  ==========  ===========================
Layer  Resource    Demand      Usage       Edges over, H / V / total
=====  ==========  ==========  ==========  ===========================
M2     558,463     75,330      13.49%      0 / 0 / 0
M3     789,038     244,370     30.97%      0 / 1 / 3
M4     584,859     154,784     26.47%      1 / 0 / 1
M5     1,158,425   191,575     16.54%      0 / 0 / 0
M6     736,509     139,489     18.94%      1 / 0 / 1
M7     786,629     130,174     16.55%      0 / 1 / 1
Total  4,613,923   935,722     20.28%      2 / 2 / 6
=====  ==========  ==========  ==========  ===========================

The congestion map (the global route's report of its 13 tightest gcells) puts
ten of them in the head-cache data pair's 12 um channel, at x = 151.6 to
158.5 um and y = 80 to 125 um, where the four data macros' 1,068 pins face each
other, and three at the channel's mouth over the lower data macro and the tag
stack (x = 161.9 to 177.8 um, y = 121 to 127 um). The tightest area, (155.0,
115.1) to (157.3, 117.4) um, reads 105% of what detailed routing can fill, and
0.2% of the die is above 100%. The bottom strip, which carries the AXI4 buses
on two thirds of C0's width, holds none of them, so the band's order, the pin
spans and the strip were kept. FL1 routed with two violations, both between
the lower head-cache data macro and the lower tag macro, whose corners met
0.024 um apart on M4. FL2 places the tags one halo off the data column, which
widens the corner channel to 12.6 um, and routed with none.

FL1's placed utilization was 64.91%, under the 65.0% bound. The die area at
exactly 65% of FL1's placed area (30,707 um2) is 47,242 um2, so FL2 takes 22
sites off the width, since a lower die would thin the strip. At 217.836 x
216.0 um (47,053 um2, aspect 1.0085) FL2 placed 65.22% and FL3 65.16%.

3 Hop loop and link word merge
==============================

The following table gives the hop loop on each layout against the flow's 877 ps
bound at SS (``make f0-paths``, hop loop class of the flow constraints).

=====  ================  ================  =====================================
Run    Enables (ps)      Address (ps)      Worst endpoint
=====  ================  ================  =====================================
FL1    +43.3 (placed)    n/a               u_link_bank4 ce_in
FL2    +44.5             +156.4            u_link_bank4 ce_in
FL3    +37.2             +64.0             u_link_bank1 ce_in
FL4    +32.5             +51.7             u_link_bank1 ce_in
FL5    +28.5             +117.1            u_link_bank1 ce_in
FL6    +26.3 (all)       n/a               u_link_bank1 ce_in
FL7    +14.9             +15.8             u_link_bank2 ce_in
FL8    +22.0             +113.7            u_link_bank0 ce_in
FL14   +27.7             +71.5             u_link_bank4 ce_in
=====  ================  ================  =====================================

FL6's worst class of all was an AXI4 W data input at +26.3 ps, so its hop loop
read at least that. The loop launches at a link bank's read data (239.8 ps from
clock to output at SS in the macro's view) and runs through the field select
(one AO332x1 or AO332x2 level on the registered field), the bank select, the end
and parity check and the next-address select into the banks' chip enables and
addresses. The merge path from each bank's read data through its field merge to
its own write data read +364.4 ps at SS on FL5 (``paths_slow_flow_link_merge.rpt``),
with four hold buffers on it, since the same path is short at FF and the SRAM
inputs keep a 30 ps hold margin. Its delay was 489 ps from the read data to the
write data pin, against the plan's estimate of about 350 ps without hold buffers.

4 Link banks' clocks
====================

E0's link banks read 22.0 ps apart at SS because one gate hung two buffers deeper
than the others and six sat at the end of long register leaves (E0 closure
record, section 9). D0's offsets, which F0 first took, ask for targets up to
8.1 ps apart for the eight banks. FL3 on gives the banks one target, their mean
offset on D0 (48.5 ps). The following table gives the gated link-bank clocks'
spread at the macro pins from the SRAM gate table (``make f0-clock-gate-table``,
the layout tool's extraction).

=====  ==========  ==========
Run    SS (ps)     FF (ps)
=====  ==========  ==========
FL2    10.6        10.2
FL3    8.1         9.4
FL4    10.1        11.5
FL6    11.2        17.9
FL7    9.5         6.8
FL8    7.4         9.1
FL14   9.4         10.1
=====  ==========  ==========

FL2's upper head-cache data macros came 42 ps after their target, since no
trial leaf reached them at the top edge. With one link-bank target they fell on
their targets from FL3 on. The gate step chose the gates and the pin buffers
at SS alone, and FL6, whose placement moved with the rows removed, spread
17.9 ps at FF. From FL7 on the step measures each trial and each buffer size
at both corners and takes the common target pair that leaves the least of the
larger spread (link_gate_both_corners). Searched over every trial, FL7 took a
target that put the banks 85 ps after the registers' mean and cost the hop loop
14 ps. FL8 looks first within the allowance of the banks' own target and lands
them 51 to 57 ps after the mean at SS, against their 48.5 ps target. FL14 has FL8's
gate step and another restitch, whose chains change the leaves' loads. The gate
table times with the layout tool's extraction, which E0's closure record,
section 9, found up to 5 ps light at FF on long M7 leaves. ``make
f0-clock-gate-table-spef`` times FL14's gate table again with sign-off's own
extraction, the SS and FF SPEF files of run FS3 (flow/clock_gates.tcl with
GATE_SPEF): the link banks spread 8.5 ps at SS and 11.5 ps at FF, against 9.4 and
10.1 ps with the layout tool's extraction, and no SRAM's arrival against the
registers' mean moved by more than 2.1 ps (u_head_tag0 at SS), 1.8 ps on a link
bank. The target stops when a SPEF file is missing.

5 Wire estimates, slew and IR drop
==================================

FL3 takes the per-layer wire values of the E0 closure record, section 10, for
its estimates at placement and global route (f0/settings_f0.tcl). Its setup at
sign-off (+45.7 ps) is in line with the flow's routed reading (+29.1 ps), and it
holds 3,708 hold buffers and 6,401.0 um2 of cells. Sign-off run FS1 on FL3 failed
three checks. The following lines are from its log.

::

    FAIL  electrical   11 of 13 items passed, 373 s
            fail slew/func/SS: 32 pins over; worst rebuffer100/A 0.4266 ns (at most 0.32)
    FAIL  ir           1 of 2 items passed, 1296 s
            fail drop/VSS: 2.9516 % (at most 2.5), 20.7 mV at input6277 (182.979, 0)
    ERROR mutants      0 of 1 items passed, 1235 s
            error run: the bench does not build: %Error: tests/f0_link_word_tb.sv:222:27:
            Can't find definition of 'u_link_banks' in dotted scope/variable: 'dut.u_link_banks'

The slew misses are the scan_en tree. The pins over the limit are inverters of
setup repair between the scan_en port and the clock gates' and FIFO flops' SE
pins, and a chain of them ends on an INVx1 that drives ten loads over about
100 um. Case analysis holds scan_en and test_mode constant in both of the
flow's modes, so the layout tool propagates no slew into their trees and its
slew repair passes them by, while sign-off times them from the port driver. On
E0 the platform's values, 22% high in capacitance, had sized the tree with
room to spare. FL4 raised the slew margin to 25% and ran the slew repair again
after timing repair, which did not change those nets (sign-off run so_f0_fl4
with ``--only electrical,slack,clocks``: 39 pins over, worst 0.4147 ns). FL5
runs the second slew repair on the function constraints with scan_en and
test_mode free (flow/hoiho_ctw_slew_repair.sdc).

The drop is on the rails of the bottom two rows. The AXI4 pins stand on M5
along the bottom edge at 0.31 um a pin from 2 to 216 um, and the mesh's via
stacks cannot land between them, so the VSS rail at y = 0 had four via stacks,
all at x = 2.0 to 115.4 um, against 40 on every other rail, and the VDD rail at
y = 0.27 um five. An input buffer at x = 183 um drew its current along 67 um of
M2. FL5 removes the two bottom rows after the rows are cut, so no cell or tap
sits on those rails.

The extra bench of F0's link words read the design's internal signals, which
the sign-off command's mutant builds do not keep. It was rewritten to observe
the block at its ports and at the link banks' models only (section 6).

FL5's second slew repair with the test inputs free fixed the scan_en tree
(so_f0_fl5: the slew items passed), but the placement's timing repair had
replaced vdec_data[25]'s port buffer by a repair buffer that the tree stage's
repair then removed, so the port met logic directly (``fail port_buffers: 1
ports meet logic with no buffer or pad between: vdec_data[25]``). FL6 restores
a buffer on every input port left on logic before detailed placement (three
ports: scan_en, test_mode and vdec_data[25]) and passed electrical, slack and
IR (so_f0_fl6: setup +59.2 ps at SS, hold +16.6 ps at FF).

6 Benches
=========

The locked testbench runs on F0's RTL with A1's and D1's bench patches and F0's
model of the 256x128 macro, which serves the bench's link fault injection on
the link banks' words (row ID[13:6], field ID[5:3], the match and the mask on
the entry's 16 bits) and writes plainly on the head cache's instances. The
following table lists the benches and their bad inputs, all run at 4 threads
on the RTL.

===================================  ===================================  ==============================
Target                               Runs                                 Bad input, result
===================================  ===================================  ==============================
make f0-bench                        The 12 runs of the design            The locked 256x128 model on the
                                     description, all passed              link banks (make
                                                                          f0-bench-model-bad): the errors
                                                                          run fails, "link fault never
                                                                          injected"
make f0-own-bench                    word_pair, hop_under_write,          make f0-own-bench-bad: a merge
                                     free_beside_link, reset_in_write,    that zeroes the other fields and
                                     rewrite_order, exhaustion, all       a field select off by one fail
                                     passed                               all six runs, a write kept
                                                                          across a hop claim fails
                                                                          hop_under_write
make f0-lockstep                     F0 against E0's RTL: locked-style,   make f0-lockstep-bad: both copies
                                     four random runs with core and       fail on response data
                                     decoder resets, a pool wrap; no
                                     mismatch
make f0-model                        Chain lifetime with two entries a    make f0-model-bad: writes not
                                     word, 1,338,796 states, every        serialized, a write-back that
                                     cover point hit, about 45 s          zeroes the other field, a dropped
                                                                          write that keeps its copy, each
                                                                          stops on the entry invariant
===================================  ===================================  ==============================

The extra bench observes the block at its ports and at the link banks' models
only, so that the sign-off command's mutant builds can run it. The model cannot
tell which field a walk reads, so hop_under_write counts writes dropped and
read again (at least 4) and the cases where a walk read the same row of the
bank (at least 1), not walks on another entry of a word under write. The
dropped-write count of the probe also counts a walk's read of a word just
before a writer's first try, so it is an upper bound. The free list is checked
for closure (every free segment leads through free segments to an end flag
without a loop), which would miss a lost entry that still ends on an end flag.
The resets of reset_in_write are aimed from the spacing of the W beats and reach
their cases on the seeds run, not on every seed. A first build in Verilator
against the synthesized netlist finished in 9 minutes but its run did not end
within 25 minutes.

``make f0-own-bench-netlist`` runs the same six runs in the simulator on FL14's routed
netlist (build/f0/final/hoiho_ctw.v), its LVT and SLVT cells on the kit's RVT models
of the same function, with F0's model on the link banks, which finds them by their
escaped instance paths: all six passed, in 5.6 minutes at 4 threads. Each run printed
the same counts as on the RTL (word pairs, same-word writes, dropped writes, resets,
list order, tiles, responses, reports); rewrite_order printed them one to two ns
earlier than the RTL run, which was not traced. ``make f0-own-bench-netlist-bad``
swaps bits 0 and 1 of field 0 of link bank 0's write data in a copy of the netlist
(scripts/swap_bus_nets.py), the low bits of the next ID: hop_under_write,
reset_in_write, rewrite_order and exhaustion failed on it (rewrite_order: "entry of
segment 0 (bank 0 row 0 field 0) is 8002, expected 8001"), word_pair and
free_beside_link passed. A first bad copy that swapped bit 0 of fields 0 and 1 passed
all six runs, likely because the IDs given out in order make those two bits equal; the
bench does not catch every fault of the write data. These two targets ran after the
release run, outside ``make signoff-checks-f0``.

The protocol model found no lost or stale entry with one walker context (two
contexts took 495 s, over the five minutes that a model run is given). It holds
two entries a word, not eight, and its steps are not cycles.

7 Synthesis by class
====================

The following table gives the synthesized cells of E0 and F0 by class
(``make f0-synth-classes``, scripts/synth_cell_classes.py, from each synthesis's
cell report).

::

    class                    E0 cells     E0 um2 F0 cells     F0 um2    cells        um2
    flops                        8474     2471.1     8476     2471.7       +2       +0.6
    clock gates                    99       26.0       99       26.0       +0       +0.0
    buffers and inverters        8699      385.3     8444      374.9     -255      -10.4
    AND-OR and mux              11779     1478.3    13427     1671.2    +1648     +192.9
    other logic                  2196      228.0     2301      237.4     +105       +9.4
    macros                         18    39945.3       18    24122.0       +0   -15823.3
    total                       31265    44534.0    32765    28903.1    +1500   -15630.8

The field selects and the write merges add 1,648 AND-OR and mux cells
(192.9 um2), against the plan's estimate of about 275 um2 for the selects, the
merge and the rewrite together. The rewrite counter loses three bits and the
field register adds three flops.

8 Results
=========

F0 is kept at FL14. The whole sign-off run FS3 of FL14 with ``--record``, on commit
c2a6236 (35 minutes at ``-j 12``, beside F0's own checks), ended in SIGNOFF PASS with
28 checks. The following lines are from its log.

::

    PASS  electrical   13 of 13 items passed, 300 s
    PASS  slack        36 of 36 items passed, 310 s
    PASS  routing      5 of 5 items passed, 828 s
    PASS  power        4 of 4 items passed, 908 s
    PASS  ir           2 of 2 items passed, 1145 s
    PASS  mutants      2 of 2 items passed, 2061 s
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: control: 80.0% by the design's own bench alone, which is what binds at a release
            note: survivor 112 (control): ... u_pack.issue_end stuck at 0 in 'issuing <= 1'b0;' ...
    figures: ... synth_cells=32747 die_area_um2=47053 core_area_um2=46935 cell_area_um2=6370.2
             wire_length_um=5.2723e+05 power_mw=51.56 period_ns=0.937 setup_slack_ns=0.0336
             hold_slack_ns=0.013433 ...
    SIGNOFF PASS hoiho_ctw_f0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The following table sets F0's figures against its goals, FS3's and those of F0's own
checks on FL14 (``make f0-paths``, ``make f0-clock-gate-table``, the floorplan, Vt and
spare checks), beside FL8's of FS2.

==============================  ==================  ==========================  ==========================
Figure                          Goal                FL14                        FL8
==============================  ==================  ==========================  ==========================
Die area                        at most 47,500 um2  47,053 um2                  47,053 um2
Aspect                          1.0 to 1.6          1.0085                      1.0085
Utilization, placed and final   at least 65.0%      65.17%, 66.27%              65.17%, 66.22%
Cell area                       at most 6,700 um2   6,370.2 um2                 6,345.7 um2
Power on the workload           at most 55 mW       51.6 mW                     51.5 mW
Setup at SS, hold at FF         0 or more           +33.6 ps, +13.4 ps          +45.2 ps, +12.1 ps
IR drop per rail                at most 2.5%        0.85%                       0.85%
Hop loop against 877 ps         0 or more           +27.7 ps                    +22.0 ps
Link banks' clocks, SS and FF   within 15 ps        9.4 ps, 10.1 ps             7.4 ps, 9.1 ps
SLVT share                      at most 25%         7.27%                       4.78%
Spares                          2%                  2.54%, 50 clusters          2.54%, 50 clusters
Hold buffers                    n/a                 3,627 (E0 3,778)            3,564
Stitched chain order check      pass                pass                        fail
==============================  ==================  ==========================  ==========================

FS3's worst setup path runs from axi_wready to u_axi_write.axi_wdata[4] (+33.6 ps), and
its worst hold at FF in both modes is the chain link from u_link_banks.merge_alloc to
u_tile_writer.link_entry[5] (+13.4 ps). The shift mode reads +452.5 ps of setup at SS.
The core_clk tree reaches the registers at 268 ps on the mean at SS with 34.5 ps of
skew, dec_clk at 207 ps, and the port skew is 21.5 ps at SS. FS3's mutants were caught
30 of 30 and 19 of 20 with every bench, 90% and 80% by the locked testbench alone, and
the only survivor is mutant 112. Lines and branches read 99.1% and 97.4%, and the
routed netlist is proved equivalent to the synthesized one.

On FL8, FS2's mutants were caught 30 of 30 and 18 of 20 with every bench, and 27 and 16 by the
locked testbench alone. The control survivors were mutant 106, the rewrite's row bound
stuck at 1, which writes the free list over again for the whole initialization and
gives the ports the same list, and mutant 112, the packer's issue end stuck at 0,
which is A0's mutant 108 and rests on the project's own proof (make pack-proof). The
rewrite_order run now holds every bank idle from the end of the rewrite to the end of
the initialization, and make f0-own-bench-bad takes a copy with mutant 106's fault,
which that run catches (bank 1 row 0 written 6 times more). A run of the mutants check alone with the changed bench (so_f0_mut, at a974dc8, ``--only
mutants``) caught 30 of 30 and 19 of 20, with 112 the only survivor, and 90% and 80%
again by the locked testbench alone.

The hold margin of each class was measured again on FL8 (``make hold-classes`` with
F0's build, settings and FS2's output), as the following table gives in ps. Each class
needs its largest drop from global route to routed plus the routed flow's largest
optimism against sign-off.

=========================  ======  ==========  =========  ========
Class                      Ends    Drop max    Optimism   Needed
=========================  ======  ==========  =========  ========
AXI4 R edge registers      530     11.05       2.44       13.5
Link banks                 2,208   7.34        2.22       9.6
Other SRAM inputs          2,518   3.42        5.72       9.1
Scan chains                17,484  10.09       2.47       12.6
Gated banks                12,712  5.29        4.06       9.4
=========================  ======  ==========  =========  ========

Every class needs less than its margin (20 ps, 30 ps at the SRAM inputs), and the
link banks need 9.6 ps against E0's 28.7 ps, so F0 keeps E0's margins, which leave
room that was not traded for area. The worst hold at sign-off, +12.1 ps at FF, is a
scan input of the FIFO, whose class read 13.2 ps in the routed flow.

These margins were measured on FL8 and not again on FL14, whose flow and margins are
FL8's but for the restitch. The chain order check on F0's stitched database failed on
FL8, and so did ``make signoff-checks-f0``, which runs it; section 9 gives the cause and
FL14, which passes, with every other own check of ``make signoff-checks-f0`` on FL14.

With the scripts of commit 08bcb48 every released stepping's final DEF was built again in
build/ and equalled its release hash: A0 bbeeb972, A1 200a5472, B0 c5db5a7b, C0
20b1172e, D0 eefa895d, D1 5af77fb3 and E0 4a9e4fea (runs/release_1_0_defs.sha256 to
runs/release_1_5_defs.sha256), and F0's FL8 built again to ed65ef18
(runs/release_1_6_defs.sha256). These were builds of the working folder. The release
run R11 of c9a46ea rebuilt A0 to E0 to these hashes and F0 to FL14's (Release 1.6,
section 2).

Not examined: the protocol model with two walker contexts and words of eight entries,
the layout at other thread counts, and lower hold margins for F0. FL14's link-bank
clocks with sign-off's SPEF and the extra bench on its routed netlist are in sections 4
and 6.

9 Chain order
=============

After the clock tree the restitch orders each chain's flops by their late clock
arrival at FF, latest first, so that a link runs into an equal or earlier clock. The
chain order check of the stitched database (``make f0-scan-checks``) fails a link that
runs more than the grouping step and 1 ps into a later clock, and a link more than
1 ps into a later clock whose hold there is below 0 ps but would meet it with equal
clocks. On FL8 it read two links of the first kind, 6.35 ps (chain 9,
u_allocator.list_count[9] to u_walker.context_busy[19]) and 5.84 ps (chain 11,
u_allocator.hold[63] to hold[62]), and one of the second, -0.72 ps of hold through a
clock 1.06 ps later (chain 10, spare_c34_flop_4 to u_axi_read.beat_data[110], 1.9 um
of wire). At first the check timed the links with the platform's wire values while the
restitch had used F0's fitted ones (nine links over the step, worst 9.35 ps); since
commit 08bcb48 flow/scan_links.tcl reads the stepping's wire estimates.

The reading in the first F0 closure notes, that the restitch's arrivals differ from the
check's, was wrong. On FL8's stitched database a session set up as the tree stage's
(both corners, both modes, F0's wire estimates) and one set up as the check's (FF alone,
shift mode) read the same late arrival at every one of the 8,726 flops, with and without
the tree stage's routing layers. The cause is the grouping: the restitch ranked each
clock leaf by its latest flop and toured the leaves of a group by location, so a leaf
whose flops spread over more than the step brought its early flops into a group with
leaves up to a step later than its latest. Leaf clknet_leaf_1__10760 spread 4.31 ps
(list_count[11] at 179.43 ps, the others near 175.2 ps) and was toured before leaf
_10817 (181.5 to 183.0 ps) of the same group, and leaf clknet_leaf_0__10734 spread
5.84 ps with hold[62] alone at 184.01 ps, toured by location after hold[63] at
178.17 ps.

Two settings, both off by default, change the restitch for F0 (flow/scan_restitch.tcl).
With ``scan_restitch_by_flop`` the groups are formed from the flops' own arrivals and
each leaf's flops in a group are toured together, so that no link runs more than the
step into a later clock. With ``scan_tour_later_ps`` the next leaf and the next flop of
a tour are the nearest whose clock comes at most that much after the last flop's, and
the nearest of all only where the group leaves none. The check holds F0 to the step
of its own settings (4 ps) and fails when it finds none. The following table gives the
trials, each a whole ``make f0-final`` from the same sources at 8 threads. Links are
those of the stitched database more than 1 ps into a later clock, with the check's
two kinds of failure, and the chain wire is the check's pin-to-pin length.

=====  ==================================  ======  ====  ======  ========  ========  ======
Run    Restitch                            Later   Over  Below   Wire      Cell      Hold
                                           links   step  0 ps    (um)      area      buf.
=====  ==================================  ======  ====  ======  ========  ========  ======
FL8    leaves by their latest, 4 ps        204     2     1       27,420.7  6,345.7   3,564
FL10   each flop alone, 4 ps               534     0     1       22,987.3  n/a       n/a
FL11   each flop alone, 1 ps               0       0     0       34,133.4  6,432.9   4,632
FL12   flops by own arrival, leaves        214     0     1       27,720.2  6,399.1   3,753
       together, 4 ps
FL13   FL12 with 1 ps groups               0       0     0       36,662.3  6,416.6   3,856
FL14   FL12 with tour steps at most 1 ps   94      0     0       31,336.6  6,370.2   3,627
       later
=====  ==================================  ======  ====  ======  ========  ========  ======

FL10's routing stage counted 43,599 cells, against FL14's 42,040 by the same count, and
its final DEF was not kept, so its cell area was not counted. FL11 passes the check but adds 1,068 hold buffers: its
routed database reads 568 links more than 1 ps into a later clock where the stitched one
read none, so the tree's routed arrivals between leaves, a few ps off the estimates, are
the likely cost of touring each flop alone; that was not traced further. FL14 keeps
the leaves together, passes the check and costs 24.5 um2 of cells against FL8, 63 hold
buffers of them, within the goal of 6,700 um2. FL14 is kept. Its routed database reads
379 links more than 1 ps into a later clock (FL8 364), none below 0 ps of hold through
it, and the scan port and chain end checks pass after the tree and routed.

With the scripts of commit c2a6236 E0 was built again in build/ and its final DEF
equalled its release hash 4a9e4fea, so the two settings leave the released steppings'
restitch as it was; F0's FL14 built twice to ee4b18b1 (runs/release_1_6_defs.sha256).
