// ============================================================================
// d1_lockstep_memory.sv  AXI4 slave with error responses around reports
// ============================================================================

`timescale 1ns / 1ps

module d1_lockstep_memory
  import ctw_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         awvalid,
  output logic         awready,
  input  logic         awid,
  input  logic [31:0]  awaddr,
  input  logic [7:0]   awlen,

  input  logic         wvalid,
  output logic         wready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,

  output logic         bvalid,
  input  logic         bready,
  output logic         bid,
  output logic [1:0]   bresp,

  input  logic         arvalid,
  output logic         arready,
  input  logic [4:0]   arid,
  input  logic [31:0]  araddr,
  input  logic [7:0]   arlen,

  output logic         rvalid,
  input  logic         rready,
  output logic [4:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  localparam logic [4:0]  FILL_ID       = 5'd31;
  localparam logic [31:0] REPORT_STROBE = 32'h0000_00FF;
  localparam logic [1:0]  SLVERR        = 2'b10;

  // ==========================================================================
  // Settings, drawn by the bench for each seed
  // ==========================================================================

  int aw_stall_pct;
  int w_stall_pct;
  int ar_stall_pct;
  int r_gap_pct;
  int b_gap_pct;
  int read_latency_min = 20;
  int read_latency_max = 200;
  int b_latency_max    = 40;
  int b_error_per_mille;
  int r_error_per_mille;
  bit interleave;

  // A report's B is held so that the next REPORT waits for it at the FIFO
  // head. Its release is then planned three edges ahead, with error
  // responses placed around the capture that it lets through. With
  // writeback_wait set, the B also waits up to that many cycles for a
  // header write-back behind it, whose B is then the one that can land in
  // the capture cycle.
  int report_b_latency_min = 60;
  int report_b_latency_max = 400;
  int writeback_wait;
  int probe_pct            = 80;
  int probe_r_pct          = 70;
  int probe_b_pct          = 60;
  int probe_report_b_pct   = 30;

  // ==========================================================================
  // State
  // ==========================================================================

  typedef struct {
    bit         id;
    bit         report;
    bit         planned;
    bit [31:0]  address;
    bit [255:0] data [$];
    bit [31:0]  strobe [$];
    longint     due_cycle;
    bit [1:0]   response;
  } write_t;

  typedef struct {
    bit [4:0]   id;
    bit [255:0] data [$];
    longint     due_cycle;
    int         index;
  } read_t;

  bit [255:0] contents [bit [26:0]];
  longint     cycle;
  write_t     addresses [$];
  write_t     bursts [$];
  write_t     responses [2][$];
  bit [255:0] beats [$];
  bit [31:0]  strobes [$];
  write_t     b_current;
  read_t      reads [$];
  int         r_current;

  // Release plan, as edge numbers of this memory's cycle count
  longint     plan_report_edge = -1;
  longint     plan_follow_edge = -1;
  longint     plan_r_edge      = -1;
  bit         plan_follow_error;

  // Activity seen since the last clear, for the bench's checks
  int         total_segment_bursts;
  int         segment_bursts;
  int         other_bursts;
  int         read_bursts;
  int         fill_bursts;
  int         r_beats;
  int         b_responses;
  int         probes;
  int         follow_bs;
  int         writebacks;

  // Segment reads wait while a report B waits for its write-back, so that
  // a beat is ready for the planned edge. Header fills go on, or the cache
  // could not evict the line whose write-back the B waits for. Both are set at the falling edge, so that
  // every rising edge sees one value.
  bit hold_reads;

  always @(negedge clk) begin
    cycle++;
    hold_reads = writeback_wait > 0 && responses[1].size() > 0 && responses[1][0].report && !responses[1][0].planned;
  end

  function automatic void clear_counts();
    segment_bursts = 0;
    other_bursts   = 0;
    read_bursts    = 0;
    fill_bursts    = 0;
    r_beats        = 0;
    b_responses    = 0;
  endfunction

  function automatic bit [1:0] draw_response(int per_mille);
    return random_below(1000) < per_mille ? SLVERR : 2'b00;
  endfunction

  function automatic int draw_between(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  // Beats never written read as a pattern of their address, except header
  // lines, which the integration keeps cleared.
  function automatic bit [255:0] stored_beat(bit [31:0] address, bit [4:0] id);
    bit [26:0]  index;
    bit [255:0] pattern;
    index = address[31:5];
    if (contents.exists(index)) return contents[index];
    if (id == FILL_ID) return '0;
    for (int i = 0; i < 8; i++) pattern[32 * i +: 32] = {address[31:5], 5'(i)} ^ 32'h5A5A_0F0F;
    return pattern;
  endfunction

  // ==========================================================================
  // Write address and data
  // ==========================================================================

  always @(posedge clk) begin
    if (!rst_n) begin
      awready <= 1'b0;
      wready  <= 1'b0;
      addresses.delete();
      bursts.delete();
      beats.delete();
      strobes.delete();
      contents.delete();
    end else begin
      if (awvalid && awready) begin
        automatic write_t burst;
        burst.id      = awid;
        burst.address = awaddr;
        addresses.push_back(burst);
        if (awid) begin
          other_bursts++;
        end else begin
          segment_bursts++;
          total_segment_bursts++;
        end
      end

      if (wvalid && wready) begin
        beats.push_back(wdata);
        strobes.push_back(wstrb);
        if (wlast) begin
          automatic write_t burst;
          burst.data   = beats;
          burst.strobe = strobes;
          bursts.push_back(burst);
          beats.delete();
          strobes.delete();
        end
      end

      // Data pairs with addresses in order, and its B waits a random time.
      // ID 1 returns in issue order, so a held report B holds the
      // write-backs behind it too.
      while (addresses.size() > 0 && bursts.size() > 0) begin
        automatic write_t burst;
        automatic write_t data;
        automatic longint earliest;
        burst          = addresses.pop_front();
        data           = bursts.pop_front();
        burst.data     = data.data;
        burst.strobe   = data.strobe;
        burst.report   = burst.id && data.strobe[0] == REPORT_STROBE;
        if (burst.id && !burst.report) writebacks++;
        burst.response = draw_response(b_error_per_mille);
        earliest       = responses[burst.id].size() > 0 ? responses[burst.id][$].due_cycle : cycle;
        if (burst.report) burst.due_cycle = cycle + draw_between(report_b_latency_min, report_b_latency_max);
        else burst.due_cycle = cycle + draw_between(0, b_latency_max);
        if (burst.due_cycle < earliest) burst.due_cycle = earliest;
        responses[burst.id].push_back(burst);
      end

      awready <= !chance(aw_stall_pct);
      wready  <= !chance(w_stall_pct);
    end
  end

  // ==========================================================================
  // Write response
  // ==========================================================================

  function automatic void send_b(int id, bit [1:0] response);
    b_current = responses[id].pop_front();
    for (int i = 0; i < b_current.data.size(); i++) begin
      bit [26:0]  index;
      bit [255:0] word;
      index = b_current.address[31:5] + 27'(i);
      word  = stored_beat({index, 5'd0}, 5'd0);
      for (int lane = 0; lane < 32; lane++) begin
        if (b_current.strobe[i][lane]) word[8 * lane +: 8] = b_current.data[i][8 * lane +: 8];
      end
      contents[index] = word;
    end
    bvalid <= 1'b1;
    bid    <= b_current.id;
    bresp  <= response;
  endfunction

  // The design takes a B in the cycle that it is offered, counts an error
  // one cycle later and lets the waiting REPORT through one cycle after
  // the report's B is counted. So with the report B at edge n the capture
  // falls in the cycle of edge n + 2, and an error B counts in it when
  // offered at edge n + 1. An R error counts three cycles after its beat.
  always @(posedge clk) begin
    if (!rst_n) begin
      bvalid           <= 1'b0;
      bid              <= 1'b0;
      bresp            <= 2'b00;
      plan_report_edge = -1;
      plan_follow_edge = -1;
      plan_r_edge      = -1;
      responses[0].delete();
      responses[1].delete();
    end else begin
      if (bvalid && bready) begin
        bvalid <= 1'b0;
        b_responses++;
      end

      // Release plan for a report B that is nearly due, drawn once for each
      if (plan_follow_edge < cycle && responses[1].size() > 0 && responses[1][0].report &&
          !responses[1][0].planned && responses[1][0].due_cycle <= cycle + 3 &&
          (responses[1].size() > 1 || responses[1][0].due_cycle + writeback_wait <= cycle + 3)) begin
        responses[1][0].planned = 1;
        if (chance(probe_pct)) begin
          plan_report_edge  = cycle + 3;
          plan_follow_edge  = cycle + 4;
          plan_follow_error = chance(probe_b_pct);
          plan_r_edge       = -1;
          if (chance(probe_r_pct)) plan_r_edge = cycle + (chance(50) ? 2 : 1 + random_below(4));
          probes++;
        end
      end

      if (bvalid && !bready) begin
        // Offer held
      end else if (cycle == plan_report_edge && responses[1].size() > 0) begin
        send_b(1, chance(probe_report_b_pct) ? SLVERR : responses[1][0].response);
      end else if (cycle == plan_follow_edge && responses[1].size() > 0) begin
        send_b(1, plan_follow_error ? SLVERR : responses[1][0].response);
        follow_bs++;
      end else if (cycle == plan_follow_edge && responses[0].size() > 0 && responses[0][0].due_cycle <= cycle) begin
        send_b(0, plan_follow_error ? SLVERR : responses[0][0].response);
        follow_bs++;
      end else if (!chance(b_gap_pct)) begin
        int pick;
        pick = -1;
        for (int id = 0; id < 2; id++) begin
          if (responses[id].size() > 0 && responses[id][0].due_cycle <= cycle) begin
            if (id == 1 && (cycle <= plan_report_edge || (responses[1][0].report && !responses[1][0].planned)))
              continue;
            if (pick < 0 || chance(50)) pick = id;
          end
        end
        if (pick >= 0) send_b(pick, responses[pick][0].response);
      end
    end
  end

  // ==========================================================================
  // Read address
  // ==========================================================================

  always @(posedge clk) begin
    if (!rst_n) begin
      arready <= 1'b0;
      reads.delete();
    end else begin
      if (arvalid && arready) begin
        automatic read_t burst;
        burst.id        = arid;
        burst.due_cycle = cycle + draw_between(read_latency_min, read_latency_max);
        burst.index     = 0;
        for (int i = 0; i <= int'(arlen); i++) burst.data.push_back(stored_beat(araddr + 32'(32 * i), arid));
        reads.push_back(burst);
        if (arid == FILL_ID) fill_bursts++;
        else read_bursts++;
      end
      arready <= !chance(ar_stall_pct);
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  // A burst may start when it is the oldest of its ID and due. Without
  // interleaving it runs to its last beat; with it, bursts of different IDs
  // take beats in turn at random.
  function automatic int pick_read(bit fills_only);
    int candidates [$];
    for (int i = 0; i < reads.size(); i++) begin
      bit older;
      older = 0;
      for (int j = 0; j < i; j++) older |= reads[j].id == reads[i].id;
      if (!older && reads[i].due_cycle <= cycle && (!fills_only || reads[i].id == FILL_ID)) candidates.push_back(i);
    end
    if (candidates.size() == 0) return -1;
    return candidates[random_below(candidates.size())];
  endfunction

  // Each beat draws its own response. The planned edge offers a beat even
  // in a gap, and it is an error.
  always @(posedge clk) begin
    if (!rst_n) begin
      rvalid    <= 1'b0;
      rid       <= '0;
      rdata     <= '0;
      rresp     <= 2'b00;
      rlast     <= 1'b0;
      r_current = -1;
    end else begin
      if (rvalid && rready) begin
        r_beats++;
        reads[r_current].index++;
        if (reads[r_current].index == reads[r_current].data.size()) begin
          reads.delete(r_current);
          r_current = -1;
        end else if (interleave) begin
          r_current = -1;
        end
      end
      if (!(rvalid && !rready)) begin
        rvalid <= 1'b0;
        if (cycle == plan_r_edge || !chance(r_gap_pct)) begin
          if (r_current < 0) r_current = pick_read(hold_reads && cycle != plan_r_edge);
          if (r_current >= 0) begin
            rvalid <= 1'b1;
            rid    <= reads[r_current].id;
            rdata  <= reads[r_current].data[reads[r_current].index];
            rresp  <= cycle == plan_r_edge ? SLVERR : draw_response(r_error_per_mille);
            rlast  <= reads[r_current].index == reads[r_current].data.size() - 1;
          end
        end
      end
    end
  end

endmodule
