=======================
Hoiho-CTW Design Review
=======================

1 Findings
==========

The plan was reviewed against the requirements by working concrete cases through it. The
following table lists every fault found, with its failing case, the fix and the test or
run that covers it. Rows R come from the review of the plan, rows S settle further cases at
the interface, rows D were found while the documents were written, and rows F come from
the review of the first signed-off layout. Rows B come from the review of the B0 speed
grade (specification section 12), B6 and B7 from the review of B0's AW port register
(specification section 12.11), which was reviewed from the requirements, the plan and a
description of the change, rows G are findings on releases 1.0 and 1.1, rows C come
from the review of the C0 rectangle (specification section 13), rows P from the review
of the D0 low-power stepping (specification section 14), rows Q from the review of the
plan for the D1 metal-only stepping (specification section 15), rows K from the review
of the plan for the E0 area-recovery stepping (specification section 16), and rows N from
the review of the plan for the F0 derivative on 256x128 link banks (specification section
17).
Where the covering run has not been made yet, the cover names the run that will cover
it.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - A header installed right after its last W beat can be requested and reach AR in 12
       cycles while the burst's B is outstanding, so the read returns the recycled
       segment's old data from another tile.
     - High
     - The header is installed only after all B responses of the tile's bursts. The next
       tile packs meanwhile.
     - +test=slow_b and the chain-lifetime model
   * - R2
     - dec_rst_n with both FIFO pointers at 5 moves the write Gray pointer from 00111 to
       00000, and the core side sees up to 27 words, replaying stale packets and quads.
       A core reset does the same from the other side.
     - High
     - The pointers are cleared only by a handshake between the domains, with vdec_ready
       low until the core side confirms.
     - +test=reset_min and +test=reset_dec
   * - R3
     - A core reset 300 quads into a tile makes the writer stage the tile's last 724 quads
       with the next tile's first 300, which shifts every later tile. The configuration is
       lost too.
     - High
     - A tile-start flag from a decoder-side quad counter travels with each FIFO word.
       After a core reset the writer discards words up to the first tile start after
       configuration.
     - +test=reset_core
   * - R4
     - A core reset with an AW and 10 of its W beats sent, three ARs and a B outstanding
       lets the memory complete the old burst with new data, stale R beats reach context
       0 and a stale B completes a new write.
     - High
     - core_rst_n also resets the far end of the AXI4 port and of the compositor link,
       as the specification and the integration notes state.
     - +test=reset_core
   * - R5
     - Tile T is read as requests k = 0 to 7 and rewritten between k = 2 and 3. Request 3
       walks the new chain and returns another encoding's segment with no sign of it.
     - Medium
     - Every response carries the walked head segment ID and a last-segment flag, and
       the interface states the outcome of a rewrite during a read.
     - +test=rewrite_read
   * - R6
     - A packet that sets the tile ID or pool base, or asks for a report, is decoded while
       two tiles wait in staging, which files them under the new ID and reports ahead of
       them.
     - Medium
     - Tile ID and pool base are bound at a tile's first quad. Such packets wait until
       every earlier tile is installed.
     - +test=config
   * - R7
     - The A1 stop needs the segment count at the hop engine. A0 does not use it, so
       synthesis removes it and A1 needs about 44 cells against the limit of 30.
     - Medium
     - A0 registers the count with each walk and uses it for disp_rsp_final. A1 then
       needs about 9 cells.
     - The count registers in the synthesized netlist: u_hop.segment_count[3:0] is
       present in the synthesized and the routed netlist
   * - R8
     - A report captures the A1 sticky flag at 0, a parity error sets it ten cycles later,
       and the clear at the report's write wipes it, so the error is never reported.
     - Medium
     - Set takes priority, and the clear acts on the capture edge. The flop is on an
       ungated clock leaf.
     - +test=errors of the A1 bench: parity errors swept one cycle apart across a report's
       capture each appear in exactly one of the next two reports. A copy whose clear wins
       over a same-cycle error fails it.
   * - R9
     - The hop loop's enable path omitted the parity tree and the arbitration select, and
       its worst route is about 375 um. In LVT about 60 ps remain and in RVT it fails.
     - Medium
     - The budget is redone with those rows and a 5% derate, and the loop is built in
       SLVT. About 145 ps remain, 60 ps of them kept for A1.
     - The placed hop-loop path report (worst path +76 ps at SS, placement record in
       runs/)
   * - R10
     - The sizing rule could choose fewer than 16 contexts, where read_beats_pct cannot
       reach 95 (15 give 91%), and the basis of the 52,000 instances was undefined.
     - Medium
     - WALK_CONTEXTS is set within 16 to 24, the instance count is defined, and every
       segment read is a full 1 KB burst.
     - The cell-count table (specification section 10.5) and FIGURE read_beats_pct
       (100 at 24 contexts)
   * - R11
     - A point between two back-to-back link banks is over 20 um from any cell site, and
       80 clusters on a 28 um grid cover less than the L.
     - Low
     - The measure is every standard-cell site within 20 um of a cluster centre. Each
       link-row channel gets clusters at most 38 um apart.
     - The spare-cover script (make spare-check, with a bad input in make spare-check-bad)
   * - R12
     - Sign-off reads utilization from the bounding box, where the L at 53% shows 44%.
     - Low
     - Utilization over the L is measured by the project's floorplan script, and the
       area goal is set on the bounding box at RTL freeze.
     - The floorplan check script in CI
   * - S1
     - A second frame under new IDs empties the pool, and the writer waits for a segment
       for good.
     - High
     - With no segment free and no deferred free pending, the tile is dropped with an
       invalid header and counted as lost.
     - +test=exhaustion
   * - S2
     - No response is defined for a walk that ends before segment k, an invalid header or
       a parity error, so the context and its credits are never released.
     - High
     - One error beat with a status code, normal credit use, and the context is freed.
       While the error beat waits for a cycle with no read beat, no segment read is
       issued.
     - +test=errors, and make fix-error-beat-bench under a full R channel
   * - S3
     - Read data for a context without credit blocks the R channel, and with it a header
       fill that the stalled requests wait for.
     - High
     - 32 credits are reserved when a request is accepted, so RREADY never waits. The
       credit pool is 32 per context.
     - +test=workload and +test=backpressure (credit reservation)
   * - S4
     - Headers fetched before the bases are set are read from the wrong table, and an
       install over them frees chains into the free list twice.
     - High
     - No request or tile is taken before POOL_BASE, HEADER_BASE and NEXT_TILE. Each base
       is set once per core reset.
     - +test=config and +test=reset_core
   * - S5
     - After a dec_clk reset alone the decoder restarts its tiles while the core side
       continues the old ID sequence, so tiles are stored under wrong IDs.
     - High
     - Words are discarded until a NEXT_TILE packet has been accepted.
     - +test=reset_dec
   * - S6
     - With reordered responses the compositor cannot tell which request a beat belongs
       to.
     - High
     - A request tag returns with every beat, with a last-beat flag. Responses may be
       reordered and interleaved.
     - +test=rewrite_read and +test=backpressure (reordered responses)
   * - D1
     - The four head-data macros need 336 um of column height, and the area under the
       notch is 172 um high, so they cannot stand in one column at the right edge.
     - Medium
     - Two columns of two (168 um) as a facing pair around a 12 um channel, with the tag
       macros in a third column facing the walker.
     - The floorplan check script in CI (macro orientation)
   * - D2
     - The compositor returns each credit 20 cycles after its beat. The 32 reserved
       credits then free 22 cycles after the context, and 16 contexts give 512 / 548 =
       93.4% against the limit of 95.
     - Medium
     - The integration notes ask for each credit within 8 cycles of its beat (95.5%), and
       the workload run's compositor meets that.
     - +test=workload (FIGURE read_beats_pct) and +test=backpressure
   * - D3
     - Every link entry is written with correct parity, so no run that only drives the
       ports can produce status PARITY or set the A1 sticky flag, and the run that
       covers R8 could not cause its error.
     - Medium
     - The testbench's own model of the link macro flips chosen bits of a chosen read
       when a variable of the bench's package asks for it. The bench still never
       reaches inside the block.
     - +test=errors (parity error and a corrupt end flag with matching parity). In A1,
       +test=errors clears the tail's end flag with parity kept, and CHAIN_END is required
       for every segment past the chain, as early as with the flag. A0 fails it.
   * - D4
     - An R error on a header fill leaves the line's headers undefined. An install over
       such a header could free a chain that was never allocated.
     - Medium
     - The line is taken as two invalid headers and the error is counted. A waiting
       request gets NO_TILE, and a chain that the lost headers held is leaked until the
       next core reset.
     - make fix-fill-bench
   * - D5
     - With the plan's figures the routed count is about 42,000 cells at 16 contexts and
       44,000 at 24. Five hold buffers on each of the about 1,520 macro inputs in use add
       7,600 alone, more than the 20% allowed for all repair, and the total still stays
       under 52,000 at any accepted context count.
     - Low
     - The count is measured at first synthesis and placement. If 24 contexts fall
       short, the specification's instance estimate is corrected, and nothing is padded.
     - The cell-count table at first synthesis
   * - D6
     - A 380 x 286 um box with 7,500 um2 of cells gives 52.5% over the L, not 53%.
     - Low
     - The outline is derived again from the measured cell area at RTL freeze.
     - The floorplan check script in CI
   * - D7
     - After a core reset in mid-tile the core side has seen no tile start, so it cannot
       tell whether a packet falls inside the interrupted tile.
     - Low
     - While the block discards quads every packet counts as outside a tile. The decoder
       sends configuration after the interrupted tile.
     - +test=reset_core, and make fix-packet-bench at power-up and after each reset
   * - D8
     - dec_clk is gated while the decoder idles and core_rst_n is pulsed. The FIFO
       handshake cannot complete, and the write path stays blocked until dec_clk runs.
     - Low
     - The resets' minimum lengths count cycles of both clocks, and the integration notes
       require both clocks to run during any reset.
     - +test=reset_min
   * - D9
     - A REPORT sent before any REPORT_ADDR since a core reset writes the status word at
       address 0.
     - Low
     - The interface states it, and the integration notes ask for REPORT_ADDR first.
     - +test=config
   * - D10
     - A NEXT_TILE or REPORT waiting at the FIFO output is lost when a reset clears the
       FIFO, and it is not counted.
     - Low
     - The loss is stated, and the decoder sends such packets again after a reset.
     - +test=reset_dec
   * - D11
     - The plan gives at most 246 write beats per tile in one place and 256 in another.
     - Low
     - A tile has at most 246 data beats and writes at most 256 beats with padding. Both
       fit in the 1,366 cycles of one tile.
     - +test=workload
   * - F1
     - The outline proposed at freeze kept the 286.2 um height and narrowed the box to
       363.9 um, an aspect of 1.27 against the specification's 4:3.
     - Medium
     - The outline is 371.142 x 278.370 um (4:3) with a 40% by 40% notch, and the
       head-data SRAMs stand as two facing pairs in one row under the notch.
     - Floorplan check (aspect, notch fractions, utilization over the L), its bad
       floorplan, runs L6 to L8
   * - F2
     - Setup at SS moved by 70 ps between L4 and L5 with no change of RTL, and the record
       explained only the drop fix, so the slack could be lost again on a smaller outline.
     - Medium
     - The worst path of each group is compared across the runs. Hold buffers on the R
       beat registers' D pins set that slack, and every routed layout reports the worst
       path of each class.
     - runs/closure_43.rst, sections 3 and 4, and make paths
   * - F3
     - Mutant draw 108 (packer issue_end) survived with an unfinished proof, and draw 29
       (free-list count kept over a core reset) was caught only by the long run.
     - Low
     - Draw 108 is proved equivalent by an induction proof of the packer against its
       mutant. For draw 29, +test=reset_core now reads a report right after a core reset
       with part of the pool in use and refills the cache, but the count reaches the ports
       only when the free list runs empty, after about 14,000 more allocations than frees,
       so no short run can catch it.
     - make pack-proof and pack-proof-bad; draw 29 rests on make bench-long (listed
       survivor of the mutant check, runs/bench_mutants.rst section 4)
   * - F4
     - Sign-off counted 3,490 excepted endpoints, where the crossings name about 80 in a
       mode. The reset bound in shift reached every register with a synchronous reset.
     - Medium
     - Both resets are held inactive in shift, and the reset bound applies in function
       only. 326 excepted endpoints are left, 168 in function and 158 in shift.
     - Sign-off exceptions figures of run L8, specification section 9.4
   * - F5
     - The routed design holds about 40,000 cells against the 52,000 estimate.
     - Low
     - Counted again on the 4:3 outline (40,106 cells in L8). The specification keeps the
       corrected size, and nothing is added or cut.
     - The run table
   * - B1
     - The B0 plan counted no gate for A1's registered hop limit, but its output still
       enters the stop term of the link enables. On the A1 spares that term cost 25 ps
       (+139.9 to +114.9 ps in the flow's own extraction), and the enables' estimate at
       833 ps falls from +61 ps to +36 to +46 ps.
     - High
     - The loop budget counts the A1 stop term, 15 to 25 ps when made by synthesis. The
       loop is the tightest class of B0 and is closed in SLVT, placed for it, with no
       reserve.
     - make b0-paths at SS on BL2: enables +106.5 ps, and the hop limit register's own
       path to them +196.2 ps. BS2 (placement seed 2): enables +106.9 ps
   * - B2
     - At 1.2 GHz 480 ns is 576 cycles and a context is held about 590, so 16 contexts
       give 87% and 17 give 92%, short of the 95 of read_beats_pct.
     - High
     - At least 18 contexts at 1.2 GHz. B0 keeps the 24 of A0, which cover 640 ns.
     - +test=workload in the bench check of B0's sign-off run on BL2: read_beats_pct
       100 at 833 ps
   * - B3
     - The first B0 limits scaled the port budgets with the period (AXI4 458 ps,
       compositor 294 ps), looser than the specification's 515 ps and 330 ps, on the
       assumption that the neighbours' delays shrink too. At 515 ps the AXI4 input class
       estimates -21 ps.
     - Medium
     - B0 keeps 515 ps and 330 ps, and every port is registered at its pins.
     - The sdc and slack checks of B0's sign-off run on BL2 passed with the 515 ps and
       330 ps budgets. make b0-paths at SS: AXI4 inputs +43.4 ps, outputs +65.1 ps
   * - B4
     - Gating the clock of the R beat registers from the R handshake moves the hold
       buffers of R valid (0 ps minimum input delay) onto the gate's enable path with the
       same 70 ps swing, and leaves R valid without an edge register.
     - Medium
     - Every R bit, valid included, lands in an edge register that loads every cycle, and
       the handshake enable is applied one stage later, register to register. It costs
       one cycle of read return and 265 flops.
     - The two clock trees of G1, and read_beats_pct 100 in B0's sign-off run on BL2
   * - B5
     - A die-area goal of at most 104,200 um2 passes a box 885 um2 larger than A0's, so
       B0 would not be a drop-in.
     - Low
     - The goal is A0's bounding box (at most 103,320 um2), and the floorplan check
       compares B0's outline and pin positions with A0's DEF.
     - The floorplan check of B0's final DEF with A0's final DEF as reference (0
       faults), and make b0-floorplan-check-moved-pin, which rejects a copy with
       disp_req_valid moved by one site
   * - B6
     - The W port register still loads on axi_wready, which reaches about 289 port and
       289 skid enables, the structure that missed on AW by 3.7 ps in BL1. With the W
       flops spread over the bottom edge the review estimated a miss of 50 to 60 ps,
       and the same for AR if it were built like A1's AW.
     - Medium
     - No change. The W channel needs a beat every cycle, so its port register keeps
       its skid. The AR port register already loads only when empty. Timing was
       measured instead of estimated.
     - B0 sign-off setup +39.6 ps on axi_wready to u_axi_write.w_skid_data[252];
       make b0-paths AXI4 inputs +43.4 ps (BL2) and +49.0 ps (BS2), axi_arready
       +76.3 ps (BL2)
   * - B7
     - The review's description of the arbiter gave no term that waits for a segment
       burst's W beats. A header write-back granted at beat 5 of a burst would push its
       W beat into the burst, so WLAST would come on the sixth beat of a 32-beat burst.
     - Low
     - No change. Every grant already requires the burst to have ended (in_burst low
       after the segment's last W beat), so no single-beat write enters a burst.
     - The bench's memory model fails any W burst whose length differs from its awlen
       and any burst over 32 beats without WLAST; the B0 bench passes with write-backs
       and reports in flight (+test=cache, +test=config)
   * - G1
     - A0's worst setup path runs from axi_rvalid through the enable tree to the AO32 in
       front of each R beat register's D pin. Hold repair for axi_rdata, with 0 ps
       minimum input delay, puts its buffers on that same D pin, so the class moved by
       70 ps between the clock trees of L4 and L5, and hold at FF is +7.7 ps on those
       registers. At 833 ps with the 515 ps budget the class estimates -21 ps.
     - High
     - In B0 every R bit, valid included, lands in an edge register (edge_valid, edge_id,
       edge_data, edge_resp, edge_last) that loads every cycle with no enable and no clock
       gate. The handshake enable is applied one stage later, register to register, into
       the beat registers (specification section 12.10).
     - B0 closure at 833 ps, section 3: the R inputs on the trees of BL2 and BS2 give
       +56.0 and +74.2 ps at SS and +14.9 and +12.0 ps at FF, against A0's 70 ps swing
   * - G2
     - A1's frozen table kept placement, base layers, pins, pin order and outline but not
       the clock tree, while the spare flop of the sticky flag must stay on its A0 clock
       leaf. A metal change that moved the flop's clock to another leaf would pass.
     - Medium
     - clock_tree is added to the keep list of A1's frozen table.
     - The frozen check of A1's whole sign-off run with --record on layout E2 (release
       1.1 record): 6 of 6 kept items, clock_tree 0 changes
   * - G3
     - The README gave 16 chains of 8,378 flops where the floorplan check and the scan
       netlist count 8,377, and the A1 record gave 57 nets routed again where the frozen
       check of A1's sign-off reports nets_rerouted = 62.
     - Low
     - Each README figure is taken from the run that it names, with its stage.
     - The README table at release 1.1: 8,377 scan flops from the floorplan check of
       L8's final DEF, and both counts on A1 with their sources (57 from the ECO
       script's report, 62 from the sign-off frozen check)
   * - G4
     - The run table (runs/runs.rst) gave cells but no area, so a change of outline or
       cell area between runs could not be read from it.
     - Low
     - The table gives the die area and the standard-cell area of every run, or says
       that the run did not record them.
     - The run table, which gives both areas for every run from P1 to BS2 or marks them
       as not recorded
   * - G5
     - The README and the integration notes put 110 mW of A0's 123.9 mW (123.4 mW of B0's
       139.3 mW) in the SRAM views. That figure is macro_power_mw, which holds the views'
       54.0 mW (3.0 mW a macro, nearly all clock-pin energy charged on every cycle
       whatever the chip enable) and the 56 mW of the macro power table, which the power
       check adds. The logic draws 13.9 mW.
     - Medium
     - The power is given as logic, SRAM views and macro power table for each stepping,
       from the sign-off reports of release run R4, and the documents state that the
       total counts the SRAMs twice. B0 gives 15.9, 60.4 and 63 mW.
     - The power table of the integration notes (section 6), from the sign-off runs of
       release run R4
   * - G6
     - make signoff compared A0's and A1's final DEFs with the hashes of release 1.0 but
       not B0's (c5db5a7b75860f0f..., layout BL2), so a later change to a shared script
       or setting could move B0 unseen.
     - Medium
     - B0's full SHA-256 stands in the release 1.1 list, which make signoff checks after
       B0's layout, with a bad case that holds B0's DEF to A0's hash. C0's hash, that of
       layout CL2, stands in the release 1.2 list.
     - make release-defs-b0, release-defs-b0-bad and release-defs-c0 in make signoff,
       all passed in release run R7
   * - G7
     - The README gave A0's enables as +161.9 ps from make paths (paths from the link
       read data) and A1's as +114.9 ps from make a1-timing (every path into the
       enables), which suggests a cost of 47 ps for the A1 change. On A0 make a1-timing
       gives +139.9 ps, a cost of 25.0 ps. From the link read data A1 gives +122.7 ps, a
       cost of 39.2 ps.
     - Low
     - Each stepping's hop loop is given by the same script and path set with the set
       named: the link read data to the enables for A0, A1 and B0, every path into the
       enables for A0 and A1, and the hop limit register's own path for A1 and B0.
     - The README rows and Review findings on release 1.1, section 2: make a1-paths
       +122.7 ps and +227.8 ps for the hop limit, which a spare flop holds on A1, make
       a1-timing +139.9 and +114.9 ps
   * - C1
     - With three 5.5 um pin channels, the flow's 2 um halos and the row end caps leave
       about 1.2 um of row, less than a scan flop, so no spare cluster fits, most of a
       170 um channel lies beyond the 20 um cover, and the 660 to 740 nets of a stacked
       pair meet about 250 vertical tracks.
     - High
     - Every channel is sized from its pins and none is under 8 um (12 um for the
       head-cache data), with one halo between stacked macros. The band is 331 um wide
       and the rectangle 331.02 x 212.22 um.
     - make c0-floorplan-check (row length in every pin channel), make c0-spare-check
       (clusters in every channel, cover) on the placed and final C0 layouts, and the
       global route of CL2 with no overflow
   * - C2
     - The outline was sized from B0's routed area at 833 ps. C0 at 937 ps places about
       46,300 um2, which reads 64.0% on a 72,480 um2 box, and a routed floor of 64.5%
       would pass a layout that misses 65%.
     - High
     - At least 65.0% on the placed and on the routed layout, the rectangle fixed from a
       C0 trial placement, and a die-area goal of at most 71,000 um2.
     - make c0-floorplan-check on the placed DEF in CI and on the final DEF at sign-off,
       and make c0-floorplan-check-bad, which fails a 72,480 um2 box
   * - C3
     - A0's +161.9 ps on the hop enables came from the flow's 877 ps bound on the stop
       paths, and +79.5 ps without it. C0 keeps spares for its own metal changes, which
       land on this loop, but named no reserve.
     - Medium
     - C0's flow bounds the loop's stop paths at 877 ps in a function mode of its own.
       Sign-off reads the plain mode.
     - make c0-paths on every C0 layout, whose paths_slow_flow report gives the enable
       class against the 877 ps bound
   * - C4
     - Below a 174 um tag and free-ID stack the right edge keeps about 53 um for the
       compositor's 314 pins (0.17 um a pin against A0's 0.44 um), shared with the
       return path's turn and the end of the AXI4 read group.
     - Medium
     - The tag SRAMs (mirrored) and the free-ID SRAMs stand as a facing pair at the
       top-right corner, each column 86 um tall around one 8 um channel, which leaves
       about 120 um of the right edge for the compositor.
     - make c0-floorplan-check (pin span and pitch of each interface), the global route
       of CL2 in the bottom-right corner, and the compositor classes of make c0-paths at
       SS and FF
   * - P1
     - Banks gated by their load enable get no clock edge in reset, because the resets are
       synchronous. The AXI4 read address (45 flops) and compositor response registers
       (27 flops) stay unknown after power-up. After a core reset alone they keep old
       values where C0 drives 0, busy walker contexts stay busy and block deferred frees,
       and after a decoder reset at quad 517 the stage's quad count is never cleared, so
       the next tile starts at word 129.
     - High
     - A gate's enable is the OR of every condition under which its bank is assigned,
       resets and clears included (core_reset, dec_reset, FIFO restart, stage abort, tile
       start). The SRAM gates are open in reset and in the first cycle after it.
     - make d0-xcheck and the locked bench's reset runs on the first D0 RTL, both passed,
       and make d0-lockstep with each reset alone in mid-traffic and both together, which
       fails on a copy whose AXI4 read address gate misses the core reset (make
       d0-lockstep-bad). The four-state run and the locked bench both pass that copy,
       because an unknown enable at power-up still clocks the bank, so only the lockstep
       bench covers a missed reset term
   * - P2
     - C0's clock-tree step takes every macro clock pin off its net and hangs it through a
       buffer on the nearest register leaf of that net. Behind a wrapper's gate that net is
       the gate's output, which has no leaf, so the step stops, or, pointed at core_clk,
       bypasses the gates and keeps about 54 mW of views. An ICGx1 driving the 25 fF macro
       pin rises in about 210 ps at TT against the 60 ps clock-slew limit.
     - High
     - The gate drives the buffer beside the macro pin. D0's SRAM clock step, a branch
       that the released steppings do not take, hangs each gate on the tree net that
       keeps C0's macro clock arrival, with the link banks within 15 ps of each other. A
       same-cycle enable closes about 60 ps before the chip enable.
     - Released final DEFs byte-identical (make release-defs, release-defs-b0,
       release-defs-c0), make clock-gate-table on DL8 (SRAM gate enables at least
       114.5 ps at SS; macro offsets within 27 ps of C0's, the free-ID pair 21 to 33 ps
       early; link banks spread 10.6 ps at SS and 15.8 ps at FF, over the 15 ps at FF),
       the clocks check of sign-off run DS2, and the macro input class of make d0-paths
       (+99.1 ps at SS, +10.5 ps at FF)
   * - P3
     - The deferred-free queue's snapshot bits are rewritten every cycle as contexts go
       idle. Gated with the slot's push and pop, a snapshot freezes, a chain replaced under
       a busy read is never released, and after four such rewrites the writer stalls and
       vdec_ready falls.
     - High
     - Banks rewritten in every cycle stay ungated. The snapshot bits stay on an ungated
       clock, and only the slots' head, tail and count are gated.
     - The locked bench's rewrite_read run and make d0-lockstep on D0's RTL, both passed.
       A copy with the snapshot bits on the queue's gated clock failed the lockstep bench
       on the report word at axi_wdata
   * - Q1
     - The plan put the capture term on the error count's path into its adder. With about
       145 to 170 ps left at a register gate's enable at SS, a spare stage with its wire
       (70 to 150 ps on A1), the new load on the capture and the adder with its
       saturation in series leave about -150 to +5 ps at the error count's D pins, and the
       drop gate's enable through a NOR2 and an inverter before the reset OR about -75 to
       +40 ps.
     - High
     - Both changes act next to the registers. Every bit is cleared by the reset or the
       capture at its last gate, the capture cycle's one and two errors go into bits 0 and
       1, and the capture is ORed into the drop gate's enable at the gate's pin.
     - make d1-paths on the first routed changes D1E1 to D1E4 (D1E1 -7.1 ps and D1E2
       -2.4 ps at error_count[1], D1E4 +84.5 ps at SS and +45.9 ps at FF on the counts, the
       drop gate's enable +177.6 ps), and the slack check of D1's whole sign-off run
   * - Q2
     - The ECO spare check grouped spares by the registers that they reach and stopped at a
       clock gate, so a spare that drives only the drop gate's enable served no change, or
       with one prefix for the whole unit served both.
     - Medium
     - A spare that drives a clock gate's enable reaches the registers that the gate
       clocks, through clock buffers and further gates.
     - make d1-eco-check on D1's final netlist (3 and 10 spares, the enable's NAND2 with
       the drop count), and make d1-eco-check-bad, whose group that drives only a gate is
       assigned and whose group that serves both changes fails
   * - Q3
     - A cell on the error count's outputs can also drive a scan input. Moved onto the new
       clear, it would make a chain bit follow the capture term in shift, while
       equivalence, run with scan_en and test_mode at 0, and the benches, which never
       shift, all pass.
     - Medium
     - The change moves only loads inside each count's next-state cone and stops on a cell
       that also drives a scan input or the report word. It lists the five such cells on
       the counts' outputs.
     - make d1-scan-shift on the routed D1 netlist (16 chains), and make
       d1-scan-shift-bad, a copy with hold19693 moved onto the error count's clear, which
       fails with chain 5 cut
   * - Q4
     - The capture edge is not visible at the ports. A reference model that splits the
       counts at the report's W beat puts an R error accepted two cycles before the capture
       in the wrong report, and the bench fails on correct RTL and netlists.
     - Medium
     - The interface states the rule over the window from the REPORT packet's acceptance
       to the report's W beat (interface section 3.1). The capture-cycle cases are checked
       in cycles by the lockstep bench against D0's counts at consecutive reports.
     - The D1 bench's report_sweep run passed on D1's RTL and, in the gate-level check of
       sign-off run D1S1, on its netlists, and failed on D0's RTL with the other three new
       runs (make d1-bench-d0). make d1-lockstep hit the capture cycle 1,571 times with no
       error, 140 with a B error, 192 with an R error and 119 with both, and make
       d1-lockstep-bad failed both bad copies. A B error between the capture and the W
       beat cannot be made by the bench and rests on the lockstep bench
   * - Q5
     - The spare check counts every spare, used or not, so on D1 it would again report
       1,016 spares and full clusters.
     - Medium
     - Spares left after a metal change count only cells whose inputs are all still on
       their cluster's tie net, by kind and cluster. The 2% is a target of base layouts.
     - make d1-spares-left on D1's final DEF (1,003 of 1,016 free, 13 used), and make
       d1-spares-left-bad, a change report that leaves out one used spare, which fails
   * - K1
     - The clock-tree stage buffers every switching port before the tree. A restitch after
       the tree that ties each chain's first SI to the scan_in port's net and moves
       scan_out onto the last flop's QN leaves the 16 scan_in buffers driving nothing,
       the 16 scan_out buffers as extra loads on old last flops' nets and all 32 scan
       ports unbuffered.
     - High
     - The restitch starts at each scan_in buffer's output net and ends at each scan_out
       buffer's input. The scan ports' buffers and nets are held through repair, because
       repair after the tree put an inverter pair between scan_in[3] and its buffer on
       the first E0 layout, and released before detailed routing.
     - make e0-scan-ports after E0's tree (EL4: 32 ports each on one buffer, 16 chains
       from SI to QN, no unloaded output) and on the routed database, make
       e0-scan-ports-bad (a chain started on the port's own net, which fails); the
       electrical check of sign-off runs so_e0_l1 (EL1) and ES1 (EL4), and the scan
       shift of the 16 chains on the routed E0 netlist in make signoff-checks-e0
   * - K2
     - At 30 ps at the SRAM and link-bank inputs and 20 ps elsewhere the other classes
       take about 2,300 to 2,500 buffers, and ordering by clock branch alone leaves the
       scan class near C0's 1,896, so the block lands at 6,280 to 6,360 um2.
     - High
     - Each strip is ordered by measured late arrival at FF at the clock leaf after the
       tree, latest first. The scan class's drop is measured first, and downsizing is
       counted on only with a measured figure.
     - make e0-chain-order on EL4's stitched database (192 links into a later clock, none
       later than the 4 ps step by over 1 ps, none below 0 ps of hold through its later
       clock; D0 1,136) and make e0-chain-order-bad (a link reversed, 16.1 ps into a later
       clock, which fails); hold buffers and cell area by class on EL1 and EL4 at 20 ps
       and on EM1 at the measured margins (E0 closure record sections 1, 5 and 6: scan
       chains 589 on EL4 against 7,828 on DL8; 6,246.5 um2 on EL4, 6,188.5 um2 on EM1)
   * - K3
     - Downsizing to the flow's setup margin turns the flow's known gaps into sign-off
       misses, since AO32x1 and AO332x1 stages read 35.0 against 55.2 ps at FF in the flow
       and routing took up to 10 ps from the global route.
     - Medium
     - The bound is the flow's margin plus each class's measured SS setup gap to
       sign-off, and the AO32x1 and AO332x1 cones stay out until their gap is explained.
       The gap was explained (tied inputs timed as switching together) and E0 times each
       input alone. No downsizing was run, since E0 met its area goal without it.
     - make stage-compare on DL8 (with sign-off's SPEF and each input alone every
       register and macro endpoint within -0.84 to +1.65 ps of sign-off at SS and FF; with
       the flow's extraction the cones read -6.7 ps mean, -21.9 ps worst at SS); sign-off
       setup at SS of ES1 (+66.8 ps). No downsized layout was made.
   * - K4
     - With runs ordered latest first every chain ends among the earliest, ungated
       leaves, where the synchronizers sit, and swapping the last two flops once can
       leave a chain on one of a Gray pointer's five first stages.
     - Medium
     - Each chain's last flop is the last flop of its final run that is no synchronizer
       stage, chosen again after every stitch. Chain ends move from D0's while the ports
       stay.
     - make e0-chain-ends on EL4's routed database (16 chain ends, none among the 15 first
       stages that the netlist gives) and make e0-chain-ends-bad (a Gray pointer's first
       stage at a chain end, which fails); the crossings check of runs so_e0_l4 and ES1
       on EL4
   * - K5
     - Reading the constraints again does not give sign-off's reference pin during
       repair on estimated parasitics, and the term changed sign between D0's layouts, so
       a class margin taken from one layout can leave the AXI4 R edge registers near
       0 ps on the next.
     - Medium
     - The input ports' classes keep a floor of the 6.5 ps spread seen on DL8 plus their
       measured drop, and every class is measured again on each layout before sign-off.
     - make hold-classes on EL4 (R edge registers: 7.9 ps drop, 1.65 ps optimism, floor
       14.4 ps under the 20 ps margin, with the flow's and sign-off's reference pins
       printed side by side), and sign-off hold at FF of ES1 at the R edge registers'
       D pins, +21.75 ps
   * - N1
     - The locked testbench fails any core port that is active within 2,048 core_clk
       cycles of core_rst_n's release. A 256-cycle rewrite with the tag clear would raise
       init_done at about 257 cycles and the AXI4 R ready at about 260, so every test,
       the workload run among them, fails and power cannot be measured.
     - High
     - The whole-word rewrite takes the first 256 cycles and the banks' gates stay shut
       after it, but the shared port and links_ready keep E0's 2,048 cycles, so every
       core port follows E0's initialization.
     - Every run of the locked bench on F0's RTL with F0's model (make f0-bench, 12 runs)
       and on the synthesized and final netlists in the gate-level check of sign-off
       runs FS1, FS2 and FS3; make f0-lockstep, whose random runs with core resets compare
       every response after each reset with E0's
   * - N2
     - Sized from E0's routed cell area without taps, the rectangle would place about
       (6,258 + 24,594) / 47,952 um2 = 64.3%, under the 65.0% that the floorplan check
       holds the placed layout to.
     - High
     - The rectangle is sized from the placed count with taps of the first trial
       placement, and the die-area goal is 47,500 um2.
     - make f0-floorplan-check on each layout's placed and final DEF (FL1 placed 64.91%
       and failed, FL2 65.22%, FL3 65.16%, FL5 and FL14 65.17% on 217.836 x 216.000
       um), and die_area_um2 of 47,053 in sign-off runs FS1, FS2 and FS3 (F0 closure
       record section 2)
   * - N3
     - A lockstep bench that compares AXI4 bursts and report words exactly fails on
       correct RTL, because a word write moves the timing of releases, so E0 can report
       N + 8 free where F0 reports N, and later segment IDs differ.
     - Medium
     - The lockstep bench compares each tile's stored data as read back, every
       compositor response per context in order and each report against the range that
       the pending deferred frees allow.
     - make f0-lockstep (locked-style, four random runs with core and decoder resets and
       a pool wrap, no mismatch) and make f0-lockstep-bad (a merge that zeroes the word's
       other fields and a field select off by one, both caught)
   * - N4
     - Within 47,500 um2 a wider rectangle is a lower one with a thinner strip, and the
       right edge below the free-ID and tag stacks already holds the compositor's 314
       pins, so the plan's remedies for an overflowing bottom strip do not fit.
     - Medium
     - The strip is judged at a trial global route before the outline and pin file are
       fixed. The remedies are the band's order, the pin spans and the strip's placement.
     - Trial layout FL1 (F0 closure record section 2): 13 gcell edges over by one track
       each with free tracks left, ten of them in the head-cache data channel and none in
       the strip, so the band's order and the pin spans were kept
   * - N5
     - E0's scripts and checks find the link banks by master name (fakeram7_2048x39), so
       on F0 the hop-loop paths, the 877 ps bound's endpoints and the link banks' hold
       class would measure nothing.
     - Medium
     - The flow, the path report, the endpoint classes, the spare channels, the floorplan
       check and the SRAM gate table find the banks by instance name
       (u_link_banks.u_link_bank*), and each stops when it finds none.
     - The hop-loop report on FL1's first placed database (bank 5 to bank 4, +43.3 ps
       against the 877 ps bound) and make f0-paths (1,024 read data, 8 enable and 64
       address pins found); make f0-hop-loop-bad, make f0-floorplan-check-bad and make
       link-bank-names-bad, with no link bank found, all fail as required

