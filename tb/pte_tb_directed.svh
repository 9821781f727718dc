// Directed tests of the pte testbench, included in pte_tb after pte_tb_tests.svh

// The sign-off runs keep their names, and each run takes the directed tests of its area behind its own test.
function automatic string directed_of(string test);
  case (test)
    "misses": return "misses,page_bits,alternate_misses,writeback_positions";
    "ordering": return "ordering,slot_reuse,persistence_parked,parked_read_after_write";
    "errors": return "errors,dram_error_pair,request_after_failed_fetch,writeback_retry_alone,request_during_failing_writeback";
    "tables": return "tables,frameless_positions";
    "resets": return "resets,r2_1_persist_across_reset,table_write_order,power_fill,power_eviction,power_core_apb,power_rebuild,power_first_start,power_table_errors,power_held_frame";
    default: return test;
  endcase
endfunction

// A run that names several tests takes the directed tests of each of them.
function automatic string with_directed(string run);
  string result = "";
  string rest = run;
  while (rest.len() > 0) begin
    string test;
    int cut;
    cut = rest.len();
    for (int i = 0; i < rest.len(); i++)
      if (rest[i] == ",") begin
        cut = i;
        break;
      end
    test = rest.substr(0, cut - 1);
    rest = cut < rest.len() ? rest.substr(cut + 1, rest.len() - 1) : "";
    result = result.len() == 0 ? directed_of(test) : {result, ",", directed_of(test)};
  end
  return result;
endfunction

task automatic run_directed(string test, output bit known);
  known = 1;
  case (test)
    "page_bits": run_test(19);
    "alternate_misses": run_test(20);
    "writeback_positions": run_test(21);
    "slot_reuse": run_test(22);
    "persistence_parked": run_test(23);
    "parked_read_after_write": run_test(24);
    "dram_error_pair": run_test(25);
    "request_after_failed_fetch": run_test(26);
    "writeback_retry_alone": run_test(27);
    "failed_writeback_queue": run_test(28);
    "request_during_failing_writeback": run_test(29);
    "frameless_positions": run_test(30);
    "r2_1_persist_across_reset": run_test(31);
    "r2_4_retry_at_full_table": run_test(32);
    "r2_5_base_across_resets": run_test(33);
    "r2_6_fetch_behind_failed_writeback": run_test(34);
    "r3_5_recording_write_error": run_test(35);
    "r3_7_repeated_release": run_test(36);
    "table_write_order": run_test(37);
    "power_fill": run_test(38);
    "power_eviction": run_test(39);
    "power_core_apb": run_test(40);
    "power_rebuild": run_test(41);
    "power_first_start": run_test(42);
    "power_table_errors": run_test(43);
    "power_held_frame": run_test(44);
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
  release_failed();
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
  for (int ahead = 0; ahead < 8; ahead++) begin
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
  for (int ahead = 0; ahead < 11; ahead++) begin
    flash_hold_reads = 1;
    for (int k = 0; k < ahead; k++) void'(host_read(8'(30 + k), page_address(make_page(140 + k % 8, 60 + ahead + 32 * (k / 8))), 0));
    void'(host_write(8'(ahead % 8), page_address(make_page(190, 8 + ahead), 4), 1));
    wait_cycles(100);
    flash_hold_reads = 0;
    wait_drained();
  end
  settle_engines(1000);
  for (int tag = 0; tag < 19; tag++) void'(host_read(8'(tag % 8), page_address(make_page(190, tag)), 7));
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

