===================
Hoiho-CTW Interface
===================

1 Ports
=======

The block has the ports in the following table. Every output is driven from a register and
every input is registered at the edge before use. Core-side ports are timed on core_clk
and decoder ports on dec_clk. W stands for the parameter WALK_CONTEXTS (24 as delivered, 8 to
24 accepted).

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - core_clk
     - in
     - 1
     -
     - Core clock, 937 ps (833 ps in B0)
   * - core_rst_n
     - in
     - 1
     - async
     - Core reset, active low
   * - dec_clk
     - in
     - 1
     -
     - Decoder clock, 1,250 ps, asynchronous to core_clk
   * - dec_rst_n
     - in
     - 1
     - async
     - Decoder-side reset, active low
   * - test_mode
     - in
     - 1
     -
     - 1 in scan modes, bypasses the reset synchronizers
   * - scan_en
     - in
     - 1
     -
     - Scan shift enable and clock-gate test enable
   * - scan_in
     - in
     - 16
     -
     - Scan chain inputs
   * - scan_out
     - out
     - 16
     -
     - Scan chain outputs, 0 in the RTL
   * - vdec_valid
     - in
     - 1
     - dec_clk
     - Word offered
   * - vdec_ready
     - out
     - 1
     - dec_clk
     - Word taken when vdec_valid is also 1
   * - vdec_config
     - in
     - 1
     - dec_clk
     - 1 for a configuration packet, 0 for a quad
   * - vdec_data
     - in
     - 64
     - dec_clk
     - Quad or packet
   * - axi_awvalid
     - out
     - 1
     - core_clk
     - Write address valid
   * - axi_awready
     - in
     - 1
     - core_clk
     - Write address ready
   * - axi_awid
     - out
     - 1
     - core_clk
     - 0 for segment bursts, 1 for header write-backs and status reports
   * - axi_awaddr
     - out
     - 32
     - core_clk
     - Write byte address
   * - axi_awlen
     - out
     - 8
     - core_clk
     - 31 for a segment, 0 otherwise
   * - axi_wvalid
     - out
     - 1
     - core_clk
     - Write data valid
   * - axi_wready
     - in
     - 1
     - core_clk
     - Write data ready
   * - axi_wdata
     - out
     - 256
     - core_clk
     - Write data
   * - axi_wstrb
     - out
     - 32
     - core_clk
     - Byte strobes
   * - axi_wlast
     - out
     - 1
     - core_clk
     - Last beat of a burst
   * - axi_bvalid
     - in
     - 1
     - core_clk
     - Write response valid
   * - axi_bready
     - out
     - 1
     - core_clk
     - Write response ready
   * - axi_bid
     - in
     - 1
     - core_clk
     - Write response ID
   * - axi_bresp
     - in
     - 2
     - core_clk
     - Write response
   * - axi_arvalid
     - out
     - 1
     - core_clk
     - Read address valid
   * - axi_arready
     - in
     - 1
     - core_clk
     - Read address ready
   * - axi_arid
     - out
     - 5
     - core_clk
     - Context number for a segment read, 31 for a header fill
   * - axi_araddr
     - out
     - 32
     - core_clk
     - Read byte address
   * - axi_arlen
     - out
     - 8
     - core_clk
     - 31 for a segment read, 0 for a header fill
   * - axi_rvalid
     - in
     - 1
     - core_clk
     - Read data valid
   * - axi_rready
     - out
     - 1
     - core_clk
     - Read data ready, 1 whenever the block is out of reset and initialized
   * - axi_rid
     - in
     - 5
     - core_clk
     - Read data ID
   * - axi_rdata
     - in
     - 256
     - core_clk
     - Read data
   * - axi_rresp
     - in
     - 2
     - core_clk
     - Read response
   * - axi_rlast
     - in
     - 1
     - core_clk
     - Last beat of a burst
   * - disp_req_valid
     - in
     - 1
     - core_clk
     - Request valid
   * - disp_req_ready
     - out
     - 1
     - core_clk
     - Request taken when disp_req_valid is also 1
   * - disp_req_tile
     - in
     - 16
     - core_clk
     - Tile ID
   * - disp_req_segment
     - in
     - 3
     - core_clk
     - Segment k, 0 to 7
   * - disp_req_tag
     - in
     - 8
     - core_clk
     - Request tag, returned with every beat
   * - disp_rsp_valid
     - out
     - 1
     - core_clk
     - One response beat (no ready, credit link)
   * - disp_rsp_data
     - out
     - 256
     - core_clk
     - Response data
   * - disp_rsp_tag
     - out
     - 8
     - core_clk
     - Tag of the request
   * - disp_rsp_last
     - out
     - 1
     - core_clk
     - Last beat of this response
   * - disp_rsp_final
     - out
     - 1
     - core_clk
     - The segment is the tile's last (k = count - 1 of the walked header)
   * - disp_rsp_head
     - out
     - 14
     - core_clk
     - Head segment ID of the walked header, 0 when no valid header
   * - disp_rsp_status
     - out
     - 3
     - core_clk
     - Response status (section 4.3)
   * - disp_rsp_credit
     - in
     - 1
     - core_clk
     - Returns one beat of credit in each cycle in which it is 1

