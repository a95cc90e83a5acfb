// ============================================================================
// ctw_head_cache.sv  Chain-head cache, 4-way, write-back
// ============================================================================

module ctw_head_cache (
  input  logic          core_clk,
  input  logic          core_reset,
  input  logic [12:0]   header_base,
  output logic          cache_ready,

  // Walker lookups
  input  logic          lookup_valid,
  output logic          lookup_ready,
  input  logic [15:0]   lookup_tile,
  output logic          lookup_done,
  output logic          lookup_present,
  output logic [13:0]   lookup_head,
  output logic [3:0]    lookup_count,

  // Tile writer installs
  input  logic          install_valid,
  output logic          install_ready,
  input  logic [15:0]   install_tile,
  input  logic [63:0]   install_header,
  output logic          install_done,
  output logic [32:0]   install_old,

  // Line fill
  output logic          fill_ar_valid,
  input  logic          fill_ar_ready,
  output logic [31:0]   fill_ar_addr,
  input  logic          fill_valid,
  input  logic [255:0]  fill_data,
  input  logic          fill_error,

  // Line write-back
  output logic          wb_valid,
  input  logic          wb_ready,
  output logic [31:0]   wb_addr,
  output logic          wb_upper,
  output logic [127:0]  wb_line,
  input  logic          wb_b_done
);

  // ==========================================================================
  // Tag word layout
  // ==========================================================================

  // Each tag word holds two ways of 17 bits: [6:0] tag, [7] valid, [8] dirty.
  // The set's three pseudo-LRU bits ride in bits [11:9] of way 0.
  typedef struct packed {
    logic       dirty;
    logic       valid;
    logic [6:0] tag;
  } way_t;

  function automatic logic [16:0] way_field(input way_t way, input logic [2:0] spare);
    way_field = {5'd0, spare, way};
  endfunction

  // ==========================================================================
  // Macros
  // ==========================================================================

  logic         tag_enable;
  logic         tag_write;
  logic [7:0]   tag_row;
  logic [33:0]  tag_wdata [2];
  logic [33:0]  tag_rdata [2];
  logic [3:0]   data_enable;
  logic [3:0]   data_write;
  logic [7:0]   data_row;
  logic [127:0] data_wdata;
  logic [127:0] data_rdata [4];

  ctw_sram_256x34 u_head_tag0 (
    .clk     (core_clk),
    .ce_in   (tag_enable),
    .we_in   (tag_write),
    .addr_in (tag_row),
    .wd_in   (tag_wdata[0]),
    .rd_out  (tag_rdata[0])
  );

  ctw_sram_256x34 u_head_tag1 (
    .clk     (core_clk),
    .ce_in   (tag_enable),
    .we_in   (tag_write),
    .addr_in (tag_row),
    .wd_in   (tag_wdata[1]),
    .rd_out  (tag_rdata[1])
  );

  ctw_sram_256x128 u_head_data0 (
    .clk     (core_clk),
    .ce_in   (data_enable[0]),
    .we_in   (data_write[0]),
    .addr_in (data_row),
    .wd_in   (data_wdata),
    .rd_out  (data_rdata[0])
  );

  ctw_sram_256x128 u_head_data1 (
    .clk     (core_clk),
    .ce_in   (data_enable[1]),
    .we_in   (data_write[1]),
    .addr_in (data_row),
    .wd_in   (data_wdata),
    .rd_out  (data_rdata[1])
  );

  ctw_sram_256x128 u_head_data2 (
    .clk     (core_clk),
    .ce_in   (data_enable[2]),
    .we_in   (data_write[2]),
    .addr_in (data_row),
    .wd_in   (data_wdata),
    .rd_out  (data_rdata[2])
  );

  ctw_sram_256x128 u_head_data3 (
    .clk     (core_clk),
    .ce_in   (data_enable[3]),
    .we_in   (data_write[3]),
    .addr_in (data_row),
    .wd_in   (data_wdata),
    .rd_out  (data_rdata[3])
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  // One operation at a time: read, compare, then write. The next read comes
  // after the write, so a following lookup of the same set reads the updated
  // tags from the macro and needs no bypass.
  typedef enum logic [3:0] {
    CACHE_CLEAR,
    CACHE_IDLE,
    CACHE_COMPARE,
    CACHE_UPDATE,
    CACHE_WRITE_BACK,
    CACHE_FILL_WAIT,
    CACHE_FILL_ADDR,
    CACHE_FILL_DATA,
    CACHE_FILL_WRITE
  } cache_state_t;

  cache_state_t cache_state;
  logic [7:0]   clear_row;
  logic         replay;
  logic         op_install;
  logic [15:0]  op_tile;
  logic [63:0]  op_header;
  logic         wb_pending;
  logic         start_op;
  logic         start_install;
  logic [15:0]  start_tile;

  assign start_install = ~replay & install_valid;
  assign start_op      = (cache_state == CACHE_IDLE) & (replay | install_valid | lookup_valid);
  assign start_tile    = replay ? op_tile : (install_valid ? install_tile : lookup_tile);
  assign install_ready = (cache_state == CACHE_IDLE) & start_install;
  assign lookup_ready  = (cache_state == CACHE_IDLE) & ~replay & ~install_valid & lookup_valid;

  // ==========================================================================
  // Compare
  // ==========================================================================

  way_t         ways [4];
  logic [2:0]   lru;
  logic [3:0]   way_match;
  logic         hit;
  logic [1:0]   hit_way;
  logic [127:0] hit_line;
  logic [32:0]  hit_header;
  logic [3:0]   way_invalid;
  logic [1:0]   victim_way;

  assign ways[0] = tag_rdata[0][8:0];
  assign ways[1] = tag_rdata[0][25:17];
  assign ways[2] = tag_rdata[1][8:0];
  assign ways[3] = tag_rdata[1][25:17];
  assign lru     = tag_rdata[0][11:9];

  always_comb begin
    hit_line = '0;
    for (int way = 0; way < 4; way++) begin
      way_match[way]   = ways[way].valid & (ways[way].tag == op_tile[15:9]);
      way_invalid[way] = ~ways[way].valid;
      hit_line         = hit_line | (data_rdata[way] & {128{way_match[way]}});
    end
  end

  assign hit        = |way_match;
  assign hit_way    = {way_match[3] | way_match[2], way_match[3] | way_match[1]};
  assign hit_header = op_tile[0] ? hit_line[96:64] : hit_line[32:0];

  always_comb begin
    if (way_invalid[0]) begin
      victim_way = 2'd0;
    end else if (way_invalid[1]) begin
      victim_way = 2'd1;
    end else if (way_invalid[2]) begin
      victim_way = 2'd2;
    end else if (way_invalid[3]) begin
      victim_way = 2'd3;
    end else begin
      victim_way = lru[0] ? {1'b1, lru[2]} : {1'b0, lru[1]};
    end
  end

  // Pseudo-LRU update
  function automatic logic [2:0] lru_touch(input logic [2:0] bits, input logic [1:0] way);
    lru_touch = bits;
    lru_touch[0] = ~way[1];
    if (way[1]) begin
      lru_touch[2] = ~way[0];
    end else begin
      lru_touch[1] = ~way[0];
    end
  endfunction

  // ==========================================================================
  // Lookup and install results
  // ==========================================================================

  logic compare_hit;

  assign compare_hit = (cache_state == CACHE_COMPARE) & hit;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      lookup_done  <= 1'b0;
      install_done <= 1'b0;
    end else begin
      lookup_done  <= compare_hit & ~op_install;
      install_done <= compare_hit & op_install;
    end
  end

  always_ff @(posedge core_clk) begin
    if (compare_hit) begin
      lookup_present <= hit_header[0];
      lookup_head    <= hit_header[14:1];
      lookup_count   <= hit_header[32:29];
      install_old    <= hit_header;
    end
  end

  // ==========================================================================
  // Set state held for the write
  // ==========================================================================

  way_t         set_ways [4];
  logic [2:0]   set_lru;
  logic [1:0]   write_way;
  logic [127:0] write_line;
  logic         write_data;

  always_ff @(posedge core_clk) begin
    if (cache_state == CACHE_COMPARE) begin
      set_ways  <= ways;
      write_way <= hit ? hit_way : victim_way;
      if (hit) begin
        set_lru    <= lru_touch(lru, hit_way);
        write_data <= op_install;
        if (op_tile[0]) begin
          write_line <= {op_header, hit_line[63:0]};
        end else begin
          write_line <= {hit_line[127:64], op_header};
        end
        if (op_install) begin
          set_ways[hit_way].dirty <= 1'b1;
        end
      end else begin
        set_lru <= lru;
        wb_line  <= data_rdata[victim_way];
        wb_addr  <= {header_base, ways[victim_way].tag, op_tile[8:2], 5'd0};
        wb_upper <= op_tile[1];
      end
    end else if (cache_state == CACHE_FILL_DATA && fill_valid) begin
      // The data of an error beat is undefined, so both headers of the line
      // are installed as zero, which is invalid.
      if (fill_error) begin
        write_line <= '0;
      end else begin
        write_line <= op_tile[1] ? fill_data[255:128] : fill_data[127:0];
      end
      write_data <= 1'b1;
      set_ways[write_way] <= '{dirty: 1'b0, valid: 1'b1, tag: op_tile[15:9]};
    end
  end

  // ==========================================================================
  // Macro pins
  // ==========================================================================

  logic [7:0] op_set;

  assign op_set = op_tile[8:1];

  always_comb begin
    tag_enable   = 1'b0;
    tag_write    = 1'b0;
    tag_row      = op_set;
    tag_wdata[0] = {way_field(set_ways[1], 3'd0), way_field(set_ways[0], set_lru)};
    tag_wdata[1] = {way_field(set_ways[3], 3'd0), way_field(set_ways[2], 3'd0)};
    data_enable  = 4'd0;
    data_write   = 4'd0;
    data_row     = op_set;
    data_wdata   = write_line;

    case (cache_state)
      CACHE_CLEAR: begin
        tag_enable   = 1'b1;
        tag_write    = 1'b1;
        tag_row      = clear_row;
        tag_wdata[0] = '0;
        tag_wdata[1] = '0;
      end

      CACHE_IDLE: begin
        tag_enable  = start_op;
        tag_row     = start_tile[8:1];
        data_enable = {4{start_op}};
        data_row    = start_tile[8:1];
      end

      CACHE_UPDATE,
      CACHE_FILL_WRITE: begin
        tag_enable = 1'b1;
        tag_write  = 1'b1;
        for (int way = 0; way < 4; way++) begin
          data_enable[way] = write_data & (write_way == way[1:0]);
          data_write[way]  = write_data & (write_way == way[1:0]);
        end
      end

      default: begin
      end
    endcase
  end

  // ==========================================================================
  // State machine
  // ==========================================================================

  logic victim_dirty;

  assign victim_dirty  = ways[victim_way].valid & ways[victim_way].dirty;
  assign wb_valid      = (cache_state == CACHE_WRITE_BACK);
  assign fill_ar_valid = (cache_state == CACHE_FILL_ADDR);
  assign fill_ar_addr  = {header_base, op_tile[15:2], 5'd0};

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      cache_state <= CACHE_CLEAR;
      clear_row   <= 8'd0;
      cache_ready <= 1'b0;
      replay      <= 1'b0;
      wb_pending  <= 1'b0;
    end else begin
      if (wb_valid && wb_ready) begin
        wb_pending <= 1'b1;
      end else if (wb_b_done) begin
        wb_pending <= 1'b0;
      end

      case (cache_state)
        CACHE_CLEAR: begin
          clear_row <= clear_row + 8'd1;
          if (clear_row == 8'd255) begin
            cache_state <= CACHE_IDLE;
            cache_ready <= 1'b1;
          end
        end

        CACHE_IDLE: begin
          if (start_op) begin
            replay      <= 1'b0;
            cache_state <= CACHE_COMPARE;
          end
        end

        CACHE_COMPARE: begin
          if (hit) begin
            cache_state <= CACHE_UPDATE;
          end else if (victim_dirty) begin
            cache_state <= CACHE_WRITE_BACK;
          end else begin
            cache_state <= CACHE_FILL_WAIT;
          end
        end

        CACHE_UPDATE: begin
          cache_state <= CACHE_IDLE;
        end

        CACHE_WRITE_BACK: begin
          if (wb_ready) begin
            cache_state <= CACHE_FILL_WAIT;
          end
        end

        // Every outstanding write-back must have its B before the fill is
        // read, because the fill may be of the line just written back.
        CACHE_FILL_WAIT: begin
          if (!wb_pending) begin
            cache_state <= CACHE_FILL_ADDR;
          end
        end

        CACHE_FILL_ADDR: begin
          if (fill_ar_ready) begin
            cache_state <= CACHE_FILL_DATA;
          end
        end

        CACHE_FILL_DATA: begin
          if (fill_valid) begin
            cache_state <= CACHE_FILL_WRITE;
          end
        end

        CACHE_FILL_WRITE: begin
          replay      <= 1'b1;
          cache_state <= CACHE_IDLE;
        end

        default: begin
          cache_state <= CACHE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (start_op && !replay) begin
      op_install <= start_install;
      op_tile    <= start_tile;
      op_header  <= install_header;
    end
  end

endmodule