// Five failed writebacks held at once, each shown in FAILED_PAGE once and released in turn. Each one keeps
// its frame and, with it, the fetch that chose the frame, so five take 10 of the 16 MMT entries and the
// host port takes no further miss. Every way of the set is dirty, so each of the five misses evicts one.
task automatic test_failed_writeback_queue();
  bit [27:0] dirty [$];
  bit shown [bit [27:0]];
  bit [31:0] value;
  int held = 5;

  start_block(32'h0300_0000);
  flash_read_latency = 4;
  for (int tag = 0; tag < 8; tag++) dirty.push_back(make_page(164, tag));
  foreach (dirty[i]) begin
    void'(host_write(8'(i), page_address(dirty[i], 2), 1));
    plan_write_faults(dirty[i], '{1, 1, 1, 1});
  end
  wait_drained();
  for (int tag = 100; tag < 100 + held; tag++) void'(host_read(8'(tag), page_address(make_page(164, tag)), 0));
  settle_engines(3000, held);
  reg_expect(REG_STATUS, {16'h0, 8'(2 * held), 8'h3}, 32'hFF03);

  for (int n = 0; n < held; n++) begin
    reg_read(REG_FAILED_PAGE, value);
    if (!value[31] || !(value[27:0] inside {dirty}) || shown.exists(value[27:0])) begin
      fail($sformatf("FAILED_PAGE reads %h with %0d of %0d failed writebacks released", value, n, held));
      break;
    end
    shown[value[27:0]] = 1;
    reg_write(REG_RELEASE, value);
    revert_page(value[27:0]);
  end
  reg_expect(REG_FAILED_PAGE, 0, 32'h8000_0000);
  reg_expect(REG_STATUS, 32'h1, 32'h3);
  flash_write_faults.delete();
  foreach (dirty[i]) void'(host_read(8'(i), page_address(dirty[i]), 7));
  wait_quiet();
  reg_write(REG_IRQ_STATUS, 32'h1F);
  check_counters();
endtask

// Requests to a dirty victim while its writeback is still retrying. The fetch they start waits for the
// writeback, which fails for good, so the fetch fails as well: reads answer SLVERR and writes are dropped.
// In the second round every way of the set is held, so the waiting fetch has no frame.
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

    // In the first round eight misses held at the flash take every way, the victim among them, and fill
    // before the victim is requested again, so its new fetch finds a frame. In the second round the
    // other seven ways are busy with reads held at DRAM R and one miss evicts the victim, so the new
    // fetch finds no way. Busy ways take no MMT entry, which keeps the table below the host port's limit.
    plan_write_faults(victim, '{1, 1, 1, 1});
    flash_write_latency = 1000;
    flash_hold_reads = 1;
    fills_before = fills_seen;
    if (round == 0) begin
      for (int tag = 100; tag < 108; tag++) void'(host_read(8'(tag), page_address(make_page(set, tag)), 0));
    end else begin
      dram_hold_id0_r = 1;
      for (int tag = 2; tag < 9; tag++) void'(host_read(8'(90 + tag), page_address(make_page(set, tag)), 0));
      for (int i = 0; i < 300 && scoreboard.dram_reads_open(0) < 7; i++) @(posedge clk);
      if (scoreboard.dram_reads_open(0) != 7) fail("the seven reads that keep the ways busy did not all reach DRAM");
      void'(host_read(8'd100, page_address(make_page(set, 100)), 0));
    end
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
    dram_hold_id0_r = 0;
    wait_open(1);
    settle_engines(1500, 1);
    failing_pages.delete(victim);
    flash_write_latency = 20;

    reg_expect(REG_FAILED_PAGE, {1'b1, 3'b0, victim}, 32'h8FFF_FFFF);
    held_pages[victim] = 1;
    void'(host_read(23, page_address(victim, 8), 3));
    wait_open(1);
    release_failed();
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

// A miss without a frame behind eight write misses to its set, which hold every way. With 16 entries
// the host port takes it only while 8 are in use, so it lands at position 8 and fills the table to
// its admission limit. A frame taken twice loses a write.
task automatic test_frameless_positions();
  int set = 60;
  bit [31:0] status;

  start_block(32'h0400_0000);
  flash_read_latency = 4;
  flash_hold_reads = 1;
  for (int tag = 0; tag < 8; tag++) void'(host_write(8'(20 + tag), page_address(make_page(set, tag), tag), 0));
  while (requests_accepted != requests_issued) @(posedge clk);
  wait_cycles(10);
  void'(host_read(28, page_address(make_page(set, 8), 8), 0));
  wait_cycles(200);
  reg_read(REG_STATUS, status);
  if (status[15:8] != 8'd9) fail($sformatf("STATUS shows %0d MMT entries with the frameless miss behind 8 others", status[15:8]));
  flash_hold_reads = 0;
  wait_quiet();
  for (int tag = 0; tag < 9; tag++) void'(host_read(8'(20 + tag), page_address(make_page(set, tag)), 15));
  wait_quiet();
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