2 Decoder port
==============

2.1 Words
---------

The block takes a word at each dec_clk edge at which vdec_valid and vdec_ready are both 1.
A word with vdec_config at 0 is a quad of 2x2 pixels, laid out as the following table
shows. A word with vdec_config at 1 is a configuration packet (section 2.3).

==========  ===============================
Bits        Field
==========  ===============================
[9:0]       Y, top left
[19:10]     Y, top right
[29:20]     Y, bottom left
[39:30]     Y, bottom right
[49:40]     Cb
[59:50]     Cr
[63:60]     Ignored
==========  ===============================

2.2 Tile order
--------------

A tile is 1,024 quads. Four consecutive quads form one 4x4 block in the order top left,
top right, bottom left, bottom right, and the 256 blocks of a tile follow in raster order,
16 across and 16 down. The pixel at (x, y) of a tile is therefore in block
16 (y div 4) + (x div 4), in quad 2 ((y mod 4) div 2) + ((x mod 4) div 2) of that block.

A quad counter on the decoder side, cleared by dec_rst_n, marks every 1,024th quad as the
first of a tile, starting with the first quad after the reset. Packets do not advance it.
A packet is inside a tile when it comes after the first quad of a tile and before its
1,024th. The block judges this from the tile starts of the quads that it stores, so while
it discards quads (before configuration and after a reset) every packet counts as outside
a tile.

2.3 Configuration packets
-------------------------

A packet carries its opcode in bits [63:60] and its operand in the low bits. Bits of
[59:0] outside a packet's operand are ignored. The opcodes are given in the following
table. A packet inside a tile, an unknown opcode and a second
POOL_BASE or HEADER_BASE after a core reset are dropped and counted in the status word.

.. list-table::
   :header-rows: 1
   :widths: 8 18 28 46

   * - Opcode
     - Name
     - Operand
     - Effect
   * - 1
     - POOL_BASE
     - [7:0], address bits [31:24]
     - Sets the pool base. Accepted once after a core reset.
   * - 2
     - HEADER_BASE
     - [12:0], address bits [31:19]
     - Sets the header table base. Accepted once after a core reset.
   * - 3
     - NEXT_TILE
     - [15:0]
     - Sets the ID of the next tile to start. Waits until every earlier tile is installed.
   * - 4
     - REPORT_ADDR
     - [26:0], address bits [31:5]
     - Sets the status report address, which is 0 after a core reset. Waits until every
       earlier tile is installed.
   * - 5
     - REPORT
     - None
     - Writes the status report. Waits until every earlier tile is installed and the B
       response of any earlier report has returned.
   * - other
     -
     -
     - Dropped and counted

A packet that waits holds the FIFO output, so the words behind it wait too.

2.4 Configuration and tile IDs
------------------------------

The block is configured once POOL_BASE, HEADER_BASE and NEXT_TILE have each been accepted
since the last core reset. Before that it stores no quad and accepts no request. Storing
starts at the first tile start after the block is configured, and that tile takes the ID
that NEXT_TILE set. Each further tile takes the next ID, modulo 65,536. The ID is bound to
a tile at its first quad, and a tile that is abandoned before its last quad does not use
up its ID.

