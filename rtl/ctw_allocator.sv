// ============================================================================
// ctw_allocator.sv  Segment free list, free-ID cache and deferred free
// ============================================================================

module ctw_allocator #(
  parameter int WALK_CONTEXTS = 16
) (
  input  logic                      core_clk,
  input  logic                      core_reset,
  input  logic                      links_ready,
  output logic                      allocator_ready,

  // Link bank port
  output logic                      alloc_link_valid,
  input  logic                      alloc_link_ready,
  output logic                      alloc_link_write,
  output logic [13:0]               alloc_link_id,
  output logic [15:0]               alloc_link_entry,
  input  logic [13:0]               alloc_link_data,

  // Segment allocation
  output logic                      alloc_valid,
  input  logic                      alloc_ready,
  output logic [13:0]               alloc_id,
  output logic                      pool_empty,
  output logic                      free_pending,

  // Chain release
  input  logic                      free_valid,
  output logic                      free_ready,
  input  logic [13:0]               free_head_id,
  input  logic [13:0]               free_tail_id,
  input  logic [3:0]                free_count,
  input  logic                      free_now,
  input  logic [WALK_CONTEXTS-1:0]  context_busy,

  output logic [14:0]               free_segments
);

  localparam int QUEUE_DEPTH = 4;

  // ==========================================================================
  // Free-ID cache macros
  // ==========================================================================

  // Each 64-bit word holds four IDs, each with two parity bits over its halves.
  // Word w of the 512-word ring lives in macro w[0], row w[8:1].
  logic [1:0]   ram_enable;
  logic [1:0]   ram_write;
  logic [7:0]   ram_row [2];
  logic [63:0]  ram_wdata [2];
  logic [63:0]  ram_rdata [2];

  ctw_sram_256x64 u_free_ram0 (
    .clk     (core_clk),
    .ce_in   (ram_enable[0]),
    .we_in   (ram_write[0]),
    .addr_in (ram_row[0]),
    .wd_in   (ram_wdata[0]),
    .rd_out  (ram_rdata[0])
  );

  ctw_sram_256x64 u_free_ram1 (
    .clk     (core_clk),
    .ce_in   (ram_enable[1]),
    .we_in   (ram_write[1]),
    .addr_in (ram_row[1]),
    .wd_in   (ram_wdata[1]),
    .rd_out  (ram_rdata[1])
  );

  function automatic logic [15:0] cache_slot(input logic [13:0] id);
    cache_slot = {^id[13:7], ^id[6:0], id};
  endfunction

  // ==========================================================================
  // Cache fill after reset
  // ==========================================================================

  // Segments 0 to 2047 go straight into the cache while the link banks are
  // swept, so the free list starts at 2048 and the cache is full when
  // initialization ends.
  logic         filling;
  logic [7:0]   fill_row;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      filling  <= 1'b1;
      fill_row <= 8'd0;
    end else if (filling) begin
      fill_row <= fill_row + 8'd1;
      if (fill_row == 8'd255) begin
        filling <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      allocator_ready <= 1'b0;
    end else begin
      allocator_ready <= links_ready & ~filling;
    end
  end

  // ==========================================================================
  // Cache ring pointers
  // ==========================================================================

  logic [9:0]   write_pointer;
  logic [9:0]   read_pointer;
  logic [9:0]   cache_words;
  logic         word_write;
  logic         word_read;
  logic         read_pending;
  logic         read_bank;

  assign cache_words = write_pointer - read_pointer;

  // ==========================================================================
  // Assembly of refilled IDs
  // ==========================================================================

  logic [63:0]  assembly;
  logic [2:0]   assembly_count;
  logic         assembly_full;
  logic         refill_push;
  logic [13:0]  refill_id;

  assign assembly_full = (assembly_count == 3'd4);

  // A partial word goes straight to the output once the list and the ring are
  // empty, or its last one to three IDs would never be allocated.
  logic         assembly_flush;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      assembly_count <= 3'd0;
    end else if (refill_push) begin
      assembly_count <= assembly_count + 3'd1;
    end else if (word_write || assembly_flush) begin
      assembly_count <= 3'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (refill_push) begin
      assembly <= {cache_slot(refill_id), assembly[63:16]};
    end
  end

  // ==========================================================================
  // Output word and allocation
  // ==========================================================================

  logic [63:0]  hold;
  logic [2:0]   hold_count;
  logic         slot_ok;
  logic         slot_pop;
  logic         slot_discard;

  // An ID that fails parity is dropped, not allocated, because it could name
  // a segment of a live chain. The pool is one segment smaller from then on.
  assign slot_ok      = (hold[15] == ^hold[13:7]) & (hold[14] == ^hold[6:0]);
  assign alloc_valid  = (hold_count != 3'd0) & slot_ok;
  assign alloc_id     = hold[13:0];
  assign slot_discard = (hold_count != 3'd0) & ~slot_ok;
  assign slot_pop     = (alloc_valid & alloc_ready) | slot_discard;

  // A read waits a cycle when the word write needs the same macro.
  assign word_write = ~filling & assembly_full;
  assign word_read  = ~filling & (hold_count == 3'd0) & ~read_pending & (cache_words != 10'd0)
                    & ~(word_write & (write_pointer[0] == read_pointer[0]));

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      write_pointer <= 10'd512;
      read_pointer  <= 10'd0;
      read_pending  <= 1'b0;
      hold_count    <= 3'd0;
    end else begin
      if (word_write) begin
        write_pointer <= write_pointer + 10'd1;
      end

      if (word_read) begin
        read_pointer <= read_pointer + 10'd1;
      end

      read_pending <= word_read;

      if (read_pending) begin
        hold_count <= 3'd4;
      end else if (assembly_flush) begin
        hold_count <= assembly_count;
      end else if (slot_pop) begin
        hold_count <= hold_count - 3'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (word_read) begin
      read_bank <= read_pointer[0];
    end

    if (read_pending) begin
      hold <= ram_rdata[read_bank];
    end else if (assembly_flush) begin
      hold <= assembly >> (7'd16 * (7'd4 - 7'(assembly_count)));
    end else if (slot_pop) begin
      hold <= {16'd0, hold[63:16]};
    end
  end

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      if (filling) begin
        ram_enable[bank] = 1'b1;
        ram_write[bank]  = 1'b1;
        ram_row[bank]    = fill_row;
        for (int slot = 0; slot < 4; slot++) begin
          ram_wdata[bank][slot*16 +: 16] = cache_slot({3'd0, fill_row, bank[0], slot[1:0]});
        end
      end else begin
        ram_enable[bank] = (word_write & (write_pointer[0] == bank[0])) | (word_read & (read_pointer[0] == bank[0]));
        ram_write[bank]  = word_write & (write_pointer[0] == bank[0]);
        ram_row[bank]    = ram_write[bank] ? write_pointer[8:1] : read_pointer[8:1];
        ram_wdata[bank]  = assembly;
      end
    end
  end

  // ==========================================================================
  // Deferred-free queue
  // ==========================================================================

  logic [13:0]               queue_head     [QUEUE_DEPTH];
  logic [13:0]               queue_tail     [QUEUE_DEPTH];
  logic [3:0]                queue_count    [QUEUE_DEPTH];
  logic [WALK_CONTEXTS-1:0]  queue_snapshot [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]    queue_valid;
  logic                      queue_pop;
  logic                      queue_push;

  assign free_ready = ~queue_valid[QUEUE_DEPTH-1];
  assign queue_push = free_valid & free_ready;

  logic [QUEUE_DEPTH-1:0]    valid_after_pop;
  logic [QUEUE_DEPTH-1:0]    push_slot;

  always_comb begin
    valid_after_pop = queue_pop ? (queue_valid >> 1) : queue_valid;
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      push_slot[slot] = queue_push & ~valid_after_pop[slot] & ((slot == 0) || valid_after_pop[slot-1]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= valid_after_pop | push_slot;
    end
  end

  // Snapshot bits clear as the contexts they name go idle.
  always_ff @(posedge core_clk) begin
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      if (push_slot[slot]) begin
        queue_head[slot]     <= free_head_id;
        queue_tail[slot]     <= free_tail_id;
        queue_count[slot]    <= free_count;
        queue_snapshot[slot] <= free_now ? '0 : context_busy;
      end else if (queue_pop && slot < QUEUE_DEPTH - 1) begin
        queue_head[slot]     <= queue_head[slot+1];
        queue_tail[slot]     <= queue_tail[slot+1];
        queue_count[slot]    <= queue_count[slot+1];
        queue_snapshot[slot] <= queue_snapshot[slot+1] & context_busy;
      end else begin
        queue_snapshot[slot] <= queue_snapshot[slot] & context_busy;
      end
    end
  end

  // ==========================================================================
  // Free-list sequencer
  // ==========================================================================

  typedef enum logic [1:0] {
    LIST_IDLE,
    LIST_READ,
    LIST_CAPTURE,
    LIST_RELEASE
  } list_state_t;

  list_state_t  list_state;
  logic [13:0]  free_head;
  logic [14:0]  list_count;
  logic [13:0]  release_head;
  logic [13:0]  release_tail;
  logic [3:0]   release_count;
  logic [14:0]  release_list_count;
  logic         refill_wanted;

  assign assembly_flush = ~filling & (assembly_count != 3'd0) & ~assembly_full & (list_count == 15'd0)
                        & (list_state == LIST_IDLE) & (hold_count == 3'd0) & ~read_pending
                        & (cache_words == 10'd0);

  assign refill_wanted = ~filling & (list_count != 15'd0) & ~assembly_full & (cache_words < 10'd511);
  assign queue_pop     = (list_state == LIST_IDLE) & queue_valid[0] & (queue_snapshot[0] == '0);
  assign refill_push   = (list_state == LIST_CAPTURE);
  assign refill_id     = free_head;

  assign alloc_link_valid = (list_state == LIST_READ) | (list_state == LIST_RELEASE);
  assign alloc_link_write = (list_state == LIST_RELEASE);
  assign alloc_link_id    = (list_state == LIST_RELEASE) ? release_tail : free_head;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      list_state <= LIST_IDLE;
      free_head  <= 14'd2048;
      list_count <= 15'd14336;
    end else begin
      case (list_state)
        LIST_IDLE: begin
          if (queue_pop) begin
            list_state <= LIST_RELEASE;
          end else if (refill_wanted) begin
            list_state <= LIST_READ;
          end
        end

        LIST_READ: begin
          if (alloc_link_ready) begin
            list_state <= LIST_CAPTURE;
          end
        end

        LIST_CAPTURE: begin
          free_head  <= alloc_link_data[13:0];
          list_count <= list_count - 15'd1;
          list_state <= LIST_IDLE;
        end

        LIST_RELEASE: begin
          if (alloc_link_ready) begin
            free_head  <= release_head;
            list_count <= release_list_count;
            list_state <= LIST_IDLE;
          end
        end

        default: begin
          list_state <= LIST_IDLE;
        end
      endcase
    end
  end

  // The tail entry links the chain in front of the current list head. Its
  // parity is computed here so the bank write data comes from a register.
  logic list_empty;

  assign list_empty = (list_count == 15'd0);

  always_ff @(posedge core_clk) begin
    if (queue_pop) begin
      release_head       <= queue_head[0];
      release_tail       <= queue_tail[0];
      release_count      <= queue_count[0];
      release_list_count <= list_count + {11'd0, queue_count[0]};
      alloc_link_entry   <= {^{list_empty, free_head}, list_empty, free_head};
    end
  end

  // ==========================================================================
  // Free segment count
  // ==========================================================================

  logic release_done;

  assign release_done = (list_state == LIST_RELEASE) & alloc_link_ready;
  assign free_pending = queue_valid[0] | (list_state == LIST_RELEASE);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      free_segments <= 15'd16384;
    end else if (release_done) begin
      free_segments <= free_segments + {11'd0, release_count} - {14'd0, slot_pop};
    end else if (slot_pop) begin
      free_segments <= free_segments - 15'd1;
    end
  end

  assign pool_empty = (free_segments == 15'd0);

endmodule