// review case R2-4: frameless misses retry into dirty victims while the MMT is at its admission limit.
// In each of two sets, six dirty ways are busy with reads held at DRAM R and two ways are fetch-pending
// with the flash held, so one more miss waits without a frame. Busy ways take no MMT entry, and the DRAM
// port keeps at most 14 host reads open, which sets the mix. Cold misses then fill the MMT until the host
// port stops, and the busy reads are released, so every retry wants a writeback entry at once.
task automatic r2_4_retry_at_full_table();
  int sets [$] = '{70, 71};
  int mmt_entries = 16;
  bit [31:0] status;
  int peak = 0;
  int stopped_at;
  int writes_before [int];
  int reads_before [int];

  start_block(32'h0400_0000);
  flash_read_latency = 4;
  flash_write_latency = 40;
  foreach (sets[s])
    for (int tag = 0; tag < 6; tag++)
      void'(host_write(8'(tag), page_address(make_page(sets[s], tag), 2 * tag), 1, 80));
  wait_drained();
  settle_engines(200);

  // Earlier tests of the run may have moved these pages, so only the moves from here on count.
  foreach (sets[s]) begin
    for (int tag = 0; tag < 6; tag++) writes_before[8 * s + tag] = writes_of(make_page(sets[s], tag));
    reads_before[s] = reads_of(make_page(sets[s], 20));
  end

  // two ways fetch-pending, the other six busy
  flash_hold_reads = 1;
  dram_hold_id0_r = 1;
  foreach (sets[s])
    for (int tag = 10; tag < 12; tag++) void'(host_read(8'(20 + 2 * s + tag - 10), page_address(make_page(sets[s], tag)), 0));
  foreach (sets[s])
    for (int tag = 0; tag < 6; tag++) void'(host_read(8'(60 + 6 * s + tag), page_address(make_page(sets[s], tag), 32), 0));
  for (int i = 0; i < 3000 && scoreboard.dram_reads_open(0) < 12; i++) @(posedge clk);
  if (scoreboard.dram_reads_open(0) != 12)
    fail($sformatf("R2-4: %0d of the 12 reads that keep the ways busy reached DRAM", scoreboard.dram_reads_open(0)));

  // One frameless miss in each set, then cold misses elsewhere until the MMT stops the host port. The port
  // takes a read only while its count shows 6, so it stops once the entries in use and the frameless
  // entries, which count twice, reach 9.
  foreach (sets[s]) void'(host_read(8'(100 + s), page_address(make_page(sets[s], 20), 4), 3));
  wait_cycles(100);
  for (int k = 0; k < 12; k++) void'(host_read(8'(150 + k), page_address(make_page(140 + k, 30), 0), 0));
  wait_cycles(1500);
  reg_read(REG_STATUS, status);
  stopped_at = int'(status[15:8]);
  note($sformatf("R2-4: host port stopped with %0d reads open, %0d still queued, %0d MMT entries in use",
                 reads_open, ar_queue.size(), stopped_at));
  if (ar_queue.size() == 0 || stopped_at + sets.size() < 9)
    fail($sformatf("R2-4: the host port took %0d cold misses and stopped at %0d MMT entries, short of its admission limit",
                   12 - ar_queue.size(), stopped_at));

  // every busy way freed in the same cycle
  dram_hold_id0_r = 0;
  for (int poll = 0; poll < 16; poll++) begin
    reg_read(REG_STATUS, status);
    if (int'(status[15:8]) > peak) peak = int'(status[15:8]);
  end
  note($sformatf("R2-4: at most %0d MMT entries in use while the retries wanted writeback entries", peak));
  if (peak > mmt_entries)
    fail($sformatf("R2-4: STATUS shows %0d MMT entries in use, more than the %0d there are", peak, mmt_entries));
  if (peak <= stopped_at) fail("R2-4: no writeback entry was allocated after the busy ways were freed");
  flash_hold_reads = 0;
  wait_quiet();
  settle_engines(2000);

  // one dirty page of each set went to flash, and every page reads back intact
  foreach (sets[s]) begin
    int written = 0;
    int fetched = reads_of(make_page(sets[s], 20)) - reads_before[s];
    for (int tag = 0; tag < 6; tag++)
      if (writes_of(make_page(sets[s], tag)) > writes_before[8 * s + tag]) written++;
    if (written != 1)
      fail($sformatf("R2-4: %0d dirty pages of set %0d written back for one retried miss, expected 1", written, sets[s]));
    if (fetched != 1) fail($sformatf("R2-4: the frameless miss of set %0d was fetched %0d times", sets[s], fetched));
  end
  exact_reads = 1;
  foreach (sets[s])
    for (int tag = 0; tag < 6; tag++) void'(host_read(8'(tag), page_address(make_page(sets[s], tag)), 127));
  wait_quiet();
  exact_reads = 0;
  check_counters();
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

// review case R2-5: the DRAM base in use after an APB reset alone and after a core reset alone
bit r2_5_watch = 0;
bit [31:0] r2_5_base = 0;
int r2_5_seen = 0;
int r2_5_outside = 0;
bit [31:0] r2_5_first_outside = 0;