3 Status report
===============

A REPORT packet writes one 32-byte beat at the report address with wstrb 0x000000FF. The
status word is in bytes 0 to 7, with the fields of the following table. Counts start at 0
after a core reset. In A0 to D0 the two event counts, bits [55:48] and [62:56], count from
the last core reset. In D1 and E0 they count since the previous report (section 3.1).

==========  ====================================================================
Bits        Field
==========  ====================================================================
[15:0]      Tiles stored with a valid header, wrapping. A lost tile counts only in bits
            [47:32].
[31:16]     Free segments, 0 to 16,384
[47:32]     Tiles lost to pool exhaustion, saturating at 65,535
[55:48]     Configuration packets dropped, saturating at 255
[62:56]     AXI4 error responses seen (B or R not OKAY, per beat), saturating at 127
[63]        Link parity error, sticky (A1 only). Reserved and 0 in A0.
==========  ====================================================================

The word is captured when the report is sent, after every earlier tile is installed.

In A1, bit 63 is set by every walk that stops with status PARITY, no later than the cycle
in which that walk's PARITY beat appears at the compositor port. It is cleared at the
clock edge at which a report captures the word, so each report shows the parity errors
since the previous one. Setting takes priority over the clear: a parity error signalled in
the capture cycle leaves the bit set for the next report, and the report itself shows the
bit as it was before that error. A core reset clears the bit. The A0 stepping always
reports 0 in this bit.

3.1 Event counts in D1 and E0
-----------------------------

E0 runs D1's RTL, so everything this section gives for D1 holds for E0 as well. In D1 the
drop count (bits [55:48]) and the error count (bits [62:56]) restart at every
report, as bit 63 does. Each report shows the events since the previous report, or since
the last core reset for the first report after it. Within one interval each count
saturates as before, at 255 and 127, and the next report starts again from the events after
the capture. A core reset clears both counts, as in D0. Every other bit of the word, and
every other port, behaves as in D0, cycle for cycle.

The word is captured inside the block when the REPORT packet leaves the head of the FIFO,
which is not visible at the ports. The packet crosses the FIFO after its acceptance at the
decoder port and can wait at its head (section 2.3), and a B error response is counted one
core_clk cycle after its handshake, an R error three cycles after. The rule at the ports is
therefore stated over a window that runs from the REPORT packet's acceptance at the decoder
port (the vdec_valid and vdec_ready handshake of its word) to the report's W beat at the
AXI4 port. An AXI4 error response whose handshake falls inside the window counts either in
that report or in the next one, and exactly once over the two. An error response outside
the window, and every dropped packet, counts in exactly one report. The following table
gives the outcome wherever events meet a capture.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome in D1
   * - Dropped packet
     - A drop and a capture never fall in one cycle, because each takes the FIFO's one word
       of that cycle. A dropped packet ahead of the REPORT packet in the decoder stream
       counts in that report, and one behind it in the next.
   * - Error on B around the capture
     - Counted at the edge after its handshake. It is in the report if that edge comes
       before the capture edge. Counted at the capture edge, it is in the next report.
   * - Error on R around the capture
     - Counted three edges after its handshake, with the same rule as an error on B.
   * - Errors on B and R counted at one edge
     - Both count in the same report. Counted at the capture edge, they start the next
       report at 2.
   * - Saturated count at a capture
     - The report shows 255 or 127. The next report counts from 0 again.
   * - REPORT packet that waits
     - Errors counted while the packet waits at the FIFO head are in that report. No drop
       can fall in the wait, because the packet holds the FIFO output.
   * - Core reset between reports
     - Both counts are cleared. The next report shows only the events after the reset.
   * - Core reset around a capture
     - A REPORT packet still in the FIFO is lost with the other FIFO words, and a report
       whose W beat has not been sent is abandoned with the other outstanding transfers
       (section 7). Both counts are cleared, and no event before the reset reaches any
       report.

A verifier of D0 checks D1 unchanged except for these two fields. Software that polls the
report no longer keeps the previous word to subtract it, and a saturated field means that
at least 255 or 127 events fell in one interval.

4 Compositor port
=================

4.1 Requests
------------

