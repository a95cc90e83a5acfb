// ============================================================================
// hoiho_ctw.sv  Compressed tile writer and chain walker, top level
// ============================================================================

module hoiho_ctw #(
  parameter int WALK_CONTEXTS = 24
) (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          dec_clk,
  input  logic          dec_rst_n,
  input  logic          test_mode,
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Scan inputs reach the flops only when the chains are stitched in layout.
  input  logic [15:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]   scan_out,

  // Decoder
  input  logic          vdec_valid,
  output logic          vdec_ready,
  input  logic          vdec_config,
  input  logic [63:0]   vdec_data,

  // AXI4 master
  output logic          axi_awvalid,
  input  logic          axi_awready,
  output logic          axi_awid,
  output logic [31:0]   axi_awaddr,
  output logic [7:0]    axi_awlen,
  output logic          axi_wvalid,
  input  logic          axi_wready,
  output logic [255:0]  axi_wdata,
  output logic [31:0]   axi_wstrb,
  output logic          axi_wlast,
  input  logic          axi_bvalid,
  output logic          axi_bready,
  input  logic          axi_bid,
  input  logic [1:0]    axi_bresp,
  output logic          axi_arvalid,
  input  logic          axi_arready,
  output logic [4:0]    axi_arid,
  output logic [31:0]   axi_araddr,
  output logic [7:0]    axi_arlen,
  input  logic          axi_rvalid,
  output logic          axi_rready,
  input  logic [4:0]    axi_rid,
  input  logic [255:0]  axi_rdata,
  input  logic [1:0]    axi_rresp,
  input  logic          axi_rlast,

  // Compositor
  input  logic          disp_req_valid,
  output logic          disp_req_ready,
  input  logic [15:0]   disp_req_tile,
  input  logic [2:0]    disp_req_segment,
  input  logic [7:0]    disp_req_tag,
  output logic          disp_rsp_valid,
  output logic [255:0]  disp_rsp_data,
  output logic [7:0]    disp_rsp_tag,
  output logic          disp_rsp_last,
  output logic          disp_rsp_final,
  output logic [13:0]   disp_rsp_head,
  output logic [2:0]    disp_rsp_status,
  input  logic          disp_rsp_credit
);

  localparam int CONTEXT_WIDTH = $clog2(WALK_CONTEXTS);

  // Scan chains are stitched in layout
  assign scan_out = 16'd0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_reset;
  logic dec_reset;

  ctw_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .reset_n_raw (core_rst_n),
    .test_mode   (test_mode),
    .reset       (core_reset)
  );

  ctw_reset_sync u_dec_reset_sync (
    .clk         (dec_clk),
    .reset_n_raw (dec_rst_n),
    .test_mode   (test_mode),
    .reset       (dec_reset)
  );

  // ==========================================================================
  // Internal nets
  // ==========================================================================

  logic                      init_done;
  logic                      links_ready;
  logic                      allocator_ready;
  logic                      cache_ready;

  logic                      fifo_valid;
  logic                      fifo_ready;
  logic                      fifo_config;
  logic                      fifo_start;
  logic [63:0]               fifo_data;
  logic                      fifo_restart;

  logic                      quad_valid;
  logic                      quad_ready;
  logic                      quad_first;
  logic [15:0]               quad_tile;
  logic [59:0]               quad_data;
  logic                      stage_abort;
  logic                      stage_empty;

  logic                      tile_valid;
  logic [15:0]               tile_id;
  logic                      pack_read;
  logic [7:0]                pack_address;
  logic [239:0]              pack_word;
  logic                      pack_done;
  logic                      pack_idle;

  logic                      beat_valid;
  logic                      beat_ready;
  logic [255:0]              beat_data;
  logic                      beat_first;
  logic                      beat_last;
  logic [15:0]               beat_tile;
  logic [12:0]               beat_bytes;

  logic [7:0]                pool_base;
  logic [12:0]               header_base;
  logic                      configured;
  logic                      writer_idle;

  logic                      report_valid;
  logic                      report_ready;
  logic [31:0]               report_addr;
  logic [63:0]               report_word;
  logic                      report_b_done;
  logic                      axi_error;
  logic                      read_error;
  logic                      parity_error;
  logic [14:0]               free_segments;
  logic [15:0]               tiles_installed;
  logic [15:0]               tiles_lost;

  logic                      seg_aw_valid;
  logic                      seg_aw_ready;
  logic [31:0]               seg_aw_addr;
  logic                      seg_w_valid;
  logic                      seg_w_ready;
  logic [255:0]              seg_w_data;
  logic                      seg_w_last;
  logic                      seg_b_done;

  logic                      wb_valid;
  logic                      wb_ready;
  logic [31:0]               wb_addr;
  logic                      wb_upper;
  logic [127:0]              wb_line;
  logic                      wb_b_done;

  logic                      alloc_valid;
  logic                      alloc_ready;
  logic [13:0]               alloc_id;
  logic                      pool_empty;
  logic                      free_pending;
  logic                      free_valid;
  logic                      free_ready;
  logic [13:0]               free_head_id;
  logic [13:0]               free_tail_id;
  logic [3:0]                free_count;
  logic                      free_now;

  logic                      alloc_link_valid;
  logic                      alloc_link_ready;
  logic                      alloc_link_write;
  logic [13:0]               alloc_link_id;
  logic [15:0]               alloc_link_entry;
  logic [13:0]               alloc_link_data;

  logic                      writer_link_valid;
  logic                      writer_link_ready;
  logic [13:0]               writer_link_id;
  logic [15:0]               writer_link_entry;

  logic                      hop_owns;
  logic [7:0]                hop_enable;
  logic [10:0]               hop_row;
  logic [127:0]              link_data;

  logic                      install_valid;
  logic                      install_ready;
  logic [15:0]               install_tile;
  logic [63:0]               install_header;
  logic                      install_done;
  logic [32:0]               install_old;

  logic                      lookup_valid;
  logic                      lookup_ready;
  logic [15:0]               lookup_tile;
  logic                      lookup_done;
  logic                      lookup_present;
  logic [13:0]               lookup_head;
  logic [3:0]                lookup_count;
  logic [2:0]                walk_segment;

  logic                      fill_ar_valid;
  logic                      fill_ar_ready;
  logic [31:0]               fill_ar_addr;
  logic                      fill_valid;
  logic [255:0]              fill_data;
  logic                      fill_error;

  logic                      result_valid;
  logic                      result_ready;
  logic [2:0]                result_status;
  logic [13:0]               result_segment;
  logic [13:0]               result_head;
  logic                      result_final;

  logic                      walk_ar_valid;
  logic                      walk_ar_ready;
  logic [31:0]               walk_ar_addr;
  logic [CONTEXT_WIDTH-1:0]  walk_ar_context;

  logic                      open_valid;
  logic [CONTEXT_WIDTH-1:0]  open_context;
  logic [7:0]                open_tag;
  logic [13:0]               open_head;
  logic                      open_final;
  logic                      error_valid;
  logic                      error_ready;
  logic                      error_pending;
  logic [CONTEXT_WIDTH-1:0]  error_context;
  logic [7:0]                error_tag;
  logic [13:0]               error_head;
  logic                      error_final;
  logic [2:0]                error_status;
  logic                      end_valid;
  logic [CONTEXT_WIDTH-1:0]  end_context;
  logic                      credit_ok;
  logic                      credit_reserve;
  logic [WALK_CONTEXTS-1:0]  context_busy;

  logic                      data_valid;
  logic [CONTEXT_WIDTH-1:0]  data_context;
  logic [255:0]              data_bits;
  logic                      data_error;
  logic                      data_last;

  // The allocator waits for the link sweep, and the cache clears its own tags.
  assign init_done = allocator_ready & cache_ready;

  // ==========================================================================
  // Write path
  // ==========================================================================

  ctw_in_fifo u_in_fifo (
    .dec_clk      (dec_clk),
    .dec_reset    (dec_reset),
    .core_clk     (core_clk),
    .core_reset   (core_reset),
    .init_done    (init_done),
    .vdec_valid   (vdec_valid),
    .vdec_ready   (vdec_ready),
    .vdec_config  (vdec_config),
    .vdec_data    (vdec_data),
    .fifo_valid   (fifo_valid),
    .fifo_ready   (fifo_ready),
    .fifo_config  (fifo_config),
    .fifo_start   (fifo_start),
    .fifo_data    (fifo_data),
    .fifo_restart (fifo_restart)
  );

  ctw_config u_config (
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .fifo_valid      (fifo_valid),
    .fifo_ready      (fifo_ready),
    .fifo_config     (fifo_config),
    .fifo_start      (fifo_start),
    .fifo_data       (fifo_data),
    .fifo_restart    (fifo_restart),
    .quad_valid      (quad_valid),
    .quad_ready      (quad_ready),
    .quad_first      (quad_first),
    .quad_tile       (quad_tile),
    .quad_data       (quad_data),
    .stage_abort     (stage_abort),
    .stage_empty     (stage_empty),
    .pack_idle       (pack_idle),
    .writer_idle     (writer_idle),
    .pool_base       (pool_base),
    .header_base     (header_base),
    .configured      (configured),
    .report_valid    (report_valid),
    .report_ready    (report_ready),
    .report_addr     (report_addr),
    .report_word     (report_word),
    .report_b_done   (report_b_done),
    .axi_error       (axi_error),
    .read_error      (read_error),
    .parity_error    (parity_error),
    .free_segments   (free_segments),
    .tiles_installed (tiles_installed),
    .tiles_lost      (tiles_lost)
  );

  ctw_stage u_stage (
    .core_clk     (core_clk),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .quad_valid   (quad_valid),
    .quad_ready   (quad_ready),
    .quad_first   (quad_first),
    .quad_tile    (quad_tile),
    .quad_data    (quad_data),
    .stage_abort  (stage_abort),
    .stage_empty  (stage_empty),
    .tile_valid   (tile_valid),
    .tile_id      (tile_id),
    .pack_read    (pack_read),
    .pack_address (pack_address),
    .pack_word    (pack_word),
    .pack_done    (pack_done)
  );

  ctw_pack u_pack (
    .core_clk     (core_clk),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .tile_valid   (tile_valid),
    .tile_id      (tile_id),
    .pack_read    (pack_read),
    .pack_address (pack_address),
    .pack_word    (pack_word),
    .pack_done    (pack_done),
    .pack_idle    (pack_idle),
    .beat_valid   (beat_valid),
    .beat_ready   (beat_ready),
    .beat_data    (beat_data),
    .beat_first   (beat_first),
    .beat_last    (beat_last),
    .beat_tile    (beat_tile),
    .beat_bytes   (beat_bytes)
  );

  ctw_tile_writer u_tile_writer (
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .pool_base         (pool_base),
    .beat_valid        (beat_valid),
    .beat_ready        (beat_ready),
    .beat_data         (beat_data),
    .beat_first        (beat_first),
    .beat_last         (beat_last),
    .beat_tile         (beat_tile),
    .beat_bytes        (beat_bytes),
    .seg_aw_valid      (seg_aw_valid),
    .seg_aw_ready      (seg_aw_ready),
    .seg_aw_addr       (seg_aw_addr),
    .seg_w_valid       (seg_w_valid),
    .seg_w_ready       (seg_w_ready),
    .seg_w_data        (seg_w_data),
    .seg_w_last        (seg_w_last),
    .seg_b_done        (seg_b_done),
    .alloc_valid       (alloc_valid),
    .alloc_ready       (alloc_ready),
    .alloc_id          (alloc_id),
    .pool_empty        (pool_empty),
    .free_pending      (free_pending),
    .writer_link_valid (writer_link_valid),
    .writer_link_ready (writer_link_ready),
    .writer_link_id    (writer_link_id),
    .writer_link_entry (writer_link_entry),
    .install_valid     (install_valid),
    .install_ready     (install_ready),
    .install_tile      (install_tile),
    .install_header    (install_header),
    .install_done      (install_done),
    .install_old       (install_old),
    .free_valid        (free_valid),
    .free_ready        (free_ready),
    .free_head_id      (free_head_id),
    .free_tail_id      (free_tail_id),
    .free_count        (free_count),
    .free_now          (free_now),
    .writer_idle       (writer_idle),
    .tiles_installed   (tiles_installed),
    .tiles_lost        (tiles_lost)
  );

  ctw_axi_write u_axi_write (
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .init_done     (init_done),
    .seg_aw_valid  (seg_aw_valid),
    .seg_aw_ready  (seg_aw_ready),
    .seg_aw_addr   (seg_aw_addr),
    .seg_w_valid   (seg_w_valid),
    .seg_w_ready   (seg_w_ready),
    .seg_w_data    (seg_w_data),
    .seg_w_last    (seg_w_last),
    .seg_b_done    (seg_b_done),
    .wb_valid      (wb_valid),
    .wb_ready      (wb_ready),
    .wb_addr       (wb_addr),
    .wb_upper      (wb_upper),
    .wb_line       (wb_line),
    .wb_b_done     (wb_b_done),
    .report_valid  (report_valid),
    .report_ready  (report_ready),
    .report_addr   (report_addr),
    .report_word   (report_word),
    .report_b_done (report_b_done),
    .axi_error     (axi_error),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awid      (axi_awid),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bid       (axi_bid),
    .axi_bresp     (axi_bresp)
  );

  // ==========================================================================
  // Chain management
  // ==========================================================================

  ctw_allocator #(
    .WALK_CONTEXTS (WALK_CONTEXTS)
  ) u_allocator (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .links_ready      (links_ready),
    .allocator_ready  (allocator_ready),
    .alloc_link_valid (alloc_link_valid),
    .alloc_link_ready (alloc_link_ready),
    .alloc_link_write (alloc_link_write),
    .alloc_link_id    (alloc_link_id),
    .alloc_link_entry (alloc_link_entry),
    .alloc_link_data  (alloc_link_data),
    .alloc_valid      (alloc_valid),
    .alloc_ready      (alloc_ready),
    .alloc_id         (alloc_id),
    .pool_empty       (pool_empty),
    .free_pending     (free_pending),
    .free_valid       (free_valid),
    .free_ready       (free_ready),
    .free_head_id     (free_head_id),
    .free_tail_id     (free_tail_id),
    .free_count       (free_count),
    .free_now         (free_now),
    .context_busy     (context_busy),
    .free_segments    (free_segments)
  );

  ctw_link_banks u_link_banks (
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .links_ready       (links_ready),
    .hop_owns          (hop_owns),
    .hop_enable        (hop_enable),
    .hop_row           (hop_row),
    .link_data         (link_data),
    .alloc_link_valid  (alloc_link_valid),
    .alloc_link_ready  (alloc_link_ready),
    .alloc_link_write  (alloc_link_write),
    .alloc_link_id     (alloc_link_id),
    .alloc_link_entry  (alloc_link_entry),
    .alloc_link_data   (alloc_link_data),
    .writer_link_valid (writer_link_valid),
    .writer_link_ready (writer_link_ready),
    .writer_link_id    (writer_link_id),
    .writer_link_entry (writer_link_entry)
  );

  ctw_hop u_hop (
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .start_valid      (lookup_done),
    .start_tile_valid (lookup_present),
    .start_head       (lookup_head),
    .start_count      (lookup_count),
    .start_segment    (walk_segment),
    .hop_owns       (hop_owns),
    .hop_enable     (hop_enable),
    .hop_row        (hop_row),
    .link_data      (link_data),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_status  (result_status),
    .result_segment (result_segment),
    .result_head    (result_head),
    .result_final   (result_final),
    .parity_error   (parity_error)
  );

  ctw_head_cache u_head_cache (
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .header_base    (header_base),
    .cache_ready    (cache_ready),
    .lookup_valid   (lookup_valid),
    .lookup_ready   (lookup_ready),
    .lookup_tile    (lookup_tile),
    .lookup_done    (lookup_done),
    .lookup_present (lookup_present),
    .lookup_head    (lookup_head),
    .lookup_count   (lookup_count),
    .install_valid  (install_valid),
    .install_ready  (install_ready),
    .install_tile   (install_tile),
    .install_header (install_header),
    .install_done   (install_done),
    .install_old    (install_old),
    .fill_ar_valid  (fill_ar_valid),
    .fill_ar_ready  (fill_ar_ready),
    .fill_ar_addr   (fill_ar_addr),
    .fill_valid     (fill_valid),
    .fill_data      (fill_data),
    .fill_error     (fill_error),
    .wb_valid       (wb_valid),
    .wb_ready       (wb_ready),
    .wb_addr        (wb_addr),
    .wb_upper       (wb_upper),
    .wb_line        (wb_line),
    .wb_b_done      (wb_b_done)
  );

  // ==========================================================================
  // Read path
  // ==========================================================================

  ctw_walker #(
    .WALK_CONTEXTS (WALK_CONTEXTS)
  ) u_walker (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .configured       (configured),
    .init_done        (init_done),
    .pool_base        (pool_base),
    .disp_req_valid   (disp_req_valid),
    .disp_req_ready   (disp_req_ready),
    .disp_req_tile    (disp_req_tile),
    .disp_req_segment (disp_req_segment),
    .disp_req_tag     (disp_req_tag),
    .credit_ok        (credit_ok),
    .credit_reserve   (credit_reserve),
    .lookup_valid     (lookup_valid),
    .lookup_ready     (lookup_ready),
    .lookup_tile      (lookup_tile),
    .walk_segment     (walk_segment),
    .result_valid     (result_valid),
    .result_ready     (result_ready),
    .result_status    (result_status),
    .result_segment   (result_segment),
    .result_head      (result_head),
    .result_final     (result_final),
    .walk_ar_valid    (walk_ar_valid),
    .walk_ar_ready    (walk_ar_ready),
    .walk_ar_addr     (walk_ar_addr),
    .walk_ar_context  (walk_ar_context),
    .open_valid       (open_valid),
    .open_context     (open_context),
    .open_tag         (open_tag),
    .open_head        (open_head),
    .open_final       (open_final),
    .error_valid      (error_valid),
    .error_ready      (error_ready),
    .error_context    (error_context),
    .error_tag        (error_tag),
    .error_head       (error_head),
    .error_final      (error_final),
    .error_status     (error_status),
    .end_valid        (end_valid),
    .end_context      (end_context),
    .context_busy     (context_busy)
  );

  ctw_axi_read #(
    .WALK_CONTEXTS (WALK_CONTEXTS)
  ) u_axi_read (
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .init_done       (init_done),
    .walk_ar_valid   (walk_ar_valid),
    .walk_ar_ready   (walk_ar_ready),
    .walk_ar_addr    (walk_ar_addr),
    .walk_ar_context (walk_ar_context),
    .walk_hold       (error_pending),
    .fill_ar_valid   (fill_ar_valid),
    .fill_ar_ready   (fill_ar_ready),
    .fill_ar_addr    (fill_ar_addr),
    .fill_valid      (fill_valid),
    .fill_data       (fill_data),
    .fill_error      (fill_error),
    .data_valid      (data_valid),
    .data_context    (data_context),
    .data_bits       (data_bits),
    .data_error      (data_error),
    .data_last       (data_last),
    .read_error      (read_error),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_arid        (axi_arid),
    .axi_araddr      (axi_araddr),
    .axi_arlen       (axi_arlen),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rid         (axi_rid),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast)
  );

  ctw_response #(
    .WALK_CONTEXTS (WALK_CONTEXTS)
  ) u_response (
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .data_valid      (data_valid),
    .data_context    (data_context),
    .data_bits       (data_bits),
    .data_error      (data_error),
    .data_last       (data_last),
    .open_valid      (open_valid),
    .open_context    (open_context),
    .open_tag        (open_tag),
    .open_head       (open_head),
    .open_final      (open_final),
    .error_valid     (error_valid),
    .error_ready     (error_ready),
    .error_pending   (error_pending),
    .error_context   (error_context),
    .error_tag       (error_tag),
    .error_head      (error_head),
    .error_final     (error_final),
    .error_status    (error_status),
    .end_valid       (end_valid),
    .end_context     (end_context),
    .credit_reserve  (credit_reserve),
    .credit_ok       (credit_ok),
    .disp_rsp_valid  (disp_rsp_valid),
    .disp_rsp_data   (disp_rsp_data),
    .disp_rsp_tag    (disp_rsp_tag),
    .disp_rsp_last   (disp_rsp_last),
    .disp_rsp_final  (disp_rsp_final),
    .disp_rsp_head   (disp_rsp_head),
    .disp_rsp_status (disp_rsp_status),
    .disp_rsp_credit (disp_rsp_credit)
  );

endmodule
