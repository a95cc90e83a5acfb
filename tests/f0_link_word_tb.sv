// ============================================================================
// f0_link_word_tb.sv  Word writes of F0's 256x128 link banks
// ============================================================================

`timescale 1ns / 1ps

module f0_link_word_tb;

  import ctw_ref_pkg::*;
  import ctw_tb_pkg::*;
  import ctw_scoreboard_pkg::*;
  import f0_link_probe_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  localparam real DEC_PERIOD_NS    = 1.25;
  localparam int  RESET_MIN_CYCLES = 16;
  localparam int  INIT_CYCLES      = 2400;
  localparam int  RUN_BUDGET_NS    = 4_000_000;

  // Full noise leaves nothing to compress, so such a tile takes 8 segments
  localparam int  FULL_NOISE       = 10;
  localparam int  FULL_SEGMENTS    = 8;
  localparam int  TILE_KINDS       = 4;
  localparam int  QUEUED_TILES     = 2;
  localparam real POLL_NS          = 320.0;
  localparam real STALL_NS         = 10_000.0;

  logic core_clk   = 1'b0;
  logic dec_clk    = 1'b0;
  logic core_rst_n = 1'b0;
  logic dec_rst_n  = 1'b0;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) core_period_ns = period;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.3;
    forever #(DEC_PERIOD_NS / 2.0) dec_clk = ~dec_clk;
  end

  // Counted on the falling edge, so every rising-edge process reads one value
  always @(negedge core_clk) core_cycle++;
  always @(negedge dec_clk) dec_cycle++;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         vdec_valid;
  logic         vdec_ready;
  logic         vdec_config;
  logic [63:0]  vdec_data;

  logic         axi_awvalid;
  logic         axi_awready;
  logic         axi_awid;
  logic [31:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic         axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [4:0]   axi_arid;
  logic [31:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [4:0]   axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;

  logic         disp_req_valid;
  logic         disp_req_ready;
  logic [15:0]  disp_req_tile;
  logic [2:0]   disp_req_segment;
  logic [7:0]   disp_req_tag;
  logic         disp_rsp_valid;
  logic [255:0] disp_rsp_data;
  logic [7:0]   disp_rsp_tag;
  logic         disp_rsp_last;
  logic         disp_rsp_final;
  logic [13:0]  disp_rsp_head;
  logic [2:0]   disp_rsp_status;
  logic         disp_rsp_credit;

  logic [15:0]  scan_out;

  hoiho_ctw dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .dec_clk          (dec_clk),
    .dec_rst_n        (dec_rst_n),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (16'h0),
    .scan_out         (scan_out),
    .vdec_valid       (vdec_valid),
    .vdec_ready       (vdec_ready),
    .vdec_config      (vdec_config),
    .vdec_data        (vdec_data),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awid         (axi_awid),
    .axi_awaddr       (axi_awaddr),
    .axi_awlen        (axi_awlen),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_wlast        (axi_wlast),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bid          (axi_bid),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_arid         (axi_arid),
    .axi_araddr       (axi_araddr),
    .axi_arlen        (axi_arlen),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rid          (axi_rid),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (axi_rlast),
    .disp_req_valid   (disp_req_valid),
    .disp_req_ready   (disp_req_ready),
    .disp_req_tile    (disp_req_tile),
    .disp_req_segment (disp_req_segment),
    .disp_req_tag     (disp_req_tag),
    .disp_rsp_valid   (disp_rsp_valid),
    .disp_rsp_data    (disp_rsp_data),
    .disp_rsp_tag     (disp_rsp_tag),
    .disp_rsp_last    (disp_rsp_last),
    .disp_rsp_final   (disp_rsp_final),
    .disp_rsp_head    (disp_rsp_head),
    .disp_rsp_status  (disp_rsp_status),
    .disp_rsp_credit  (disp_rsp_credit)
  );

  // ==========================================================================
  // Models
  // ==========================================================================

  ctw_decoder_driver decoder (
    .clk         (dec_clk),
    .rst_n       (dec_rst_n),
    .valid       (vdec_valid),
    .ready       (vdec_ready),
    .config_flag (vdec_config),
    .data        (vdec_data)
  );

  ctw_axi_memory memory (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .bid     (axi_bid),
    .bresp   (axi_bresp),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast)
  );

  ctw_compositor compositor (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .req_valid   (disp_req_valid),
    .req_ready   (disp_req_ready),
    .req_tile    (disp_req_tile),
    .req_segment (disp_req_segment),
    .req_tag     (disp_req_tag),
    .rsp_valid   (disp_rsp_valid),
    .rsp_data    (disp_rsp_data),
    .rsp_tag     (disp_rsp_tag),
    .rsp_last    (disp_rsp_last),
    .rsp_final   (disp_rsp_final),
    .rsp_head    (disp_rsp_head),
    .rsp_status  (disp_rsp_status),
    .rsp_credit  (disp_rsp_credit)
  );

  // ==========================================================================
  // Link words
  // ==========================================================================

  // The words are read from the probe's copy, which every write of a link
  // bank macro updates, so the bench needs no path into the design.
  localparam logic [15:0] LAST_ENTRY = 16'hC000;

  function automatic logic [15:0] stored_entry(bit [13:0] segment);
    return link_entry_at(segment);
  endfunction

  function automatic string word_name(bit [13:0] segment);
    return $sformatf("bank %0d row %0d field %0d", segment[2:0], segment[13:6], segment[5:3]);
  endfunction

  // Right after the rewrite every entry holds its free-list link
  function automatic void check_rewritten_list(string step);
    int wrong;
    wrong = 0;
    for (int segment = 0; segment < POOL_SEGMENTS; segment++) begin
      logic [15:0] entry;
      logic [15:0] expected_entry;
      entry          = stored_entry(14'(segment));
      expected_entry = segment == POOL_SEGMENTS - 1 ? link_entry(14'd0, 1'b1) : link_entry(14'(segment + 1), 1'b0);
      if (entry !== expected_entry) begin
        wrong++;
        if (wrong <= 4)
          fail($sformatf("%s: entry of segment %0d (%s) is %04h, expected %04h", step, segment, word_name(14'(segment)),
                         entry, expected_entry));
      end
    end
    if (wrong > 0) fail($sformatf("%s: %0d of %0d link entries wrong after the rewrite", step, wrong, POOL_SEGMENTS));
    else note($sformatf("%s: all %0d link entries hold the free list", step, POOL_SEGMENTS));
  endfunction

  // Each stored chain links its segments in order and ends on its tail.
  // Every other segment is free, in the list or in the free-ID cache, and
  // its entry has good parity and leads through free segments only to an
  // entry with the end flag. The list head is not seen at the ports, so
  // the list is checked by this closure. Called with the block idle.
  function automatic void check_link_words(string step);
    bit          owner [int];
    byte         state [POOL_SEGMENTS];
    int          wrong;
    int          chains;
    int          free_count;
    int          ends;
    logic [15:0] entry;

    wrong  = 0;
    chains = 0;
    foreach (versions[tile]) begin
      tile_version version;
      version = versions[tile][$];
      if (!version.complete || version.dropped) continue;
      chains++;
      for (int i = 0; i < version.segment_count; i++) begin
        logic [15:0] expected_entry;
        owner[int'(version.segments[i])] = 1;
        expected_entry = i == version.segment_count - 1 ? link_entry(14'd0, 1'b1)
                                                        : link_entry(version.segments[i + 1], 1'b0);
        entry = stored_entry(version.segments[i]);
        if (entry !== expected_entry) begin
          wrong++;
          if (wrong <= 6)
            fail($sformatf("%s: tile %0h segment %0d (%0d, %s) entry %04h, expected %04h", step, version.tile, i,
                           version.segments[i], word_name(version.segments[i]), entry, expected_entry));
        end
      end
    end

    // Walk states: 0 not seen, 1 on the current path, 2 leads to an end
    free_count = 0;
    ends       = 0;
    foreach (state[segment]) state[segment] = 0;
    for (int start = 0; start < POOL_SEGMENTS && wrong < 8; start++) begin
      int path [$];
      int segment;
      if (owner.exists(start) || state[start] != 0) continue;
      segment = start;
      forever begin
        if (state[segment] == 2) break;
        if (state[segment] == 1) begin
          wrong++;
          fail($sformatf("%s: free entries from segment %0d run in a loop through segment %0d", step, start, segment));
          break;
        end
        entry = stored_entry(14'(segment));
        if (^entry !== 1'b0) begin
          wrong++;
          fail($sformatf("%s: free segment %0d (%s) entry %04h has bad parity", step, segment,
                         word_name(14'(segment)), entry));
          break;
        end
        state[segment] = 1;
        path.push_back(segment);
        if (entry[14]) begin
          ends++;
          break;
        end
        if (owner.exists(int'(entry[13:0]))) begin
          wrong++;
          fail($sformatf("%s: free segment %0d (%s) entry %04h leads into stored segment %0d", step, segment,
                         word_name(14'(segment)), entry, entry[13:0]));
          break;
        end
        segment = int'(entry[13:0]);
      end
      foreach (path[i]) state[path[i]] = 2;
      free_count += path.size();
    end
    if (wrong == 0 && free_count > 0 && ends == 0) begin
      wrong++;
      fail($sformatf("%s: no free entry carries the end flag", step));
    end
    if (wrong == 0)
      note($sformatf("%s: %0d stored chains of %0d segments and %0d free entries ending in %0d end flags checked",
                     step, chains, owner.size(), free_count, ends));
  endfunction

  // ==========================================================================
  // Word write monitor
  // ==========================================================================

  // Word writes come from the probe of the link bank macros. A write's
  // requester is told by the field it changes: a release turns a chain's
  // tail (the end flag) into a link to the free list, and every other word
  // write is the tile writer's. A writer's write that stores the link the
  // free list already held changes no field, and its field stays unknown.
  localparam int NEAR_CYCLES     = 8;
  localparam int HANDED_OUT_ROWS = 32;

  typedef struct {
    longint read_cycle;
    int     bank;
    int     row;
    bit     release_write;
    int     field;
  } word_write_t;

  int          pairs_release_first;
  int          pairs_writer_first;
  int          releases_beside_link;
  int          links_beside_release;
  int          hops_beside_write;
  int          writes_dropped;
  int          core_resets_in_read;
  int          core_resets_in_write;
  int          dec_resets_in_write;
  word_write_t recent_writes [$];
  bit          trace_link;

  // Accesses of the last few cycles, for the cycles before a rewrite starts
  link_access_t recent_accesses [$];
  longint       rewrite_cycle = -1;
  int           rewrites_seen;

  function automatic word_write_t classify(link_word_write_t record);
    word_write_t write;
    write.read_cycle    = record.read_cycle;
    write.bank          = record.bank;
    write.row           = record.row;
    write.release_write = 0;
    write.field         = -1;
    for (int field = 0; field < 8; field++) begin
      logic [15:0] old_entry;
      logic [15:0] new_entry;
      old_entry = record.old_word[16 * field +: 16];
      new_entry = record.new_word[16 * field +: 16];
      if (old_entry === new_entry) continue;
      write.field = field;
      if (old_entry === LAST_ENTRY && new_entry !== LAST_ENTRY) write.release_write = 1;
    end
    return write;
  endfunction

  function automatic void count_word_write(word_write_t write);
    if (trace_link)
      $display("[%0d] word write read at %0d bank %0d row %0d field %0d%s", core_cycle, write.read_cycle, write.bank,
               write.row, write.field, write.release_write ? " release" : "");
    foreach (recent_writes[i]) begin
      word_write_t earlier;
      longint      gap;
      earlier = recent_writes[i];
      gap     = write.read_cycle - earlier.read_cycle - 1;
      if (earlier.bank != write.bank || earlier.row != write.row || gap < 1 || gap > NEAR_CYCLES) continue;
      if (gap == 1) begin
        if (earlier.release_write && !write.release_write) pairs_release_first++;
        if (!earlier.release_write && write.release_write) pairs_writer_first++;
      end
      if (earlier.field >= 0 && write.field >= 0 && earlier.field == write.field) continue;
      if (earlier.release_write && !write.release_write) releases_beside_link++;
      if (!earlier.release_write && write.release_write) links_beside_release++;
    end
    recent_writes.push_back(write);
    while (recent_writes.size() > 16) void'(recent_writes.pop_front());
  endfunction

  // A rewrite starts in the first cycle that writes row 0 of all eight
  // banks. The access in the cycle before it tells where the core reset
  // met a word write. Since a core reset the tiles take IDs below 2,048,
  // rows 0 to 31, while the list reads refill the cache from ID 2,048, so a
  // lone read of a lower row is a word write's read.
  function automatic void check_rewrite_start();
    longint cycle;
    int     row_zero;
    if (recent_accesses.size() == 0) return;
    cycle    = recent_accesses[$].cycle;
    row_zero = 0;
    foreach (recent_accesses[i])
      if (recent_accesses[i].cycle == cycle && recent_accesses[i].kind == LINK_WRITE && recent_accesses[i].row == 0)
        row_zero++;
    if (row_zero != LINK_BANKS || cycle == rewrite_cycle + 1) begin
      if (row_zero == LINK_BANKS) rewrite_cycle = cycle;
      return;
    end
    rewrite_cycle = cycle;
    rewrites_seen++;
    if (trace_link)
      foreach (recent_accesses[i])
        $display("[%0d] rewrite at %0d: access at %0d bank %0d %s row %0d", core_cycle, cycle, recent_accesses[i].cycle,
                 recent_accesses[i].bank, recent_accesses[i].kind.name(), recent_accesses[i].row);
    foreach (recent_accesses[i]) begin
      link_access_t prior;
      prior = recent_accesses[i];
      if (prior.cycle != cycle - 1) continue;
      if (prior.kind == LINK_READ && prior.row < HANDED_OUT_ROWS) core_resets_in_read++;
      if (prior.kind == LINK_WRITE) begin
        foreach (recent_accesses[j])
          if (recent_accesses[j].cycle == cycle - 2 && recent_accesses[j].bank == prior.bank &&
              recent_accesses[j].kind == LINK_READ && recent_accesses[j].row == prior.row)
            core_resets_in_write++;
      end
    end
  endfunction

  always @(negedge core_clk) begin
    bit new_cycle;
    new_cycle = 0;
    while (link_accesses.size() > 0) begin
      recent_accesses.push_back(link_accesses.pop_front());
      new_cycle = 1;
    end
    while (recent_accesses.size() > 0 && recent_accesses[0].cycle + 4 < core_cycle) void'(recent_accesses.pop_front());
    if (new_cycle) check_rewrite_start();

    while (link_word_writes.size() > 0) count_word_write(classify(link_word_writes.pop_front()));
    while (link_dropped_writes.size() > 0) begin
      link_dropped_write_t dropped;
      dropped = link_dropped_writes.pop_front();
      writes_dropped++;
      if (dropped.next_kind == LINK_READ && dropped.next_row == dropped.row) hops_beside_write++;
    end
  end

  // A decoder reset falls inside a word write when the read before it and
  // the write after it belong to one word write, so the read is stamped
  // with the last rising edge before the reset or the next one.
  longint dec_reset_cycles [$];
  longint rise_cycle;

  always @(posedge core_clk) rise_cycle = core_cycle;

  always @(negedge dec_rst_n) dec_reset_cycles.push_back(rise_cycle);

  always @(negedge core_clk) begin
    while (dec_reset_cycles.size() > 0 && dec_reset_cycles[0] + 3 < core_cycle) begin
      longint cycle;
      cycle = dec_reset_cycles.pop_front();
      if (trace_link) $display("[%0d] decoder reset after the edge of %0d", core_cycle, cycle);
      foreach (recent_writes[i])
        if (recent_writes[i].read_cycle == cycle || recent_writes[i].read_cycle == cycle + 1) begin
          dec_resets_in_write++;
          break;
        end
    end
  end

  function automatic void print_cases();
    note($sformatf("word writes at the link banks: %0d, dropped and retried: %0d", link_word_write_count,
                   link_dropped_write_count));
    note($sformatf("word pairs: %0d release then link, %0d link then release", pairs_release_first,
                   pairs_writer_first));
    note($sformatf("same word, other field, within %0d cycles: %0d releases then a link, %0d links then a release",
                   NEAR_CYCLES, releases_beside_link, links_beside_release));
    note($sformatf("writes dropped for a hop: %0d, %0d with the hop on the same word", writes_dropped,
                   hops_beside_write));
    note($sformatf("resets: %0d core resets in a read cycle, %0d in a write cycle, %0d decoder resets in a word write",
                   core_resets_in_read, core_resets_in_write, dec_resets_in_write));
  endfunction

  function automatic void require_case(string name, int count, int minimum);
    if (count < minimum) fail($sformatf("case not reached: %s %0d times, at least %0d needed", name, count, minimum));
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  string     test_name;
  int        test_seed;
  bit [15:0] next_tile_id;
  int        segment_aws;

  always @(posedge core_clk) begin
    if (axi_awvalid === 1'b1 && axi_awready === 1'b1 && axi_awid === 1'b0) segment_aws++;
  end

  task automatic send_packet(bit [3:0] opcode, bit [59:0] operand);
    decoder_word_t word;
    word             = '0;
    word.config_flag = 1'b1;
    word.data        = {opcode, operand};
    decoder_queue.push_back(word);
  endtask

  task automatic send_next_tile(bit [15:0] tile);
    send_packet(OP_NEXT_TILE, 60'(tile));
    next_tile_id = tile;
  endtask

  // The header table is cleared first, as the integration must after a core reset
  task automatic configure_block(bit [15:0] first_tile);
    pool_base      = 8'(8'h10 + random_below(8'h60));
    header_base    = 13'(13'h1000 + random_below(13'h800));
    report_address = {4'hF, 23'(random_below(1 << 23)), 5'h0};
    dram_clear_range({header_base, 19'h0}, 1 << 19);
    send_packet(OP_POOL_BASE, 60'(pool_base));
    send_packet(OP_HEADER_BASE, 60'(header_base));
    send_next_tile(first_tile);
    send_packet(OP_REPORT_ADDR, 60'(report_address[31:5]));
  endtask

  function automatic void queue_quads(tile_data data);
    decoder_word_t word;
    for (int n = 0; n < TILE_QUADS; n++) begin
      word            = '0;
      word.data       = data.quads[n];
      word.tile_first = n == 0;
      word.tile_last  = n == TILE_QUADS - 1;
      decoder_queue.push_back(word);
    end
  endfunction

  task automatic send_tile(int noise_bits, output tile_version version);
    tile_data data;
    data = new();
    make_tile(data, random_word(), noise_bits);
    version = add_tile(data, next_tile_id, 0);
    next_tile_id += 16'd1;
    queue_quads(data);
  endtask

  // A few full tiles are packed once and sent in turn, since packing every
  // tile again takes most of the run time of a long fill
  tile_data full_tiles [TILE_KINDS];
  int       full_turn;

  task automatic prepare_full_tiles();
    for (int kind = 0; kind < TILE_KINDS; kind++) begin
      full_tiles[kind] = new();
      make_tile(full_tiles[kind], random_word(), FULL_NOISE);
      pack_tile(full_tiles[kind]);
      if (full_tiles[kind].segments != FULL_SEGMENTS)
        fail($sformatf("tile kind %0d packs into %0d segments, not %0d", kind, full_tiles[kind].segments,
                       FULL_SEGMENTS));
    end
  endtask

  task automatic send_full_tile(bit [15:0] tile, output tile_version version);
    tile_data data;
    data      = full_tiles[full_turn];
    full_turn = (full_turn + 1) % TILE_KINDS;

    version               = new();
    version.data          = data;
    version.bytes         = data.bytes;
    version.segment_count = data.segments;
    version.order         = tile_sequence++;
    version.tile          = tile;
    expected.push_back(version);
    queue_quads(data);
  endtask

  task automatic read_segment(bit [15:0] tile, int segment, output read_request request);
    request         = new();
    request.tile    = tile;
    request.segment = segment;
    request_queue.push_back(request);
  endtask

  // ==========================================================================
  // Resets and waits
  // ==========================================================================

  // Both clocks run for the minimum number of cycles of each while low
  task automatic hold_reset(bit core, bit decoder_side);
    real low_ns;
    low_ns = RESET_MIN_CYCLES * ((DEC_PERIOD_NS > core_period_ns) ? DEC_PERIOD_NS : core_period_ns);
    if (core) begin
      core_rst_n = 1'b0;
      core_reset();
    end
    if (decoder_side) begin
      dec_rst_n = 1'b0;
      decoder_queue.delete();
    end
    #(low_ns);
    if (core) core_rst_n = 1'b1;
    if (decoder_side) dec_rst_n = 1'b1;
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_decoder(int limit_cycles = 100000);
    int waited;
    waited = 0;
    while (decoder_queue.size() > 0 || vdec_valid) begin
      @(posedge dec_clk);
      if (++waited > limit_cycles) begin
        fail("decoder port stalled");
        return;
      end
    end
  endtask

  task automatic wait_reads(int limit_cycles = 60000);
    int waited;
    waited = 0;
    while (request_queue.size() > 0 || outstanding.size() > 0 || disp_req_valid) begin
      @(posedge core_clk);
      if (++waited > limit_cycles) begin
        fail($sformatf("%0d requests never answered", request_queue.size() + outstanding.size()));
        return;
      end
    end
  endtask

  task automatic report(output bit [63:0] word, input int limit_cycles = 60000);
    int count;
    int waited;
    count = reports_seen + 1;
    send_packet(OP_REPORT, '0);
    add_report_expectation();
    waited = 0;
    while (reports_seen < count) begin
      @(posedge core_clk);
      if (++waited > limit_cycles) begin
        fail($sformatf("status report %0d never written", count));
        word = '0;
        return;
      end
    end
    word = last_report_word;
  endtask

  task automatic read_back_all();
    read_request request;
    foreach (versions[tile]) begin
      tile_version version;
      version = versions[tile][$];
      if (version.dropped || !version.complete) continue;
      for (int k = 0; k < version.segment_count; k++) read_segment(16'(tile), k, request);
    end
    wait_reads();
  endtask

  // Every tile sent is stored, reported and read back, and the block is
  // left idle for the link words to be read
  task automatic settle(string step);
    bit [63:0] word;
    wait_decoder();
    report(word);
    read_back_all();
    wait_core(300);
    check_link_words(step);
  endtask

  task automatic power_up(bit [15:0] first_tile);
    hold_reset(1'b1, 1'b1);
    configure_block(first_tile);
    wait_decoder();
    wait_core(INIT_CYCLES);
  endtask

  // Segments in allocation order since the last core reset, from the bursts
  function automatic bit check_order(string step, tile_version version, ref int next_segment);
    for (int i = 0; i < version.segment_count; i++) begin
      if (int'(version.segments[i]) != next_segment) begin
        fail($sformatf("%s: tile %0h segment %0d took %0d, expected %0d in list order", step, version.tile, i,
                       version.segments[i], next_segment));
        return 0;
      end
      next_segment++;
    end
    return 1;
  endfunction

  // ==========================================================================
  // Release beside a link write
  // ==========================================================================

  // Two tile IDs are rewritten in turn, as a frame is under its own IDs.
  // Full tiles take aligned runs of 8 segments, one field of a row in every
  // bank, and all their tails lie in bank 7. The first install of a round
  // releases the chain written two rounds before, whose tail shares a word
  // with the second tile's tail in three rounds of four. The B responses
  // are held and let go a swept number of cycles after the second tile's
  // last segment address, so that the release moves across its link writes.
  // A round ends with its B responses, since the NEXT_TILE packet of the
  // next one waits for both installs.
  localparam int ROUND_TILES = 2;

  bit [15:0] round_base;

  task automatic keep_reads(bit with_reads);
    read_request request;
    tile_version stored;
    if (!with_reads || request_queue.size() >= 2) return;
    stored = random_stored();
    if (stored != null) read_segment(stored.tile, random_below(stored.segment_count), request);
  endtask

  task automatic release_rounds(int rounds, bit with_reads);
    tile_version version;
    tile_version last;
    int          aws;

    round_base = next_tile_id;
    for (int round = 0; round < rounds; round++) begin
      send_next_tile(round_base);
      b_hold_segments = round > 0;
      aws = segment_aws;
      for (int i = 0; i < ROUND_TILES; i++) begin
        send_full_tile(next_tile_id, last);
        next_tile_id += 16'd1;
      end
      while (segment_aws < aws + ROUND_TILES * FULL_SEGMENTS) begin
        @(posedge core_clk);
        keep_reads(with_reads);
      end
      repeat (round % 48) begin
        @(posedge core_clk);
        keep_reads(with_reads);
      end
      b_hold_segments = 0;
      while (!last.b_done) begin
        @(posedge core_clk);
        keep_reads(with_reads);
      end
    end
    wait_reads();
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // --------------------------------------------------------------------------
  // word_pair: a release and a link write on one word, back to back
  // --------------------------------------------------------------------------
  task automatic test_word_pair();
    prepare_full_tiles();
    power_up(16'(random_below(60000)));
    release_rounds(128, 0);
    settle("after the rounds");
    require_case("release then link write on one word", pairs_release_first, 1);
    require_case("link write then release on one word", pairs_writer_first, 1);
  endtask

  // --------------------------------------------------------------------------
  // free_beside_link: a chain's tail freed beside an entry being linked
  // --------------------------------------------------------------------------
  task automatic test_free_beside_link();
    prepare_full_tiles();
    power_up(16'(random_below(60000)));
    b_latency_cycles = 2;
    release_rounds(96, 0);
    settle("after the rounds");
    require_case("release with a link write waiting on the word", releases_beside_link, 1);
    require_case("link write with a release waiting on the word", links_beside_release, 1);
  endtask

  // --------------------------------------------------------------------------
  // hop_under_write: walks through words whose write is pending
  // --------------------------------------------------------------------------
  task automatic test_hop_under_write();
    tile_version version;
    read_request request;

    prepare_full_tiles();
    power_up(16'(random_below(60000)));
    read_latency_ns = 40;
    request_gap_pct = 0;
    release_rounds(64, 1);

    // Walks to the last segment of the newest tiles, while mixed tiles are written
    repeat (24) send_tile(random_below(11), version);
    while (decoder_queue.size() > 0) begin
      @(posedge core_clk);
      if (request_queue.size() < 3) begin
        version = random_stored();
        if (version != null) read_segment(version.tile, version.segment_count - 1 - random_below(2), request);
      end
    end
    wait_reads();
    settle("after the walks");
    require_case("write dropped for a hop and retried", writes_dropped, 4);
    require_case("hop on the word of a write dropped for it", hops_beside_write, 1);
  endtask

  // --------------------------------------------------------------------------
  // reset_in_write: core and decoder resets within a word write
  // --------------------------------------------------------------------------
  // The word write that links a segment reads its word in the cycle of
  // the segment's last W beat, or in the cycle before it for a tile's tail.
  // The W beats come at the packer's pace, so the last beat is predicted
  // from the spacing of the last two. The core reset reaches the logic two
  // edges after the port, so it is asserted two edges ahead of the
  // predicted read (lead 2) or one (lead 1), and a decoder reset after the
  // edge of the read or the one before it. Where each reset met the word
  // write is then read from the link bank accesses, not from the aim.
  localparam int AIM_FROM_BEAT = SEGMENT_BEATS - 8;

  int     segment_beats;
  longint beat_cycle;
  longint beat_spacing;
  longint predicted_read = -1;

  always @(posedge core_clk) begin
    if (axi_wvalid === 1'b1 && axi_wready === 1'b1) begin
      segment_beats++;
      beat_spacing = core_cycle - beat_cycle;
      beat_cycle   = core_cycle;
      if (segment_beats >= AIM_FROM_BEAT && segment_beats < SEGMENT_BEATS)
        predicted_read = core_cycle + (SEGMENT_BEATS - segment_beats) * beat_spacing;
      if (axi_wlast === 1'b1) begin
        segment_beats  = 0;
        predicted_read = -1;
      end
    end
  end

  task automatic reset_at_link(bit core, int lead);
    int waited;
    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
    end while (!(predicted_read >= 0 && rise_cycle >= predicted_read - lead) && waited < 20000);
    if (waited >= 20000) fail("no segment written for the reset");
    abandon_pending();
    if (core) begin
      note($sformatf("core reset %0d edges ahead of a predicted word write read", lead));
      hold_reset(1'b1, 1'b0);
    end else begin
      note($sformatf("decoder reset %0d edges ahead of a predicted word write read", lead));
      hold_reset(1'b0, 1'b1);
    end
  endtask

  task automatic test_reset_in_write();
    tile_version version;
    tile_version sent [$];
    int          next_segment;
    bit [63:0]   word;

    power_up(16'(random_below(60000)));
    for (int step = 0; step < 8; step++) begin
      repeat (3) send_tile(random_below(11), version);
      reset_at_link(1'b1, 1 + step % 2);
      wait_core(INIT_CYCLES);
      configure_block(16'(random_below(60000)));
      next_segment = 0;
      sent.delete();
      repeat (2) begin
        send_tile(random_below(11), version);
        sent.push_back(version);
      end
      report(word);
      foreach (sent[i]) void'(check_order("after the core reset", sent[i], next_segment));
      read_back_all();
      wait_core(300);
      check_link_words($sformatf("core reset %0d", step));

      repeat (3) send_tile(random_below(11), version);
      reset_at_link(1'b0, step % 2);
      send_next_tile(16'(random_below(60000)));
      repeat (2) send_tile(random_below(11), version);
      settle($sformatf("decoder reset %0d", step));
    end
    require_case("core reset in the read cycle of a word write", core_resets_in_read, 1);
    require_case("core reset in the write cycle of a word write", core_resets_in_write, 1);
    require_case("decoder reset in a word write", dec_resets_in_write, 1);
  endtask

  // The last row of every bank is written once more by the rewrite after a
  // core reset, which the reset holds at row 0.
  task automatic wait_rewrite();
    int last_row [LINK_BANKS];
    int waited;
    bit done;
    foreach (last_row[bank]) last_row[bank] = link_row_writes[bank][LINK_ROWS - 1];
    hold_reset(1'b1, 1'b0);
    waited = 0;
    do begin
      @(negedge core_clk);
      done = 1;
      foreach (last_row[bank]) if (link_row_writes[bank][LINK_ROWS - 1] == last_row[bank]) done = 0;
      waited++;
    end while (!done && waited < 4 * LINK_ROWS);
    if (!done) fail($sformatf("rewrite not finished %0d cycles after the core reset", waited));
    @(negedge core_clk);
  endtask

  // The rewrite writes each word once and the banks then stay idle for the
  // rest of the initialization, whose 2,048 cycles the ports still wait.
  task automatic check_rewrite_once();
    int writes [LINK_BANKS];
    foreach (writes[bank]) writes[bank] = link_row_writes[bank][0];
    wait_core(1800);
    foreach (writes[bank]) begin
      if (link_row_writes[bank][0] != writes[bank])
        fail($sformatf("bank %0d row 0 written %0d times more after the rewrite, before any request", bank,
                       link_row_writes[bank][0] - writes[bank]));
    end
    note("rewrite: every bank idle after its 256 words until the end of the initialization");
  endtask

  // --------------------------------------------------------------------------
  // rewrite_order: the whole-word rewrite and the list order after it
  // --------------------------------------------------------------------------
  localparam int ORDER_TILES = 320;

  task automatic test_rewrite_order();
    tile_version version;
    tile_version sent [$];
    int          next_segment;
    bit [63:0]   word;

    // Chains released and the list moved on before the core reset
    prepare_full_tiles();
    power_up(16'(random_below(60000)));
    release_rounds(8, 0);
    settle("before the core reset");

    // A core reset in mid-traffic, then the words as the rewrite left them
    repeat (2) send_full_tile(next_tile_id, version);
    wait_core(1500);
    wait_rewrite();
    check_rewritten_list("after the core reset");
    check_rewrite_once();
    wait_decoder();
    configure_block(16'(random_below(60000)));

    // New tiles take segments 0 onwards, past the cache's 2,048 IDs
    for (int i = 0; i < ORDER_TILES; i++) begin
      send_full_tile(next_tile_id, version);
      next_tile_id += 16'd1;
      sent.push_back(version);
      if (decoder_queue.size() > QUEUED_TILES * TILE_QUADS) wait (decoder_queue.size() <= QUEUED_TILES * TILE_QUADS);
    end
    report(word);
    next_segment = 0;
    foreach (sent[i]) if (!check_order("list order", sent[i], next_segment)) break;
    note($sformatf("list order: %0d tiles took segments 0 to %0d", sent.size(), next_segment - 1));
    if (int'(word[31:16]) != POOL_SEGMENTS - ORDER_TILES * FULL_SEGMENTS)
      fail($sformatf("free segments %0d, expected %0d", word[31:16], POOL_SEGMENTS - ORDER_TILES * FULL_SEGMENTS));
    wait_core(300);
    check_link_words("after the fill");
  endtask

  // --------------------------------------------------------------------------
  // exhaustion: the whole pool, a lost tile and the chain it frees
  // --------------------------------------------------------------------------
  localparam int FILL_TILES = POOL_SEGMENTS / FULL_SEGMENTS;

  // Keeps two tiles queued at the decoder port, so that it never idles
  task automatic fill_pool(int tiles, ref tile_version sent [$]);
    tile_version version;
    longint      accepted;
    real         still;
    int          count;

    count    = 0;
    still    = 0.0;
    accepted = decoder_words_accepted;
    while (count < tiles || decoder_queue.size() > 0) begin
      if (count < tiles && decoder_queue.size() < QUEUED_TILES * TILE_QUADS) begin
        send_full_tile(next_tile_id, version);
        next_tile_id += 16'd1;
        sent.push_back(version);
        count++;
        continue;
      end
      #(POLL_NS);
      if (decoder_words_accepted != accepted) begin
        accepted = decoder_words_accepted;
        still    = 0.0;
      end else begin
        still += POLL_NS;
      end
      if (still >= STALL_NS) begin
        fail($sformatf("decoder port stopped after %0d of %0d tiles", count, tiles));
        return;
      end
    end
  endtask

  bit [7:0]  last_freed_row;
  bit [15:0] last_freed_tile;

  // The tiles whose entries share words with the freed chain, and others
  // at random, since reading back the whole pool takes far too long
  task automatic read_back_sample(int others);
    read_request request;
    tile_version stored;
    foreach (versions[tile]) begin
      tile_version version;
      version = versions[tile][$];
      if (version.dropped || !version.complete) continue;
      if (version.segments[0][13:6] == last_freed_row || version.tile == last_freed_tile)
        for (int k = 0; k < version.segment_count; k++) read_segment(16'(tile), k, request);
    end
    repeat (others) begin
      stored = random_stored();
      if (stored != null) read_segment(stored.tile, random_below(stored.segment_count), request);
    end
    wait_reads(200000);
  endtask

  task automatic test_exhaustion();
    tile_version sent [$];
    tile_version victim;
    tile_version version;
    tile_version taker;
    int          next_segment;
    bit [63:0]   word;

    prepare_full_tiles();
    power_up(16'(random_below(60000)));
    fill_pool(FILL_TILES, sent);
    report(word);
    if (word[31:16] != 0 || word[47:32] != 0)
      fail($sformatf("pool full: free segments %0d, lost tiles %0d, expected 0 and 0", word[31:16], word[47:32]));
    next_segment = 0;
    foreach (sent[i]) if (!check_order("list order", sent[i], next_segment)) break;
    note($sformatf("pool full: %0d tiles took segments 0 to %0d in list order", sent.size(), next_segment - 1));
    check_link_words("pool full");

    // A rewrite finds no segment and is lost. Its invalid header releases
    // the old chain into the empty list, and the next tile takes exactly it.
    exhaustion_possible = 1;
    victim = sent[random_below(sent.size())];
    send_next_tile(victim.tile);
    send_full_tile(victim.tile, version);
    send_next_tile(next_tile_id);
    report(word);
    if (!version.dropped) fail("the rewrite into a full pool was not dropped");
    if (word[47:32] != 1) fail($sformatf("pool exhausted: lost tiles %0d, expected 1", word[47:32]));
    wait_core(300);
    check_link_words("after the lost tile");
    exhaustion_possible = 0;

    last_freed_row  = victim.segments[0][13:6];
    send_full_tile(next_tile_id, taker);
    last_freed_tile = next_tile_id;
    next_tile_id += 16'd1;
    report(word);
    for (int i = 0; i < FULL_SEGMENTS; i++) begin
      if (taker.segments[i] != victim.segments[i])
        fail($sformatf("tile after the release took segment %0d as its segment %0d, expected %0d of the freed chain",
                       taker.segments[i], i, victim.segments[i]));
    end
    if (word[31:16] != 0) fail($sformatf("free segments %0d after the freed chain was taken", word[31:16]));
    read_back_sample(64);
    wait_core(300);
    check_link_words("after the freed chain was taken");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic finish_run();
    print_cases();
    if (expected.size() > 0 && !expected[0].optional)
      fail($sformatf("%0d tiles sent but never stored", expected.size()));
    note($sformatf("%0d tiles stored, %0d responses checked, %0d reports, %0d errors", tiles_completed,
                   responses_done, reports_seen, error_count));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", error_count);
    end
    $finish;
  endtask

  initial begin
    #(RUN_BUDGET_NS * 1.0);
    fail($sformatf("watchdog: test %s still running after %0d ns", test_name, RUN_BUDGET_NS));
    finish_run();
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "word_pair";
    if (!$value$plusargs("seed=%d", test_seed)) test_seed = 1;
    trace_link   = $test$plusargs("trace_link");
    link_history = 1;
    seed_random(test_seed);
    #1;
    if (link_banks_seen != LINK_BANKS)
      fail($sformatf("%0d link bank macros found, %0d expected", link_banks_seen, LINK_BANKS));
    note($sformatf("test %s, seed %0d, core_clk %.3f ns", test_name, test_seed, core_period_ns));
    case (test_name)
      "word_pair":        test_word_pair();
      "free_beside_link": test_free_beside_link();
      "hop_under_write":  test_hop_under_write();
      "reset_in_write":   test_reset_in_write();
      "rewrite_order":    test_rewrite_order();
      "exhaustion":       test_exhaustion();
      default:            fail($sformatf("unknown test %s", test_name));
    endcase

    wait_decoder();
    wait_reads();
    wait_core(200);
    finish_run();
  end

endmodule