A request for segment k of a tile, with a tag, is taken at a core_clk edge at which
disp_req_valid and disp_req_ready are both 1. Requests are walked one at a time. After a
handshake disp_req_ready stays 0 until the walk has issued its AR or passed on its error
beat, which includes the header fill of a miss, the B response of a dirty victim's
write-back that the fill waits for, and the wait of a segment read while an earlier error
beat is held (section 8). Otherwise disp_req_ready is 1 whenever the block is initialized
and configured, a walker context is free and 32 beats of credit are free. The request
reserves those 32 beats.

The request walks the header that the head cache holds for the tile when it is looked up.
If the header is valid and k is less than the segment count, the response carries the
segment. Otherwise it is one error beat.

4.2 Responses and credits
-------------------------

A response is either 32 beats of the segment that was read, or one beat with a nonzero
status and zero data for an error. Every beat carries the request's tag, the head segment
ID of the walked header and disp_rsp_final. disp_rsp_last is 1 on the last beat of a
response. The beats of one response come in order. Responses to different requests can be
reordered and interleaved beat by beat, and the compositor matches them by tag. The block
returns the tag unchanged and does not check it, so a compositor that needs to tell
responses apart keeps its outstanding tags distinct.

The credit counter is set to 32 W at a core reset. Each beat sent uses one credit, and each
cycle with disp_rsp_credit at 1 returns one. Credits reserved by a request and not used
(31 for an error beat) are released when its response ends. The compositor must buffer
32 W beats and return each credit as the beat leaves its buffer. The block never sends a
beat without a credit, and read data never waits for credit because it was reserved at the
request.

4.3 Status codes
----------------

disp_rsp_status takes the values in the following table.

.. list-table::
   :header-rows: 1
   :widths: 8 14 40 10 14 14

   * - Code
     - Name
     - Condition
     - Beats
     - disp_rsp_head
     - disp_rsp_final
   * - 0
     - OK
     - Segment read with RRESP OKAY
     - 32
     - Head ID
     - k = count - 1
   * - 1
     - NO_TILE
     - The header is not valid
     - 1
     - 0
     - 0
   * - 2
     - CHAIN_END
     - The walk met the end flag before segment k, which with intact links means that k
       is at least the segment count. In A1 also when the walk has read the link entries
       of all the header's segments with k at least the segment count, whatever the last
       entry's end flag (4.4).
     - 1
     - Head ID
     - k = count - 1 (0 unless a corrupt end flag ended the walk)
   * - 3
     - PARITY
     - A link entry on the walk failed parity
     - 1
     - Head ID
     - k = count - 1
   * - 4
     - MEMORY
     - The beat came with RRESP not OKAY. The response keeps its 32 beats, and only the
       beats that came with an error carry this code. The beat's data is the R beat's
       data, which AXI4 leaves undefined.
     - 32
     - Head ID
     - k = count - 1

An error beat frees the context and uses one credit like any other beat.

4.4 A0 and A1 steppings
-----------------------

A1 is a metal-only change of A0. It differs from A0 at the ports in the two ways of the
following table and in nothing else, latency included.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Item
     - A0
     - A1
   * - Walk limit
     - A walk follows every link entry that passes parity and has its end flag clear.
     - A walk also stops when the number of link entries it has read reaches the
       header's segment count.
   * - Status word bit 63
     - 0
     - Sticky link parity error (section 3)

Let n be the segment count of the walked header and k the requested segment. A walk reads
the link entries of segments 0, 1, and so on, one per cycle, and stops after the entry of
segment k - 1 at the latest. In A1 a walk that reaches the entry of segment n - 1 stops on
it: with PARITY if the entry fails parity, and otherwise with CHAIN_END, whether or not
the entry has its end flag set. This happens only when k is at least n, so a request for a
segment that the header holds is served as in A0. The error beat is the one of any other
CHAIN_END (one beat, the head ID, disp_rsp_final 0), and it leaves at the same time as it
would if that entry had its end flag set. An A1 walk therefore never reads a link entry
past segment n - 1.

In A0 the same walk goes on through an entry of segment n - 1 whose end flag is clear and
whose parity is good (a corrupted entry). It then follows the next pointer into whatever
segment it names until it meets an end flag, a parity error or segment k, which it returns
with status OK if it gets there.

