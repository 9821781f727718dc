// Directed tests of the pte testbench, included in pte_tb after pte_tb_tests.svh

// The sign-off runs keep their names, and each run takes the directed tests of its area behind its own test.
function automatic string with_directed(string run);
  case (run)
    "misses": return "misses,page_bits,alternate_misses,writeback_positions";
    "ordering": return "ordering,slot_reuse,persistence_parked,parked_read_after_write";
    "errors": return "errors,dram_error_pair,request_after_failed_fetch,writeback_retry_alone,failed_writeback_queue,request_during_failing_writeback";
    "tables": return "tables,frameless_positions";
    "resets": return "resets,r2_1_persist_across_reset,table_write_order,power_fill,power_eviction,power_core_apb,power_rebuild,power_first_start,power_table_errors,power_held_frame";
    default: return run;
  endcase
endfunction

task automatic run_directed(string test, output bit known);
  known = 1;
  case (test)
    "page_bits": test_page_bits();
    "alternate_misses": test_alternate_misses();
    "writeback_positions": test_writeback_positions();
    "slot_reuse": test_slot_reuse();
    "persistence_parked": test_persistence_parked();
    "parked_read_after_write": test_parked_read_after_write();
    "dram_error_pair": test_dram_error_pair();
    "request_after_failed_fetch": test_request_after_failed_fetch();
    "writeback_retry_alone": test_writeback_retry_alone();
    "failed_writeback_queue": test_failed_writeback_queue();
    "request_during_failing_writeback": test_request_during_failing_writeback();
    "frameless_positions": test_frameless_positions();
    "r2_1_persist_across_reset": r2_1_persist_across_reset();
    "table_write_order": test_table_write_order();
    "power_fill": test_power_fill();
    "power_eviction": test_power_eviction();
    "power_core_apb": test_power_core_apb();
    "power_rebuild": test_power_rebuild();
    "power_first_start": test_power_first_start();
    "power_table_errors": test_power_table_errors();
    "power_held_frame": test_power_held_frame();
    default: known = 0;
  endcase
endtask

function automatic int id0_writes_waiting();
  int count = 0;
  foreach (scoreboard.dram_b_list[i])
    if (scoreboard.dram_b_list[i].id == 0) count++;
  return count;
endfunction

// pages with each bit of the page number set, through a fetch, a writeback and a second fetch
task automatic test_page_bits();
  bit [27:0] pages [$];
  int sets [$] = '{180, 181, 182, 183, 184, 255};

  start_block(32'h0100_0000);
  flash_read_latency = 10;
  for (int bit_index = 0; bit_index < 20; bit_index++)
    pages.push_back(make_page(180 + bit_index % 5, 1 << bit_index));
  pages.push_back(28'hFFF_FFFF);

  // dirty copies in DRAM
  foreach (pages[i]) void'(host_write(8'(i % 8), page_address(pages[i], 4 * (i % 16)), 7, 80));
  wait_drained();
  exact_reads = 1;
  foreach (pages[i]) void'(host_read(8'(i % 8), page_address(pages[i], 4 * (i % 16)), 7));
  wait_quiet();
  exact_reads = 0;

  // eight misses in each set evict every page to flash
  foreach (sets[i]) evict_set(sets[i]);
  settle_engines(3000);
  foreach (pages[i])
    if (writes_of(pages[i]) == 0) fail($sformatf("dirty page %h was never written back", pages[i]));

  // and the flash copy comes back
  foreach (pages[i]) void'(host_read(8'(i % 8), page_address(pages[i]), 127));
  wait_quiet();
  check_counters();
endtask

