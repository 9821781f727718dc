// Port monitor and scoreboard of the pte testbench
`timescale 1ns/1ps

module pte_scoreboard
  import pte_model::*;
  import pte_tb_pkg::*;
(
  input logic         clk,
  input logic         rst_n,

  input logic         s_axi_awvalid,
  input logic         s_axi_awready,
  input logic [7:0]   s_axi_awid,
  input logic [39:0]  s_axi_awaddr,
  input logic [7:0]   s_axi_awlen,
  input logic [2:0]   s_axi_awsize,
  input logic [1:0]   s_axi_awburst,
  input logic         s_axi_wvalid,
  input logic         s_axi_wready,
  input logic [255:0] s_axi_wdata,
  input logic [31:0]  s_axi_wstrb,
  input logic         s_axi_wlast,
  input logic         s_axi_bvalid,
  input logic         s_axi_bready,
  input logic [7:0]   s_axi_bid,
  input logic [1:0]   s_axi_bresp,
  input logic         s_axi_arvalid,
  input logic         s_axi_arready,
  input logic [7:0]   s_axi_arid,
  input logic [39:0]  s_axi_araddr,
  input logic [7:0]   s_axi_arlen,
  input logic [2:0]   s_axi_arsize,
  input logic [1:0]   s_axi_arburst,
  input logic [0:0]   s_axi_aruser,
  input logic         s_axi_rvalid,
  input logic         s_axi_rready,
  input logic [7:0]   s_axi_rid,
  input logic [255:0] s_axi_rdata,
  input logic [1:0]   s_axi_rresp,
  input logic         s_axi_rlast,

  input logic         m_axi_awvalid,
  input logic         m_axi_awready,
  input logic [3:0]   m_axi_awid,
  input logic [31:0]  m_axi_awaddr,
  input logic [7:0]   m_axi_awlen,
  input logic         m_axi_wvalid,
  input logic         m_axi_wready,
  input logic [255:0] m_axi_wdata,
  input logic [31:0]  m_axi_wstrb,
  input logic         m_axi_wlast,
  input logic         m_axi_bvalid,
  input logic         m_axi_bready,
  input logic [3:0]   m_axi_bid,
  input logic [1:0]   m_axi_bresp,
  input logic         m_axi_arvalid,
  input logic         m_axi_arready,
  input logic [3:0]   m_axi_arid,
  input logic [31:0]  m_axi_araddr,
  input logic [7:0]   m_axi_arlen,
  input logic         m_axi_rvalid,
  input logic         m_axi_rready,
  input logic [3:0]   m_axi_rid,
  input logic [255:0] m_axi_rdata,
  input logic [1:0]   m_axi_rresp,
  input logic         m_axi_rlast,

  input logic         fl_cmd_valid,
  input logic         fl_cmd_ready,
  input logic [63:0]  fl_cmd_data,
  input logic         fl_wr_valid,
  input logic         fl_wr_ready,
  input logic [255:0] fl_wr_data,
  input logic         fl_wr_last,
  input logic         fl_rd_valid,
  input logic         fl_rd_ready,
  input logic [255:0] fl_rd_data,
  input logic         fl_cpl_valid,
  input logic         fl_cpl_ready,
  input logic [39:0]  fl_cpl_data,

  input logic         apb_pclk,
  input logic         apb_presetn,
  input logic         apb_pready,
  input logic         apb_pslverr,
  input logic         irq
);

  // DRAM-side records
  class dram_access;
    bit [3:0] id;
    bit fill;
    bit writeback;
    bit table_access;
    int table_beat;
    bit [31:0] strobe;
    beat_t word;
    int frame;
    bit [27:0] page;
    int first;
    int len;
    int beat;
    bit error;
    write_record host_write;
    read_record host_read;
    page_t data;
  endclass

  class fetch_record;
    bit [27:0] page;
    page_t data;
  endclass

  // host side
  read_record open_read_list [$];
  read_record read_active;
  read_record persistence_open [$];
  int read_beat;
  write_record write_order [$];
  write_record w_waiting [$];
  beat_t early_data [$];
  bit [31:0] early_strobe [$];
  bit early_last [$];
  write_record undrained [int];
  write_record issuable [$];

  // DRAM side
  dram_access dram_writes [$];
  dram_access dram_b_list [$];
  dram_access dram_r_list [$];
  bit frame_mapped [int];
  bit frame_filled [int];
  int frame_reads [int];
  int frame_writes [int];
  fetch_record good_fetches [$];
  dram_access writebacks [bit [27:0]];

  // frame table as DRAM holds it after each B, known from the start's clear or rebuild
  bit table_valid [int];
  bit [19:0] table_tag [int];
  bit table_started = 0;
  int table_quarters_cleared = 0;
  bit table_clear_open = 0;
  bit table_beats_read [int];
  int releases_pending = 0;
  bit [27:0] writeback_clear_page [int];
  int clear_failures [int];
  dram_access frame_fill [int];
  bit entry_cleared [int];

  // flash side
  bit [27:0] flash_read_page_now;
  page_t flash_read_data;
  int flash_read_beat;
  bit [27:0] flash_write_page_now;
  int flash_write_beat;
  bit flash_write_open;

  // probes used by the tests
  longint cycles_since_release = 0;
  longint first_ready_cycle = -1;
  bit latency_probe = 0;
  longint probe_ar_cycle = -1;
  int probe_latency = -1;
  longint last_host_ar_cycle = -1;
  longint last_host_aw_cycle = -1;
  longint last_host_b_cycle = -1;
  longint last_read_start_cycle = -1;

  function automatic int frame_of(bit [31:0] address);
    return int'((address - dram_base) >> 12);
  endfunction

  function automatic bit is_table_address(bit [31:0] address);
    return address - dram_base >= TABLE_OFFSET && address - dram_base < TABLE_OFFSET + TABLE_SIZE;
  endfunction

  function automatic bit table_names(int frame, bit [27:0] page);
    return table_valid.exists(frame) && table_valid[frame] && {table_tag[frame], 8'(frame >> 3)} == page;
  endfunction

  // The bench gives the table that DRAM holds when software starts the block with a rebuild.
  function automatic void restore_entry(int frame, bit valid, bit [19:0] tag);
    table_valid[frame] = valid;
    table_tag[frame] = tag;
    if (valid) begin
      frame_page[frame] = {tag, 8'(frame >> 3)};
      frame_mapped[frame] = 1;
      frame_filled[frame] = 1;
    end
  endfunction

  function automatic int oldest_read(bit [7:0] id);
    foreach (open_read_list[i])
      if (open_read_list[i].id == id) return i;
    return -1;
  endfunction

  function automatic int oldest_access(dram_access list [$], bit [3:0] id);
    foreach (list[i])
      if (list[i].id == id) return i;
    return -1;
  endfunction

  function automatic int dram_reads_open(bit [3:0] id);
    int count = 0;
    foreach (dram_r_list[i])
      if (dram_r_list[i].id == id) count++;
    return count;
  endfunction

  function automatic int reads_on(int frame);
    return frame_reads.exists(frame) ? frame_reads[frame] : 0;
  endfunction

  function automatic int writes_on(int frame);
    return frame_writes.exists(frame) ? frame_writes[frame] : 0;
  endfunction

  function automatic void clear_state();
    open_read_list.delete();
    persistence_open.delete();
    read_active = null;
    read_beat = 0;
    write_order.delete();
    w_waiting.delete();
    early_data.delete();
    early_strobe.delete();
    early_last.delete();
    undrained.delete();
    issuable.delete();
    dram_writes.delete();
    dram_b_list.delete();
    dram_r_list.delete();
    frame_mapped.delete();
    frame_filled.delete();
    frame_reads.delete();
    frame_writes.delete();
    frame_page.delete();
    good_fetches.delete();
    writebacks.delete();
    table_valid.delete();
    table_tag.delete();
    table_started = 0;
    table_quarters_cleared = 0;
    table_clear_open = 0;
    table_beats_read.delete();
    releases_pending = 0;
    writeback_clear_page.delete();
    clear_failures.delete();
    frame_fill.delete();
    entry_cleared.delete();
    flash_write_open = 0;
    reads_open = 0;
    writes_open = 0;
    requests_issued = requests_accepted;
    tally_fetches = 0;
    tally_writebacks = 0;
    tally_flash_errors = 0;
    tally_crc_errors = 0;
    tally_dram_errors = 0;
    irq_events = 0;
    model_reset();
  endfunction

  // host R
  function automatic void host_r_beat();
    read_record r;
    bit [34:0] key;
    bit [1:0] expected_resp;
    bit either_resp = 0;
    beat_t expected;
    if (read_active == null) begin
      if (oldest_read(s_axi_rid) < 0) begin
        fail($sformatf("host R with ID %0d and no open read of that ID", s_axi_rid));
        return;
      end
      read_active = open_read_list[oldest_read(s_axi_rid)];
      read_beat = 0;
      last_read_start_cycle = cycle;
      r = read_active;
      if (r.persistence) begin
        foreach (persistence_open[i])
          if (persistence_open[i] == r) begin
            if (i != 0)
              fail($sformatf("persistence read ID %0d addr %h completes while the older one ID %0d addr %h is open",
                             r.id, r.address, persistence_open[0].id, persistence_open[0].address));
            persistence_open.delete(i);
            break;
          end
        if (r.expect_kind == EXPECT_EPOCH)
          foreach (undrained[seq])
            if (undrained[seq].aw_cycle < r.ar_cycle) begin
              fail($sformatf("persistence read ID %0d addr %h completes before write seq %0d (addr %h) has its DRAM B",
                             r.id, r.address, seq, undrained[seq].address));
              break;
            end
        r.epoch_error = epoch_failed.exists(r.epoch);
        r.epoch_unsure = epoch_unsure.exists(r.epoch);
      end
    end
    r = read_active;
    if (s_axi_rid != r.id) begin
      fail($sformatf("host R burst of ID %0d interleaved into the burst of ID %0d", s_axi_rid, r.id));
      return;
    end
    if (s_axi_rlast != (read_beat == r.len))
      fail($sformatf("host R rlast %0d on beat %0d of len %0d (ID %0d)", s_axi_rlast, read_beat, r.len, r.id));

    key = beat_key(r.address) + read_beat;
    if (r.expect_kind == EXPECT_ZERO_SLVERR) begin
      if (s_axi_rresp != SLVERR || s_axi_rdata != 0)
        fail($sformatf("host R ID %0d addr %h beat %0d: resp %0d data %h, expected SLVERR with zero data",
                       r.id, r.address, read_beat, s_axi_rresp, s_axi_rdata[63:0]));
    end else begin
      expected_resp = r.error_beats[read_beat] ? SLVERR : OKAY;
      if (r.expect_kind == EXPECT_EPOCH && r.epoch_error) expected_resp = SLVERR;
      if (r.expect_kind == EXPECT_EPOCH && r.epoch_unsure) either_resp = 1;
      if (s_axi_rresp != expected_resp && !(either_resp && (s_axi_rresp == OKAY || s_axi_rresp == SLVERR)))
        fail($sformatf("host R ID %0d addr %h beat %0d: resp %0d, expected %0d",
                       r.id, r.address, read_beat, s_axi_rresp, expected_resp));
      if (!beat_matches(key, s_axi_rdata, r.exact ? MODE_EXACT : MODE_READ, r.ar_cycle, expected))
        fail($sformatf("host R ID %0d addr %h beat %0d: data %h..., expected %h...",
                       r.id, r.address, read_beat, s_axi_rdata[63:0], expected[63:0]));
    end

    read_beats++;
    if (read_beat == r.len) begin
      open_read_list.delete(oldest_read(r.id));
      read_closed(r);
      read_active = null;
      reads_open--;
      reads_done++;
    end else begin
      read_beat++;
    end
  endfunction

  // host B
  function automatic void host_b();
    write_record w;
    if (write_order.size() == 0) begin
      fail($sformatf("host B with ID %0d and no open write", s_axi_bid));
      return;
    end
    w = write_order.pop_front();
    if (s_axi_bid != w.id)
      fail($sformatf("host B ID %0d, expected ID %0d of the oldest write (addr %h)", s_axi_bid, w.id, w.address));
    if (s_axi_bresp != w.expected_bresp)
      fail($sformatf("host B ID %0d addr %h resp %0d, expected %0d", w.id, w.address, s_axi_bresp, w.expected_bresp));
    if (!w.complete())
      fail($sformatf("host B ID %0d addr %h sent before its last W beat", w.id, w.address));
    w.b_sent = 1;
    w.b_cycle = cycle;
    last_host_b_cycle = cycle;
    writes_open--;
    writes_done++;
  endfunction

  // host AR and AW
  function automatic void host_ar();
    read_record r = accept_read(s_axi_arid, s_axi_araddr, s_axi_arlen, s_axi_arsize, s_axi_arburst,
                                s_axi_aruser[0], cycle);
    r.exact = exact_reads;
    open_read_list.push_back(r);
    if (r.persistence && !r.no_dram) persistence_open.push_back(r);
    reads_open++;
    requests_accepted++;
    last_host_ar_cycle = cycle;
    if (latency_probe) begin
      probe_ar_cycle = cycle;
      latency_probe = 0;
    end
  endfunction

  function automatic void attach_w(beat_t data, bit [31:0] strobe, bit last);
    write_record w = w_waiting[0];
    if (last != (w.data.size() == w.len))
      fail($sformatf("host wlast %0d on beat %0d of len %0d: bench error", last, w.data.size(), w.len));
    write_beat(w, data, strobe);
    write_beats++;
    if (w.complete()) void'(w_waiting.pop_front());
  endfunction

  function automatic void host_aw();
    write_record w = accept_write(s_axi_awid, s_axi_awaddr, s_axi_awlen, s_axi_awsize, s_axi_awburst, cycle);
    write_order.push_back(w);
    w_waiting.push_back(w);
    if (!w.burst_bad && !w.held && !w.dropped) begin
      undrained[w.seq] = w;
      issuable.push_back(w);
    end
    writes_open++;
    requests_accepted++;
    last_host_aw_cycle = cycle;
    while (early_data.size() > 0 && w_waiting.size() > 0)
      attach_w(early_data.pop_front(), early_strobe.pop_front(), early_last.pop_front());
  endfunction

  function automatic void host_w();
    if (w_waiting.size() == 0) begin
      early_data.push_back(s_axi_wdata);
      early_strobe.push_back(s_axi_wstrb);
      early_last.push_back(s_axi_wlast);
    end else begin
      attach_w(s_axi_wdata, s_axi_wstrb, s_axi_wlast);
    end
  endfunction

  function automatic bit overlap_unissued(write_record w, bit [34:0] first_key, int len);
    for (int k = 0; k <= w.len; k++)
      if (!w.issued[k] && beat_key(w.address) + k >= first_key && beat_key(w.address) + k <= first_key + len)
        return 1;
    return 0;
  endfunction

  // DRAM AW
  function automatic void dram_aw();
    dram_access a = new();
    int frame = frame_of(m_axi_awaddr);
    bit [11:0] offset = m_axi_awaddr[11:0];
    a.id = m_axi_awid;
    a.frame = frame;
    a.len = int'(m_axi_awlen);
    a.beat = 0;
    if (m_axi_awid == 3) begin
      a.table_access = 1;
      a.table_beat = int'((m_axi_awaddr - dram_base - TABLE_OFFSET) >> 5);
      if (!is_table_address(m_axi_awaddr))
        fail($sformatf("DRAM AW on ID 3 at %h, outside the frame table", m_axi_awaddr));
      else if (table_started ? m_axi_awlen != 0 : (m_axi_awlen != 127 || offset != 0))
        fail($sformatf("DRAM table AW addr %h len %0d: one beat for an entry, 128 beats for the clear before READY",
                       m_axi_awaddr, m_axi_awlen));
      else if (!table_started && (table_clear_open || a.table_beat != 128 * table_quarters_cleared))
        fail($sformatf("DRAM table clear AW at beat %0d with %0d quarters cleared%s: the clear goes in quarter order, each burst after the B of the one before",
                       a.table_beat, table_quarters_cleared, table_clear_open ? " and a burst open" : ""));
      if (!table_started) table_clear_open = 1;
      dram_writes.push_back(a);
      dram_b_list.push_back(a);
      return;
    end
    if (m_axi_awid == 2) begin
      int pick = -1;
      a.fill = 1;
      if (m_axi_awlen != 127 || offset != 0)
        fail($sformatf("DRAM fill AW addr %h len %0d is not one whole frame", m_axi_awaddr, m_axi_awlen));
      foreach (good_fetches[i])
        if (set_of(good_fetches[i].page) == frame[10:3]) begin
          pick = i;
          break;
        end
      if (pick < 0) begin
        fail($sformatf("DRAM fill of frame %0d with no good flash read of a page in set %0d", frame, frame[10:3]));
        return;
      end
      a.page = good_fetches[pick].page;
      a.data = good_fetches[pick].data;
      good_fetches.delete(pick);
      if (reads_on(frame) != 0 || writes_on(frame) != 0)
        fail($sformatf("DRAM fill of frame %0d while %0d reads and %0d writes of its old page are in flight",
                       frame, reads_on(frame), writes_on(frame)));
      if (!table_valid.exists(frame) || table_valid[frame])
        fail($sformatf("DRAM fill of frame %0d before its table entry is cleared", frame));
      else if (!entry_cleared.exists(frame) || !entry_cleared[frame])
        fail($sformatf("DRAM fill of frame %0d with no good clearing write of its table entry since the last record or failed clear",
                       frame));
      foreach (writebacks[page])
        if (writebacks[page].frame == frame) begin
          fail($sformatf("DRAM fill of frame %0d before the writeback of page %h from it has a good flash completion or a release",
                         frame, page));
          break;
        end
      frame_page[frame] = a.page;
      frame_mapped[frame] = 1;
      frame_filled[frame] = 0;
      frame_fill[frame] = a;
      dram_writes.push_back(a);
      dram_b_list.push_back(a);
    end else if (m_axi_awid == 0) begin
      write_record w;
      int pick = -1;
      if (!frame_mapped.exists(frame) || !frame_mapped[frame]) begin
        fail($sformatf("DRAM write to frame %0d, which holds no page", frame));
        return;
      end
      if (!frame_filled[frame])
        fail($sformatf("DRAM write to frame %0d before its fill has its DRAM B", frame));
      a.page = frame_page[frame];
      if (!table_names(frame, a.page))
        fail($sformatf("DRAM write to frame %0d before its table entry names page %h", frame, a.page));
      foreach (issuable[i]) begin
        write_record c = issuable[i];
        int first = (int'(offset) - int'(c.address[11:0])) / 32;
        bit free_range = 1;
        if (page_of(c.address) != a.page || int'(offset) < int'(c.address[11:0]) || first + a.len > c.len)
          continue;
        for (int k = first; k <= first + a.len; k++)
          if (c.issued[k]) free_range = 0;
        if (!free_range) continue;
        pick = i;
        a.first = first;
        break;
      end
      if (pick < 0) begin
        fail($sformatf("DRAM write addr %h len %0d matches no open host write to page %h", m_axi_awaddr,
                       m_axi_awlen, a.page));
        return;
      end
      w = issuable[pick];
      a.host_write = w;
      if (w.len < 32 ? (a.first != 0 || a.len != w.len) : a.len > 31)
        fail($sformatf("DRAM write addr %h len %0d for host write addr %h len %0d: a burst keeps its length, and one over 32 beats goes in pieces of at most 32",
                       m_axi_awaddr, m_axi_awlen, w.address, w.len));
      for (int i = 0; i < pick; i++)
        if (overlap_unissued(issuable[i], beat_key(w.address) + a.first, a.len)) begin
          fail($sformatf("DRAM write of host write ID %0d addr %h overtakes the older write ID %0d addr %h len %0d to the same beats",
                         w.id, w.address, issuable[i].id, issuable[i].address, issuable[i].len));
          break;
        end
      for (int k = a.first; k <= a.first + a.len; k++) w.issued[k] = 1;
      if (&(w.issued | ~((128'd1 << (w.len + 1)) - 1))) issuable.delete(pick);
      frame_writes[frame] = writes_on(frame) + 1;
      dram_writes.push_back(a);
      dram_b_list.push_back(a);
    end
  endfunction

  // DRAM W
  function automatic void dram_w();
    dram_access a;
    if (dram_writes.size() == 0) return;
    a = dram_writes[0];
    if (a.table_access) begin
      if (a.len == 127) begin
        if (m_axi_wdata != 0 || m_axi_wstrb != 32'hFFFF_FFFF)
          fail($sformatf("DRAM table clear beat %0d is not zero with every strobe", a.beat));
      end else begin
        int lane = -1;
        for (int k = 0; k < 4; k++)
          if (m_axi_wstrb == 32'hFF << (8 * k)) lane = k;
        if (lane < 0)
          fail($sformatf("DRAM table entry write with strobe %h, not one 8-byte entry", m_axi_wstrb));
        else if (m_axi_wdata[64 * lane + 21 +: 43] != 0)
          fail($sformatf("DRAM table entry write with unused bits set: %h", m_axi_wdata[64 * lane +: 64]));
        a.strobe = m_axi_wstrb;
        a.word = m_axi_wdata;
        a.frame = 4 * a.table_beat + (lane < 0 ? 0 : lane);
      end
    end else if (a.fill) begin
      if (m_axi_wdata != a.data[a.beat] || m_axi_wstrb != 32'hFFFF_FFFF)
        fail($sformatf("DRAM fill of page %h beat %0d differs from the flash page", a.page, a.beat));
    end else begin
      write_record w = a.host_write;
      int index = a.first + a.beat;
      beat_t mask;
      if (w.data.size() <= index) begin
        fail($sformatf("DRAM W beat %0d of write addr %h sent before its host W beat", index, w.address));
      end else begin
        for (int k = 0; k < 32; k++) mask[8*k +: 8] = {8{w.strobe[index][k]}};
        if (m_axi_wstrb != w.strobe[index] || (m_axi_wdata & mask) != (w.data[index] & mask))
          fail($sformatf("DRAM W beat %0d of write addr %h: strobe %h data %h..., host gave %h %h...", index,
                         w.address, m_axi_wstrb, m_axi_wdata[63:0], w.strobe[index], w.data[index][63:0]));
      end
    end
    a.beat++;
    if (a.beat > a.len) void'(dram_writes.pop_front());
  endfunction

  // DRAM AR
  function automatic void dram_ar();
    dram_access a = new();
    int frame = frame_of(m_axi_araddr);
    bit [11:0] offset = m_axi_araddr[11:0];
    a.id = m_axi_arid;
    a.frame = frame;
    a.len = int'(m_axi_arlen);
    a.beat = 0;
    if (m_axi_arid == 3) begin
      a.table_access = 1;
      a.table_beat = int'((m_axi_araddr - dram_base - TABLE_OFFSET) >> 5);
      if (!is_table_address(m_axi_araddr) || int'(offset[11:5]) + a.len != 127 || table_started)
        fail($sformatf("DRAM table AR addr %h len %0d: only reads to the end of a table quarter before READY",
                       m_axi_araddr, m_axi_arlen));
      else if (a.table_beat != table_beats_read.size() || oldest_access(dram_r_list, 3) >= 0)
        fail($sformatf("DRAM table AR at beat %0d with %0d beats read: the rebuild reads in order, one burst at a time, from the first beat not yet read",
                       a.table_beat, table_beats_read.size()));
      dram_r_list.push_back(a);
      return;
    end
    if (!frame_mapped.exists(frame) || !frame_mapped[frame]) begin
      fail($sformatf("DRAM read of frame %0d (ID %0d), which holds no page", frame, m_axi_arid));
      return;
    end
    if (!frame_filled[frame])
      fail($sformatf("DRAM read of frame %0d before its fill has its DRAM B", frame));
    a.page = frame_page[frame];
    if (m_axi_arid == 1) begin
      a.writeback = 1;
      if (m_axi_arlen != 127 || offset != 0)
        fail($sformatf("DRAM writeback AR addr %h len %0d is not one whole frame", m_axi_araddr, m_axi_arlen));
      if (writes_on(frame) != 0)
        fail($sformatf("writeback read of frame %0d (page %h) with %0d host writes to it in flight",
                       frame, a.page, writes_on(frame)));
      frame_mapped[frame] = 0;
      writeback_reads_seen++;
      dram_r_list.push_back(a);
    end else if (m_axi_arid == 0) begin
      read_record r;
      int pick_id = -1;
      int pick_index = -1;
      bit [255:0] seen = 0;
      foreach (open_read_list[i]) begin
        read_record c = open_read_list[i];
        if (c.dram_issued || c.no_dram || seen[c.id]) continue;
        seen[c.id] = 1;
        if (page_of(c.address) == a.page && c.address[11:0] == offset && c.len == a.len) begin
          pick_id = int'(c.id);
          pick_index = i;
          break;
        end
      end
      if (pick_id < 0) begin
        fail($sformatf("DRAM read addr %h len %0d matches no open host read of page %h at the head of its ID",
                       m_axi_araddr, m_axi_arlen, a.page));
        return;
      end
      r = open_read_list[pick_index];
      foreach (undrained[seq])
        if (page_of(undrained[seq].address) == a.page && undrained[seq].b_sent
            && undrained[seq].b_cycle < r.ar_cycle) begin
          fail($sformatf("DRAM read for host read addr %h issued before the DRAM B of posted write seq %0d",
                         r.address, seq));
          break;
        end
      if (!table_names(frame, a.page))
        fail($sformatf("DRAM read of frame %0d before its table entry names page %h", frame, a.page));
      r.dram_issued = 1;
      a.host_read = r;
      dram_r_list.push_back(a);
    end
    frame_reads[frame] = reads_on(frame) + 1;
  endfunction

  // DRAM R
  function automatic void dram_r();
    dram_access a;
    if (oldest_access(dram_r_list, m_axi_rid) < 0) return;
    a = dram_r_list[oldest_access(dram_r_list, m_axi_rid)];
    if (m_axi_rresp != OKAY) begin
      tally_dram_errors++;
      irq_events[IRQ_DRAM_READ_ERROR] = 1;
    end
    if (a.table_access) begin
      if (m_axi_rresp != OKAY) a.error = 1;
      if (!a.error) table_beats_read[a.table_beat + a.beat] = 1;
      a.beat++;
      if (a.beat > a.len) begin
        dram_r_list.delete(oldest_access(dram_r_list, m_axi_rid));
        table_started = table_beats_read.size() == 512;
      end
      return;
    end
    if (a.writeback) begin
      a.data[a.beat] = m_axi_rdata;
      if (m_axi_rresp != OKAY) a.error = 1;
    end else if (m_axi_rresp != OKAY) begin
      a.host_read.error_beats[a.beat] = 1;
    end
    a.beat++;
    if (a.beat <= a.len) return;
    dram_r_list.delete(oldest_access(dram_r_list, m_axi_rid));
    frame_reads[a.frame] = frame_reads[a.frame] - 1;
    if (a.writeback) begin
      writebacks[a.page] = a;
      if (!a.error)
        for (int b = 0; b < BEATS_PER_PAGE; b++) begin
          beat_t expected;
          if (!beat_matches({a.page, b[6:0]}, a.data[b], MODE_WRITEBACK, 0, expected)) begin
            fail($sformatf("writeback of page %h beat %0d reads %h... from its frame, model holds %h...",
                           a.page, b, a.data[b][63:0], expected[63:0]));
            break;
          end
        end
    end
  endfunction

  // A table entry is recorded only after its page's fill, names no page twice in a set,
  // and is cleared under a writeback only after its good flash completion or a release.
  function automatic void table_write_done(dram_access a);
    if (a.len == 127) begin
      for (int f = 4 * a.table_beat; f < 4 * a.table_beat + 512; f++) table_valid[f] = 0;
      table_quarters_cleared++;
      table_clear_open = 0;
      table_started = table_quarters_cleared == 4;
      return;
    end
    if (a.word[64 * (a.frame % 4) + 20]) begin
      bit [19:0] tag = a.word[64 * (a.frame % 4) +: 20];
      bit [27:0] page = {tag, 8'(a.frame >> 3)};
      if (!frame_mapped.exists(a.frame) || !frame_mapped[a.frame] || frame_page[a.frame] != page
          || !frame_filled[a.frame])
        fail($sformatf("table entry of frame %0d names page %h before that page's fill has its DRAM B", a.frame, page));
      for (int way = 0; way < 8; way++) begin
        int other = (a.frame & ~7) + way;
        if (other != a.frame && table_names(other, page))
          fail($sformatf("table entries of frames %0d and %0d both name page %h", a.frame, other, page));
      end
      table_valid[a.frame] = 1;
      table_tag[a.frame] = tag;
      entry_cleared[a.frame] = 0;
      tally_fetches++;
    end else begin
      if (writeback_clear_page.exists(a.frame)) begin
        tally_writebacks++;
        writeback_clear_page.delete(a.frame);
      end
      if (clear_failures.exists(a.frame)) clear_failures.delete(a.frame);
      foreach (writebacks[page])
        if (writebacks[page].frame == a.frame) begin
          if (releases_pending == 0)
            fail($sformatf("table entry of frame %0d cleared before the writeback of page %h has a good flash completion",
                           a.frame, page));
          else
            releases_pending--;
          writebacks.delete(page);
          break;
        end
      table_valid[a.frame] = 0;
      entry_cleared[a.frame] = 1;
    end
  endfunction

  // A recording write with SLVERR fails its fetch attempt, which fills again, and so does a fill's own
  // clearing write, whose retry must clear again before it fills. Any other clearing write is sent again
  // after SLVERR, and the fourth SLVERR fails its writeback for good. Where the DRAM slave lets such a
  // write land, the table holds it.
  function automatic void table_write_failed(dram_access a);
    if (dram_error_lands) begin
      table_valid[a.frame] = a.word[64 * (a.frame % 4) + 20];
      table_tag[a.frame] = a.word[64 * (a.frame % 4) +: 20];
    end
    if (!a.word[64 * (a.frame % 4) + 20]) entry_cleared[a.frame] = 0;
    if (a.word[64 * (a.frame % 4) + 20] && frame_fill.exists(a.frame)) begin
      fetch_record f = new();
      f.page = frame_fill[a.frame].page;
      f.data = frame_fill[a.frame].data;
      good_fetches.push_front(f);
      frame_mapped[a.frame] = 0;
    end
    if (!a.word[64 * (a.frame % 4) + 20]) begin
      clear_failures[a.frame] = clear_failures.exists(a.frame) ? clear_failures[a.frame] + 1 : 1;
      if (clear_failures[a.frame] == 4) begin
        clear_failures.delete(a.frame);
        if (writeback_clear_page.exists(a.frame)) writeback_clear_page.delete(a.frame);
      end
    end
  endfunction

  // DRAM B
  function automatic void dram_b();
    dram_access a;
    if (oldest_access(dram_b_list, m_axi_bid) < 0) begin
      fail($sformatf("DRAM B with ID %0d and no write open on it: bench error", m_axi_bid));
      return;
    end
    a = dram_b_list[oldest_access(dram_b_list, m_axi_bid)];
    dram_b_list.delete(oldest_access(dram_b_list, m_axi_bid));
    if (m_axi_bresp != OKAY) begin
      tally_dram_errors++;
      irq_events[IRQ_DRAM_WRITE_ERROR] = 1;
    end
    if (a.table_access) begin
      if (m_axi_bresp == OKAY) table_write_done(a);
      else if (a.len == 0) table_write_failed(a);
      else table_clear_open = 0;
    end else if (a.fill) begin
      if (m_axi_bresp == OKAY) begin
        frame_filled[a.frame] = 1;
        fills_seen++;
      end else begin
        fetch_record f = new();
        f.page = a.page;
        f.data = a.data;
        good_fetches.push_front(f);
        frame_mapped[a.frame] = 0;
      end
    end else begin
      write_record w = a.host_write;
      frame_writes[a.frame] = frame_writes[a.frame] - 1;
      for (int k = a.first; k <= a.first + a.len; k++) w.done[k] = 1;
      if (m_axi_bresp != OKAY) write_failed(w, a.first, a.len + 1);
      if (w.drained() && undrained.exists(w.seq)) undrained.delete(w.seq);
    end
  endfunction

  // flash
  function automatic void flash_command();
    bit [3:0] opcode = fl_cmd_data[63:60];
    bit [27:0] page = fl_cmd_data[59:32];
    if (opcode == FLASH_READ) begin
      if (writebacks.exists(page))
        if (!writebacks[page].error) fail($sformatf("flash read of page %h before its writeback has a good completion", page));
      flash_read_page_now = page;
      flash_read_beat = 0;
    end else if (opcode == FLASH_WRITE) begin
      page_t data;
      if (!writebacks.exists(page)) begin
        fail($sformatf("flash write of page %h, which no writeback read out of DRAM", page));
        return;
      end
      if (writebacks[page].error)
        fail($sformatf("flash write of page %h after its writeback read had DRAM SLVERR", page));
      data = writebacks[page].data;
      if (fl_cmd_data[31:0] != crc_page(data))
        fail($sformatf("flash write of page %h carries CRC %h, page data gives %h", page, fl_cmd_data[31:0],
                       crc_page(data)));
      flash_write_page_now = page;
      flash_write_beat = 0;
      flash_write_open = 1;
    end
  endfunction

  function automatic void flash_write_data();
    if (!flash_write_open || !writebacks.exists(flash_write_page_now)) return;
    if (flash_write_beat < BEATS_PER_PAGE && fl_wr_data != writebacks[flash_write_page_now].data[flash_write_beat])
      fail($sformatf("flash write of page %h beat %0d differs from the frame read out", flash_write_page_now,
                     flash_write_beat));
    flash_write_beat++;
  endfunction

  function automatic void flash_completion();
    bit [3:0] opcode = fl_cpl_data[39:36];
    bit [3:0] status = fl_cpl_data[35:32];
    if (status != 0) tally_flash_errors++;
    if (opcode == FLASH_READ && status == 0 && fl_cpl_data[31:0] != crc_page(flash_read_data)) begin
      tally_crc_errors++;
      irq_events[IRQ_CRC_ERROR] = 1;
    end
    if (opcode == FLASH_WRITE && status == 0 && writebacks.exists(flash_write_page_now))
      writeback_clear_page[writebacks[flash_write_page_now].frame] = flash_write_page_now;
    if (opcode == FLASH_READ) begin
      if (status == 0 && fl_cpl_data[31:0] == crc_page(flash_read_data)) begin
        fetch_record f = new();
        for (int i = good_fetches.size() - 1; i >= 0; i--)
          if (good_fetches[i].page == flash_read_page_now) good_fetches.delete(i);
        f.page = flash_read_page_now;
        f.data = flash_read_data;
        good_fetches.push_back(f);
      end
    end else begin
      if (status == 0 && writebacks.exists(flash_write_page_now)) writebacks.delete(flash_write_page_now);
      flash_write_open = 0;
    end
  endfunction

  // stability of every DUT valid and its payload
  logic [31:0] hold_valid;
  logic [31:0] hold_ready;
  logic [1023:0] hold_payload [8];

  function automatic void check_stable(int channel, bit valid, bit ready, logic [1023:0] payload, string name);
    if (hold_valid[channel] && !hold_ready[channel]) begin
      if (!valid)
        fail($sformatf("%s valid dropped before its transfer", name));
      else if (payload != hold_payload[channel])
        fail($sformatf("%s payload changed while valid waited for ready", name));
    end
    hold_valid[channel] = valid;
    hold_ready[channel] = ready;
    hold_payload[channel] = payload;
  endfunction

  function automatic void dump_open();
    foreach (open_read_list[i])
      note($sformatf("open read ID %0d addr %h len %0d persistence %0d accepted %0d, DRAM AR %0d",
                     open_read_list[i].id, open_read_list[i].address, open_read_list[i].len,
                     open_read_list[i].persistence, open_read_list[i].ar_cycle, open_read_list[i].dram_issued));
    foreach (write_order[i])
      note($sformatf("open write ID %0d addr %h len %0d accepted %0d, %0d beats in, DRAM AW beats %h",
                     write_order[i].id, write_order[i].address, write_order[i].len, write_order[i].aw_cycle,
                     write_order[i].data.size(), write_order[i].issued));
    foreach (undrained[seq])
      if (undrained[seq].b_sent)
        note($sformatf("posted write ID %0d addr %h len %0d without DRAM B, beats done %h", undrained[seq].id,
                       undrained[seq].address, undrained[seq].len, undrained[seq].done));
  endfunction

  function automatic void trace_handshakes();
    if (s_axi_arvalid && s_axi_arready)
      note($sformatf("host AR id %0d addr %h len %0d user %0d", s_axi_arid, s_axi_araddr, s_axi_arlen, s_axi_aruser));
    if (s_axi_awvalid && s_axi_awready)
      note($sformatf("host AW id %0d addr %h len %0d", s_axi_awid, s_axi_awaddr, s_axi_awlen));
    if (s_axi_wvalid && s_axi_wready && s_axi_wlast) note("host W last");
    if (s_axi_bvalid && s_axi_bready) note($sformatf("host B id %0d resp %0d", s_axi_bid, s_axi_bresp));
    if (s_axi_rvalid && s_axi_rready && s_axi_rlast) note($sformatf("host R last id %0d resp %0d", s_axi_rid, s_axi_rresp));
    if (m_axi_arvalid && m_axi_arready)
      note($sformatf("DRAM AR id %0d addr %h len %0d", m_axi_arid, m_axi_araddr, m_axi_arlen));
    if (m_axi_awvalid && m_axi_awready)
      note($sformatf("DRAM AW id %0d addr %h len %0d", m_axi_awid, m_axi_awaddr, m_axi_awlen));
    if (m_axi_bvalid && m_axi_bready) note($sformatf("DRAM B id %0d resp %0d", m_axi_bid, m_axi_bresp));
    if (m_axi_rvalid && m_axi_rready && m_axi_rlast) note($sformatf("DRAM R last id %0d", m_axi_rid));
    if (fl_cmd_valid && fl_cmd_ready) note($sformatf("flash command %h", fl_cmd_data));
    if (fl_cpl_valid && fl_cpl_ready) note($sformatf("flash completion %h", fl_cpl_data));
  endfunction

  always @(negedge rst_n) begin
    clear_state();
    hold_valid = 0;
  end

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      if (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready || s_axi_rvalid || m_axi_awvalid
          || m_axi_wvalid || m_axi_bready || m_axi_arvalid || m_axi_rready || fl_cmd_valid || fl_wr_valid
          || fl_rd_ready || fl_cpl_ready)
        fail("a ready or valid output of the host, DRAM or flash port is high while rst_n is low");
      cycles_since_release = 0;
      first_ready_cycle = -1;
      hold_valid = 0;
    end else begin
      cycles_since_release++;
      if (trace && (s_axi_awready || s_axi_arready) && first_ready_cycle < 0) begin
        first_ready_cycle = cycles_since_release;
        note($sformatf("host port ready %0d cycles after rst_n rose", cycles_since_release));
      end
      // Two synchronizer stages, 256 sweep cycles and the output register put the first ready at edge 259.
      if (cycles_since_release <= 258 && (s_axi_awready || s_axi_arready))
        fail($sformatf("host port ready %0d cycles after rst_n rose, before the directory sweep can end",
                       cycles_since_release));

      check_stable(0, s_axi_rvalid, s_axi_rready, {s_axi_rid, s_axi_rdata, s_axi_rresp, s_axi_rlast}, "host R");
      check_stable(1, s_axi_bvalid, s_axi_bready, {s_axi_bid, s_axi_bresp}, "host B");
      check_stable(2, m_axi_awvalid, m_axi_awready, {m_axi_awid, m_axi_awaddr, m_axi_awlen}, "DRAM AW");
      check_stable(3, m_axi_wvalid, m_axi_wready, {m_axi_wdata, m_axi_wstrb, m_axi_wlast}, "DRAM W");
      check_stable(4, m_axi_arvalid, m_axi_arready, {m_axi_arid, m_axi_araddr, m_axi_arlen}, "DRAM AR");
      check_stable(5, fl_cmd_valid, fl_cmd_ready, {fl_cmd_data}, "flash command");
      check_stable(6, fl_wr_valid, fl_wr_ready, {fl_wr_data, fl_wr_last}, "flash write data");

      if (probe_ar_cycle >= 0 && m_axi_arvalid) begin
        probe_latency = int'(cycle - probe_ar_cycle);
        probe_ar_cycle = -1;
      end

      // outputs of the block first, so that nothing counts as caused by an input of the same edge
      if (s_axi_rvalid && s_axi_rready) begin
        host_r_beat();
        progress();
      end
      if (s_axi_bvalid && s_axi_bready) begin
        host_b();
        progress();
      end
      if (m_axi_awvalid && m_axi_awready) dram_aw();
      if (m_axi_wvalid && m_axi_wready) dram_w();
      if (m_axi_arvalid && m_axi_arready) dram_ar();
      if (fl_cmd_valid && fl_cmd_ready) flash_command();
      if (fl_wr_valid && fl_wr_ready) flash_write_data();

      if (trace) trace_handshakes();
      if (s_axi_arvalid && s_axi_arready) host_ar();
      if (s_axi_awvalid && s_axi_awready) host_aw();
      if (s_axi_awvalid && s_axi_awready && s_axi_arvalid && s_axi_arready) same_cycle_pairs++;
      if (s_axi_wvalid && s_axi_wready) host_w();
      if (m_axi_bvalid && m_axi_bready) dram_b();
      if (m_axi_rvalid && m_axi_rready) dram_r();
      if (fl_rd_valid && fl_rd_ready) begin
        if (flash_read_beat < BEATS_PER_PAGE) flash_read_data[flash_read_beat] = fl_rd_data;
        flash_read_beat++;
      end
      if (fl_cpl_valid && fl_cpl_ready) flash_completion();
      if ((m_axi_awvalid && m_axi_awready) || (m_axi_arvalid && m_axi_arready) || (fl_cmd_valid && fl_cmd_ready))
        progress();
    end
  end

  // APB domain reset
  always @(posedge apb_pclk)
    if (!apb_presetn && (apb_pready || apb_pslverr || irq))
      fail("apb_pready, apb_pslverr or irq high while apb_presetn is low");

endmodule