A header with a segment count of 0 or more than 8, which the block never writes, sets no
limit in either stepping.

The B0 stepping walks and reports as A1 in both items of the table. It differs from A1 only
in the timing of two AXI4 channels (section 9).

5 AXI4 master
=============

5.1 Transfers
-------------

The block sends the five kinds of transfer in the following table. Every beat is 32 bytes
(AxSIZE = 5) and every burst is INCR. These fields are not ports and are tied by the
integration.

.. list-table::
   :header-rows: 1
   :widths: 18 16 10 34 22

   * - Transfer
     - ID
     - Length
     - Address
     - wstrb
   * - Segment write
     - AWID 0
     - 31
     - Pool base + s x 1024
     - All ones
   * - Header write-back
     - AWID 1
     - 0
     - Line address with bit 4 cleared
     - 0x0000FFFF (line at bit 4 = 0) or 0xFFFF0000
   * - Status report
     - AWID 1
     - 0
     - Report address
     - 0x000000FF
   * - Segment read
     - ARID = context, 0 to W - 1
     - 31
     - Pool base + s x 1024
     -
   * - Header fill
     - ARID 31
     - 0
     - Line address with bit 4 cleared
     -

A segment burst is 1 KB aligned, so no burst crosses a 4 KB boundary.

5.2 Ordering
------------

W beats follow the order of their AW, and the beats of one burst are never interleaved
with those of another. An AW can be sent before its data. B responses with the same ID
return in order, and B responses of IDs 0 and 1 may return in any order. R beats of
different IDs may be reordered and interleaved. At most one segment read per context and
one header fill are outstanding. axi_rready and axi_bready are 1 whenever the block is out
of reset and initialized. In B0 the AW addresses are spaced by at least one idle cycle
(section 9).

A segment is read only for a tile whose header was installed after the B responses of all
its bursts had returned. A header fill waits for the B response of any write-back of the
same line. Responses other than OKAY are counted in the status word. An R error on a
segment read sets status MEMORY on that beat. An R error on a header fill installs both
headers of the line in the head cache as zero, which is invalid. Requests for either tile
then get NO_TILE until the line is filled again, and an install into the line finds no old
header and releases nothing. The chains that the lost headers named stay allocated until
the next core reset, which the free count of later reports shows. If an install makes the
line dirty, its write-back writes the other tile's header to DRAM as zero, so that tile
reads as NO_TILE from then on.

6 DRAM layout
=============

The block uses the three DRAM areas in the following table. Addresses are byte addresses,
and data is little-endian. The areas must not overlap.

.. list-table::
   :header-rows: 1
   :widths: 18 18 18 46

   * - Area
     - Size
     - Alignment
     - Content
   * - Pool
     - 16 MB
     - 16 MB
     - Segment s at pool base + s x 1024, 32 beats of packed tile data
   * - Header table
     - 512 KB
     - 512 KB
     - Header of tile t as the 64-bit word at header base + t x 8
   * - Status report
     - 32 bytes
     - 32 bytes
     - Status word in bytes 0 to 7

The header format is given in the Hoiho-CTW Specification, section 2.4, and the segment
data format in section 2.1. A head-cache line holds tiles 2m and 2m+1 at header base +
m x 16, and the header table in DRAM is current only for lines that are not held dirty in
the head cache.

7 Resets at the ports
=====================

Each reset acts through its two-flop synchronizer (Hoiho-CTW Specification, section 4.2),
so the outputs reach the values of the following table some clock edges after the pin
falls, and a transfer in that window is taken. The AXI4 valids and readies and
disp_req_ready change at the latest at the third core_clk edge after core_rst_n falls.
vdec_ready falls within four dec_clk edges after dec_rst_n falls, and within four core_clk
and six dec_clk edges after core_rst_n falls. The table gives each port group's behaviour
during and after each reset.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Ports
     - core_rst_n
     - dec_rst_n alone
   * - vdec\_
     - vdec_ready is 0 until the FIFO handshake completes after the reset. Words in the
       FIFO are lost. Up to 16 words are then taken before initialization ends.
     - vdec_ready is 0 until the FIFO handshake completes after the reset. Words in the
       FIFO are lost.
   * - axi_aw, axi_w, axi_ar
     - Valid signals are 0 from the reset until initialization ends. Outstanding bursts are
       abandoned, so the far end must be reset too.
     - Not affected
   * - axi_b, axi_r
     - axi_bready and axi_rready are 0 from the reset until initialization ends.
     - Not affected
   * - disp_req\_
     - disp_req_ready is 0 from the reset until the block is initialized and configured.
     - Not affected
   * - disp_rsp\_
     - disp_rsp_valid is 0, and the credit counter returns to 32 W. Responses in progress
       are abandoned, so the compositor must be reset too.
     - Not affected

