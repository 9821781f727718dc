// Power loss and reset tests of the pte testbench, included in pte_tb after pte_tb_directed.svh

// port events that can start a reset
typedef enum int {
  AT_HOST_AW, AT_TABLE_AW, AT_TABLE_B, AT_RECORD_W, AT_RECORD_B, AT_TABLE_AR, AT_TABLE_R_BEAT, AT_FLASH_READ_BEAT,
  AT_FLASH_READ_COMMAND, AT_FILL_BEAT, AT_FILL_B,
  AT_WRITEBACK_R_BEAT, AT_FLASH_WRITE_BEAT, AT_FLASH_WRITE_DONE
} port_event_t;

port_event_t trigger_event;
bit trigger_armed = 0;
bit trigger_hit = 0;
bit trigger_timed_out = 0;
int trigger_left = 0;
int trigger_beat = -1;
int trigger_limit = 0;
realtime trigger_time = 0;

int watch_aw_ids [$];
bit watch_table_records [$];
int watch_w_beat = 0;
int watch_writeback_beat = 0;
int watch_table_r_beat = 0;
int watch_flash_read_beat = 0;
int watch_flash_write_beat = 0;
bit [27:0] watch_flash_write_page = 0;
int watch_writeback_frame = 0;

task automatic arm_trigger(port_event_t kind, int occurrence = 1, int beat = -1, int limit = 40000);
  trigger_event = kind;
  trigger_left = occurrence;
  trigger_beat = beat;
  trigger_limit = limit;
  trigger_hit = 0;
  trigger_timed_out = 0;
  trigger_armed = 1;
endtask

function automatic void port_event(port_event_t kind, int beat = -1);
  if (!trigger_armed || kind != trigger_event || (trigger_beat >= 0 && beat != trigger_beat)) return;
  trigger_left--;
  if (trigger_left > 0) return;
  trigger_armed = 0;
  trigger_time = $realtime;
  trigger_hit = 1;
endfunction

// Events are taken from the handshakes of each edge, so a reset started from one lands in that same cycle.
always @(posedge clk) begin
  if (!rst_n) begin
    watch_aw_ids.delete();
    watch_table_records.delete();
    watch_w_beat = 0;
    watch_writeback_beat = 0;
    watch_table_r_beat = 0;
    watch_flash_read_beat = 0;
    watch_flash_write_beat = 0;
  end else begin
    if (s_axi_awvalid && s_axi_awready) port_event(AT_HOST_AW);

    // DRAM writes
    if (m_axi_awvalid && m_axi_awready) begin
      watch_aw_ids.push_back(int'(m_axi_awid));
      if (m_axi_awid == 3 && m_axi_awlen == 0) port_event(AT_TABLE_AW);
    end
    if (m_axi_wvalid && m_axi_wready && watch_aw_ids.size() > 0) begin
      if (watch_aw_ids[0] == 2) port_event(AT_FILL_BEAT, watch_w_beat);
      watch_w_beat++;

      // A table write that makes an entry valid records a fill.
      if (watch_aw_ids[0] == 3 && m_axi_wlast) begin
        bit record = 0;
        for (int lane = 0; lane < 4; lane++)
          if (m_axi_wstrb[8 * lane] && m_axi_wdata[64 * lane + 20]) record = 1;
        watch_table_records.push_back(record);
        if (record) port_event(AT_RECORD_W);
      end
      if (m_axi_wlast) begin
        void'(watch_aw_ids.pop_front());
        watch_w_beat = 0;
      end
    end
    if (m_axi_bvalid && m_axi_bready && m_axi_bid == 3) begin
      port_event(AT_TABLE_B);
      if (watch_table_records.size() > 0 && watch_table_records.pop_front()) port_event(AT_RECORD_B);
    end
    if (m_axi_bvalid && m_axi_bready && m_axi_bid == 2) port_event(AT_FILL_B);

    // DRAM reads
    if (m_axi_arvalid && m_axi_arready && m_axi_arid == 3) port_event(AT_TABLE_AR);
    if (m_axi_arvalid && m_axi_arready && m_axi_arid == 1) watch_writeback_frame = int'((m_axi_araddr - dram_base) >> 12);
    if (m_axi_rvalid && m_axi_rready && m_axi_rid == 1) begin
      port_event(AT_WRITEBACK_R_BEAT, watch_writeback_beat);
      watch_writeback_beat = m_axi_rlast ? 0 : watch_writeback_beat + 1;
    end
    if (m_axi_rvalid && m_axi_rready && m_axi_rid == 3) begin
      port_event(AT_TABLE_R_BEAT, watch_table_r_beat);
      watch_table_r_beat++;
    end

    // flash
    if (fl_cmd_valid && fl_cmd_ready && fl_cmd_data[63:60] == FLASH_READ) begin
      watch_flash_read_beat = 0;
      port_event(AT_FLASH_READ_COMMAND);
    end
    if (fl_cmd_valid && fl_cmd_ready && fl_cmd_data[63:60] == FLASH_WRITE) begin
      watch_flash_write_page = fl_cmd_data[59:32];
      watch_flash_write_beat = 0;
    end
    if (fl_rd_valid && fl_rd_ready) begin
      port_event(AT_FLASH_READ_BEAT, watch_flash_read_beat);
      watch_flash_read_beat++;
    end
    if (fl_wr_valid && fl_wr_ready) begin
      port_event(AT_FLASH_WRITE_BEAT, watch_flash_write_beat);
      watch_flash_write_beat++;
    end
    if (fl_cpl_valid && fl_cpl_ready && fl_cpl_data[39:36] == FLASH_WRITE && fl_cpl_data[35:32] == 0)
      port_event(AT_FLASH_WRITE_DONE);
  end
  if (trigger_armed) trigger_limit--;
  if (trigger_armed && trigger_limit <= 0) begin
    trigger_armed = 0;
    trigger_timed_out = 1;
    trigger_hit = 1;
  end
end

task automatic wait_trigger(string what);
  wait (trigger_hit);
  if (trigger_timed_out) fail($sformatf("%s: the port event for the reset never came", what));
endtask

// Both resets, or one of them, at the minimum length, asserted in the cycle of the trigger or a given number of
// cycles after it
task automatic power_loss(bit core = 1, bit apb = 1, int delay = 0);
  if (delay > 0) wait_cycles(delay);
  #(clk_period * 0.37);
  if (core) rst_n = 0;
  if (apb) apb_presetn = 0;
  #(40.0);
  rst_n = 1;
  apb_presetn = 1;
  default_knobs();
endtask

// Each page of a list is read over the beats that dirty_pages writes at its place in the list, and more.
task automatic read_whole_pages(bit [27:0] pages [$]);
  foreach (pages[i]) void'(host_read(8'(i % 8), page_address(pages[i], 8 * (i % 8)), 31));
  wait_quiet();
