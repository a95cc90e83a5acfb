// ============================================================================
// ctw_axi_write.sv  AXI4 write channels, burst and single-beat arbitration
// ============================================================================

module ctw_axi_write (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         init_done,

  input  logic         seg_aw_valid,
  output logic         seg_aw_ready,
  input  logic [31:0]  seg_aw_addr,
  input  logic         seg_w_valid,
  output logic         seg_w_ready,
  input  logic [255:0] seg_w_data,
  input  logic         seg_w_last,
  output logic         seg_b_done,

  input  logic         wb_valid,
  output logic         wb_ready,
  input  logic [31:0]  wb_addr,
  input  logic         wb_upper,
  input  logic [127:0] wb_line,
  output logic         wb_b_done,

  input  logic         report_valid,
  output logic         report_ready,
  input  logic [31:0]  report_addr,
  input  logic [63:0]  report_word,
  output logic         report_b_done,

  output logic         axi_error,

  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic         axi_awid,
  output logic [31:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic         axi_bid,
  input  logic [1:0]   axi_bresp
);

  localparam int SOURCE_SEGMENT = 0;
  localparam int SOURCE_WB      = 1;
  localparam int SOURCE_REPORT  = 2;

  // Arbitration
  logic [1:0]   first_choice;
  logic [2:0]   request;
  logic [2:0]   grant;
  logic         in_burst;
  logic         single_space;

  // Write queue entries
  logic         aw_push;
  logic         aw_id;
  logic [31:0]  aw_addr;
  logic [7:0]   aw_len;
  logic         w_push;
  logic [255:0] w_data;
  logic [31:0]  w_strb;
  logic         w_last;

  // Skid registers
  logic         aw_skid_valid;
  logic         aw_skid_id;
  logic [31:0]  aw_skid_addr;
  logic [7:0]   aw_skid_len;
  logic         aw_out_load;
  logic         w_skid_valid;
  logic [255:0] w_skid_data;
  logic [31:0]  w_skid_strb;
  logic         w_skid_last;
  logic         w_out_load;
  logic         w_skid_load;

  // Response routing
  logic [7:0]   order_kind;
  logic [2:0]   order_write;
  logic [2:0]   order_read;
  logic [3:0]   order_count;
  logic         order_push;
  logic         order_pop;
  logic         b_valid;
  logic         b_id;
  logic [1:0]   b_resp;

  // ==========================================================================
  // Arbitration
  // ==========================================================================

  // A single-beat write takes its AW and W entries in one cycle, so the W
  // order follows the AW order. A burst holds the W channel until its last beat.
  assign single_space = !aw_skid_valid && !w_skid_valid && order_count != 4'd8;

  assign request[SOURCE_SEGMENT] = !in_burst && seg_aw_valid && !aw_skid_valid;
  assign request[SOURCE_WB]      = !in_burst && wb_valid && single_space;
  assign request[SOURCE_REPORT]  = !in_burst && report_valid && single_space;

  always_comb begin
    grant = 3'b000;
    for (int offset = 2; offset >= 0; offset--) begin
      if (request[(int'(first_choice) + offset) % 3]) begin
        grant = 3'b001 << ((int'(first_choice) + offset) % 3);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      first_choice <= 2'd0;
      in_burst     <= 1'b0;
    end else begin
      if (grant[SOURCE_SEGMENT]) begin
        first_choice <= 2'd1;
      end else if (grant[SOURCE_WB]) begin
        first_choice <= 2'd2;
      end else if (grant[SOURCE_REPORT]) begin
        first_choice <= 2'd0;
      end
      if (grant[SOURCE_SEGMENT]) begin
        in_burst <= 1'b1;
      end else if (seg_w_valid && seg_w_ready && seg_w_last) begin
        in_burst <= 1'b0;
      end
    end
  end

  assign seg_aw_ready = grant[SOURCE_SEGMENT];
  assign wb_ready     = grant[SOURCE_WB];
  assign report_ready = grant[SOURCE_REPORT];
  assign seg_w_ready  = in_burst && !w_skid_valid;

  // ==========================================================================
  // Write queue entries
  // ==========================================================================

  assign aw_push = |grant;
  assign aw_id   = !grant[SOURCE_SEGMENT];
  assign aw_len  = grant[SOURCE_SEGMENT] ? 8'd31 : 8'd0;

  always_comb begin
    if (grant[SOURCE_SEGMENT]) begin
      aw_addr = seg_aw_addr;
    end else if (grant[SOURCE_WB]) begin
      aw_addr = wb_addr;
    end else begin
      aw_addr = report_addr;
    end
  end

  assign w_push = grant[SOURCE_WB] || grant[SOURCE_REPORT] || (seg_w_valid && seg_w_ready);

  always_comb begin
    if (in_burst) begin
      w_data = seg_w_data;
      w_strb = '1;
      w_last = seg_w_last;
    end else if (grant[SOURCE_WB]) begin
      w_data = wb_upper ? {wb_line, 128'd0} : {128'd0, wb_line};
      w_strb = wb_upper ? 32'hFFFF_0000 : 32'h0000_FFFF;
      w_last = 1'b1;
    end else begin
      w_data = {192'd0, report_word};
      w_strb = 32'h0000_00FF;
      w_last = 1'b1;
    end
  end

  // ==========================================================================
  // AW port register and skid
  // ==========================================================================

  assign aw_out_load = !axi_awvalid || axi_awready;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      axi_awvalid   <= 1'b0;
      aw_skid_valid <= 1'b0;
    end else if (aw_out_load) begin
      axi_awvalid   <= aw_skid_valid || aw_push;
      aw_skid_valid <= 1'b0;
    end else if (aw_push) begin
      aw_skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      axi_awid  <= 1'b0;
      axi_awlen <= 8'd0;
    end else if (aw_out_load && aw_skid_valid) begin
      axi_awid  <= aw_skid_id;
      axi_awlen <= aw_skid_len;
    end else if (aw_out_load && aw_push) begin
      axi_awid  <= aw_id;
      axi_awlen <= aw_len;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      axi_awaddr <= 32'd0;
    end else if (aw_out_load && aw_skid_valid) begin
      axi_awaddr <= aw_skid_addr;
    end else if (aw_out_load && aw_push) begin
      axi_awaddr <= aw_addr;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!aw_out_load && aw_push) begin
      aw_skid_id   <= aw_id;
      aw_skid_addr <= aw_addr;
      aw_skid_len  <= aw_len;
    end
  end

  // ==========================================================================
  // W port register and skid
  // ==========================================================================

  assign w_out_load  = !axi_wvalid || axi_wready;
  assign w_skid_load = !w_out_load && w_push;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      axi_wvalid   <= 1'b0;
      w_skid_valid <= 1'b0;
    end else if (w_out_load) begin
      axi_wvalid   <= w_skid_valid || w_push;
      w_skid_valid <= 1'b0;
    end else if (w_push) begin
      w_skid_valid <= 1'b1;
    end
  end

  // Plain enables rather than a clock gate, because the enable comes straight
  // from axi_wready. A bench that drives the port at the clock edge could
  // otherwise show the gate and the valid flop different values in simulation.
  always_ff @(posedge core_clk) begin
    if (w_out_load && w_skid_valid) begin
      axi_wdata <= w_skid_data;
    end else if (w_out_load && w_push) begin
      axi_wdata <= w_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      axi_wstrb <= '0;
      axi_wlast <= 1'b0;
    end else if (w_out_load && w_skid_valid) begin
      axi_wstrb <= w_skid_strb;
      axi_wlast <= w_skid_last;
    end else if (w_out_load && w_push) begin
      axi_wstrb <= w_strb;
      axi_wlast <= w_last;
    end
  end

  always_ff @(posedge core_clk) begin
    if (w_skid_load) begin
      w_skid_data <= w_data;
      w_skid_strb <= w_strb;
      w_skid_last <= w_last;
    end
  end

  // ==========================================================================
  // B channel and ID 1 routing
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      axi_bready <= 1'b0;
      b_valid    <= 1'b0;
    end else begin
      axi_bready <= init_done;
      b_valid    <= axi_bvalid && axi_bready;
    end
  end

  always_ff @(posedge core_clk) begin
    b_id   <= axi_bid;
    b_resp <= axi_bresp;
  end

  // Write-backs and reports share ID 1 and so return in issue order. The
  // queue records which of the two each ID 1 write was.
  assign order_push = grant[SOURCE_WB] || grant[SOURCE_REPORT];
  assign order_pop  = b_valid && b_id && order_count != 4'd0;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      order_write <= '0;
      order_read  <= '0;
      order_count <= '0;
    end else begin
      if (order_push) begin
        order_write <= order_write + 3'd1;
      end
      if (order_pop) begin
        order_read <= order_read + 3'd1;
      end
      order_count <= order_count + 4'(order_push) - 4'(order_pop);
    end
  end

  always_ff @(posedge core_clk) begin
    if (order_push) begin
      order_kind[order_write] <= grant[SOURCE_REPORT];
    end
  end

  assign seg_b_done    = b_valid && !b_id;
  assign wb_b_done     = order_pop && !order_kind[order_read];
  assign report_b_done = order_pop && order_kind[order_read];
  assign axi_error     = b_valid && b_resp != 2'b00;

endmodule
