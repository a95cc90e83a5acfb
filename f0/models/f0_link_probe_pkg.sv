// ============================================================================
// f0_link_probe_pkg.sv  Accesses seen at F0's link bank macros
// ============================================================================

package f0_link_probe_pkg;

  import ctw_tb_pkg::*;

  localparam int LINK_BANKS      = 8;
  localparam int LINK_ROWS       = 256;
  localparam int RETRY_WINDOW    = 64;
  localparam int HISTORY_LIMIT   = 65536;

  typedef enum logic [1:0] {
    LINK_IDLE  = 2'd0,
    LINK_READ  = 2'd1,
    LINK_WRITE = 2'd2
  } link_kind_t;

  // One enabled cycle of one bank, stamped with the bench's core cycle
  typedef struct {
    longint       cycle;
    int           bank;
    link_kind_t   kind;
    int           row;
    logic [127:0] word;
  } link_access_t;

  // A read and the write of the same row in the next cycle
  typedef struct {
    longint       read_cycle;
    int           bank;
    int           row;
    logic [127:0] old_word;
    logic [127:0] new_word;
  } link_word_write_t;

  // A read whose write did not follow, then the word write of that row
  typedef struct {
    longint       read_cycle;
    longint       retry_cycle;
    int           bank;
    int           row;
    link_kind_t   next_kind;
    int           next_row;
  } link_dropped_write_t;

  // ==========================================================================
  // Contents and counts
  // ==========================================================================

  logic [127:0] link_memory       [LINK_BANKS][LINK_ROWS];
  logic [127:0] link_last_read    [LINK_BANKS][LINK_ROWS];
  logic [127:0] link_last_written [LINK_BANKS][LINK_ROWS];
  int           link_row_reads    [LINK_BANKS][LINK_ROWS];
  int           link_row_writes   [LINK_BANKS][LINK_ROWS];

  int           link_word_write_count;
  int           link_dropped_write_count;
  int           link_whole_write_count [LINK_BANKS];
  int           link_banks_seen;

  // Records are kept only while the bench asks for them, and it drains
  // the access queue itself, so that long runs of the locked bench stay small.
  bit                  link_history;
  link_access_t        link_accesses       [$];
  link_word_write_t    link_word_writes    [$];
  link_dropped_write_t link_dropped_writes [$];

  // ==========================================================================
  // Pairing state per bank
  // ==========================================================================

  typedef struct {
    longint     cycle;
    int         row;
    link_kind_t next_kind;
    int         next_row;
  } unfollowed_read_t;

  // Each cycle's accesses of all banks, kept for a window, so that a read
  // can be judged once the cycles after it are complete
  localparam int CYCLE_RING = 2 * RETRY_WINDOW;

  longint           ring_cycle  [CYCLE_RING];
  logic [7:0]       ring_reads  [CYCLE_RING];
  logic [7:0]       ring_writes [CYCLE_RING];
  int               ring_row    [CYCLE_RING][LINK_BANKS];

  bit               read_open       [LINK_BANKS];
  longint           read_open_cycle [LINK_BANKS];
  int               read_open_row   [LINK_BANKS];
  logic [127:0]     read_open_word  [LINK_BANKS];
  unfollowed_read_t unfollowed      [LINK_BANKS][$];

  function automatic int link_bank_of(string instance_name);
    for (int i = 0; i + 12 <= instance_name.len(); i++) begin
      if (instance_name.substr(i, i + 10) == "u_link_bank" && instance_name[i + 11] >= "0" &&
          instance_name[i + 11] <= "7")
        return instance_name[i + 11] - "0";
    end
    return -1;
  endfunction

  function automatic void link_register(int bank);
    link_banks_seen++;
  endfunction

  // The read opened on this bank is closed by its access in the next cycle,
  // or by none.
  function automatic void close_read(int bank, longint cycle, bit write, int row);
    unfollowed_read_t open;
    open.cycle     = read_open_cycle[bank];
    open.row       = read_open_row[bank];
    open.next_kind = cycle == open.cycle + 1 ? (write ? LINK_WRITE : LINK_READ) : LINK_IDLE;
    open.next_row  = cycle == open.cycle + 1 ? row : -1;
    unfollowed[bank].push_back(open);
    while (unfollowed[bank].size() > 0 && unfollowed[bank][0].cycle + RETRY_WINDOW < cycle)
      void'(unfollowed[bank].pop_front());
    read_open[bank] = 0;
  endfunction

  function automatic void ring_note(longint cycle, int bank, bit write, int row);
    int slot;
    slot = int'(cycle % CYCLE_RING);
    if (ring_cycle[slot] != cycle) begin
      ring_cycle[slot]  = cycle;
      ring_reads[slot]  = '0;
      ring_writes[slot] = '0;
    end
    if (write) ring_writes[slot][bank] = 1'b1;
    else ring_reads[slot][bank] = 1'b1;
    ring_row[slot][bank] = row;
  endfunction

  function automatic logic [7:0] reads_at(longint cycle);
    int slot;
    slot = int'(cycle % CYCLE_RING);
    return ring_cycle[slot] == cycle ? ring_reads[slot] : '0;
  endfunction

  function automatic logic [7:0] writes_at(longint cycle);
    int slot;
    slot = int'(cycle % CYCLE_RING);
    return ring_cycle[slot] == cycle ? ring_writes[slot] : '0;
  endfunction

  function automatic int row_at(longint cycle, int bank);
    return ring_row[int'(cycle % CYCLE_RING)][bank];
  endfunction

  // A write dropped for a hop leaves its read alone in its cycle, and the
  // hop's reads claim the banks in the next one. A read there that a write
  // of its row follows is a word write's own, not a hop.
  function automatic bit dropped_shape(longint cycle, int bank);
    logic [7:0] claim;
    logic [7:0] after;
    if ((reads_at(cycle) | writes_at(cycle)) != 8'(1 << bank)) return 0;
    claim = reads_at(cycle + 1);
    after = writes_at(cycle + 2);
    if (claim == '0 || writes_at(cycle + 1)[bank]) return 0;
    for (int other = 0; other < LINK_BANKS; other++)
      if (claim[other] && after[other] && row_at(cycle + 2, other) == row_at(cycle + 1, other)) return 0;
    return 1;
  endfunction

  // A word write of a row that an earlier read left unwritten is that
  // read's retry, so the earlier read counts as a dropped write.
  function automatic void match_retry(int bank, int row, longint read_cycle);
    for (int i = 0; i < unfollowed[bank].size(); i++) begin
      if (unfollowed[bank][i].row == row && unfollowed[bank][i].cycle + RETRY_WINDOW >= read_cycle &&
          dropped_shape(unfollowed[bank][i].cycle, bank)) begin
        link_dropped_write_t dropped;
        dropped.read_cycle  = unfollowed[bank][i].cycle;
        dropped.retry_cycle = read_cycle;
        dropped.bank        = bank;
        dropped.row         = row;
        dropped.next_kind   = unfollowed[bank][i].next_kind;
        dropped.next_row    = unfollowed[bank][i].next_row;
        link_dropped_write_count++;
        if (link_history) begin
          link_dropped_writes.push_back(dropped);
          if (link_dropped_writes.size() > HISTORY_LIMIT) void'(link_dropped_writes.pop_front());
        end
        break;
      end
    end
    unfollowed[bank].delete();
  endfunction

  // ==========================================================================
  // Access
  // ==========================================================================

  function automatic void link_access(int bank, bit write, int row, logic [127:0] stored, logic [127:0] written);
    longint cycle;
    bit     word_write;
    cycle      = core_cycle;
    word_write = 0;
    ring_note(cycle, bank, write, row);

    if (read_open[bank] && read_open_cycle[bank] < cycle) begin
      if (write && cycle == read_open_cycle[bank] + 1 && row == read_open_row[bank]) begin
        link_word_write_t record;
        word_write        = 1;
        record.read_cycle = read_open_cycle[bank];
        record.bank       = bank;
        record.row        = row;
        record.old_word   = read_open_word[bank];
        record.new_word   = written;
        link_word_write_count++;
        match_retry(bank, row, record.read_cycle);
        if (link_history) begin
          link_word_writes.push_back(record);
          if (link_word_writes.size() > HISTORY_LIMIT) void'(link_word_writes.pop_front());
        end
        read_open[bank] = 0;
      end else begin
        close_read(bank, cycle, write, row);
      end
    end

    if (write && !word_write) begin
      link_whole_write_count[bank]++;
      unfollowed[bank].delete();
    end

    if (write) begin
      link_row_writes[bank][row]++;
      link_last_written[bank][row] = written;
      link_memory[bank][row]       = written;
    end else begin
      link_row_reads[bank][row]++;
      link_last_read[bank][row] = stored;
      read_open[bank]           = 1;
      read_open_cycle[bank]     = cycle;
      read_open_row[bank]       = row;
      read_open_word[bank]      = stored;
    end

    if (link_history) begin
      link_access_t access;
      access.cycle = cycle;
      access.bank  = bank;
      access.kind  = write ? LINK_WRITE : LINK_READ;
      access.row   = row;
      access.word  = write ? written : stored;
      link_accesses.push_back(access);
      if (link_accesses.size() > HISTORY_LIMIT) void'(link_accesses.pop_front());
    end
  endfunction

  // A read left open with no later access of its bank is closed here
  function automatic void link_settle(longint cycle);
    for (int bank = 0; bank < LINK_BANKS; bank++)
      if (read_open[bank] && read_open_cycle[bank] < cycle) close_read(bank, cycle, 1'b0, -1);
  endfunction

  function automatic void link_clear_history();
    link_accesses.delete();
    link_word_writes.delete();
    link_dropped_writes.delete();
  endfunction

  function automatic logic [15:0] link_entry_at(bit [13:0] segment);
    logic [127:0] word;
    word = link_memory[segment[2:0]][segment[13:6]];
    return word[16 * segment[5:3] +: 16];
  endfunction

endpackage