endtask

task automatic read_page(bit [27:0] page);
  void'(host_read(10, page_address(page), 127));
  wait_quiet();
endtask

// one write of 8 beats to each page, made durable by a persistence read
task automatic dirty_pages(bit [27:0] pages [$]);
  foreach (pages[i]) void'(host_write(8'(i % 8), page_address(pages[i], 8 * (i % 8) + 4), 7, 70));
  void'(host_read(9, page_address(pages[0]), 0, 1));
  wait_drained();
endtask

function automatic bit [27:0] page_list_of(int set, int first_tag, int count, ref bit [27:0] pages [$]);
  pages.delete();
  for (int tag = first_tag; tag < first_tag + count; tag++) pages.push_back(make_page(set, tag));
  return pages[0];
endfunction

function automatic bit page_open(bit [27:0] page);
  foreach (scoreboard.open_read_list[i])
    if (page_of(scoreboard.open_read_list[i].address) == page) return 1;
  return 0;
endfunction

// A fill of a cold page into a frame that holds a clean page, with a write parked on the fill and a persistence read
// of a dirty page behind it, and a power loss at one step of the fill.
task automatic power_fill_case(int phase, bit core_only = 0);
  bit [31:0] base = 32'h0A00_0000;
  int set = 60 + phase + 10 * core_only;
  bit [27:0] clean [$];
  bit [27:0] dirty [$];
  bit [27:0] cold = make_page(set, 40);
  int hot_reads;
  string what = $sformatf("power loss in a fill, step %0d", phase);

  reg_write(REG_IRQ_ENABLE, 32'h3);
  flash_read_latency = 4;
  void'(page_list_of(set, 1, 8, clean));
  void'(page_list_of(160 + core_only, 1, 2, dirty));
  foreach (clean[i]) void'(host_read(8'(i), page_address(clean[i], 3 * i), 0));
  wait_quiet();
  if (phase == 0 || core_only) dirty_pages(dirty);
  flash_read_latency = 60;

  // the step of the fill
  case (phase)
    0: arm_trigger(AT_HOST_AW);
    1: arm_trigger(AT_FLASH_READ_COMMAND);
    2: arm_trigger(AT_FLASH_READ_BEAT, 1, 64);
    3: arm_trigger(AT_FILL_BEAT, 1, 64);
    4: begin
      arm_trigger(AT_FILL_BEAT, 1, 127);
      dram_hold_fill_b = 1;
    end
    5: arm_trigger(AT_FILL_B);
    6: begin
      arm_trigger(AT_RECORD_W);
      dram_hold_id3_b = 1;
    end
    default: arm_trigger(AT_RECORD_B);
  endcase
  dram_commit_at_b = !(phase inside {2, 3});

  // the miss, a write parked on it and a persistence read behind the write
  void'(host_write(1, page_address(cold, 4), 7, 80));
  void'(host_write(2, page_address(dirty[1], 20), 3));
  void'(host_read(3, page_address(dirty[0], 16), 3, 1));
  wait_trigger(what);

  // The fill's own clearing write goes with the flash read command, and a clean victim's entry may be cleared
  // before it, so the B is held only from the command on.
  if (phase == 1) dram_hold_id3_b = 1;
  case (phase)
    1: power_loss(1, !core_only, 500);
    4: power_loss(1, !core_only, 100);
    6: power_loss(1, !core_only, 300);
    7: power_loss(1, !core_only, 40);
    default: power_loss(1, !core_only, 0);
  endcase

  // restart with the table, then every page
  if (core_only) reg_expect(REG_IRQ_ENABLE, 32'h3);
  hot_reads = reads_of(dirty[0]);
  start_sequence(base, 1);
  read_whole_pages(dirty);
  read_whole_pages(clean);
  read_page(cold);
  if (reads_of(dirty[0]) != hot_reads) fail($sformatf("%s: dirty page %h was fetched from flash after the restore", what, dirty[0]));
endtask

// An eviction of a dirty page by a miss, with a power loss at one step of its writeback. After the restart every
// page of the set is evicted once more, so a victim that was not dirty again loses its data.
task automatic power_eviction_case(int phase, bit core_only = 0);
  bit [31:0] base = 32'h0A00_0000;
  int set = 80 + 10 * core_only;
  bit [27:0] pages [$];
  bit [27:0] cold = make_page(set, 40 + phase);
  bit [27:0] victim;
  string what = $sformatf("power loss in a writeback, step %0d", phase);

  // After a restore every page of the set is dirty again, so each step evicts a dirty page.
  flash_read_latency = 4;
  void'(page_list_of(set, 1, 8, pages));
  if (phase == 0 || core_only) dirty_pages(pages);
  flash_write_latency = 200;
  dram_commit_at_b = 1;
  case (phase)
    0: arm_trigger(AT_WRITEBACK_R_BEAT, 1, 64);
    1: arm_trigger(AT_FLASH_WRITE_BEAT, 1, 64);
    2: arm_trigger(AT_FLASH_WRITE_BEAT, 1, 127);
    3: arm_trigger(AT_FLASH_WRITE_DONE);
    4: begin
      arm_trigger(AT_TABLE_AW);
      dram_hold_id3_b = 1;
    end
    default: arm_trigger(AT_TABLE_B);
  endcase

  void'(host_read(1, page_address(cold, 2), 7));
  void'(host_write(2, page_address(cold, 20), 3));
  wait_trigger(what);

  victim = frame_page[watch_writeback_frame];

  // While the clearing write waits for its B, the victim is asked for again.
  if (phase == 4) begin
    void'(host_read(4, page_address(victim, 8), 7));
    void'(host_write(5, page_address(victim, 60), 1));
    void'(host_read(6, page_address(pages[0] == victim ? pages[1] : pages[0]), 0, 1));
  end
  case (phase)
    2: power_loss(1, !core_only, 150);
    4: power_loss(1, !core_only, 300);
    5: power_loss(1, !core_only, 20);
    default: power_loss(1, !core_only, 0);
  endcase

  start_sequence(base, 1);
  read_page(victim);
  read_page(cold);
endtask

// fill steps: before the clearing write, its AW with the B held, flash read, DRAM fill, fill beats in with the
// B held, fill B, recording write with the B held, after the recording B
task automatic test_power_fill();
  start_block(32'h0A00_0000);
  for (int phase = 0; phase < 8; phase++) power_fill_case(phase);
  check_counters();
endtask

// writeback steps: read-out, flash write, completion held, completion, clearing write with the B held, after its B
task automatic test_power_eviction();
  bit [27:0] pages [$];
  start_block(32'h0A00_0000);
  for (int phase = 0; phase < 6; phase++) power_eviction_case(phase);

  // Every page that a restore brought back is dirty, so evicting them all leaves the newest data in flash.
  evict_set(80);
  settle_engines(0);
  for (int tag = 1; tag < 9; tag++) pages.push_back(make_page(80, tag));
  read_whole_pages(pages);
  for (int tag = 40; tag < 46; tag++) void'(host_read(8'(tag % 8), page_address(make_page(80, tag)), 31));
  wait_quiet();
  check_counters();
endtask

// Core reset alone in a fill and in a writeback, then the APB reset alone while both run
task automatic test_power_core_apb();
  bit [27:0] pages [$];
  bit [27:0] cold;
  bit [31:0] value;
  int fetches;

  start_block(32'h0A00_0000);
  power_fill_case(3, 1);
  power_eviction_case(1, 1);

  // APB reset alone during a writeback and the fill behind it
  start_block(32'h0C00_0000);
  reg_write(REG_IRQ_ENABLE, 32'h1F);
  warm_pages('{make_page(91, 1)});
  void'(page_list_of(90, 1, 8, pages));
  dirty_pages(pages);
  reg_get(REG_FETCH_COUNT, fetches);
  cold = make_page(90, 40);
  arm_trigger(AT_FLASH_WRITE_BEAT, 1, 64);
  void'(host_write(1, page_address(cold, 4), 7, 80));
  void'(host_read(2, page_address(cold, 4), 7));
  void'(host_read(3, page_address(make_page(91, 1), 16), 3, 1));
  wait_trigger("APB reset in a writeback");
  power_loss(0, 1, 0);
  apb_expect_no_wait = 0;
  reg_expect(REG_IRQ_ENABLE, 0);
  apb_expect_no_wait = 1;
  reg_expect(REG_DRAM_BASE, 32'h0C00_0000);
  wait_drained();
  reg_expect(REG_STATUS, 32'h1, 32'h3);
  expect_count(REG_FETCH_COUNT, fetches, 1, "FETCH_COUNT");
  read_whole_pages(pages);
  read_page(cold);
  void'(host_read(4, page_address(cold, 4), 7, 1));
  wait_quiet();
  check_counters();
endtask

// A power loss in the rebuild, then a whole start; and a core reset alone at the rebuild's second table read
task automatic test_power_rebuild();
  bit [31:0] base = 32'h0D00_0000;
  bit [27:0] pages [$];
  bit [27:0] all [$];
  bit [31:0] status;

  start_block(base);
  for (int round = 0; round < 2; round++) begin
    void'(page_list_of(100 + round, 1, 8, pages));
    dirty_pages(pages);
    foreach (pages[i]) all.push_back(pages[i]);
    void'(host_write(1, page_address(make_page(102 + round, 3), 8), 7));
    void'(host_read(2, page_address(make_page(102 + round, 3)), 0, 1));
    all.push_back(make_page(102 + round, 3));
    wait_drained();

    power_loss(1, 1, 0);
    if (round == 0) arm_trigger(AT_TABLE_R_BEAT, 1, 200);
    else arm_trigger(AT_TABLE_AR, 2);
    wait_core(status);
    reg_write(REG_DRAM_BASE, base);
    restore_views();
    reg_write(REG_INIT, 32'h3);
    wait_trigger("reset in a rebuild");
    power_loss(1, round == 0, 0);
    start_sequence(base, 1);
    read_whole_pages(all);
    check_counters();
  end
endtask

// A random frame table with about half its entries valid, and random data in every 197th frame, whose entry is made
// valid and whose page is returned
function automatic void random_table(bit [31:0] base, ref bit [27:0] mapped [$]);
  bit [31:0] table_word = (base + TABLE_OFFSET) >> 5;
  mapped.delete();
  for (int index = 0; index < 512; index++) begin
    beat_t value = random_beat();
    for (int lane = 0; lane < 4; lane++) value[64 * lane + 20] = chance(50);
    dram.memory[27'(table_word + index)] = value;
  end
  for (int frame = 0; frame < 2048; frame += 197) begin
    beat_t value = dram.memory[27'(table_word + frame / 4)];
    bit [63:0] entry = value[64 * (frame % 4) +: 64];
    entry[20] = 1;
    value[64 * (frame % 4) +: 64] = entry;
    dram.memory[27'(table_word + frame / 4)] = value;
    mapped.push_back({entry[19:0], 8'(frame >> 3)});
    for (int beat = 0; beat < BEATS_PER_PAGE; beat++) dram.memory[27'(((base + frame * 4096) >> 5) + beat)] = random_beat();
  end
endfunction

function automatic int table_beats_nonzero(bit [31:0] base);
  int count = 0;
  for (int index = 0; index < 512; index++)
    if (dram.memory_read(base + TABLE_OFFSET + 32 * index) != 0) count++;
  return count;
endfunction

// First power-up with random DRAM contents: a start without RESTORE clears the table, and the block starts empty.
task automatic test_power_first_start();
  bit [31:0] base = 32'h0E00_0000;
  bit [27:0] mapped [$];
  int misses;

  random_table(base, mapped);
  start_block(base);
  if (table_beats_nonzero(base) > 0)
    fail($sformatf("%0d frame table beats are not zero after a clearing start", table_beats_nonzero(base)));
  reg_get(REG_MISS_COUNT, misses);
  read_whole_pages(mapped);
  expect_count(REG_MISS_COUNT, misses, mapped.size(), "MISS_COUNT");
  check_counters();
endtask

// DRAM SLVERR on the clearing and on the recording write of a fill, then four times on the clearing write of a
// writeback
task automatic test_power_table_errors();
  bit [31:0] base = 32'h0F00_0000;
  bit [27:0] pages [$];
  bit [27:0] cold;
  bit [27:0] victim;
  bit [31:0] value;
  int errors0;
  int writebacks0;

  start_block(base);
  reg_write(REG_IRQ_ENABLE, 32'h1F);
  for (int round = 0; round < 2; round++) begin
    int reads;
    cold = make_page(110 + round, 5);
    reg_get(REG_DRAM_ERROR_COUNT, errors0);
    dram_fail_skip_b[3] = round;
    dram_fail_next_b[3] = 1;
    void'(host_write(1, page_address(cold, 10), 7, 80));
    void'(host_read(2, page_address(cold, 10), 7));
    void'(host_read(3, page_address(cold, 10), 0, 1));
    wait_drained();
    expect_count(REG_DRAM_ERROR_COUNT, errors0, 1, "DRAM_ERROR_COUNT");
    reg_expect(REG_IRQ_STATUS, 32'h4, 32'h1F);
    reg_write(REG_IRQ_STATUS, 32'h1F);
    check_counters();

    // the retry has recorded the page, so it comes back without flash
    power_loss(1, 1, 0);
    start_sequence(base, 1);
    reg_write(REG_IRQ_ENABLE, 32'h1F);
    reads = reads_of(cold);
    exact_reads = 1;
    read_page(cold);
    exact_reads = 0;
    if (reads_of(cold) != reads) fail($sformatf("page %h was fetched from flash again after the retried table write", cold));
  end

  // the writeback's clearing write fails four times: the writeback fails for good with flash already holding the page
  void'(page_list_of(112, 1, 8, pages));
  dirty_pages(pages);
  reg_get(REG_DRAM_ERROR_COUNT, errors0);
  reg_get(REG_WRITEBACK_COUNT, writebacks0);
  arm_trigger(AT_FLASH_WRITE_DONE);
  dram_fail_next_b[3] = 4;
  cold = make_page(112, 40);
  void'(host_read(1, page_address(cold), 7));
  wait_trigger("writeback with a failed table write");
  victim = watch_flash_write_page;
  wait_cycles(1500);
  reg_expect(REG_FAILED_PAGE, {1'b1, 3'b0, victim}, 32'h8FFF_FFFF);
  reg_expect(REG_STATUS, 32'h3, 32'h3);
  reg_expect(REG_IRQ_STATUS, 32'h5, 32'h1F);
  expect_count(REG_WRITEBACK_COUNT, writebacks0, 0, "WRITEBACK_COUNT");
  expect_count(REG_DRAM_ERROR_COUNT, errors0, 4, "DRAM_ERROR_COUNT");
  if (writes_of(victim) != 1) fail($sformatf("victim %h was written to flash %0d times, expected once", victim, writes_of(victim)));
  if (!page_open(cold)) fail("the miss that chose the failed writeback's frame was answered before RELEASE");
  held_pages[victim] = 1;
  void'(host_read(4, page_address(victim, 8), 3));
  while (reads_open > 1 || requests_accepted != requests_issued) @(posedge clk);

  // Flash holds the victim's newest copy, so after the release it is fetched back whole.
  release_failed();
  held_pages.delete(victim);
  scoreboard.writebacks.delete(victim);
  wait_quiet();
  reg_expect(REG_FAILED_PAGE, 0, 32'h8000_0000);
  read_page(victim);
  reg_write(REG_IRQ_STATUS, 32'h1F);
  check_counters();
endtask

// A writeback that fails for good holds its frame. The miss that chose the frame waits, the victim answers SLVERR,
// and power is lost before the release, and after the release's table write and the fill behind it.
task automatic test_power_held_frame();
  bit [31:0] base = 32'h1000_0000;
  for (int round = 0; round < 2; round++) begin
    bit [27:0] pages [$];
    bit [27:0] cold;
    bit [27:0] victim;
    bit [31:0] failed;
    int set = 120 + round;
    int done;
    int victim_writes;

    if (round == 0) start_block(base);
    void'(page_list_of(set, 1, 8, pages));
    dirty_pages(pages);
    foreach (pages[i]) plan_write_faults(pages[i], '{1, 1, 1, 1});
    cold = make_page(set, 40);
    void'(host_write(1, page_address(cold, 6), 3, 80));
    void'(host_read(2, page_address(cold, 6), 3));
    while (requests_accepted != requests_issued) @(posedge clk);
    for (int i = 0; i < 40000 && flash_write_faults.size() > 28; i++) @(posedge clk);
    wait_cycles(1500);
    flash_write_faults.delete();

    // the held state
    reg_read(REG_FAILED_PAGE, failed);
    victim = failed[27:0];
    if (!failed[31] || !(victim inside {pages}) || writes_of(victim) != 4)
      fail($sformatf("FAILED_PAGE reads %h after a writeback failed four times", failed));
    reg_expect(REG_STATUS, 32'h3, 32'h3);
    if (!page_open(cold)) fail("the miss that chose the failed writeback's frame was answered before RELEASE");
    for (int beat = 0; beat < BEATS_PER_PAGE; beat++) begin
      beat_t expected;
      bit [31:0] address = base + (32'(victim[7:0]) * 8 + 32'(failed[30:28])) * 4096 + 32 * beat;
      if (!beat_matches({victim, beat[6:0]}, dram.memory_read(address), MODE_WRITEBACK, 0, expected)) begin
        fail($sformatf("frame of FAILED_PAGE way %0d beat %0d holds %h..., the victim's data is %h...", failed[30:28],
                       beat, dram.memory_read(address)[63:0], expected[63:0]));
        break;
      end
    end
    held_pages[victim] = 1;
    done = reads_done;
    void'(host_read(3, page_address(victim, 8), 3));
    void'(host_write(4, page_address(victim, 8), 1));
    while (reads_done == done || requests_accepted != requests_issued || w_queue.size() > 0) @(posedge clk);

    if (round == 0) begin
      power_loss(1, 1, 20);
    end else begin
      arm_trigger(AT_TABLE_B);
      release_failed();
      held_pages.delete(victim);
      revert_page(victim);
      scoreboard.writebacks.delete(victim);
      wait_trigger("power loss after the release");
      wait_drained();
      power_loss(1, 1, 0);
    end

    // A restore brings a held victim back hot and dirty, so a second eviction writes it to flash.
    start_sequence(base, 1);
    reg_expect(REG_FAILED_PAGE, 0);
    reg_expect(REG_STATUS, 32'h1, 32'h3);
    victim_writes = writes_of(victim);
    read_whole_pages(pages);
    read_page(cold);
    if (round == 0) begin
      evict_set(set);
      settle_engines(0);
      if (writes_of(victim) == victim_writes)
        fail($sformatf("restored victim %h was not written back when evicted again", victim));
      read_whole_pages(pages);
    end
    check_counters();
  end
endtask

// Frame table start with SLVERR on its accesses, invalidating table writes that need a retry, and DRAM_BASE after
// INIT (review cases R3-3, R3-4, R3-6 and R3-16)
task automatic run_table_start(string test, output bit known);
  known = 1;
  case (test)
    "r3_3_clear_errors": run_test(45);
    "r3_4_rebuild_errors": run_test(46);
    "r3_6_entry_clear_retry": run_test(47);
    "r3_16_base_after_init": run_test(48);
    default: known = 0;
  endcase
endtask

int dram_aw_count = 0;
int dram_ar_count = 0;

always @(posedge clk) begin
  if (m_axi_awvalid && m_axi_awready) dram_aw_count++;
  if (m_axi_arvalid && m_axi_arready) dram_ar_count++;
end

// A power loss and a start whose table accesses answer SLVERR at the listed table beats. STATUS is returned once it
// shows READY or INIT_FAILED.
task automatic faulty_start(bit [31:0] base, bit restore, int beats [$], output bit [31:0] status);
  power_loss(1, 1, 0);
  wait_core(status);
  reg_write(REG_DRAM_BASE, base);
  if (restore) restore_views();
  dram_fail_table_beats = beats;
  reg_write(REG_INIT, {30'd0, restore, 1'b1});
  status = 0;
  for (int i = 0; i < 400 && status[2:0] == 0; i++) reg_read(REG_STATUS, status);
  if (dram_fail_table_beats.size() > 0)
    fail($sformatf("%0d of the planned frame table faults were never reached", dram_fail_table_beats.size()));
endtask

// After INIT_FAILED the host port stays closed, DRAM is not written and a second INIT is ignored.
task automatic expect_start_stopped(string what);
  int accepted = requests_accepted;
  int writes = dram_aw_count;
  int reads = dram_ar_count;
  void'(host_read(1, page_address(make_page(1, 1)), 0));
  reg_write(REG_INIT, 32'h1);
  wait_cycles(2000);
  reg_expect(REG_STATUS, 32'h4, 32'h7);
  if (requests_accepted != accepted) fail($sformatf("%s: a host read was accepted after INIT_FAILED", what));
  if (dram_aw_count != writes || dram_ar_count != reads)
    fail($sformatf("%s: %0d DRAM writes and %0d reads after INIT_FAILED", what, dram_aw_count - writes,
                   dram_ar_count - reads));
endtask

// review case R3-3: a clearing burst answered SLVERR is written once more, and a second SLVERR on it stops the
// start with READY low and INIT_FAILED set until the next core reset
task automatic r3_3_clear_errors();
  bit [31:0] base = 32'h1100_0000;
  bit [27:0] mapped [$];
  bit [31:0] status;
  int misses;

  // third burst fails once
  random_table(base, mapped);
  faulty_start(base, 0, '{300}, status);
  if (status[2:0] != 3'b001)
    fail($sformatf("R3-3: STATUS reads %h after a clear whose third burst failed once, expected READY", status));
  if (table_beats_nonzero(base) > 0)
    fail($sformatf("R3-3: %0d frame table beats are not zero after a clear whose third burst failed once",
                   table_beats_nonzero(base)));
  reg_expect(REG_IRQ_STATUS, 32'h4, 32'h1F);
  reg_get(REG_MISS_COUNT, misses);
  read_whole_pages(mapped);
  expect_count(REG_MISS_COUNT, misses, mapped.size(), "MISS_COUNT");
  check_counters();

  // second burst fails twice
  random_table(base, mapped);
  faulty_start(base, 0, '{200, 200}, status);
  if (status[2:0] != 3'b100)
    fail($sformatf("R3-3: STATUS reads %h after a clear whose second burst failed twice, expected INIT_FAILED", status));
  expect_start_stopped("R3-3");
  reg_expect(REG_IRQ_STATUS, 32'h4, 32'h1F);
  reg_expect(REG_DRAM_ERROR_COUNT, 2);

  // the next start clears the whole table
  faulty_start(base, 0, '{}, status);
  if (status[2:0] != 3'b001) fail($sformatf("R3-3: STATUS reads %h after a clear with no fault", status));
  if (table_beats_nonzero(base) > 0)
    fail($sformatf("R3-3: %0d frame table beats are not zero after the clear", table_beats_nonzero(base)));
  read_whole_pages(mapped);
  check_counters();
endtask

// review case R3-4: a table beat answered SLVERR in a rebuild is read again, and a second SLVERR on it stops the
// rebuild with READY low, INIT_FAILED set and DRAM untouched
task automatic r3_4_rebuild_errors();
  bit [31:0] base = 32'h1200_0000;
  bit [27:0] pages [$];
  bit [27:0] all [$];
  bit [31:0] status;
  beat_t image [512];
  int reads [$];

  // Ways 4 to 7 of sets 63 and 100 have their entries in table beats 127 and 201, the last beat of the first quarter
  // and one inside the second.
  start_block(base);
  void'(page_list_of(63, 1, 8, pages));
  dirty_pages(pages);
  foreach (pages[i]) all.push_back(pages[i]);
  void'(page_list_of(100, 1, 8, pages));
  dirty_pages(pages);
  foreach (pages[i]) all.push_back(pages[i]);
  foreach (all[i]) reads.push_back(reads_of(all[i]));

  // each beat fails once
  faulty_start(base, 1, '{127, 201}, status);
  if (status[2:0] != 3'b001)
    fail($sformatf("R3-4: STATUS reads %h after a rebuild in which two beats failed once, expected READY", status));
  reg_expect(REG_IRQ_STATUS, 32'h8, 32'h1F);
  read_whole_pages(all);
  foreach (all[i])
    if (reads_of(all[i]) != reads[i])
      fail($sformatf("R3-4: dirty page %h was fetched from flash after a rebuild that read its table beat again", all[i]));
  check_counters();

  // beat 201 fails twice
  for (int index = 0; index < 512; index++) image[index] = dram.memory_read(base + TABLE_OFFSET + 32 * index);
  faulty_start(base, 1, '{201, 201}, status);
  if (status[2:0] != 3'b100)
    fail($sformatf("R3-4: STATUS reads %h after a rebuild in which a beat failed twice, expected INIT_FAILED", status));
  expect_start_stopped("R3-4");
  reg_expect(REG_IRQ_STATUS, 32'h8, 32'h1F);
  for (int index = 0; index < 512; index++)
    if (dram.memory_read(base + TABLE_OFFSET + 32 * index) != image[index]) begin
      fail($sformatf("R3-4: frame table beat %0d changed in a rebuild that stopped", index));
      break;
    end

  // the next start rebuilds every page into its frame
  faulty_start(base, 1, '{}, status);
  if (status[2:0] != 3'b001) fail($sformatf("R3-4: STATUS reads %h after a rebuild with no fault", status));
  read_whole_pages(all);
  foreach (all[i])
    if (reads_of(all[i]) != reads[i])
      fail($sformatf("R3-4: dirty page %h was fetched from flash after the rebuild", all[i]));
  check_counters();
endtask

// review case R3-6: an invalidating table write answered SLVERR is sent again up to three times, so a dirty page's
// writeback and a clean page's eviction both complete after three SLVERR
task automatic r3_6_entry_clear_retry();
  bit [31:0] base = 32'h1300_0000;
  bit [27:0] pages [$];
  bit [27:0] cold;
  bit [27:0] victim;
  int errors0;
  int writebacks0;

  start_block(base);
  reg_write(REG_IRQ_ENABLE, 32'h1F);

  // dirty victim
  void'(page_list_of(114, 1, 8, pages));
  dirty_pages(pages);
  reg_get(REG_DRAM_ERROR_COUNT, errors0);
  reg_get(REG_WRITEBACK_COUNT, writebacks0);
  arm_trigger(AT_FLASH_WRITE_DONE);
  dram_fail_next_b[3] = 3;
  cold = make_page(114, 40);
  void'(host_read(1, page_address(cold), 7));
  wait_trigger("R3-6: writeback with three failed table writes");
  victim = watch_flash_write_page;
  wait_quiet(20000);
  expect_count(REG_WRITEBACK_COUNT, writebacks0, 1, "WRITEBACK_COUNT");
  expect_count(REG_DRAM_ERROR_COUNT, errors0, 3, "DRAM_ERROR_COUNT");
  reg_expect(REG_FAILED_PAGE, 0, 32'h8000_0000);
  reg_expect(REG_STATUS, 32'h1, 32'h7);
  reg_expect(REG_IRQ_STATUS, 32'h4, 32'h1F);
  reg_write(REG_IRQ_STATUS, 32'h1F);
  read_page(victim);
  check_counters();

  // clean victim, whose fill waits for the fourth attempt
  void'(page_list_of(115, 1, 8, pages));
  foreach (pages[i]) void'(host_read(8'(i), page_address(pages[i]), 0));
  wait_quiet();
  reg_get(REG_DRAM_ERROR_COUNT, errors0);
  dram_fail_next_b[3] = 3;
  cold = make_page(115, 40);
  void'(host_read(1, page_address(cold), 7));
  wait_quiet(20000);
  expect_count(REG_DRAM_ERROR_COUNT, errors0, 3, "DRAM_ERROR_COUNT");
  reg_expect(REG_FAILED_PAGE, 0, 32'h8000_0000);
  reg_expect(REG_IRQ_STATUS, 32'h4, 32'h1F);
  reg_write(REG_IRQ_STATUS, 32'h1F);
  read_whole_pages(pages);
  check_counters();
endtask

// review case R3-16: DRAM_BASE takes writes only until INIT, and ignores them until the next core reset, also while
// a writeback is in flight and before the rebuild has ended
task automatic r3_16_base_after_init();
  bit [31:0] base = 32'h1400_0000;
  bit [31:0] status;
  bit [27:0] pages [$];
  bit [27:0] cold = make_page(116, 40);

  power_loss(1, 1, 0);
  wait_core(status);
  reg_write(REG_DRAM_BASE, 32'h1500_0000);
  reg_write(REG_DRAM_BASE, base);
  reg_expect(REG_DRAM_BASE, base);
  wait_ready();
  reg_write(REG_DRAM_BASE, 32'h1500_0000);
  reg_expect(REG_DRAM_BASE, base);

  // written during a dirty victim's flash write
  void'(page_list_of(116, 1, 8, pages));
  dirty_pages(pages);
  flash_write_latency = 200;
  arm_trigger(AT_FLASH_WRITE_BEAT, 1, 64);
  void'(host_read(1, page_address(cold), 7));
  wait_trigger("R3-16: DRAM_BASE written in a writeback");
  reg_write(REG_DRAM_BASE, 32'h1600_0000);
  wait_quiet();
  reg_expect(REG_DRAM_BASE, base);
  read_whole_pages(pages);
  check_counters();

  // written after the INIT of a rebuild, before READY
  core_reset(40.0, 0.43);
  wait_core(status);
  reg_expect(REG_DRAM_BASE, 0);
  reg_write(REG_DRAM_BASE, base);
  restore_views();
  reg_write(REG_INIT, 32'h3);
  reg_write(REG_DRAM_BASE, 32'h1700_0000);
  reg_expect(REG_DRAM_BASE, base);
  status = 0;
  for (int i = 0; i < 400 && !status[0]; i++) reg_read(REG_STATUS, status);
  if (!status[0]) fail("R3-16: STATUS.READY never rose after INIT");
  read_whole_pages(pages);
  read_page(cold);
  check_counters();
endtask

// one process for each test of the dispatcher above (PTE_TEST_PROCESS in pte_tb.sv)
`PTE_TEST_PROCESS(45, r3_3_clear_errors())
`PTE_TEST_PROCESS(46, r3_4_rebuild_errors())
`PTE_TEST_PROCESS(47, r3_6_entry_clear_retry())
`PTE_TEST_PROCESS(48, r3_16_base_after_init())
