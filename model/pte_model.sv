// Kairouan-PTE transaction-level reference model
`timescale 1ns/1ps
package pte_model;

  // sizes and codes
  localparam int BEATS_PER_PAGE = 128;
  localparam bit [31:0] DRAM_WINDOW = 32'h0080_0000;
  localparam bit [31:0] TABLE_OFFSET = 32'h0080_4000;
  localparam bit [31:0] TABLE_SIZE = 32'h0000_4000;
  localparam bit [1:0] OKAY = 2'b00;
  localparam bit [1:0] SLVERR = 2'b10;

  // register map
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_DRAM_BASE = 12'h008;
  localparam bit [11:0] REG_STATUS = 12'h00C;
  localparam bit [11:0] REG_IRQ_STATUS = 12'h010;
  localparam bit [11:0] REG_IRQ_ENABLE = 12'h014;
  localparam bit [11:0] REG_FAILED_PAGE = 12'h018;
  localparam bit [11:0] REG_RELEASE = 12'h01C;
  localparam bit [11:0] REG_INIT = 12'h020;
  localparam bit [11:0] REG_HIT_COUNT = 12'h040;
  localparam bit [11:0] REG_MISS_COUNT = 12'h044;
  localparam bit [11:0] REG_FETCH_COUNT = 12'h048;
  localparam bit [11:0] REG_WRITEBACK_COUNT = 12'h04C;
  localparam bit [11:0] REG_CRC_ERROR_COUNT = 12'h050;
  localparam bit [11:0] REG_FLASH_ERROR_COUNT = 12'h054;
  localparam bit [11:0] REG_DRAM_ERROR_COUNT = 12'h058;
  localparam bit [31:0] ID_VALUE = 32'h5054_4501;

  localparam int IRQ_WB_FAILED = 0;
  localparam int IRQ_FETCH_FAILED = 1;
  localparam int IRQ_DRAM_WRITE_ERROR = 2;
  localparam int IRQ_DRAM_READ_ERROR = 3;
  localparam int IRQ_CRC_ERROR = 4;

  // flash opcodes
  localparam bit [3:0] FLASH_READ = 4'd1;
  localparam bit [3:0] FLASH_WRITE = 4'd2;

  typedef bit [255:0] beat_t;
  typedef beat_t page_t [BEATS_PER_PAGE];
  typedef beat_t beat_set_t [$];

  function automatic bit register_exists(bit [11:0] offset);
    case ({offset[11:2], 2'b00})
      REG_ID, REG_CTRL, REG_DRAM_BASE, REG_STATUS, REG_IRQ_STATUS, REG_IRQ_ENABLE,
      REG_FAILED_PAGE, REG_RELEASE, REG_INIT, REG_HIT_COUNT, REG_MISS_COUNT, REG_FETCH_COUNT,
      REG_WRITEBACK_COUNT, REG_CRC_ERROR_COUNT, REG_FLASH_ERROR_COUNT,
      REG_DRAM_ERROR_COUNT: return 1;
      default: return 0;
    endcase
  endfunction

  function automatic bit register_is_core(bit [11:0] offset);
    case ({offset[11:2], 2'b00})
      REG_ID, REG_CTRL, REG_IRQ_ENABLE: return 0;
      default: return register_exists(offset);
    endcase
  endfunction

  function automatic bit [31:0] register_reset_value(bit [11:0] offset);
    if ({offset[11:2], 2'b00} == REG_ID) return ID_VALUE;
    return 0;
  endfunction

  // address helpers
  function automatic bit [27:0] page_of(bit [39:0] address);
    return address[39:12];
  endfunction

  function automatic bit [7:0] set_of(bit [27:0] page);
    return page[7:0];
  endfunction

  function automatic bit [34:0] beat_key(bit [39:0] address);
    return address[39:5];
  endfunction

  function automatic bit burst_ok(bit [39:0] address, bit [7:0] len, bit [2:0] size, bit [1:0] burst);
    return burst == 2'b01 && size == 3'd5 && address[4:0] == 0 && len <= 127
           && (int'(address[11:5]) + int'(len)) < BEATS_PER_PAGE;
  endfunction

  // CRC-32C, reflected, table per byte
  bit [31:0] crc_table [256];
  bit crc_table_ready = 0;

  function automatic void crc_init();
    for (int i = 0; i < 256; i++) begin
      bit [31:0] value = i;
      for (int k = 0; k < 8; k++)
        value = value[0] ? (value >> 1) ^ 32'h82F6_3B78 : value >> 1;
      crc_table[i] = value;
    end
    crc_table_ready = 1;
  endfunction

  function automatic bit [31:0] crc_beat(bit [31:0] state, beat_t beat);
    if (!crc_table_ready) crc_init();
    for (int k = 0; k < 32; k++)
      state = (state >> 8) ^ crc_table[state[7:0] ^ beat[8*k +: 8]];
    return state;
  endfunction

  function automatic bit [31:0] crc_page(page_t data);
    bit [31:0] state = 32'hFFFF_FFFF;
    for (int b = 0; b < BEATS_PER_PAGE; b++)
      state = crc_beat(state, data[b]);
    return ~state;
  endfunction

  // flash contents
  beat_t flash_store [bit [34:0]];
  bit [31:0] flash_crc [bit [27:0]];

  function automatic beat_t pattern_beat(bit [27:0] page, int beat);
    beat_t value;
    for (int w = 0; w < 8; w++) begin
      bit [31:0] word = {page[19:0], beat[6:0], w[2:0], 2'b01};
      word = word ^ (word << 13);
      word = word ^ (word >> 17);
      word = word ^ (word << 5);
      value[32*w +: 32] = word ^ {4'h5, page[27:20], 20'h0};
    end
    return value;
  endfunction

  function automatic beat_t flash_beat(bit [27:0] page, int beat);
    bit [34:0] key = {page, beat[6:0]};
    if (flash_store.exists(key)) return flash_store[key];
    return pattern_beat(page, beat);
  endfunction

  function automatic void flash_read_page(bit [27:0] page, output page_t data);
    for (int b = 0; b < BEATS_PER_PAGE; b++)
      data[b] = flash_beat(page, b);
  endfunction

  function automatic bit [31:0] flash_page_crc(bit [27:0] page);
    page_t data;
    if (flash_crc.exists(page)) return flash_crc[page];
    flash_read_page(page, data);
    flash_crc[page] = crc_page(data);
    return flash_crc[page];
  endfunction

  function automatic void flash_write_page(bit [27:0] page, page_t data, bit [31:0] crc);
    for (int b = 0; b < BEATS_PER_PAGE; b++)
      flash_store[{page, b[6:0]}] = data[b];
    flash_crc[page] = crc;
  endfunction

  // host write, as accepted at the host port
  class write_record;
    int seq;
    bit [7:0] id;
    bit [39:0] address;
    int len;
    beat_t data [$];
    bit [31:0] strobe [$];
    longint aw_cycle;
    longint b_cycle;
    bit b_sent;
    bit burst_bad;
    bit held;
    bit dropped;
    bit risky;
    bit failed;
    int epoch;
    bit [127:0] issued;
    bit [127:0] done;
    bit [127:0] lost;
    bit [1:0] expected_bresp;

    function new(int seq, bit [7:0] id, bit [39:0] address, int len, longint aw_cycle);
      this.seq = seq;
      this.id = id;
      this.address = address;
      this.len = len;
      this.aw_cycle = aw_cycle;
      this.b_cycle = -1;
      this.issued = 0;
      this.done = 0;
      this.lost = 0;
    endfunction

    function bit complete();
      return data.size() == len + 1;
    endfunction

    function bit drained();
      for (int i = 0; i <= len; i++)
        if (!done[i] && !lost[i]) return 0;
      return 1;
    endfunction
  endclass

  // host read, as accepted at the host port
  typedef enum int {EXPECT_OKAY, EXPECT_ZERO_SLVERR, EXPECT_EPOCH} read_expect_t;

  class read_record;
    int seq;
    bit [7:0] id;
    bit [39:0] address;
    int len;
    bit persistence;
    bit exact;
    longint ar_cycle;
    read_expect_t expect_kind;
    int epoch;
    bit epoch_error;
    bit epoch_unsure;
    bit dram_issued;
    bit no_dram;
    int beats_seen;
    bit [127:0] error_beats;

    function new(int seq, bit [7:0] id, bit [39:0] address, int len, bit persistence, longint ar_cycle);
      this.seq = seq;
      this.id = id;
      this.address = address;
      this.len = len;
      this.persistence = persistence;
      this.ar_cycle = ar_cycle;
      this.error_beats = 0;
    endfunction
  endclass

  // region image: a base value per 32-byte beat and the writes still open on it
  class beat_history;
    beat_set_t base;
    int writes [$];
  endclass

  write_record writes [int];
  beat_history history [bit [34:0]];
  longint open_reads [int];
  int next_write_seq = 0;
  int next_read_seq = 0;
  int epoch_now = 0;
  bit epoch_failed [int];
  bit epoch_unsure [int];
  bit held_pages [bit [27:0]];
  bit failing_pages [bit [27:0]];
  bit risky_pages [bit [27:0]];
  bit [31:0] dram_base = 0;

  typedef enum int {MODE_READ, MODE_EXACT, MODE_WRITEBACK} check_mode_t;

  // image and writes at the last core reset, for a start that rebuilds from the frame table
  beat_history saved_history [bit [34:0]];
  write_record saved_writes [int];

  function automatic void model_reset();
    saved_history = history;
    saved_writes = writes;
    writes.delete();
    history.delete();
    open_reads.delete();
    epoch_failed.delete();
    epoch_unsure.delete();
    epoch_now = 0;
    held_pages.delete();
    failing_pages.delete();
    dram_base = 0;
  endfunction

  function automatic void revert_page(bit [27:0] page);
    for (int b = 0; b < BEATS_PER_PAGE; b++)
      if (history.exists({page, b[6:0]})) history.delete({page, b[6:0]});
  endfunction

  function automatic beat_t apply_beat(beat_t old, beat_t data, bit [31:0] strobe);
    beat_t mask;
    for (int k = 0; k < 32; k++)
      mask[8*k +: 8] = {8{strobe[k]}};
    return (old & ~mask) | (data & mask);
  endfunction

  function automatic void add_unique(ref beat_set_t set, input beat_t value);
    foreach (set[i])
      if (set[i] == value) return;
    if (set.size() < 16) set.push_back(value);
  endfunction

  function automatic beat_set_t apply_write(beat_set_t set, write_record w, bit [34:0] key);
    beat_set_t result;
    int index = int'(key - beat_key(w.address));
    if (w.lost[index]) return set;
    foreach (set[i])
      add_unique(result, apply_beat(set[i], w.data[index], w.strobe[index]));
    if (w.risky)
      foreach (set[i]) add_unique(result, set[i]);
    return result;
  endfunction

  function automatic longint oldest_open_read();
    int seq;
    if (open_reads.first(seq)) return open_reads[seq];
    return 64'h7FFF_FFFF_FFFF_FFFF;
  endfunction

  function automatic beat_history history_of(bit [34:0] key);
    beat_history h;
    if (history.exists(key)) return history[key];
    h = new();
    h.base.push_back(flash_beat(key[34:7], int'(key[6:0])));
    history[key] = h;
    return h;
  endfunction

  function automatic bit beat_arrived(write_record w, bit [34:0] key);
    return w.data.size() > int'(key - beat_key(w.address));
  endfunction

  function automatic void fold(bit [34:0] key);
    beat_history h;
    longint oldest = oldest_open_read();
    if (!history.exists(key)) return;
    h = history[key];
    while (h.writes.size() > 0) begin
      write_record w;
      int index;
      if (!writes.exists(h.writes[0])) begin
        void'(h.writes.pop_front());
        continue;
      end
      w = writes[h.writes[0]];
      index = int'(key - beat_key(w.address));
      if (!(w.b_sent && w.b_cycle < oldest && beat_arrived(w, key) && (w.done[index] || w.lost[index])))
        break;
      h.base = apply_write(h.base, w, key);
      void'(h.writes.pop_front());
    end
  endfunction

  function automatic bit must_see(write_record w, bit [34:0] key, check_mode_t mode, longint ar_cycle);
    int index = int'(key - beat_key(w.address));
    case (mode)
      MODE_READ: return w.b_sent && w.b_cycle < ar_cycle;
      MODE_EXACT: return w.aw_cycle < ar_cycle;
      default: return w.done[index];
    endcase
  endfunction

  function automatic bit may_see(write_record w, bit [34:0] key, check_mode_t mode, longint ar_cycle);
    case (mode)
      MODE_READ: return beat_arrived(w, key);
      MODE_EXACT: return w.aw_cycle == ar_cycle && beat_arrived(w, key);
      default: return 0;
    endcase
  endfunction

  // Every value the beat may hold for a reader of the given kind
  function automatic beat_set_t beat_candidates(bit [34:0] key, check_mode_t mode, longint ar_cycle);
    beat_history h;
    beat_set_t set;
    beat_set_t result;
    int last_must = -1;
    fold(key);
    h = history_of(key);
    set = h.base;
    foreach (h.writes[i])
      if (writes.exists(h.writes[i]))
        if (must_see(writes[h.writes[i]], key, mode, ar_cycle)) last_must = i;
    for (int i = 0; i <= last_must; i++) begin
      if (!writes.exists(h.writes[i])) continue;
      if (!beat_arrived(writes[h.writes[i]], key)) return result;
      set = apply_write(set, writes[h.writes[i]], key);
    end
    foreach (set[j]) add_unique(result, set[j]);
    for (int i = last_must + 1; i < h.writes.size(); i++) begin
      if (!writes.exists(h.writes[i])) continue;
      if (!may_see(writes[h.writes[i]], key, mode, ar_cycle)) break;
      set = apply_write(set, writes[h.writes[i]], key);
      foreach (set[j]) add_unique(result, set[j]);
    end
    return result;
  endfunction

  function automatic bit beat_matches(bit [34:0] key, beat_t value, check_mode_t mode, longint ar_cycle,
                                      output beat_t first_expected);
    beat_set_t set = beat_candidates(key, mode, ar_cycle);
    first_expected = set.size() > 0 ? set[0] : '0;
    foreach (set[i])
      if (set[i] == value) return 1;
    return 0;
  endfunction

  // host port events
  function automatic write_record accept_write(bit [7:0] id, bit [39:0] address, bit [7:0] len,
                                               bit [2:0] size, bit [1:0] burst, longint cycle);
    write_record w = new(next_write_seq++, id, address, int'(len), cycle);
    w.epoch = epoch_now;
    w.burst_bad = !burst_ok(address, len, size, burst);
    w.held = !w.burst_bad && held_pages.exists(page_of(address));
    w.dropped = !w.burst_bad && !w.held && failing_pages.exists(page_of(address));
    w.risky = risky_pages.exists(page_of(address));
    w.expected_bresp = (w.burst_bad || w.held) ? SLVERR : OKAY;
    writes[w.seq] = w;
    if (w.dropped) epoch_failed[w.epoch] = 1;
    if (w.held) epoch_unsure[w.epoch] = 1;
    if (!w.burst_bad && !w.held && !w.dropped)
      for (int i = 0; i <= w.len; i++) begin
        bit [34:0] key = beat_key(address) + i;
        beat_history h = history_of(key);
        h.writes.push_back(w.seq);
      end
    return w;
  endfunction

  function automatic void write_beat(write_record w, beat_t data, bit [31:0] strobe);
    w.data.push_back(data);
    w.strobe.push_back(strobe);
  endfunction

  function automatic void write_failed(write_record w, int first, int count);
    for (int i = first; i < first + count; i++) w.lost[i] = 1;
    w.failed = 1;
    epoch_failed[w.epoch] = 1;
  endfunction

  function automatic read_record accept_read(bit [7:0] id, bit [39:0] address, bit [7:0] len,
                                             bit [2:0] size, bit [1:0] burst, bit persistence,
                                             longint cycle);
    read_record r = new(next_read_seq++, id, address, int'(len), persistence, cycle);
    bit [27:0] page = page_of(address);
    r.expect_kind = EXPECT_OKAY;
    if (!burst_ok(address, len, size, burst)) begin
      r.expect_kind = EXPECT_ZERO_SLVERR;
      r.no_dram = 1;
    end else if (held_pages.exists(page) || failing_pages.exists(page)) begin
      r.expect_kind = EXPECT_ZERO_SLVERR;
      r.no_dram = 1;
    end else if (persistence) begin
      r.expect_kind = EXPECT_EPOCH;
    end
    if (persistence) begin
      r.epoch = epoch_now;
      epoch_now++;
    end
    open_reads[r.seq] = cycle;
    return r;
  endfunction

  function automatic void read_closed(read_record r);
    if (open_reads.exists(r.seq)) open_reads.delete(r.seq);
  endfunction

  // A rebuild after a core reset keeps every write that had its DRAM B. A write
  // that had not may be in DRAM or not, on each beat.
  function automatic void model_restore();
    foreach (saved_history[key]) begin
      beat_history old = saved_history[key];
      beat_history h = new();
      beat_set_t set = old.base;
      foreach (old.writes[i]) begin
        write_record w;
        int index;
        if (!saved_writes.exists(old.writes[i])) continue;
        w = saved_writes[old.writes[i]];
        index = int'(key - beat_key(w.address));
        if (!beat_arrived(w, key) || w.lost[index]) continue;
        if (w.done[index]) begin
          set = apply_write(set, w, key);
        end else begin
          beat_set_t both = set;
          set = apply_write(set, w, key);
          foreach (both[j]) add_unique(set, both[j]);
        end
      end
      foreach (set[j]) add_unique(h.base, set[j]);
      history[key] = h;
    end
    saved_history.delete();
    saved_writes.delete();
  endfunction

endpackage