// Posted writes fill the access slots straight after a reset, and reads then reuse every slot.
// No read may finish before the writes take the slots, so the pages start cold.
task automatic test_slot_reuse();
  bit [27:0] pages [$];
  int waiting = 0;
  int steady = 0;

  start_block(32'h0200_0000);
  flash_read_latency = 8;
  for (int set = 90; set < 98; set++) pages.push_back(make_page(set, 12));

  dram_hold_id0_b = 1;
  foreach (pages[i]) void'(host_write(8'(i), page_address(pages[i]), 127, 90));
  for (int i = 0; i < 20000 && steady < 400; i++) begin
    @(posedge clk);
    progress();
    steady = id0_writes_waiting() == waiting ? steady + 1 : 0;
    waiting = id0_writes_waiting();
  end
  note($sformatf("%0d write pieces wait for their DRAM B", waiting));
  dram_hold_id0_b = 0;
  wait_drained();

  // each page twice, so a slot left behind by the writes holds up the second read
  for (int round = 0; round < 2; round++)
    foreach (pages[i]) begin
      void'(host_read(8'(i), page_address(pages[i], 16 * round), 7));
      wait_quiet();
    end
  check_counters();
endtask

// A persistence read parked on a fetch, behind a parked plain read and ahead of a persistence hit
task automatic test_persistence_parked();
  bit [27:0] hot = make_page(30, 13);

  start_block(32'h0200_0000);
  warm_pages('{hot});
  for (int round = 0; round < 3; round++) begin
    flash_read_latency = 100 + 100 * round;
    void'(host_read(1, page_address(make_page(31 + round, 13)), 3));
    void'(host_read(2, page_address(make_page(35 + round, 13), 8), 3, 1));
    void'(host_read(3, page_address(hot, 16), 3, 1));
    void'(host_read(4, page_address(hot, 32), 3));
    wait_quiet();
  end
  check_counters();
endtask

// The last beat of a writeback read with DRAM SLVERR, and right behind it a host read beat with SLVERR
task automatic test_dram_error_pair();
  bit [27:0] hot = make_page(160, 9);
  bit [31:0] failed;
  int dram0;

  start_block(32'h0300_0000);
  flash_read_latency = 12;
  warm_pages('{hot});
  for (int tag = 0; tag < 8; tag++) void'(host_write(8'(tag), page_address(make_page(161, tag), 2 * tag), 3));
  wait_drained();
  reg_get(REG_DRAM_ERROR_COUNT, dram0);

  // every way of the set is dirty, so one miss starts a writeback
  dram_hold_id1_r = 1;
  dram_fail_next_r_beat[1] = 127;
  void'(host_read(20, page_address(make_page(161, 100)), 0));
  for (int i = 0; i < 5000 && scoreboard.dram_reads_open(1) == 0; i++) @(posedge clk);
  dram_hold_id0_r = 1;
  dram_fail_next_r_beat[0] = 0;
  void'(host_read(21, page_address(hot, 32), 0));
  for (int i = 0; i < 5000 && scoreboard.dram_reads_open(0) == 0; i++) @(posedge clk);
  if (scoreboard.dram_reads_open(0) == 0 || scoreboard.dram_reads_open(1) == 0)
    fail("the host read and the writeback read were not both waiting at DRAM R");

  // The slave sends the writeback burst whole without interleaving, so the host beat follows its last beat.
  dram_interleave = 0;
  @(posedge clk);
  dram_hold_id1_r = 0;
  @(posedge clk);
  dram_hold_id0_r = 0;
  wait_open(1);
  settle_engines(1500, 1);
  expect_count(REG_DRAM_ERROR_COUNT, dram0, 2, "DRAM_ERROR_COUNT");
  reg_expect(REG_IRQ_STATUS, 32'h08, 32'h08);

  // the writeback failed at once and holds its page until released
  reg_read(REG_FAILED_PAGE, failed);
  if (!failed[31] || failed[7:0] != 8'd161) fail($sformatf("FAILED_PAGE reads %h after a writeback read with SLVERR", failed));
  held_pages[failed[27:0]] = 1;
  void'(host_read(22, page_address(failed[27:0]), 3));
  wait_open(1);
  reg_write(REG_RELEASE, 1);
  held_pages.delete(failed[27:0]);
  revert_page(failed[27:0]);
  reg_expect(REG_FAILED_PAGE, 0, 32'h8000_0000);
  void'(host_read(22, page_address(failed[27:0]), 7));
  wait_quiet();
  reg_write(REG_IRQ_STATUS, 32'h1F);
  check_counters();
endtask

// A write and a read that arrive while an exhausted fetch of their page still answers its parked reads.
// Misses to other pages fill the MMT ahead of it first, so the failed entry sits at each position in turn.
task automatic test_request_after_failed_fetch();
  start_block(32'h0300_0000);
  flash_read_latency = 4;
  for (int ahead = 0; ahead < 24; ahead++) begin
    bit [27:0] page = make_page(162, 9 + ahead);

    flash_hold_reads = 1;
    for (int k = 0; k < ahead; k++) void'(host_read(8'(30 + k), page_address(make_page(170 + k % 8, 60 + ahead + 32 * (k / 8))), 0));
    failing_pages[page] = 1;
    plan_read_faults(page, '{1, 1, 1, 1});
    for (int i = 0; i < 16; i++) void'(host_read(8'(10 + i), page_address(page, i), 7));
    while (requests_accepted != requests_issued) @(posedge clk);
    flash_hold_reads = 0;

    // The parked answers leave slowly, so the failed entry stays while the new requests arrive.
    for (int i = 0; i < 40000 && reads_of(page) < 4; i++) @(posedge clk);
    while (flash.read_open != null) @(posedge clk);
    host_rready_pct = 20;
    wait_cycles(20);
    failing_pages.delete(page);
    void'(host_write(60, page_address(page, 8), 3, 70));
    void'(host_read(61, page_address(page, 16), 3));
    wait_quiet();
    host_rready_pct = 100;
    if (reads_of(page) != 5) fail($sformatf("page %h read %0d times from flash, expected a new fetch after the failed one",
                                            page, reads_of(page)));
    exact_reads = 1;
    void'(host_read(62, page_address(page, 8), 3));
    wait_quiet();
    exact_reads = 0;
  end
  reg_write(REG_IRQ_STATUS, 32'h1F);
  check_counters();
endtask

// Misses from host AW and host AR in alternate cycles, each taking a new MMT entry
task automatic test_alternate_misses();
  start_block(32'h0100_0000);
  flash_read_latency = 8;
  flash_hold_reads = 1;
  for (int k = 0; k < 10; k++) begin
    void'(host_write(8'(k), page_address(make_page(20 + k, 33), 2 * k), 1, 80));
    void'(host_read(8'(16 + k), page_address(make_page(40 + k, 33), k), 0));
  end
  wait_cycles(400);
  flash_hold_reads = 0;
  wait_quiet();
  for (int k = 0; k < 10; k++) begin
    void'(host_read(8'(k), page_address(make_page(20 + k, 33)), 31));
    void'(host_read(8'(16 + k), page_address(make_page(40 + k, 33)), 15));
  end
  wait_quiet();
  check_counters();
