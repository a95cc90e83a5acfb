// ============================================================================
// ctw_ref_pkg.sv  Reference model of tile formats and responses
// ============================================================================

package ctw_ref_pkg;

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================

  localparam int TILE_QUADS       = 1024;
  localparam int TILE_MAX_BEATS   = 256;
  localparam int SEGMENT_BEATS    = 32;
  localparam int SEGMENT_BYTES    = 1024;
  localparam int POOL_SEGMENTS    = 16384;
  localparam int SUBBLOCKS        = 384;
  localparam int MAX_SUBBLOCK_BITS = 164;

  localparam bit [3:0] OP_POOL_BASE   = 4'd1;
  localparam bit [3:0] OP_HEADER_BASE = 4'd2;
  localparam bit [3:0] OP_NEXT_TILE   = 4'd3;
  localparam bit [3:0] OP_REPORT_ADDR = 4'd4;
  localparam bit [3:0] OP_REPORT      = 4'd5;

  localparam bit [2:0] STATUS_OK        = 3'd0;
  localparam bit [2:0] STATUS_NO_TILE   = 3'd1;
  localparam bit [2:0] STATUS_CHAIN_END = 3'd2;
  localparam bit [2:0] STATUS_PARITY    = 3'd3;
  localparam bit [2:0] STATUS_MEMORY    = 3'd4;

  typedef bit [63:0]  quad_t;
  typedef bit [255:0] beat_t;
  typedef int         subblock_t   [16];

  // A tile as sent on the decoder port and as packed for DRAM
  class tile_data;
    quad_t quads [TILE_QUADS];
    beat_t beats [TILE_MAX_BEATS];
    int    bits;
    int    bytes;
    int    beat_count;
    int    segments;
  endclass

  // ==========================================================================
  // Stimulus generator
  // ==========================================================================

  // xorshift32, so that every simulator draws the same tiles from a seed
  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Quad of 2x2 luma samples (raster) and one Cb, Cr pair
  function automatic quad_t make_quad(int y0, int y1, int y2, int y3, int cb, int cr, int spare);
    quad_t quad;
    quad[9:0]   = y0[9:0];
    quad[19:10] = y1[9:0];
    quad[29:20] = y2[9:0];
    quad[39:30] = y3[9:0];
    quad[49:40] = cb[9:0];
    quad[59:50] = cr[9:0];
    quad[63:60] = spare[3:0];
    return quad;
  endfunction

  // Smooth picture plus noise of noise_bits bits, so the tile size follows noise_bits
  // Both generator and packer stay out of line, because a copy at every call
  // site makes the compiled testbench too large to build.
  function automatic void make_tile(tile_data tile, int unsigned seed, int noise_bits);
    /*verilator no_inline_task*/
    int unsigned state;
    int          noise_range;
    int          ceiling;
    int          luma [4];
    int          cb;
    int          cr;
    int          base;
    int          x;
    int          y;

    state       = seed | 32'h1;
    noise_range = 1 << noise_bits;
    ceiling     = 1024 - noise_range;
    for (int n = 0; n < TILE_QUADS; n++) begin
      x = ((n / 4) % 16) * 4 + (n % 2) * 2;
      y = ((n / 4) / 16) * 4 + ((n % 4) / 2) * 2;
      for (int i = 0; i < 4; i++) begin
        base    = (ceiling == 0) ? 0 : ((x + i % 2) * 7 + (y + i / 2) * 5 + int'(seed % 97)) % (ceiling + 1);
        luma[i] = base + int'(next_random(state) % noise_range);
      end
      base = (ceiling == 0) ? 0 : (x * 3 + y * 2 + int'(seed % 89)) % (ceiling + 1);
      cb   = base + int'(next_random(state) % noise_range);
      base = (ceiling == 0) ? 0 : (x * 2 + y * 3 + int'(seed % 83)) % (ceiling + 1);
      cr   = base + int'(next_random(state) % noise_range);
      tile.quads[n] = make_quad(luma[0], luma[1], luma[2], luma[3], cb, cr, int'(next_random(state)));
    end
  endfunction

  // The 4x4 subblocks of the planes take ranges (max - min) in turn from count
  // entries of the list below, starting at first, so that each width code and
  // its boundaries occur.
  localparam int RANGE_COUNT = 22;
  localparam int RANGES [RANGE_COUNT] = '{0, 1, 2, 3, 4, 5, 7, 8, 15, 16, 31, 32, 63, 64, 127, 128, 255, 256, 511,
                                         512, 1022, 1023};

  function automatic void make_range_tile(tile_data tile, int unsigned seed, int first, int count);
    /*verilator no_inline_task*/
    int          luma_plane [64 * 64];
    int          cb_plane   [32 * 32];
    int          cr_plane   [32 * 32];
    int          samples    [16];
    int unsigned state;
    int          range;
    int          minimum;
    int          low_index;
    int          high_index;
    int          block_x;
    int          block_y;
    int          x0;
    int          y0;

    state = seed | 32'h1;
    for (int block = 0; block < 384; block++) begin

      // Samples of one subblock
      range      = RANGES[(first + block % count) % RANGE_COUNT];
      minimum    = int'(next_random(state) % (1024 - range));
      low_index  = int'(next_random(state) % 16);
      high_index = (low_index + 1 + int'(next_random(state) % 15)) % 16;
      for (int j = 0; j < 16; j++) samples[j] = minimum + int'(next_random(state) % (range + 1));
      samples[low_index]  = minimum;
      samples[high_index] = minimum + range;

      // Placed as a 4x4 block of its plane
      for (int j = 0; j < 16; j++) begin
        if (block < 256) begin
          block_x = (block % 16) * 4 + j % 4;
          block_y = (block / 16) * 4 + j / 4;
          luma_plane[block_y * 64 + block_x] = samples[j];
        end else begin
          block_x = ((block % 64) % 8) * 4 + j % 4;
          block_y = ((block % 64) / 8) * 4 + j / 4;
          if (block < 320) cb_plane[block_y * 32 + block_x] = samples[j];
          else cr_plane[block_y * 32 + block_x] = samples[j];
        end
      end
    end

    // Quads from the planes
    for (int n = 0; n < TILE_QUADS; n++) begin
      x0 = ((n / 4) % 16) * 4 + (n % 2) * 2;
      y0 = ((n / 4) / 16) * 4 + ((n % 4) / 2) * 2;
      tile.quads[n] = make_quad(luma_plane[y0 * 64 + x0], luma_plane[y0 * 64 + x0 + 1],
                                luma_plane[(y0 + 1) * 64 + x0], luma_plane[(y0 + 1) * 64 + x0 + 1],
                                cb_plane[(y0 / 2) * 32 + x0 / 2], cr_plane[(y0 / 2) * 32 + x0 / 2],
                                int'(next_random(state)));
    end
  endfunction

  // ==========================================================================
  // Packer
  // ==========================================================================

  function automatic int sample_width(int difference);
    int width;
    width = 0;
    while (difference > 0) begin
      width++;
      difference >>= 1;
    end
    return width;
  endfunction

  // Code, minimum and residuals of one subblock, LSB first
  function automatic void encode_subblock(input subblock_t samples, output bit [MAX_SUBBLOCK_BITS-1:0] code,
                                          output int length);
    int minimum;
    int maximum;
    int width;

    minimum = samples[0];
    maximum = samples[0];
    foreach (samples[i]) begin
      if (samples[i] < minimum) minimum = samples[i];
      if (samples[i] > maximum) maximum = samples[i];
    end
    width = sample_width(maximum - minimum);

    code      = '0;
    code[3:0] = width[3:0];
    if (width == 10) begin
      for (int i = 0; i < 16; i++) begin
        code[4 + 10 * i +: 10] = samples[i][9:0];
      end
      length = 164;
    end else begin
      code[13:4] = minimum[9:0];
      for (int i = 0; i < 16; i++) begin
        for (int b = 0; b < width; b++) begin
          code[14 + width * i + b] = ((samples[i] - minimum) >> b) & 1;
        end
      end
      length = 14 + 16 * width;
    end
  endfunction

  // Packed stream of a tile, its length in bits and the derived sizes
  function automatic void pack_tile(tile_data tile);
    /*verilator no_inline_task*/
    int                            luma_plane [64 * 64];
    int                            cb_plane   [32 * 32];
    int                            cr_plane   [32 * 32];
    subblock_t                     samples;
    bit [MAX_SUBBLOCK_BITS-1:0]    code;
    int                            length;
    int                            position;
    int                            x0;
    int                            y0;
    int                            region_x;
    int                            region_y;

    // Planes from quads
    for (int n = 0; n < TILE_QUADS; n++) begin
      x0 = ((n / 4) % 16) * 4 + (n % 2) * 2;
      y0 = ((n / 4) / 16) * 4 + ((n % 4) / 2) * 2;
      for (int i = 0; i < 4; i++) begin
        luma_plane[(y0 + i / 2) * 64 + x0 + i % 2] = int'(tile.quads[n][10 * i +: 10]);
      end
      cb_plane[(y0 / 2) * 32 + x0 / 2] = int'(tile.quads[n][49:40]);
      cr_plane[(y0 / 2) * 32 + x0 / 2] = int'(tile.quads[n][59:50]);
    end

    foreach (tile.beats[i]) tile.beats[i] = '0;
    position = 0;

    // Regions of 8x8 pixels in raster order
    for (int region = 0; region < 64; region++) begin
      region_x = region % 8;
      region_y = region / 8;
      for (int part = 0; part < 6; part++) begin
        for (int j = 0; j < 16; j++) begin
          if (part < 4) begin
            x0 = region_x * 8 + (part % 2) * 4;
            y0 = region_y * 8 + (part / 2) * 4;
            samples[j] = luma_plane[(y0 + j / 4) * 64 + x0 + j % 4];
          end else if (part == 4) begin
            samples[j] = cb_plane[(region_y * 4 + j / 4) * 32 + region_x * 4 + j % 4];
          end else begin
            samples[j] = cr_plane[(region_y * 4 + j / 4) * 32 + region_x * 4 + j % 4];
          end
        end
        encode_subblock(samples, code, length);
        for (int i = 0; i < length; i++) begin
          tile.beats[(position + i) / 256][(position + i) % 256] = code[i];
        end
        position += length;
      end
    end

    tile.bits       = position;
    tile.bytes      = (position + 7) / 8;
    tile.beat_count = (position + 255) / 256;
    tile.segments   = (tile.beat_count + SEGMENT_BEATS - 1) / SEGMENT_BEATS;
  endfunction

  // ==========================================================================
  // Memory formats
  // ==========================================================================

  function automatic bit [63:0] header_word(bit valid, bit [13:0] head, bit [13:0] tail, int count, int bytes);
    bit [63:0] word;
    word        = '0;
    word[0]     = valid;
    word[14:1]  = head;
    word[28:15] = tail;
    word[32:29] = count[3:0];
    word[45:33] = bytes[12:0];
    return word;
  endfunction

  function automatic bit        header_valid(bit [63:0] word); return word[0];             endfunction
  function automatic bit [13:0] header_head (bit [63:0] word); return word[14:1];          endfunction
  function automatic bit [13:0] header_tail (bit [63:0] word); return word[28:15];         endfunction
  function automatic int        header_count(bit [63:0] word); return int'(word[32:29]);   endfunction
  function automatic int        header_bytes(bit [63:0] word); return int'(word[45:33]);   endfunction

  // Link entry with even parity over the next ID and end flag
  function automatic bit [38:0] link_entry(bit [13:0] next, bit end_flag);
    bit [38:0] entry;
    entry        = '0;
    entry[13:0]  = next;
    entry[14]    = end_flag;
    entry[15]    = ^{end_flag, next};
    return entry;
  endfunction

  function automatic bit link_parity_ok(bit [38:0] entry);
    return ^entry[15:0] == 1'b0;
  endfunction

  function automatic bit [31:0] segment_address(bit [7:0] pool_base, int segment);
    return {pool_base, 24'h0} + 32'(segment) * SEGMENT_BYTES;
  endfunction

  function automatic bit [31:0] header_address(bit [12:0] header_base, int tile);
    return {header_base, 19'h0} + 32'(tile) * 8;
  endfunction

  // Status report word, with the wrap and saturation of each field
  function automatic bit [63:0] status_word(int installed, int free_segments, int lost, int dropped, int errors);
    bit [63:0] word;
    word        = '0;
    word[15:0]  = installed[15:0];
    word[31:16] = free_segments[15:0];
    word[47:32] = (lost > 65535) ? 16'hFFFF : lost[15:0];
    word[55:48] = (dropped > 255) ? 8'hFF : dropped[7:0];
    word[62:56] = (errors > 127) ? 7'h7F : errors[6:0];
    return word;
  endfunction

  // ==========================================================================
  // Read responses
  // ==========================================================================

  // Status of a request for segment k of a header
  function automatic bit [2:0] expected_status(bit valid, int count, int segment);
    if (!valid) return STATUS_NO_TILE;
    if (segment >= count) return STATUS_CHAIN_END;
    return STATUS_OK;
  endfunction

  function automatic int expected_beats(bit [2:0] status);
    return (status == STATUS_OK || status == STATUS_MEMORY) ? SEGMENT_BEATS : 1;
  endfunction

  // Beat i of segment k: packed data, zero in the padding and in error beats
  function automatic beat_t expected_data(tile_data tile, int segment, int index, bit [2:0] status);
    if (status != STATUS_OK) return '0;
    return tile.beats[segment * SEGMENT_BEATS + index];
  endfunction

endpackage
