// ============================================================================
// d0_lockstep_memory.sv  AXI4 slave with random latency and stalls
// ============================================================================

`timescale 1ns / 1ps

module d0_lockstep_memory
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

  localparam logic [4:0] FILL_ID = 5'd31;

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
  int error_per_mille;
  bit interleave;

  // ==========================================================================
  // State
  // ==========================================================================

  typedef struct {
    bit         id;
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
    bit [1:0]   response;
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

  // Activity seen since the last clear, for the bench's checks
  int         total_segment_bursts;
  int         segment_bursts;
  int         other_bursts;
  int         read_bursts;
  int         fill_bursts;
  int         r_beats;
  int         b_responses;

  always @(negedge clk) cycle++;

  function automatic void clear_counts();
    segment_bursts = 0;
    other_bursts   = 0;
    read_bursts    = 0;
    fill_bursts    = 0;
    r_beats        = 0;
    b_responses    = 0;
  endfunction

  function automatic bit [1:0] draw_response();
    return random_below(1000) < error_per_mille ? 2'b10 : 2'b00;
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

      // Data pairs with addresses in order, and its B waits a random time
      while (addresses.size() > 0 && bursts.size() > 0) begin
        automatic write_t burst;
        automatic write_t data;
        automatic longint earliest;
        burst          = addresses.pop_front();
        data           = bursts.pop_front();
        burst.data     = data.data;
        burst.strobe   = data.strobe;
        burst.response = draw_response();
        earliest       = responses[burst.id].size() > 0 ? responses[burst.id][$].due_cycle : cycle;
        burst.due_cycle = cycle + draw_between(0, b_latency_max);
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

  // The data is written when its B is sent, so a read issued ahead of the B
  // sees the old contents.
  always @(posedge clk) begin
    if (!rst_n) begin
      bvalid <= 1'b0;
      bid    <= 1'b0;
      bresp  <= 2'b00;
      responses[0].delete();
      responses[1].delete();
    end else begin
      if (bvalid && bready) begin
        bvalid <= 1'b0;
        b_responses++;
      end
      if (!(bvalid && !bready) && !chance(b_gap_pct)) begin
        int pick;
        pick = -1;
        for (int id = 0; id < 2; id++) begin
          if (responses[id].size() > 0 && responses[id][0].due_cycle <= cycle) begin
            if (pick < 0 || chance(50)) pick = id;
          end
        end
        if (pick >= 0) begin
          b_current = responses[pick].pop_front();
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
          bresp  <= b_current.response;
        end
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
        burst.response  = draw_response();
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
  function automatic int pick_read();
    int candidates [$];
    for (int i = 0; i < reads.size(); i++) begin
      bit older;
      older = 0;
      for (int j = 0; j < i; j++) older |= reads[j].id == reads[i].id;
      if (!older && reads[i].due_cycle <= cycle) candidates.push_back(i);
    end
    if (candidates.size() == 0) return -1;
    return candidates[random_below(candidates.size())];
  endfunction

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
        if (!chance(r_gap_pct)) begin
          if (r_current < 0) r_current = pick_read();
          if (r_current >= 0) begin
            rvalid <= 1'b1;
            rid    <= reads[r_current].id;
            rdata  <= reads[r_current].data[reads[r_current].index];
            rresp  <= reads[r_current].response;
            rlast  <= reads[r_current].index == reads[r_current].data.size() - 1;
          end
        end
      end
    end
  end

endmodule