// the frames and the frame table above the expected base
function automatic void r2_5_address(bit [31:0] address);
  bit [31:0] offset = address - r2_5_base;
  r2_5_seen++;
  if (address >= r2_5_base && (offset < DRAM_WINDOW || (offset >= TABLE_OFFSET && offset < TABLE_OFFSET + TABLE_SIZE))) return;
  if (r2_5_outside == 0) r2_5_first_outside = address;
  r2_5_outside++;
endfunction

always @(posedge clk)
  if (r2_5_watch && rst_n) begin
    if (m_axi_arvalid && m_axi_arready) r2_5_address(m_axi_araddr);
    if (m_axi_awvalid && m_axi_awready) r2_5_address(m_axi_awaddr);
  end

task automatic r2_5_expect_base(bit [31:0] base);
  r2_5_base = base;
  r2_5_seen = 0;
  r2_5_outside = 0;
endtask

task automatic r2_5_check(string phase);
  if (r2_5_seen == 0) fail($sformatf("R2-5: no DRAM access %s", phase));
  if (r2_5_outside > 0)
    fail($sformatf("R2-5: %0d of %0d DRAM addresses %s lie outside the window at %h, the first %h",
                   r2_5_outside, r2_5_seen, phase, r2_5_base, r2_5_first_outside));
  note($sformatf("R2-5: %0d DRAM addresses %s, all above %h", r2_5_seen, phase, r2_5_base));
endtask

// hits, a write, cold misses and a dirty eviction in one set
task automatic r2_5_traffic(int set, int first_tag);
  bit [27:0] hot = make_page(set, first_tag);
  void'(host_read(1, page_address(hot, 8), 7));
  void'(host_write(2, page_address(hot, 16), 3, 70));
  wait_quiet();
  exact_reads = 1;
  void'(host_read(3, page_address(hot, 16), 3));
  wait_quiet();
  exact_reads = 0;
  for (int tag = 1; tag < 9; tag++) void'(host_read(8'(tag), page_address(make_page(set, first_tag + tag)), 0));
  wait_quiet();
  settle_engines(300);
  void'(host_read(4, page_address(hot, 16), 3));
  wait_quiet();
endtask

task automatic r2_5_base_across_resets();
  bit [31:0] first_base = 32'h2340_0000;
  bit [31:0] second_base = 32'h0A00_0000;
  bit [31:0] status;
  bit [27:0] pool [$];

  start_block(first_base);
  flash_read_latency = 6;
  for (int tag = 0; tag < 6; tag++) pool.push_back(make_page(210, tag));
  r2_5_watch = 1;
  r2_5_expect_base(first_base);
  r2_5_traffic(211, 0);
  r2_5_check("before any reset");

  // APB reset alone in mid-traffic, then traffic from the first core cycle after it
  r2_5_expect_base(first_base);
  random_traffic(pool, 12, 0, 5, 0);
  apb_reset(40.0, 0.47);
  void'(host_read(5, page_address(pool[0]), 7));
  void'(host_write(6, page_address(pool[1], 4), 3));
  wait_quiet();
  apb_expect_no_wait = 0;
  reg_expect(REG_ID, ID_VALUE);
  apb_expect_no_wait = 1;
  reg_expect(REG_DRAM_BASE, first_base);
  r2_5_traffic(212, 0);
  r2_5_check("after an APB reset alone");

  // Core reset alone. DRAM_BASE returns to 0 and the block addresses DRAM from 0 until it is written.
  random_traffic(pool, 12, 0, 5, 0);
  wait_cycles(60);
  core_reset(40.0, 0.29);
  r2_5_expect_base(0);
  void'(host_read(5, page_address(pool[2]), 7));
  wait_ready();
  reg_expect(REG_DRAM_BASE, 0);
  reg_expect(REG_IRQ_ENABLE, 0);
  wait_quiet();
  r2_5_traffic(213, 0);
  r2_5_check("after a core reset alone, with DRAM_BASE not written again");

  // A second core reset, a new base, and an APB reset while it is in use. DRAM_BASE takes the new
  // value only ahead of INIT (review R3-16).
  core_reset(40.0, 0.63);
  wait_core(status);
  reg_write(REG_DRAM_BASE, second_base);
  r2_5_expect_base(second_base);
  wait_ready();
  r2_5_traffic(214, 0);
  random_traffic(pool, 12, 0, 5, 0);
  apb_reset(40.0, 0.81);
  wait_quiet();
  apb_expect_no_wait = 0;
  reg_expect(REG_DRAM_BASE, second_base);
  apb_expect_no_wait = 1;
  r2_5_traffic(215, 0);
  r2_5_check("at a new base, across a second APB reset");
  r2_5_watch = 0;
  check_counters();