endtask

// A dirty eviction while more and more MMT entries are in use, so its entries land at each position in turn.
// Each eviction is caused by a write, so every way of the set stays dirty.
task automatic test_writeback_positions();
  start_block(32'h0100_0000);
  flash_read_latency = 4;
  for (int tag = 0; tag < 8; tag++) void'(host_write(8'(tag), page_address(make_page(190, tag), tag), 1));
  wait_drained();
  for (int ahead = 0; ahead < 23; ahead++) begin
    flash_hold_reads = 1;
    for (int k = 0; k < ahead; k++) void'(host_read(8'(30 + k), page_address(make_page(140 + k % 8, 60 + ahead + 32 * (k / 8))), 0));
    void'(host_write(8'(ahead % 8), page_address(make_page(190, 8 + ahead), 4), 1));
    wait_cycles(100);
    flash_hold_reads = 0;
    wait_drained();
  end
  settle_engines(1000);
  for (int tag = 0; tag < 31; tag++) void'(host_read(8'(tag % 8), page_address(make_page(190, tag)), 7));
  wait_quiet();
  check_counters();
endtask

// A read parked after the host B of a parked write to the same beats waits for that write's DRAM B
task automatic test_parked_read_after_write();
  start_block(32'h0200_0000);
  for (int round = 0; round < 3; round++) begin
    bit [27:0] page = make_page(120 + round, 14);
    int writes_before = writes_done;
    int fills_before = fills_seen;
    flash_read_latency = 150;
    void'(host_write(1, page_address(page, 8 + round), 3, 70));
    while (writes_done == writes_before) @(posedge clk);
    void'(host_read(2, page_address(page, 8), 7));
    wait_ar_accepted();
    dram_hold_id0_b = 1;
    while (fills_seen == fills_before) @(posedge clk);
    wait_cycles(100 + 50 * round);
    dram_hold_id0_b = 0;
    wait_quiet();
  end
  check_counters();
endtask

// A dirty victim whose flash write fails twice, so it is resent right behind its own resend with no fetch waiting
task automatic test_writeback_retry_alone();
  int writeback0;
  int flash0;
  int resent = 0;

  start_block(32'h0300_0000);
  flash_read_latency = 12;
  for (int tag = 0; tag < 8; tag++) void'(host_write(8'(tag), page_address(make_page(163, tag), 4), 3));
  wait_drained();
  settle_engines(200);
  reg_get(REG_WRITEBACK_COUNT, writeback0);
  reg_get(REG_FLASH_ERROR_COUNT, flash0);

  // every way is dirty, so the one miss evicts a dirty page, whichever way it takes
  for (int tag = 0; tag < 8; tag++) plan_write_faults(make_page(163, tag), '{1, 1});
  void'(host_read(20, page_address(make_page(163, 50)), 0));
  wait_quiet();
  settle_engines(2000);
  flash_write_faults.delete();
  for (int tag = 0; tag < 8; tag++)
    if (writes_of(make_page(163, tag)) == 3) resent++;
  if (resent != 1) fail($sformatf("%0d dirty pages were written to flash three times after two error statuses, expected 1", resent));
  expect_count(REG_WRITEBACK_COUNT, writeback0, 1, "WRITEBACK_COUNT");
  expect_count(REG_FLASH_ERROR_COUNT, flash0, 2, "FLASH_ERROR_COUNT");
  check_counters();
endtask

// Nine failed writebacks held at once, each shown in FAILED_PAGE once and released in turn
task automatic test_failed_writeback_queue();
  bit [27:0] victims [$];
  bit shown [bit [27:0]];
  bit [31:0] value;

  start_block(32'h0300_0000);
  flash_read_latency = 4;
  for (int tag = 0; tag < 8; tag++) victims.push_back(make_page(164, tag));
  victims.push_back(make_page(165, 0));
  foreach (victims[i]) begin
    void'(host_write(8'(i), page_address(victims[i], 2), 1));
    plan_write_faults(victims[i], '{1, 1, 1, 1});
  end
  wait_drained();
  evict_set(164, 8);
  evict_set(165, 9, 110);
  settle_engines(3000, 9);
  reg_expect(REG_STATUS, 32'h3, 32'h3);

  for (int n = 0; n < victims.size(); n++) begin
    reg_read(REG_FAILED_PAGE, value);
    if (!value[31] || !(value[27:0] inside {victims}) || shown.exists(value[27:0])) begin
      fail($sformatf("FAILED_PAGE reads %h with %0d of %0d failed writebacks released", value, n, victims.size()));
      break;
    end
    shown[value[27:0]] = 1;
    reg_write(REG_RELEASE, 1);
    revert_page(value[27:0]);
  end
  reg_expect(REG_FAILED_PAGE, 0, 32'h8000_0000);
  reg_expect(REG_STATUS, 32'h1, 32'h3);
  foreach (victims[i]) void'(host_read(8'(i), page_address(victims[i]), 7));
  wait_quiet();
  reg_write(REG_IRQ_STATUS, 32'h1F);
  check_counters();
endtask

// Requests to a dirty victim while its writeback is still retrying. The fetch they start waits for the
// writeback, which fails for good, so the fetch fails as well: reads answer SLVERR and writes are dropped.
// In the second round the evicting misses hold every way of the set, so the waiting fetch has no frame.
task automatic test_request_during_failing_writeback();
  bit [31:0] value;

  start_block(32'h0300_0000);
  flash_read_latency = 4;
  for (int round = 0; round < 2; round++) begin
    int set = 166 + round;
    bit [27:0] victim = make_page(set, 1);
    int fills_before;

    void'(host_write(0, page_address(victim, 8), 3, 70));
    for (int tag = 2; tag < 9; tag++) void'(host_read(1, page_address(make_page(set, tag)), 0));
    wait_drained();
    settle_engines(200);

    // Eight misses held at the flash take every way, the victim among them. In the first round they fill
    // before the victim is requested again, so its new fetch finds a frame.
    plan_write_faults(victim, '{1, 1, 1, 1});
    flash_write_latency = 1000;
    flash_hold_reads = 1;
    fills_before = fills_seen;
    for (int tag = 100; tag < 108; tag++) void'(host_read(8'(tag), page_address(make_page(set, tag)), 0));
    wait_until_flash_writes(victim, 1);
    if (writes_of(victim) == 0) fail($sformatf("the writeback of victim %h never started", victim));
    if (round == 0) begin
      flash_hold_reads = 0;
      while (fills_seen < fills_before + 7) @(posedge clk);
    end

    failing_pages[victim] = 1;
    void'(host_read(20, page_address(victim, 8), 3));
    void'(host_write(21, page_address(victim, 16), 1, 70));
    void'(host_read(22, page_address(victim), 127));
    while (requests_accepted != requests_issued) @(posedge clk);
    wait_until_flash_writes(victim, 4);
    if (writes_of(victim) != 4) fail($sformatf("victim %h was written to flash %0d times, expected 4", victim, writes_of(victim)));

    // In the second round the flash reads stay held until the writeback has failed, so the waiting fetch has no frame then.
    while (flash.write_open != null || flash.completions.size() > 0) @(posedge clk);
    wait_cycles(50);
    flash_hold_reads = 0;
    wait_open(1);
    settle_engines(1500, 1);
    failing_pages.delete(victim);
    flash_write_latency = 20;

    reg_expect(REG_FAILED_PAGE, {1'b1, 3'b0, victim}, 32'h8FFF_FFFF);
    held_pages[victim] = 1;
    void'(host_read(23, page_address(victim, 8), 3));
    wait_open(1);
    reg_write(REG_RELEASE, 1);
    held_pages.delete(victim);
    revert_page(victim);
    reg_expect(REG_FAILED_PAGE, 0, 32'h8000_0000);
    exact_reads = 1;
    void'(host_read(24, page_address(victim), 31));
    wait_quiet();
    exact_reads = 0;
  end
  reg_read(REG_IRQ_STATUS, value);
  if (!value[IRQ_WB_FAILED]) fail("IRQ_STATUS.WB_FAILED not set by the failed writebacks");
  reg_write(REG_IRQ_STATUS, 32'h1F);
  check_counters();
endtask

// A miss without a frame while more and more MMT entries are in use, so it lands at each position in turn.
// The misses ahead of it in its set are writes, so a frame taken twice loses a write.
task automatic test_frameless_positions();
  start_block(32'h0400_0000);
  flash_read_latency = 4;
  for (int ahead = 0; ahead < 14; ahead++) begin
    int set = 60 + ahead;
    flash_hold_reads = 1;
    for (int k = 0; k < ahead; k++) void'(host_read(8'(k), page_address(make_page(200 + k, 40 + ahead)), 0));
    for (int tag = 0; tag < 8; tag++) void'(host_write(8'(20 + tag), page_address(make_page(set, tag), tag), 0));
    while (requests_accepted != requests_issued) @(posedge clk);
    wait_cycles(10);
    void'(host_read(28, page_address(make_page(set, 8), 8), 0));
    wait_cycles(200);
    flash_hold_reads = 0;
    wait_quiet();
    for (int tag = 0; tag < 9; tag++) void'(host_read(8'(20 + tag), page_address(make_page(set, tag)), 15));
    wait_quiet();
  end
  check_counters();
