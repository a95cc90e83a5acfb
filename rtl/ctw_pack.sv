// ============================================================================
// ctw_pack.sv  Subblock packer, staged tile to 256-bit beats
// ============================================================================

module ctw_pack (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,

  input  logic         tile_valid,
  input  logic [15:0]  tile_id,
  output logic         pack_read,
  output logic [7:0]   pack_address,
  input  logic [239:0] pack_word,
  output logic         pack_done,
  output logic         pack_idle,

  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [255:0] beat_data,
  output logic         beat_first,
  output logic         beat_last,
  output logic [15:0]  beat_tile,
  output logic [12:0]  beat_bytes
);

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // Control
  logic         tile_active;
  logic         tile_start;
  logic         advance;
  logic         advance_next;
  logic         first_pending;

  // Sequencer and read address stage
  logic         issuing;
  logic [5:0]   issue_region;
  logic [2:0]   issue_slot;
  logic         issue_end;
  logic         s0_valid;
  logic         s0_end;
  logic         s0_final;
  logic         s0_last_read;
  logic         s0_chroma;
  logic         s0_cr;
  logic [1:0]   s0_block;
  logic         s0_load;

  // Read data stage
  logic         r1_valid;
  logic         r1_end;
  logic         r1_final;
  logic         r1_last_read;
  logic         r1_chroma;
  logic         r1_cr;
  logic [1:0]   r1_block;
  logic [9:0]   chroma_cb [4][4];
  logic [9:0]   chroma_cr [4][4];
  logic [9:0]   luma_sample [16];
  logic [9:0]   cb_sample [16];
  logic [9:0]   cr_sample [16];

  // Samples, minimum and maximum
  logic         r2_valid;
  logic         r2_end;
  logic         r2_final;
  logic [9:0]   r2_sample [16];
  logic         r3_valid;
  logic         r3_end;
  logic         r3_final;
  logic [9:0]   r3_sample [16];
  logic [9:0]   r3_group_min [4];
  logic [9:0]   r3_group_max [4];
  logic         r4_valid;
  logic         r4_end;
  logic         r4_final;
  logic [9:0]   r4_sample [16];
  logic [9:0]   r4_min;
  logic [9:0]   r4_max;

  // Width code and values
  logic [9:0]   sample_range;
  logic [3:0]   width_code;
  logic         r5_valid;
  logic         r5_end;
  logic         r5_final;
  logic [3:0]   r5_width;
  logic [9:0]   r5_min;
  logic [9:0]   r5_value [16];

  // Field assembly and placement
  logic [163:0] field;
  logic [7:0]   field_length;
  logic         r6_valid;
  logic         r6_end;
  logic         r6_final;
  logic [163:0] r6_field;
  logic [7:0]   r6_length;
  logic [7:0]   fill;
  logic [15:0]  total_bits;
  logic [8:0]   fill_sum;
  logic         r7_valid;
  logic         r7_end;
  logic         r7_emit;
  logic         r7_last;
  logic [7:0]   r7_offset;
  logic [163:0] r7_field;
  logic         r8_valid;
  logic         r8_end;
  logic         r8_emit;
  logic         r8_last;
  logic [3:0]   r8_coarse;
  logic [178:0] r8_shifted;

  // Accumulator and beat buffer
  logic [418:0] placed;
  logic [255:0] merged;
  logic [255:0] accumulator;
  logic         push;
  logic         pop;
  logic [2:0]   occupied;
  logic [2:0]   occupied_kept;
  logic [255:0] entry_data [3];
  logic [2:0]   entry_first;
  logic [2:0]   entry_last;
  logic [2:0]   entry_load;

  // Gated clocks
  logic         samples_clk;
  logic         chroma_clk;
  logic         minmax_clk;
  logic         extreme_clk;
  logic         value_clk;
  logic         field_clk;
  logic         offset_clk;
  logic         shift_clk;
  logic         accumulator_clk;
  logic [2:0]   entry_clk;

  // ==========================================================================
  // Tile control
  // ==========================================================================

  assign pack_idle  = !tile_active && !occupied[0];
  assign tile_start = pack_idle && tile_valid;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      tile_active <= 1'b0;
    end else if (tile_start) begin
      tile_active <= 1'b1;
    end else if (advance && r8_valid && r8_end) begin
      tile_active <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (tile_start) begin
      beat_tile <= tile_id;
    end
  end

  // The buffer may hold three beats. The stages move only when it keeps a
  // free entry for the beat that the merge may add, so the stall is a
  // register and no path runs from beat_ready to the SRAM enable.
  assign advance_next = !occupied[2] && !(occupied[1] && push);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      advance <= 1'b1;
    end else begin
      advance <= advance_next;
    end
  end

  // ==========================================================================
  // Sequencer: per region four luma reads, then Cb and Cr
  // ==========================================================================

  assign s0_load = !s0_valid || advance_next;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      issuing   <= 1'b0;
      issue_end <= 1'b0;
      s0_valid  <= 1'b0;
    end else if (tile_start) begin
      issuing   <= 1'b1;
      issue_end <= 1'b0;
    end else if (s0_load) begin
      s0_valid <= issuing;
      if (issuing && issue_end) begin
        issuing <= 1'b0;
      end else if (issuing && issue_slot == 3'd5 && issue_region == 6'd63) begin
        issue_end <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (tile_start) begin
      issue_region <= '0;
      issue_slot   <= '0;
    end else if (s0_load && issuing && !issue_end) begin
      issue_slot <= issue_slot == 3'd5 ? 3'd0 : issue_slot + 3'd1;
      if (issue_slot == 3'd5) begin
        issue_region <= issue_region + 6'd1;
      end
    end
  end

  // Word address {region row, block row, region column, block column}
  always_ff @(posedge core_clk) begin
    if (s0_load) begin
      s0_end       <= issue_end;
      s0_final     <= !issue_end && issue_region == 6'd63 && issue_slot == 3'd5;
      s0_last_read <= !issue_end && issue_region == 6'd63 && issue_slot == 3'd3;
      s0_chroma    <= issue_slot[2];
      s0_cr        <= issue_slot[0];
      s0_block     <= issue_slot[1:0];
      pack_address <= {issue_region[5:3], issue_slot[1], issue_region[2:0], issue_slot[0]};
    end
  end

  // Read only when the sample stage will take the word in the next cycle,
  // because the macro gives X after a cycle without chip enable.
  assign pack_read = s0_valid && !s0_end && !s0_chroma && advance_next;

  // ==========================================================================
  // Read data: luma and chroma samples
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= s0_valid && advance_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance_next) begin
      r1_end       <= s0_end;
      r1_final     <= s0_final;
      r1_last_read <= s0_last_read;
      r1_chroma    <= s0_chroma;
      r1_cr        <= s0_cr;
      r1_block     <= s0_block;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      pack_done <= 1'b0;
    end else begin
      pack_done <= r1_valid && r1_last_read;
    end
  end

  // Raster order within the 4x4 block
  always_comb begin
    for (int y = 0; y < 4; y++) begin
      for (int x = 0; x < 4; x++) begin
        luma_sample[4*y + x] = pack_word[60*(2*(y/2) + x/2) + 10*(2*(y%2) + x%2) +: 10];
        cb_sample[4*y + x]   = chroma_cb[2*(y/2) + x/2][2*(y%2) + x%2];
        cr_sample[4*y + x]   = chroma_cr[2*(y/2) + x/2][2*(y%2) + x%2];
      end
    end
  end

  ctw_clock_gate u_chroma_gate (
    .clk       (core_clk),
    .enable    (r1_valid && !r1_end && !r1_chroma),
    .scan_en   (scan_en),
    .gated_clk (chroma_clk)
  );

  always_ff @(posedge chroma_clk) begin
    for (int q = 0; q < 4; q++) begin
      chroma_cb[r1_block][q] <= pack_word[60*q + 40 +: 10];
      chroma_cr[r1_block][q] <= pack_word[60*q + 50 +: 10];
    end
  end

  ctw_clock_gate u_samples_gate (
    .clk       (core_clk),
    .enable    (r1_valid && !r1_end),
    .scan_en   (scan_en),
    .gated_clk (samples_clk)
  );

  always_ff @(posedge samples_clk) begin
    for (int i = 0; i < 16; i++) begin
      if (!r1_chroma) begin
        r2_sample[i] <= luma_sample[i];
      end else if (r1_cr) begin
        r2_sample[i] <= cr_sample[i];
      end else begin
        r2_sample[i] <= cb_sample[i];
      end
    end
  end

  // ==========================================================================
  // Pipeline control, stages 2 to 8
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      r2_valid <= 1'b0;
      r3_valid <= 1'b0;
      r4_valid <= 1'b0;
      r5_valid <= 1'b0;
      r6_valid <= 1'b0;
      r7_valid <= 1'b0;
      r8_valid <= 1'b0;
    end else if (advance) begin
      r2_valid <= r1_valid;
      r3_valid <= r2_valid;
      r4_valid <= r3_valid;
      r5_valid <= r4_valid;
      r6_valid <= r5_valid;
      r7_valid <= r6_valid;
      r8_valid <= r7_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      r2_end   <= r1_end;
      r2_final <= r1_final;
      r3_end   <= r2_end;
      r3_final <= r2_final;
      r4_end   <= r3_end;
      r4_final <= r3_final;
      r5_end   <= r4_end;
      r5_final <= r4_final;
      r6_end   <= r5_end;
      r6_final <= r5_final;
      r7_end   <= r6_end;
      r8_end   <= r7_end;
      r8_emit  <= r7_emit;
      r8_last  <= r7_last;
    end
  end

  // ==========================================================================
  // Minimum and maximum, two levels per stage
  // ==========================================================================

  ctw_clock_gate u_minmax_gate (
    .clk       (core_clk),
    .enable    (advance && r2_valid && !r2_end),
    .scan_en   (scan_en),
    .gated_clk (minmax_clk)
  );

  always_ff @(posedge minmax_clk) begin
    for (int g = 0; g < 4; g++) begin
      r3_group_min[g] <= extreme_of_four(r2_sample[4*g], r2_sample[4*g + 1], r2_sample[4*g + 2], r2_sample[4*g + 3], 1'b0);
      r3_group_max[g] <= extreme_of_four(r2_sample[4*g], r2_sample[4*g + 1], r2_sample[4*g + 2], r2_sample[4*g + 3], 1'b1);
    end
    r3_sample <= r2_sample;
  end

  ctw_clock_gate u_extreme_gate (
    .clk       (core_clk),
    .enable    (advance && r3_valid && !r3_end),
    .scan_en   (scan_en),
    .gated_clk (extreme_clk)
  );

  always_ff @(posedge extreme_clk) begin
    r4_min    <= extreme_of_four(r3_group_min[0], r3_group_min[1], r3_group_min[2], r3_group_min[3], 1'b0);
    r4_max    <= extreme_of_four(r3_group_max[0], r3_group_max[1], r3_group_max[2], r3_group_max[3], 1'b1);
    r4_sample <= r3_sample;
  end

  // ==========================================================================
  // Width code and residuals
  // ==========================================================================

  assign sample_range = r4_max - r4_min;

  always_comb begin
    width_code = 4'd0;
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      if (sample_range[bit_index]) begin
        width_code = 4'(bit_index + 1);
      end
    end
  end

  ctw_clock_gate u_value_gate (
    .clk       (core_clk),
    .enable    (advance && r4_valid && !r4_end),
    .scan_en   (scan_en),
    .gated_clk (value_clk)
  );

  // Width 10 carries raw samples and no minimum
  always_ff @(posedge value_clk) begin
    r5_width <= width_code;
    r5_min   <= r4_min;
    for (int i = 0; i < 16; i++) begin
      r5_value[i] <= sample_range[9] ? r4_sample[i] : r4_sample[i] - r4_min;
    end
  end

  // ==========================================================================
  // Field assembly: code, minimum, sixteen values of the code's width
  // ==========================================================================

  always_comb begin
    field = '0;
    field[3:0] = r5_width;
    if (r5_width == 4'd10) begin
      for (int i = 0; i < 16; i++) begin
        field[4 + 10*i +: 10] = r5_value[i];
      end
    end else begin
      field[13:4] = r5_min;
      for (int width = 1; width < 10; width++) begin
        if (r5_width == 4'(width)) begin
          for (int i = 0; i < 16; i++) begin
            for (int bit_index = 0; bit_index < width; bit_index++) begin
              field[14 + width*i + bit_index] = r5_value[i][bit_index];
            end
          end
        end
      end
    end
  end

  assign field_length = r5_width == 4'd10 ? 8'd164 : {r5_width, 4'd0} + 8'd14;

  ctw_clock_gate u_field_gate (
    .clk       (core_clk),
    .enable    (advance && r5_valid),
    .scan_en   (scan_en),
    .gated_clk (field_clk)
  );

  always_ff @(posedge field_clk) begin
    r6_field  <= r5_end ? '0 : field;
    r6_length <= r5_end ? '0 : field_length;
  end

  // ==========================================================================
  // Stream offset
  // ==========================================================================

  assign fill_sum = {1'b0, fill} + {1'b0, r6_length};

  always_ff @(posedge core_clk) begin
    if (tile_start) begin
      fill       <= '0;
      total_bits <= '0;
    end else if (advance && r6_valid) begin
      fill       <= fill_sum[7:0];
      total_bits <= total_bits + 16'(r6_length);
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance && r6_valid && r6_end) begin
      beat_bytes <= 13'((total_bits + 16'd7) >> 3);
    end
  end

  // The end marker flushes a partly filled beat. When the last subblock ends
  // exactly on a beat boundary, its own beat is marked last instead.
  always_ff @(posedge core_clk) begin
    if (advance) begin
      r7_emit   <= r6_end ? fill != 8'd0 : fill_sum[8];
      r7_last   <= r6_end || (r6_final && fill_sum[7:0] == 8'd0);
      r7_offset <= fill;
    end
  end

  ctw_clock_gate u_offset_gate (
    .clk       (core_clk),
    .enable    (advance && r6_valid),
    .scan_en   (scan_en),
    .gated_clk (offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    r7_field <= r6_field;
  end

  // Bit shift within 16 bits, then the 16-bit step at the merge
  ctw_clock_gate u_shift_gate (
    .clk       (core_clk),
    .enable    (advance && r7_valid),
    .scan_en   (scan_en),
    .gated_clk (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    r8_shifted <= {15'd0, r7_field} << r7_offset[3:0];
    r8_coarse  <= r7_offset[7:4];
  end

  // ==========================================================================
  // Merge into the accumulator
  // ==========================================================================

  assign placed = {240'd0, r8_shifted} << {r8_coarse, 4'd0};
  assign merged = accumulator | placed[255:0];
  assign push   = advance && r8_valid && r8_emit;

  ctw_clock_gate u_accumulator_gate (
    .clk       (core_clk),
    .enable    (tile_start || (advance && r8_valid)),
    .scan_en   (scan_en),
    .gated_clk (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    if (tile_start) begin
      accumulator <= '0;
    end else if (r8_emit) begin
      accumulator <= {93'd0, placed[418:256]};
    end else begin
      accumulator <= merged;
    end
  end

  always_ff @(posedge core_clk) begin
    if (tile_start) begin
      first_pending <= 1'b1;
    end else if (push) begin
      first_pending <= 1'b0;
    end
  end

  // ==========================================================================
  // Beat buffer, three entries, entry 0 drives the port
  // ==========================================================================

  assign pop           = occupied[0] && beat_ready;
  assign occupied_kept = pop ? {1'b0, occupied[2:1]} : occupied;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      occupied <= '0;
    end else if (push) begin
      occupied <= {occupied_kept[1:0], 1'b1};
    end else begin
      occupied <= occupied_kept;
    end
  end

  // A push lands on the first free entry after the pop has shifted
  assign entry_load = (push ? ~occupied_kept & {occupied_kept[1:0], 1'b1} : 3'b000)
                    | (pop ? {1'b0, occupied[2:1]} : 3'b000);

  for (genvar entry = 0; entry < 3; entry++) begin : g_entry
    logic [257:0] content;
    logic [257:0] content_next;

    ctw_clock_gate u_entry_gate (
      .clk       (core_clk),
      .enable    (entry_load[entry]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[entry])
    );

    if (entry < 2) begin : g_shift
      assign content_next = pop && occupied[entry + 1] ? {entry_first[entry + 1], entry_last[entry + 1], entry_data[entry + 1]}
                                                       : {first_pending, r8_last, merged};
    end else begin : g_tail
      assign content_next = {first_pending, r8_last, merged};
    end

    always_ff @(posedge entry_clk[entry]) begin
      content <= content_next;
    end

    assign entry_first[entry] = content[257];
    assign entry_last[entry]  = content[256];
    assign entry_data[entry]  = content[255:0];
  end

  assign beat_valid = occupied[0];
  assign beat_data  = entry_data[0];
  assign beat_first = entry_first[0];
  assign beat_last  = entry_last[0];

  // ==========================================================================
  // Functions
  // ==========================================================================

  function automatic logic [9:0] extreme_of_two(input logic [9:0] a, input logic [9:0] b, input logic take_max);
    return ((a < b) ^ take_max) ? a : b;
  endfunction

  function automatic logic [9:0] extreme_of_four(input logic [9:0] a, input logic [9:0] b, input logic [9:0] c,
                                                 input logic [9:0] d, input logic take_max);
    return extreme_of_two(extreme_of_two(a, b, take_max), extreme_of_two(c, d, take_max), take_max);
  endfunction

endmodule