endtask

// review case R2-6: requests parked on a fetch that waits for the writeback of its own page, which fails for good
int r2_6_beats [bit [7:0]];
int r2_6_errors [bit [7:0]];
int r2_6_nonzero [bit [7:0]];
int r2_6_bresp [bit [7:0]];

always @(posedge clk)
  if (rst_n) begin
    if (s_axi_rvalid && s_axi_rready && s_axi_rid >= 8'hA0) begin
      r2_6_beats[s_axi_rid] = (r2_6_beats.exists(s_axi_rid) ? r2_6_beats[s_axi_rid] : 0) + 1;
      if (s_axi_rresp == SLVERR) r2_6_errors[s_axi_rid] = (r2_6_errors.exists(s_axi_rid) ? r2_6_errors[s_axi_rid] : 0) + 1;
      if (s_axi_rdata != 0) r2_6_nonzero[s_axi_rid] = (r2_6_nonzero.exists(s_axi_rid) ? r2_6_nonzero[s_axi_rid] : 0) + 1;
    end
    if (s_axi_bvalid && s_axi_bready && s_axi_bid >= 8'hA0) r2_6_bresp[s_axi_bid] = int'(s_axi_bresp);
  end

// every beat of read ID with SLVERR, with zero data or with DRAM data
task automatic r2_6_expect_read(bit [7:0] id, int beats, bit zero_data, string what);
  int seen = r2_6_beats.exists(id) ? r2_6_beats[id] : 0;
  int errors = r2_6_errors.exists(id) ? r2_6_errors[id] : 0;
  int nonzero = r2_6_nonzero.exists(id) ? r2_6_nonzero[id] : 0;
  if (seen != beats || errors != beats || (zero_data && nonzero > 0))
    fail($sformatf("R2-6: %s (ID %0h) returned %0d beats, %0d with SLVERR and %0d with data, expected %0d beats all SLVERR%s",
                   what, id, seen, errors, nonzero, beats, zero_data ? " with zero data" : ""));
endtask

task automatic r2_6_expect_bresp(bit [7:0] id, int resp, string what);
  if (!r2_6_bresp.exists(id)) fail($sformatf("R2-6: %s (ID %0h) has no B", what, id));
  else if (r2_6_bresp[id] != resp) fail($sformatf("R2-6: %s (ID %0h) B resp %0d, expected %0d", what, id, r2_6_bresp[id], resp));
endtask

task automatic r2_6_fetch_behind_failed_writeback();
  bit [31:0] value;

  start_block(32'h0300_0000);
  flash_read_latency = 4;
  reg_write(REG_IRQ_ENABLE, 32'h3);
  for (int round = 0; round < 2; round++) begin
    int set = 168 + round;
    bit [27:0] victim = make_page(set, 1);
    bit [27:0] hot = make_page(set + 8, 2);
    int fills_before;
    int victim_reads;
    int victim_writes;
    int fetch0;
    int misses;

    r2_6_beats.delete();
    r2_6_errors.delete();
    r2_6_nonzero.delete();
    r2_6_bresp.delete();

    // the victim dirty and the rest of its set clean
    void'(host_write(0, page_address(victim, 8), 3, 70));
    for (int tag = 2; tag < 9; tag++) void'(host_read(1, page_address(make_page(set, tag)), 0));
    warm_pages('{hot});
    wait_drained();
    settle_engines(200);
    reg_write(REG_IRQ_STATUS, 32'h1F);
    expect_irq(0);
    reg_get(REG_FETCH_COUNT, fetch0);
    victim_reads = reads_of(victim);
    victim_writes = writes_of(victim);

    // In round 0 eight misses take every way, the victim's among them. In round 1 the other seven ways are
    // busy with reads held at DRAM R and one miss takes the victim's way, which leaves the MMT room for the
    // requests below. The victim's flash write fails four times, and the miss that took its frame then
    // waits for RELEASE with its read parked, while the other misses fill.
    plan_write_faults(victim, '{1, 1, 1, 1});
    flash_write_latency = 1500;
    flash_hold_reads = 1;
    fills_before = fills_seen;
    misses = round == 0 ? 8 : 1;
    if (round == 1) begin
      dram_hold_id0_r = 1;
      for (int tag = 2; tag < 9; tag++) void'(host_read(8'(90 + tag), page_address(make_page(set, tag)), 0));
      for (int i = 0; i < 300 && scoreboard.dram_reads_open(0) < 7; i++) @(posedge clk);
      if (scoreboard.dram_reads_open(0) != 7) fail("R2-6: the seven reads that keep the ways busy did not all reach DRAM");
    end
    for (int tag = 100; tag < 100 + misses; tag++) void'(host_read(8'(tag), page_address(make_page(set, tag)), 0));
    wait_until_flash_writes(victim, victim_writes + 1);
    if (writes_of(victim) == victim_writes) fail($sformatf("R2-6: the writeback of victim %h never started", victim));

    // In round 0 the other misses fill, so the victim's new fetch gets a frame. In round 1 it waits without one.
    if (round == 0) begin
      flash_hold_reads = 0;
      while (fills_seen < fills_before + 7) @(posedge clk);
    end

    // requests to the victim while its writeback still retries
    failing_pages[victim] = 1;
    if (round == 0) begin
      void'(host_read(8'hA0, page_address(victim, 8), 3));
      void'(host_write(8'hA1, page_address(victim, 16), 1, 70));
      void'(host_read(8'hA2, page_address(victim), 127));
    end else begin
      void'(host_write(8'hA1, page_address(victim, 16), 1, 70));
      void'(host_read(8'hA0, page_address(victim, 8), 3));
    end
    while (requests_accepted != requests_issued) @(posedge clk);
    for (int i = 0; i < 2000 && !r2_6_bresp.exists(8'hA1); i++) @(posedge clk);
    r2_6_expect_bresp(8'hA1, OKAY, "write parked on the waiting fetch");
    void'(host_read(8'hA3, page_address(hot, 4), 3, 1));
    wait_cycles(100);
    if (writes_of(victim) >= victim_writes + 4 && flash.write_open == null)
      fail("R2-6: the writeback failed before the requests to its page were parked");
    wait_until_flash_writes(victim, victim_writes + 4);
    while (flash.write_open != null || flash.completions.size() > 0) @(posedge clk);
    wait_cycles(50);
    flash_hold_reads = 0;
    dram_hold_id0_r = 0;
    wait_open(1);
    settle_engines(1500, 1);
    failing_pages.delete(victim);
    flash_write_latency = 20;

    // parked reads SLVERR with zero data, the write dropped and its epoch failed, no flash read of the page
    r2_6_expect_read(8'hA0, 4, 1, "read parked on the waiting fetch");
    if (round == 0) r2_6_expect_read(8'hA2, 128, 1, "long read parked on the waiting fetch");
    r2_6_expect_read(8'hA3, 4, 0, "persistence read closing the dropped write's epoch");
    if (reads_of(victim) != victim_reads)
      fail($sformatf("R2-6: victim %h read %0d times from flash while its writeback failed", victim, reads_of(victim) - victim_reads));
    reg_read(REG_IRQ_STATUS, value);
    if (value[1:0] != 2'b11)
      fail($sformatf("R2-6: IRQ_STATUS reads %h, expected WB_FAILED and FETCH_FAILED set", value));
    expect_irq(1);
    reg_expect(REG_STATUS, 32'h0000_0203, 32'h0000_FF03);
    reg_expect(REG_FAILED_PAGE, {1'b1, 3'b0, victim}, 32'h8FFF_FFFF);
    expect_count(REG_FETCH_COUNT, fetch0, misses - 1, "FETCH_COUNT");

    // later requests to the page answer SLVERR until RELEASE, and a write to it leaves its epoch clean
    held_pages[victim] = 1;
    void'(host_read(8'hA4, page_address(victim, 8), 3));
    void'(host_write(8'hA5, page_address(victim, 24), 1));
    wait_open(1);
    void'(host_read(8'hA6, page_address(hot, 8), 1, 1));
    wait_open(1);
    r2_6_expect_read(8'hA4, 4, 1, "read of the held page");
    r2_6_expect_bresp(8'hA5, SLVERR, "write to the held page");
    if (r2_6_errors.exists(8'hA6)) fail("R2-6: a persistence read after a write to the held page returned SLVERR");
    if (reads_of(victim) != victim_reads) fail("R2-6: a request to the held page read it from flash");

    // RELEASE hands the frame to the waiting fill, and the page is then fetched again and reads its old flash copy.
    release_failed();
    held_pages.delete(victim);
    revert_page(victim);
    scoreboard.writebacks.delete(victim);
    reg_expect(REG_FAILED_PAGE, 0, 32'h8000_0000);
    wait_quiet();
    settle_engines(200);
    expect_count(REG_FETCH_COUNT, fetch0, misses, "FETCH_COUNT");
    reg_expect(REG_STATUS, 32'h1, 32'hFF03);
    reg_write(REG_IRQ_STATUS, 32'h1F);
    expect_irq(0);
    exact_reads = 1;
    void'(host_read(8'hA7, page_address(victim), 31));
    wait_quiet();
    exact_reads = 0;
    if (reads_of(victim) != victim_reads + 1)
      fail($sformatf("R2-6: victim %h read %0d times from flash after RELEASE, expected 1", victim, reads_of(victim) - victim_reads));
  end
  reg_write(REG_IRQ_ENABLE, 0);
  check_counters();
endtask

// review case R3-5: every recording write of a fetch answered with SLVERR, though it landed in DRAM. The
// fetch that fails for good must leave its table entry invalid, and answer its read only once the write
// that clears the entry has OKAY. Each attempt clears the entry before its fill, and the first clearing
// write after the fourth attempt fails as well, so it is repeated.
int r3_5_okay = 0;
int r3_5_errors = 0;
int r3_5_okay_at_answer = -1;
int r3_5_errors_at_answer = -1;
bit r3_5_watch = 0;

always @(posedge clk)
  if (r3_5_watch && rst_n) begin
    if (m_axi_bvalid && m_axi_bready && m_axi_bid == 3) begin
      if (m_axi_bresp == OKAY) r3_5_okay++;
      else r3_5_errors++;
      if (m_axi_bresp != OKAY && r3_5_errors == 4) dram_fail_table_invalid = 1;
    end
    if (s_axi_rvalid && s_axi_rready && s_axi_rid == 8'hB0 && r3_5_okay_at_answer < 0) begin
      r3_5_okay_at_answer = r3_5_okay;
      r3_5_errors_at_answer = r3_5_errors;
    end
  end

// valid table entries of a set that name a page, as the DRAM slave holds them
function automatic int r3_5_entries_naming(bit [27:0] page);
  int count = 0;
  for (int way = 0; way < 8; way++) begin
    int frame = 8 * int'(page[7:0]) + way;
    beat_t beat = dram.memory_read(dram_base + TABLE_OFFSET + 32 * (frame / 4));
    if (beat[64 * (frame % 4) + 20] && beat[64 * (frame % 4) +: 20] == page[27:8]) count++;
  end
  return count;
endfunction

task automatic r3_5_recording_write_error();
  bit [27:0] page = make_page(174, 9);
  bit [31:0] value;

  start_block(32'h0600_0000);
  flash_read_latency = 4;
  dram_error_lands = 1;
  dram_fail_table_valid = 4;
  r3_5_okay = 0;
  r3_5_errors = 0;
  r3_5_okay_at_answer = -1;
  r3_5_watch = 1;
  failing_pages[page] = 1;
  void'(host_read(8'hB0, page_address(page, 8), 3));
  wait_quiet();
  failing_pages.delete(page);
  r3_5_watch = 0;
  settle_engines(300);

  note($sformatf("R3-5: %0d table writes with OKAY and %0d with SLVERR before the failed read was answered",
                 r3_5_okay_at_answer, r3_5_errors_at_answer));
  if (r3_5_errors_at_answer != 5)
    fail($sformatf("R3-5: %0d table writes with SLVERR before the answer, expected 4 recording writes and 1 clearing write",
                   r3_5_errors_at_answer));
  if (r3_5_okay_at_answer != 5)
    fail($sformatf("R3-5: %0d table writes with OKAY before the answer, expected a clear for each attempt and one after the last",
                   r3_5_okay_at_answer));
  if (r3_5_entries_naming(page) != 0)
    fail($sformatf("R3-5: %0d table entries still name page %h after its fetch failed for good", r3_5_entries_naming(page), page));
  reg_read(REG_IRQ_STATUS, value);
  if (!value[IRQ_FETCH_FAILED]) fail("R3-5: IRQ_STATUS.FETCH_FAILED not set by the failed fetch");

  // The page is fetched again and recorded in exactly one way.
  dram_error_lands = 0;
  exact_reads = 1;
  void'(host_read(8'hB1, page_address(page), 31));
  wait_quiet();
  exact_reads = 0;
  if (r3_5_entries_naming(page) != 1)
    fail($sformatf("R3-5: %0d table entries name page %h after a good fetch", r3_5_entries_naming(page), page));
  reg_write(REG_IRQ_STATUS, 32'h1F);
  check_counters();
endtask

// review case R3-7: a RELEASE written again after an APB reset, as software does when it cannot tell
// whether the first one took effect, must leave the next failed writeback held. Two misses evict two
// dirty pages whose flash writes fail for good.
task automatic r3_7_repeated_release();
  bit [27:0] dirty [$];
  bit [31:0] first;
  bit [31:0] second;
  bit [31:0] rdata;
  bit slverr;
  bit abandoned;

  start_block(32'h0300_0000);
  flash_read_latency = 4;
  for (int tag = 0; tag < 8; tag++) dirty.push_back(make_page(172, tag));
  foreach (dirty[i]) begin
    void'(host_write(8'(i), page_address(dirty[i], 4), 1));
    plan_write_faults(dirty[i], '{1, 1, 1, 1});
  end
  wait_drained();
  for (int tag = 100; tag < 102; tag++) void'(host_read(8'(tag), page_address(make_page(172, tag)), 0));
  settle_engines(2000, 2);
  reg_read(REG_FAILED_PAGE, first);
  if (!first[31] || !(first[27:0] inside {dirty})) fail($sformatf("R3-7: FAILED_PAGE reads %h with two failed writebacks", first));

  // the release, an APB reset, then the same write again
  reg_write(REG_RELEASE, first);
  revert_page(first[27:0]);
  apb_reset();
  wait_open(1);
  apb_access(1, REG_RELEASE, first, rdata, slverr, abandoned);
  if (slverr || abandoned) fail("R3-7: the repeated RELEASE did not complete");
  reg_read(REG_FAILED_PAGE, second);
  if (!second[31] || second[27:0] == first[27:0] || !(second[27:0] inside {dirty}))
    fail($sformatf("R3-7: FAILED_PAGE reads %h after the release of page %h was written twice, expected the other failed page",
                   second, first[27:0]));

  // A write naming another page, or the old form with bit 0 alone, releases nothing either.
  apb_access(1, REG_RELEASE, {second[31:28], second[27:0] ^ 28'h100}, rdata, slverr, abandoned);
  apb_access(1, REG_RELEASE, 32'h1, rdata, slverr, abandoned);
  reg_expect(REG_FAILED_PAGE, second);
  reg_write(REG_RELEASE, second);
  revert_page(second[27:0]);
  reg_expect(REG_FAILED_PAGE, 0, 32'h8000_0000);
  flash_write_faults.delete();
  wait_quiet();
  exact_reads = 1;
  foreach (dirty[i]) void'(host_read(8'(i), page_address(dirty[i]), 7));
  wait_quiet();
  exact_reads = 0;
  reg_write(REG_IRQ_STATUS, 32'h1F);
  check_counters();
endtask

// one process for each test of the dispatcher above (PTE_TEST_PROCESS in pte_tb.sv)
`PTE_TEST_PROCESS(19, test_page_bits())
`PTE_TEST_PROCESS(20, test_alternate_misses())
`PTE_TEST_PROCESS(21, test_writeback_positions())
`PTE_TEST_PROCESS(22, test_slot_reuse())
`PTE_TEST_PROCESS(23, test_persistence_parked())
`PTE_TEST_PROCESS(24, test_parked_read_after_write())
`PTE_TEST_PROCESS(25, test_dram_error_pair())
`PTE_TEST_PROCESS(26, test_request_after_failed_fetch())
`PTE_TEST_PROCESS(27, test_writeback_retry_alone())
`PTE_TEST_PROCESS(28, test_failed_writeback_queue())
`PTE_TEST_PROCESS(29, test_request_during_failing_writeback())
`PTE_TEST_PROCESS(30, test_frameless_positions())
`PTE_TEST_PROCESS(31, r2_1_persist_across_reset())
`PTE_TEST_PROCESS(32, r2_4_retry_at_full_table())
`PTE_TEST_PROCESS(33, r2_5_base_across_resets())
`PTE_TEST_PROCESS(34, r2_6_fetch_behind_failed_writeback())
`PTE_TEST_PROCESS(35, r3_5_recording_write_error())
`PTE_TEST_PROCESS(36, r3_7_repeated_release())
`PTE_TEST_PROCESS(37, test_table_write_order())
`PTE_TEST_PROCESS(38, test_power_fill())
`PTE_TEST_PROCESS(39, test_power_eviction())
`PTE_TEST_PROCESS(40, test_power_core_apb())
`PTE_TEST_PROCESS(41, test_power_rebuild())
`PTE_TEST_PROCESS(42, test_power_first_start())
`PTE_TEST_PROCESS(43, test_power_table_errors())
`PTE_TEST_PROCESS(44, test_power_held_frame())