endtask

// review case R2-1: a write reported durable by a persistence read must outlive a core reset
beat_t r2_1_beats [$];
bit r2_1_capture = 0;

always @(posedge clk)
  if (r2_1_capture && s_axi_rvalid && s_axi_rready) r2_1_beats.push_back(s_axi_rdata);

task automatic r2_1_persist_across_reset();
  bit [31:0] base = 32'h0500_0000;
  bit [27:0] page = make_page(44, 21);
  host_request write;
  beat_t persisted [8];
  bit [31:0] status;
  int stale = 0;
  int other = 0;

  start_block(base);
  warm_pages('{page});
  write = host_write(1, page_address(page, 8), 7, 70);
  wait_drained();
  void'(host_read(2, page_address(page, 8), 7, 1));
  wait_quiet();
  foreach (persisted[b]) persisted[b] = apply_beat(flash_beat(page, 8 + b), write.data[b], write.strobe[b]);

  // The DRAM slave keeps its memory and the flash keeps the old page across the reset,
  // and software starts the block again with a rebuild from the frame table.
  core_reset(40.0, 0.37);
  wait_core(status);
  reg_write(REG_DRAM_BASE, base);
  wait_ready(1);
  max_errors = 24;
  r2_1_beats.delete();
  r2_1_capture = 1;
  void'(host_read(3, page_address(page, 8), 7));
  wait_quiet();
  r2_1_capture = 0;
  if (r2_1_beats.size() != 8) begin
    fail($sformatf("R2-1: the read after the reset returned %0d beats, expected 8", r2_1_beats.size()));
    return;
  end
  foreach (r2_1_beats[b]) begin
    if (r2_1_beats[b] == persisted[b]) continue;
    if (r2_1_beats[b] == flash_beat(page, 8 + b)) stale++;
    else other++;
  end
  if (stale + other > 0)
    fail($sformatf("R2-1: after a core reset, %0d of 8 beats of page %h read the older flash copy and %0d neither copy, instead of the persisted write (beat 8 reads %h..., expected %h...)",
                   stale, page, other, r2_1_beats[0][63:0], persisted[0][63:0]));
endtask

// Frame table writes held at their DRAM B: the fill waits for the write that clears its
// frame's entry, and the requests parked on the fill wait for the write that records the page.
task automatic test_table_write_order();
  bit [27:0] page = make_page(47, 31);
  int fills_before;

  start_block(32'h0500_0000);
  flash_read_latency = 4;
  fills_before = fills_seen;
  dram_hold_id3_b = 1;
  void'(host_write(1, page_address(page, 4), 3, 80));
  void'(host_read(2, page_address(page), 15));
  wait_cycles(800);
  if (fills_seen != fills_before) fail("a fill had its DRAM B while the clearing write of its table entry waited");

  // The B of the recording write is held from the fill's own B on.
  dram_hold_id3_b = 0;
  while (fills_seen == fills_before) @(posedge clk);
  dram_hold_id3_b = 1;
  wait_cycles(800);
  if (reads_open != 1) fail($sformatf("%0d reads open while the recording write waited, expected the parked one", reads_open));
  dram_hold_id3_b = 0;
  wait_quiet();
  exact_reads = 1;
  void'(host_read(3, page_address(page), 15));
  wait_quiet();
  exact_reads = 0;
  check_counters();
endtask