The resets' minimum lengths and the initialization are given in the Hoiho-CTW
Specification, sections 4.2 and 4.3.

8 Requests that meet
====================

The following table gives the outcome wherever two requests can meet on one address or
resource.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - A tile is rewritten while it is read
     - Each request walks the header present at its lookup, and its head ID names that
       version. A replaced chain stays intact until every context that was busy at the
       replacement has ended, so a walk in progress returns the old data. Up to four
       replaced chains wait for their walks. A further release waits until the oldest is
       freed, and later installs, and then the decoder port, wait with it.
   * - A header fill meets a write-back of the same line
     - A miss whose victim is dirty writes it back and waits for its B before the fill,
       and later requests wait behind it. The fill reads the written data.
   * - The writer and the walker use one link bank
     - Both accesses complete, one after the other. The order is free and changes only
       latency, because the writer never writes a link entry of a chain that a walk can
       reach.
   * - Two contexts walk one tile
     - They are independent and their order is free.
   * - Two outstanding requests carry one tag
     - Both are served. Their beats cannot be told apart at the port.
   * - A configuration packet arrives inside a tile
     - It is dropped and counted, and the tile is stored.
   * - NEXT_TILE, REPORT_ADDR or REPORT follows tiles still in the writer
     - The packet waits until those tiles are installed, so they keep their IDs and the
       report includes them.
   * - Two REPORT packets
     - The second waits for the B response of the first.
   * - The pool runs out while a deferred free is pending
     - The writer waits for the deferred free and no tile is lost.
   * - The pool runs out with no deferred free pending
     - The tile is dropped. A burst already started is completed with zero beats, the rest
       of the tile is discarded, its partial chain is freed, an all-zero (invalid) header
       is installed (which releases the tile's old chain) and the lost-tile count rises.
   * - A walk ends before segment k, or meets an invalid header or a parity error
     - One error beat with the status of section 4.3. The context is freed.
   * - Responses of different requests
     - They may be reordered and interleaved. The compositor matches beats by tag.
   * - An error beat and a read beat are due in one cycle
     - The read beat goes first. The error beat takes a later cycle with no read beat.
       While it waits no segment read is issued, so it leaves after at most the
       32 x (WALK_CONTEXTS - 1) = 736 beats of the reads already issued, within 740
       core_clk cycles of the end of its walk. A walk whose read is due meanwhile waits,
       and disp_req_ready with it.
   * - Quads and requests before configuration
     - Quads are discarded and disp_req_ready stays 0.
   * - A REPORT before any REPORT_ADDR since a core reset
     - The report is written at address 0.
   * - After a dec_clk reset alone
     - Words are discarded until a NEXT_TILE packet has been accepted, and storing starts
       at the next tile start. Tiles already on the core side are installed as usual.
   * - After a core reset alone
     - Words are discarded until the block is configured, and storing starts at the next
       tile start. A tile cut by the reset is lost.

9 B0 stepping
=============

B0 is the 1.2 GHz speed grade of the block, a full-mask layout of the A1 RTL with two
changes at the AXI4 port. Every port, width, encoding, outcome and order is that of A1. B0
differs from A1 at the ports only in the ways of the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Item
     - A0 and A1
     - B0
   * - core_clk period
     - 937 ps
     - 833 ps
   * - Accepted R beat to its use
     - The beat is registered at its handshake edge and used in the next cycle. A segment
       beat leaves on the compositor port 2 core_clk cycles after its R handshake.
     - The beat lands in an edge register at its handshake edge and is used one core_clk
       cycle later than in A1. A segment beat leaves on the compositor port 3 core_clk
       cycles after its R handshake, in B0 and every later stepping, and a header fill
       completes one cycle later.
   * - AW handshakes
     - axi_awvalid can stay 1 from one address to the next, one address per cycle.
     - After each AW handshake axi_awvalid is 0 for at least one cycle, so at most one
       address is sent every two cycles.

axi_rready behaves as in A1 and is 1 whenever the block is out of reset and initialized.
Every R beat is delayed alike, so read beats reach the compositor port in the order of
their R handshakes, as in A1, and the beats of one response keep their order. An error
beat still takes a cycle with no read beat (section 8), so its place among the read beats
can move by a cycle. A request that waits for a header fill reaches AR one cycle later,
and a context is free again one cycle later after its last R beat, so disp_req_ready can
rise one cycle later. Requests that hit in the head cache reach AR as in A1.

While axi_awvalid is 1 its address, length and ID stay unchanged until axi_awready, as in
A1. A segment burst carries 32 W beats, so the spacing of the addresses does not slow the
segment writes. The W channel is not changed and can carry a beat every cycle. W beats
follow the order of their AW, and an AW can still be sent before its data. The W beat of a
header write-back or a status report can also reach the port before its AW, because the
AW can wait a cycle in the block while its beat goes ahead. AXI4 allows this, and A1 does
the same when axi_awready is held low.

A verifier of A1 checks B0 unchanged, except that a cycle-accurate check must allow the
one extra cycle after each accepted R beat and must not expect two AW handshakes in
consecutive cycles. The outcomes of section 8, the status codes of section 4.3, the order
rules of section 5.2 and the behaviour at resets of section 7 are those of A1. A core reset
discards an R beat held in an edge register together with every other outstanding
transfer.

C0 is a layout of the B0 RTL at a core_clk period of 937 ps and behaves at every port as
B0 does in this section. D0 has C0's interface and behaves as C0 at every port, cycle for
cycle. Only the clocking inside the block differs, so a verifier of C0 checks D0 unchanged.

10 F0 derivative
================

F0 holds the link entries in 128-bit words of eight entries, so a link write reads its
word and writes it back with one field replaced in the next cycle (Hoiho-CTW
Specification, section 17.3). F0 behaves as E0 at every port, with E0's packets, status
word, orders and outcomes, except in the cycles where a chain release or a link write of
the tile writer waits for a word write. Such a wait moves later AXI4 traffic of the tile
writer and the allocator by a few cycles. It can change which free segment a later tile
takes and the moment at which a release reaches the free count of a report. That count
lies, as in E0, anywhere between the free segments before and after the deferred frees
still pending at the capture.
It never changes a tile's stored data, a response or the order of responses within a
context. The core ports keep E0's initialization of 2,048 cycles and the reset handshake
after every core reset.

The following table gives the outcome wherever a link write and a read can meet on one
word or one bank inside the block.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two link writes to one word back to back
     - The second reads the word after the first has written it, so both entries are
       stored. Writes to one bank never overlap.
   * - A walk reads another entry of a word under write
     - The walk reads its own entry, which the write does not change. A walk that starts
       in the write's second cycle takes the banks, and the write is made again from a
       new read once the walk has ended.
   * - A walk and a link write need the same bank
     - The walk goes first, as in E0. The write waits, and the walk's latency is E0's.
   * - A chain release and a writer link write fall in one word
     - The release goes first, as in E0, and each write replaces only its own entry.
   * - The free-ID cache's refill reads the list head under a release
     - The refill and the release share one sequencer, so no refill read meets a release
       in progress.
   * - A core reset in the middle of a word write
     - The write is lost with every other transfer in progress, and the whole-word
       rewrite of the free list restores every entry (section 7).
   * - A decoder reset in the middle of a word write
     - The write completes. The decoder reset does not reach the link banks.

A verifier of E0 checks F0 unchanged except that it must not compare AXI4 burst
addresses, segment IDs or a report's free count cycle for cycle with E0's, but only each
tile's stored data as read back, every compositor response per context in order and each
report's free count against the range that the pending deferred frees allow.
