// ============================================================================
// ctw_tile_writer.sv  Segment bursts, chain links and header install
// ============================================================================

module ctw_tile_writer (
  input  logic          core_clk,
  input  logic          core_reset,
  input  logic [7:0]    pool_base,

  // Packed beats
  input  logic          beat_valid,
  output logic          beat_ready,
  input  logic [255:0]  beat_data,
  input  logic          beat_first,
  input  logic          beat_last,
  input  logic [15:0]   beat_tile,
  input  logic [12:0]   beat_bytes,

  // Segment bursts
  output logic          seg_aw_valid,
  input  logic          seg_aw_ready,
  output logic [31:0]   seg_aw_addr,
  output logic          seg_w_valid,
  input  logic          seg_w_ready,
  output logic [255:0]  seg_w_data,
  output logic          seg_w_last,
  input  logic          seg_b_done,

  // Segment allocation
  input  logic          alloc_valid,
  output logic          alloc_ready,
  input  logic [13:0]   alloc_id,
  input  logic          pool_empty,
  input  logic          free_pending,

  // Link writes
  output logic          writer_link_valid,
  input  logic          writer_link_ready,
  output logic [13:0]   writer_link_id,
  output logic [15:0]   writer_link_entry,

  // Header install
  output logic          install_valid,
  input  logic          install_ready,
  output logic [15:0]   install_tile,
  output logic [63:0]   install_header,
  input  logic          install_done,
  input  logic [32:0]   install_old,

  // Chain release
  output logic          free_valid,
  input  logic          free_ready,
  output logic [13:0]   free_head_id,
  output logic [13:0]   free_tail_id,
  output logic [3:0]    free_count,
  output logic          free_now,

  output logic          writer_idle,
  output logic [15:0]   tiles_installed,
  output logic [15:0]   tiles_lost
);

  localparam int          CLOSED_DEPTH = 2;
  localparam logic [15:0] LAST_ENTRY   = 16'hC000;   // end flag, next 0, parity 1

  // ==========================================================================
  // Front sequencer
  // ==========================================================================

  typedef enum logic [2:0] {
    FRONT_IDLE,
    FRONT_ALLOC,
    FRONT_LINK,
    FRONT_ADDR,
    FRONT_DATA,
    FRONT_CLOSE,
    FRONT_DISCARD,
    FRONT_QUEUE
  } front_state_t;

  front_state_t front_state;
  logic [15:0]  tile_id;
  logic [13:0]  head_id;
  logic [13:0]  previous_id;
  logic [13:0]  segment_id;
  logic [2:0]   segment_index;
  logic [4:0]   beat_count;
  logic         tail_seen;
  logic         dropped;
  logic [12:0]  byte_length;
  logic [15:0]  link_entry;

  logic         closed_push;
  logic         closed_space;
  logic         front_free_valid;
  logic         back_free_valid;

  // ==========================================================================
  // Write data register
  // ==========================================================================

  logic         w_load;
  logic         w_room;
  logic         beat_take;
  logic         segment_full;
  logic         tile_ends;

  assign w_room       = ~seg_w_valid | seg_w_ready;
  assign beat_take    = beat_valid & beat_ready;
  assign w_load       = (front_state == FRONT_DATA) & w_room & (tail_seen | beat_valid);
  assign beat_ready   = ((front_state == FRONT_DATA) & ~tail_seen & w_room)
                      | (front_state == FRONT_DISCARD)
                      | ((front_state == FRONT_IDLE) & ~beat_first);
  assign segment_full = w_load & (beat_count == 5'd31);
  assign tile_ends    = tail_seen | (beat_take & beat_last);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      seg_w_valid <= 1'b0;
    end else if (w_load) begin
      seg_w_valid <= 1'b1;
    end else if (seg_w_ready) begin
      seg_w_valid <= 1'b0;
    end
  end

  // Zero padding of the last segment
  always_ff @(posedge core_clk) begin
    if (w_load) begin
      seg_w_data <= tail_seen ? '0 : beat_data;
      seg_w_last <= (beat_count == 5'd31);
    end
  end

  // ==========================================================================
  // Front state machine
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      front_state <= FRONT_IDLE;
    end else begin
      case (front_state)
        // A beat that does not open a tile belongs to a lost one and is dropped.
        FRONT_IDLE: begin
          if (beat_valid && beat_first) begin
            front_state <= FRONT_ALLOC;
          end
        end

        // With the pool empty and nothing waiting to be freed, the tile is lost.
        FRONT_ALLOC: begin
          if (alloc_valid) begin
            front_state <= (segment_index == 3'd0) ? FRONT_ADDR : FRONT_LINK;
          end else if (pool_empty && !free_pending) begin
            front_state <= FRONT_DISCARD;
          end
        end

        FRONT_LINK: begin
          if (writer_link_ready) begin
            front_state <= FRONT_ADDR;
          end
        end

        FRONT_ADDR: begin
          if (seg_aw_ready) begin
            front_state <= FRONT_DATA;
          end
        end

        FRONT_DATA: begin
          if (segment_full) begin
            front_state <= tile_ends ? FRONT_CLOSE : FRONT_ALLOC;
          end
        end

        FRONT_CLOSE: begin
          if (writer_link_ready) begin
            front_state <= FRONT_QUEUE;
          end
        end

        FRONT_DISCARD: begin
          if (beat_take && beat_last) begin
            front_state <= FRONT_QUEUE;
          end
        end

        FRONT_QUEUE: begin
          if (closed_push) begin
            front_state <= FRONT_IDLE;
          end
        end

        default: begin
          front_state <= FRONT_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    case (front_state)
      FRONT_IDLE: begin
        tile_id       <= beat_tile;
        segment_index <= 3'd0;
        tail_seen     <= 1'b0;
        dropped       <= 1'b0;
      end

      FRONT_ALLOC: begin
        if (alloc_valid) begin
          previous_id <= segment_id;
          segment_id  <= alloc_id;
          link_entry  <= {^alloc_id, 1'b0, alloc_id};
          if (segment_index == 3'd0) begin
            head_id <= alloc_id;
          end
        end else if (pool_empty && !free_pending) begin
          dropped <= 1'b1;
        end
        beat_count <= 5'd0;
      end

      FRONT_DATA: begin
        if (w_load) begin
          beat_count <= beat_count + 5'd1;
        end
        if (beat_take && beat_last) begin
          tail_seen   <= 1'b1;
          byte_length <= beat_bytes;
        end
        if (segment_full && !tile_ends) begin
          segment_index <= segment_index + 3'd1;
        end
      end

      default: begin
      end
    endcase
  end

  assign alloc_ready       = (front_state == FRONT_ALLOC) & alloc_valid;
  assign seg_aw_valid      = (front_state == FRONT_ADDR);
  assign seg_aw_addr       = {pool_base, segment_id, 10'd0};
  assign writer_link_valid = (front_state == FRONT_LINK) | (front_state == FRONT_CLOSE);
  assign writer_link_id    = (front_state == FRONT_LINK) ? previous_id : segment_id;
  assign writer_link_entry = (front_state == FRONT_LINK) ? link_entry : LAST_ENTRY;

  // The partial chain of a lost tile is released at once, with no snapshot.
  logic freed_partial;

  always_ff @(posedge core_clk) begin
    if (front_state != FRONT_QUEUE) begin
      freed_partial <= 1'b0;
    end else if (front_free_valid && free_ready) begin
      freed_partial <= 1'b1;
    end
  end

  assign front_free_valid = (front_state == FRONT_QUEUE) & dropped & (segment_index != 3'd0)
                          & ~freed_partial & ~back_free_valid;
  assign closed_push      = (front_state == FRONT_QUEUE) & closed_space
                          & (~dropped | (segment_index == 3'd0) | freed_partial);

  // ==========================================================================
  // Closed tiles waiting for their B responses
  // ==========================================================================

  logic [15:0]              closed_tile    [CLOSED_DEPTH];
  logic [63:0]              closed_header  [CLOSED_DEPTH];
  logic [3:0]               closed_bursts  [CLOSED_DEPTH];
  logic                     closed_dropped [CLOSED_DEPTH];
  logic [CLOSED_DEPTH-1:0]  closed_valid;
  logic                     closed_pop;
  logic [63:0]              new_header;
  logic [3:0]               segment_count;

  assign segment_count = {1'b0, segment_index} + 4'd1;
  assign new_header    = dropped ? 64'd0 : {18'd0, byte_length, segment_count, segment_id, head_id, 1'b1};
  assign closed_space  = ~closed_valid[CLOSED_DEPTH-1] | closed_pop;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      closed_valid <= '0;
    end else begin
      case ({closed_push, closed_pop})
        2'b10: closed_valid <= {closed_valid[CLOSED_DEPTH-2:0], 1'b1};
        2'b01: closed_valid <= closed_valid >> 1;
        default: begin
        end
      endcase
    end
  end

  logic [CLOSED_DEPTH-1:0]  closed_remaining;
  logic [CLOSED_DEPTH-1:0]  closed_slot;

  always_comb begin
    closed_remaining = closed_pop ? (closed_valid >> 1) : closed_valid;
    for (int slot = 0; slot < CLOSED_DEPTH; slot++) begin
      closed_slot[slot] = closed_push & ~closed_remaining[slot] & ((slot == 0) || closed_remaining[slot-1]);
    end
  end

  always_ff @(posedge core_clk) begin
    for (int slot = 0; slot < CLOSED_DEPTH; slot++) begin
      if (closed_slot[slot]) begin
        closed_tile[slot]    <= tile_id;
        closed_header[slot]  <= new_header;
        closed_bursts[slot]  <= dropped ? {1'b0, segment_index} : segment_count;
        closed_dropped[slot] <= dropped;
      end else if (closed_pop && slot < CLOSED_DEPTH - 1) begin
        closed_tile[slot]    <= closed_tile[slot+1];
        closed_header[slot]  <= closed_header[slot+1];
        closed_bursts[slot]  <= closed_bursts[slot+1];
        closed_dropped[slot] <= closed_dropped[slot+1];
      end
    end
  end

  // ==========================================================================
  // Back sequencer
  // ==========================================================================

  // B responses of ID 0 return in order, so one count serves the oldest tile.
  typedef enum logic [2:0] {
    BACK_IDLE,
    BACK_INSTALL,
    BACK_OLD,
    BACK_RELEASE,
    BACK_COUNT
  } back_state_t;

  back_state_t  back_state;
  logic [5:0]   b_count;
  logic [32:1]  old_header;
  logic         install_start;

  assign install_valid   = (back_state == BACK_INSTALL);
  assign install_tile    = closed_tile[0];
  assign install_header  = closed_header[0];
  assign install_start   = install_valid & install_ready;
  assign back_free_valid = (back_state == BACK_RELEASE);
  assign closed_pop      = (back_state == BACK_COUNT);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      b_count <= 6'd0;
    end else begin
      b_count <= b_count + {5'd0, seg_b_done} - (install_start ? {2'd0, closed_bursts[0]} : 6'd0);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      back_state      <= BACK_IDLE;
      tiles_installed <= 16'd0;
      tiles_lost      <= 16'd0;
    end else begin
      case (back_state)
        BACK_IDLE: begin
          if (closed_valid[0] && b_count >= {2'd0, closed_bursts[0]}) begin
            back_state <= BACK_INSTALL;
          end
        end

        BACK_INSTALL: begin
          if (install_ready) begin
            back_state <= BACK_OLD;
          end
        end

        BACK_OLD: begin
          if (install_done) begin
            back_state <= install_old[0] ? BACK_RELEASE : BACK_COUNT;
          end
        end

        BACK_RELEASE: begin
          if (free_ready) begin
            back_state <= BACK_COUNT;
          end
        end

        BACK_COUNT: begin
          if (closed_dropped[0]) begin
            if (tiles_lost != 16'hFFFF) begin
              tiles_lost <= tiles_lost + 16'd1;
            end
          end else begin
            tiles_installed <= tiles_installed + 16'd1;
          end
          back_state <= BACK_IDLE;
        end

        default: begin
          back_state <= BACK_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (back_state == BACK_OLD && install_done) begin
      old_header <= install_old[32:1];
    end
  end

  // ==========================================================================
  // Chain release port
  // ==========================================================================

  assign free_valid   = back_free_valid | front_free_valid;
  assign free_head_id = back_free_valid ? old_header[14:1] : head_id;
  assign free_tail_id = back_free_valid ? old_header[28:15] : segment_id;
  assign free_count   = back_free_valid ? old_header[32:29] : {1'b0, segment_index};
  assign free_now     = ~back_free_valid;

  assign writer_idle = (front_state == FRONT_IDLE) & ~closed_valid[0] & (back_state == BACK_IDLE);

endmodule
