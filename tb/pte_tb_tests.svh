// Runs of the pte testbench, included in pte_tb

int revision = 1;

// shared helpers
task automatic warm_pages(bit [27:0] pages [$], bit [7:0] id = 0);
  foreach (pages[i]) void'(host_read(id + 8'(i % 4), page_address(pages[i]), 127));
  wait_quiet();
endtask

task automatic expect_count(bit [11:0] address, int previous, int delta, string what);
  int now;
  reg_get(address, now);
  if (now - previous != delta)
    fail($sformatf("%s counter moved by %0d, expected %0d", what, now - previous, delta));
endtask

task automatic expect_irq(bit level);
  irq_settle();
  @(negedge apb_pclk);
  if (irq !== level) fail($sformatf("irq is %0d, expected %0d", irq, level));
endtask

function automatic int reads_of(bit [27:0] page);
  return flash_read_count.exists(page) ? flash_read_count[page] : 0;
endfunction

function automatic int writes_of(bit [27:0] page);
  return flash_write_count.exists(page) ? flash_write_count[page] : 0;
endfunction

task automatic wait_until_flash_writes(bit [27:0] page, int count, int limit = 40000);
  int waited = 0;
  while (writes_of(page) < count && waited < limit) begin
    @(posedge clk);
    waited++;
    progress();
  end
endtask

// Waits until the DRAM and flash ports have been idle for a while, so that the engines are done
task automatic settle_engines(int cycles = 1500, int reads_left = 0);
  int idle = 0;
  if (reads_left == 0) wait_drained();
  else wait_open(reads_left);
  for (int waited = 0; idle < 200 || waited < cycles; waited++) begin
    @(posedge clk);
    progress();
    if (scoreboard.dram_b_list.size() == 0 && scoreboard.dram_r_list.size() == 0 && flash.read_open == null
        && flash.write_open == null && flash.completions.size() == 0) idle++;
    else idle = 0;
    if (waited > 100000) begin
      fail("the DRAM and flash ports never went idle");
      break;
    end
  end
endtask

// counters and interrupt causes against the events seen at the ports since the last core reset
task automatic check_counters();
  bit [31:0] value;
  settle_engines(500);
  note($sformatf("counters: %0d fetches, %0d writebacks, %0d flash errors, %0d CRC errors, %0d DRAM errors",
                 tally_fetches, tally_writebacks, tally_flash_errors, tally_crc_errors, tally_dram_errors));
  reg_expect(REG_FETCH_COUNT, tally_fetches);
  reg_expect(REG_WRITEBACK_COUNT, tally_writebacks);
  reg_expect(REG_FLASH_ERROR_COUNT, tally_flash_errors);
  reg_expect(REG_CRC_ERROR_COUNT, tally_crc_errors);
  reg_expect(REG_DRAM_ERROR_COUNT, tally_dram_errors);
  reg_expect(REG_IRQ_STATUS, {27'h0, irq_events}, 32'h1C);
  reg_expect(REG_STATUS, 32'h1, 32'hFF01);
endtask

// eight misses in flight at once take every way of the set
// A read that takes the frame of a writeback that failed for good stays parked until RELEASE,
// so a test may leave that many reads open. A later read of its ID would wait behind it.
task automatic evict_set(int set, int reads_left = 0, int first_id = 100);
  int latency = flash_read_latency;
  flash_read_latency = 300;
  for (int tag = 100; tag < 108; tag++) void'(host_read(8'(first_id + tag - 100), page_address(make_page(set, tag)), 0));
  if (reads_left == 0) wait_quiet();
  else wait_open(reads_left);
  flash_read_latency = latency;
endtask

// Random requests over a pool of pages, some of them outside the burst rules
task automatic random_traffic(bit [27:0] pool [$], int count, int bad_pct = 0, int persistence_pct = 5,
                              int wait_pct = 10, int long_pct = 30);
  for (int n = 0; n < count; n++) begin
    bit [27:0] page = pool[random_range(0, pool.size() - 1)];
    bit [7:0] id = 8'(random_range(0, 7));
    int len = chance(long_pct) ? random_range(16, 127) : random_range(0, 15);
    int first = random_range(0, 127 - len);
    int kind = random_range(0, 99);
    host_request r;
    if (kind < 45) begin
      r = host_write(id, page_address(page, first), len, chance(30) ? 60 : 100);
    end else begin
      r = host_read(id, page_address(page, first), len, kind >= 100 - persistence_pct);
    end
    if (chance(bad_pct)) begin
      case (random_range(0, 3))
        0: r.address = r.address + 40'(random_range(1, 31));
        1: r.size = 3'd4;
        2: r.burst = chance(50) ? 2'b00 : 2'b10;
        default: begin
          r.address = page_address(page, 120);
          if (r.len < 8) r.len = 8'd8;
          if (r.write) begin
            r.data.delete();
            r.strobe.delete();
            for (int i = 0; i <= int'(r.len); i++) begin
              r.data.push_back(random_beat());
              r.strobe.push_back(32'hFFFF_FFFF);
            end
          end
        end
      endcase
    end
    if (chance(wait_pct)) wait_cycles(random_range(1, 40));
    while (reads_open + writes_open + requests_issued - requests_accepted > 24) @(posedge clk);
  end
endtask

// workload: sustained hits, throughput and hit latency
task automatic test_workload();
  bit [27:0] read_pages [$];
  bit [27:0] write_pages [$];
  int worst_latency = 0;
  int read_total = 0;
  int write_total = 0;
  int start_reads;
  int start_writes;
  longint start_cycle;
  int window = 8000;
  int read_rate;
  int write_rate;
  int figure;

  start_block(32'h4000_0000);
  for (int i = 0; i < 4; i++) begin
    read_pages.push_back(make_page(16 + i, 1));
    write_pages.push_back(make_page(32 + i, 2));
  end

  // warm the pages
  warm_pages(read_pages);
  foreach (write_pages[i]) void'(host_write(8'(i), page_address(write_pages[i]), 127));
  wait_drained();

  // uncontended hit latency
  for (int i = 0; i < 16; i++) begin
    scoreboard.probe_latency = -1;
    scoreboard.latency_probe = 1;
    void'(host_read(8'(i % 8), page_address(read_pages[i % 4], random_range(0, 120)), random_range(0, 7)));
    wait_quiet();
    wait_cycles(8);
    if (scoreboard.probe_latency < 0) fail("no DRAM AR seen for an uncontended hit");
    else if (scoreboard.probe_latency > worst_latency) worst_latency = scoreboard.probe_latency;
  end

  // hits on host R and W at once
  for (int i = 0; i < 240; i++) begin
    int len = random_range(7, 127);
    void'(host_read(8'(i % 8), page_address(read_pages[i % 4], random_range(0, 127 - len)), len));
    read_total += len + 1;
    len = random_range(7, 127);
    void'(host_write(8'(i % 8), page_address(write_pages[i % 4], random_range(0, 127 - len)), len));
    write_total += len + 1;
  end
  start_reads = read_beats;
  while (read_beats < start_reads + 1500) @(posedge clk);
  start_reads = read_beats;
  start_writes = write_beats;
  start_cycle = cycle;
  wait_cycles(window);
  read_rate = int'(longint'(read_beats - start_reads) * 1000 / (cycle - start_cycle));
  write_rate = int'(longint'(write_beats - start_writes) * 1000 / (cycle - start_cycle));
  if (reads_open == 0 || w_queue.size() == 0)
    fail("workload traffic ran dry inside the measuring window");
  wait_quiet();

  figure = read_rate < write_rate ? read_rate : write_rate;
  note($sformatf("host R %0d and host W %0d beats per 1000 cycles over %0d cycles", read_rate, write_rate,
                 window));
  $display("FIGURE hit_beats_per_kcycle %0d", figure);
  $display("FIGURE hit_ar_latency_cycles %0d", worst_latency);
  if (figure < 990) fail($sformatf("hit throughput %0d beats per 1000 cycles, below 990", figure));
  if (worst_latency > 6) fail($sformatf("hit latency %0d cycles, above 6", worst_latency));
  check_counters();
endtask

// misses: merges, one set, dirty victims, writeback then re-fetch
task automatic test_misses();
  int miss0;
  int fetch0;
  int hit0;
  int writeback0;
  int fills0;
  int good0;
  bit [27:0] page;
  bit [27:0] pages [$];
  host_request w;
  host_request r;
  longint pairs;

  start_block(32'h0100_0000);
  flash_read_latency = 30;
  flash_cmd_ready_pct = 70;
  dram_latency_min = 1;
  dram_latency_max = 12;
  dram_ar_ready_pct = 80;
  dram_aw_ready_pct = 80;
  dram_w_ready_pct = 85;

  // cold misses in separate sets, then hits
  reg_get(REG_MISS_COUNT, miss0);
  reg_get(REG_FETCH_COUNT, fetch0);
  reg_get(REG_HIT_COUNT, hit0);
  for (int i = 0; i < 6; i++) void'(host_read(8'(i), page_address(make_page(40 + i, 3), 4), 3));
  wait_quiet();
  for (int i = 0; i < 6; i++) void'(host_read(8'(i), page_address(make_page(40 + i, 3), 20), 7));
  wait_quiet();
  expect_count(REG_MISS_COUNT, miss0, 6, "MISS_COUNT");
  expect_count(REG_FETCH_COUNT, fetch0, 6, "FETCH_COUNT");
  expect_count(REG_HIT_COUNT, hit0, 6, "HIT_COUNT");

  // two misses to one page in one cycle
  for (int attempt = 0; attempt < 4; attempt++) begin
    page = make_page(50, 3 + attempt);
    pairs = same_cycle_pairs;
    w = write_request(1, page_address(page, 2), 0);
    w.paired = 1;
    aw_queue.push_back(w);
    w_queue.push_back(w);
    requests_issued++;
    r = host_read(2, page_address(page, 2), 0);
    r.paired = 1;
    wait_quiet();
    if (reads_of(page) != 1) fail($sformatf("page %h fetched %0d times for two merged misses", page, reads_of(page)));
    if (same_cycle_pairs > pairs) break;
    if (attempt == 3) note("the merge in one cycle was never accepted in one cycle");
  end

  // write then read of one cold page in consecutive cycles: the read sees the write
  exact_reads = 1;
  page = make_page(51, 3);
  void'(host_write(3, page_address(page, 8), 3, 60));
  wait_aw_accepted();
  void'(host_read(4, page_address(page, 8), 3));
  wait_quiet();
  exact_reads = 0;
  if (reads_of(page) != 1) fail($sformatf("page %h fetched %0d times for two merged misses", page, reads_of(page)));

  // two reads of one cold page in consecutive cycles
  page = make_page(52, 3);
  void'(host_read(5, page_address(page, 0), 7));
  wait_ar_accepted();
  void'(host_read(6, page_address(page, 64), 7));
  wait_quiet();
  if (reads_of(page) != 1) fail($sformatf("page %h fetched %0d times for two merged misses", page, reads_of(page)));

  // writes that arrive while parked writes of their page are still replaying
  for (int round = 0; round < 8; round++) begin
    page = make_page(53, 3 + round);
    dram_aw_ready_pct = 50;
    dram_w_ready_pct = 25;
    flash_read_latency = 100;
    fills0 = fills_seen;
    void'(host_write(1, page_address(page, 2), 70, 60));
    void'(host_write(2, page_address(page, 40), 60, 60));
    while (fills_seen == fills0) @(posedge clk);
    wait_cycles(round * 12);
    void'(host_write(3, page_address(page, 36), 50, 60));
    void'(host_read(4, page_address(page, 30), 60));
    wait_quiet();
    void'(host_read(5, page_address(page), 127));
    wait_quiet();
  end
  dram_aw_ready_pct = 80;
  dram_w_ready_pct = 85;
  flash_read_latency = 30;

  // a write that follows the host B of a parked write whose last piece has not replayed yet
  for (int round = 0; round < 6; round++) begin
    int writes_before;
    page = make_page(54, 3 + round);
    host_valid_gap_pct = 70;
    flash_read_latency = 5;
    dram_w_ready_pct = 30 + 10 * round;
    writes_before = writes_done;
    void'(host_write(1, page_address(page, 2), 70, 60));
    while (writes_done == writes_before) @(posedge clk);
    host_valid_gap_pct = 0;
    void'(host_write(2, page_address(page, 60), 20, 60));
    wait_quiet();
    void'(host_read(3, page_address(page), 127));
    wait_quiet();
  end
  dram_w_ready_pct = 85;
  flash_read_latency = 30;

  // twelve misses to one set, all in flight together
  for (int tag = 10; tag < 22; tag++) void'(host_read(8'(tag % 8), page_address(make_page(77, tag), tag), 0));
  wait_quiet();
  for (int tag = 10; tag < 22; tag++) void'(host_read(8'(tag % 5), page_address(make_page(77, tag), 8), 3));
  wait_quiet();

  // dirty victims
  settle_engines();
  reg_get(REG_WRITEBACK_COUNT, writeback0);
  reg_get(REG_FETCH_COUNT, fetch0);
  good0 = flash_writes_good;
  fills0 = fills_seen;
  for (int tag = 30; tag < 38; tag++) void'(host_write(8'(tag % 4), page_address(make_page(90, tag)), 127, 70));
  wait_drained();
  for (int tag = 40; tag < 48; tag++) void'(host_read(8'(tag % 8), page_address(make_page(90, tag), 3), 0));
  wait_quiet();
  for (int tag = 30; tag < 38; tag++) void'(host_read(8'(tag % 8), page_address(make_page(90, tag)), 127));
  settle_engines(3000);
  if (flash_writes_good == good0) fail("no dirty victim was written back");
  expect_count(REG_WRITEBACK_COUNT, writeback0, flash_writes_good - good0, "WRITEBACK_COUNT");
  expect_count(REG_FETCH_COUNT, fetch0, fills_seen - fills0, "FETCH_COUNT");

  // a dirty page evicted and requested again while its writeback is still open
  page = make_page(100, 50);
  void'(host_write(0, page_address(page), 31, 80));
  for (int tag = 51; tag < 58; tag++) void'(host_read(1, page_address(make_page(100, tag)), 0));
  wait_drained();
  flash_write_latency = 400;
  for (int tag = 60; tag < 68; tag++) void'(host_read(8'(tag % 8), page_address(make_page(100, tag)), 0));
  void'(host_read(8, page_address(page), 31));
  void'(host_write(9, page_address(page, 4), 3));
  void'(host_read(10, page_address(page), 31));
  wait_quiet();
  if (writes_of(page) == 0) fail("the dirty page was never written back");
  flash_write_latency = 20;
  settle_engines();
  check_counters();
endtask

// ordering: same-ID holds, posted writes, persistence reads
task automatic test_ordering();
  bit [27:0] hot [$];
  bit [27:0] cold;
  host_request w;
  host_request r;
  longint pairs;
  int done;

  start_block(32'h0200_0000);
  dram_latency_min = 1;
  dram_latency_max = 20;
  dram_ar_ready_pct = 75;
  dram_aw_ready_pct = 75;
  dram_w_ready_pct = 80;
  host_rready_pct = 85;
  for (int i = 0; i < 4; i++) hot.push_back(make_page(60 + i, 4));
  warm_pages(hot);

  // a parked read holds later hits of its ID
  flash_read_latency = 200;
  void'(host_read(5, page_address(make_page(70, 4)), 3));
  for (int i = 0; i < 3; i++) void'(host_read(5, page_address(hot[i], 8 * i), 7));
  for (int i = 0; i < 3; i++) void'(host_read(6, page_address(hot[i], 64), 15));
  wait_quiet();
  flash_read_latency = 20;

  // a persistence read holds later reads of its ID
  dram_hold_id0_b = 1;
  void'(host_write(1, page_address(hot[0], 32), 3));
  wait_aw_accepted();
  void'(host_read(5, page_address(hot[1]), 1, 1));
  void'(host_read(5, page_address(hot[2]), 1));
  void'(host_read(6, page_address(hot[2], 8), 1));
  wait_cycles(300);
  dram_hold_id0_b = 0;
  wait_quiet();

  // a read over a posted write waits for its DRAM B and holds its ID
  dram_hold_id0_b = 1;
  void'(host_write(2, page_address(hot[3]), 7));
  wait_quiet();
  void'(host_read(7, page_address(hot[3], 4), 3));
  void'(host_read(7, page_address(hot[1]), 3));
  void'(host_read(8, page_address(hot[1]), 3));
  wait_cycles(200);
  dram_hold_id0_b = 0;
  wait_quiet();

  // forty posted writes without their DRAM B, then reads and a persistence read of them
  done = writes_done;
  dram_hold_id0_b = 1;
  for (int i = 0; i < 40; i++) void'(host_write(8'(i % 8), page_address(hot[i % 4], 2 * i), 0, 60));
  wait_cycles(400);
  note($sformatf("%0d of forty writes have host B with no DRAM B returned", writes_done - done));
  for (int i = 0; i < 40; i += 5) void'(host_read(8'(i % 3), page_address(hot[i % 4], 2 * i), 0));
  void'(host_read(9, page_address(hot[1], 120), 3, 1));
  wait_cycles(300);
  dram_hold_id0_b = 0;
  wait_quiet();

  // read after posted write, with strobes
  for (int i = 0; i < 4; i++) begin
    void'(host_write(3, page_address(hot[i], 100), 7, 50));
    wait_quiet();
    void'(host_read(3, page_address(hot[i], 100), 7));
  end
  wait_quiet();

  // persistence read and write accepted in the same cycle: the read does not wait for the write
  wait_drained();
  for (int attempt = 0; attempt < 6; attempt++) begin
    cold = make_page(71 + attempt, 4);
    flash_hold_reads = 1;
    pairs = same_cycle_pairs;
    done = reads_done;
    w = write_request(4, page_address(cold), 0);
    w.paired = 1;
    aw_queue.push_back(w);
    w_queue.push_back(w);
    requests_issued++;
    r = host_read(9, page_address(hot[0]), 0, 1);
    r.paired = 1;
    for (int i = 0; i < 3000 && reads_done == done; i++) @(posedge clk);
    if (same_cycle_pairs > pairs && reads_done == done)
      fail("persistence read waited for a write accepted in its own cycle");
    flash_hold_reads = 0;
    wait_drained();
    if (same_cycle_pairs > pairs) break;
    if (attempt == 5) note("the persistence read and the write were never accepted in one cycle");
  end

  // persistence read after a long write to a cold page
  void'(host_write(10, page_address(make_page(80, 4)), 127));
  wait_cycles(5);
  void'(host_read(11, page_address(hot[2]), 7, 1));
  void'(host_read(11, page_address(hot[3]), 7));
  wait_quiet();

  // persistence reads of several IDs with writes between them
  for (int i = 0; i < 6; i++) begin
    void'(host_write(8'(i), page_address(hot[i % 4], 16 * i), 3));
    void'(host_read(8'(12 + i), page_address(hot[(i + 1) % 4]), 3, 1));
  end
  void'(host_read(12, page_address(make_page(81, 4)), 3, 1));
  void'(host_read(12, page_address(hot[0]), 3));
  wait_quiet();
  check_counters();
endtask

// errors: retries, DRAM SLVERR, exhausted fetch and writeback, interrupt and counters
task automatic test_errors();
  bit [27:0] page;
  bit [27:0] victim;
  bit [27:0] hot;
  int crc0;
  int flash0;
  int dram0;
  int fetch0;
  int writeback0;
  bit [31:0] value;
  int tag;

  start_block(32'h0300_0000);
  reg_write(REG_IRQ_ENABLE, 32'h1F);
  flash_read_latency = 12;
  hot = make_page(3, 9);
  warm_pages('{hot});
  reg_get(REG_CRC_ERROR_COUNT, crc0);
  reg_get(REG_FLASH_ERROR_COUNT, flash0);
  reg_get(REG_DRAM_ERROR_COUNT, dram0);
  reg_expect(REG_IRQ_STATUS, 0);
  expect_irq(0);

  // stored CRC mismatch, then good
  page = make_page(10, 9);
  plan_read_faults(page, '{2});
  void'(host_read(1, page_address(page, 5), 3));
  wait_quiet();
  if (reads_of(page) != 2) fail($sformatf("CRC mismatch gave %0d flash reads, expected 2", reads_of(page)));
  expect_count(REG_CRC_ERROR_COUNT, crc0, 1, "CRC_ERROR_COUNT");
  reg_expect(REG_IRQ_STATUS, 32'h10, 32'h1F);
  expect_irq(1);
  reg_write(REG_IRQ_STATUS, 32'h10);
  reg_expect(REG_IRQ_STATUS, 0, 32'h1F);
  expect_irq(0);

  // corrupted data, then good
  page = make_page(11, 9);
  plan_read_faults(page, '{3, 3});
  void'(host_read(1, page_address(page), 127));
  wait_quiet();
  if (reads_of(page) != 3) fail($sformatf("corrupted data gave %0d flash reads, expected 3", reads_of(page)));
  expect_count(REG_CRC_ERROR_COUNT, crc0, 3, "CRC_ERROR_COUNT");

  // flash error status, then good
  page = make_page(12, 9);
  plan_read_faults(page, '{1});
  void'(host_read(2, page_address(page, 64), 63));
  wait_quiet();
  if (reads_of(page) != 2) fail($sformatf("error status gave %0d flash reads, expected 2", reads_of(page)));
  expect_count(REG_FLASH_ERROR_COUNT, flash0, 1, "FLASH_ERROR_COUNT");
  reg_write(REG_IRQ_STATUS, 32'h1F);

  // DRAM SLVERR on a host read beat
  dram_fail_next_r_beat[0] = 2;
  void'(host_read(3, page_address(hot, 16), 5));
  wait_quiet();
  expect_count(REG_DRAM_ERROR_COUNT, dram0, 1, "DRAM_ERROR_COUNT");
  reg_expect(REG_IRQ_STATUS, 32'h08, 32'h1F);
  reg_write(REG_IRQ_STATUS, 32'h08);

  // DRAM SLVERR on a posted write: B is OKAY, the closing persistence read is SLVERR
  void'(host_read(4, page_address(hot), 0, 1));
  wait_drained();
  dram_fail_next_b[0] = 1;
  void'(host_write(4, page_address(hot, 40), 3));
  void'(host_read(5, page_address(hot, 80), 3, 1));
  wait_drained();
  void'(host_read(5, page_address(hot, 80), 3, 1));
  void'(host_read(5, page_address(hot, 40), 3));
  wait_quiet();
  expect_count(REG_DRAM_ERROR_COUNT, dram0, 2, "DRAM_ERROR_COUNT");
  reg_expect(REG_IRQ_STATUS, 32'h04, 32'h1F);
  reg_write(REG_IRQ_STATUS, 32'h04);

  // DRAM SLVERR on a fetch fill, retried
  dram_fail_next_b[2] = 1;
  page = make_page(13, 9);
  void'(host_read(6, page_address(page), 31));
  wait_quiet();
  expect_count(REG_DRAM_ERROR_COUNT, dram0, 3, "DRAM_ERROR_COUNT");
  reg_expect(REG_IRQ_STATUS, 32'h04, 32'h1C);
  reg_write(REG_IRQ_STATUS, 32'h1F);

  // exhausted fetch: parked reads SLVERR, parked writes dropped, the closing persistence read SLVERR
  void'(host_read(7, page_address(hot), 0, 1));
  wait_drained();
  reg_get(REG_FETCH_COUNT, fetch0);
  page = make_page(14, 9);
  plan_read_faults(page, '{1, 2, 1, 3});
  failing_pages[page] = 1;
  void'(host_read(3, page_address(page, 4), 3));
  void'(host_write(3, page_address(page, 4), 1));
  void'(host_read(4, page_address(page), 127));
  void'(host_write(5, page_address(page, 64), 31));
  void'(host_read(3, page_address(hot, 8), 1));
  void'(host_read(9, page_address(hot, 120), 7, 1));
  wait_quiet();
  if (reads_of(page) != 4) fail($sformatf("failed fetch made %0d flash reads, expected 4", reads_of(page)));
  reg_expect(REG_IRQ_STATUS, 32'h1 << IRQ_FETCH_FAILED, 32'h1 << IRQ_FETCH_FAILED);
  expect_count(REG_FETCH_COUNT, fetch0, 0, "FETCH_COUNT");
  failing_pages.delete(page);
  revert_page(page);
  void'(host_read(3, page_address(page), 127));
  wait_quiet();
  if (reads_of(page) != 5) fail("a request after the failed fetch did not start a new fetch");
  reg_write(REG_IRQ_STATUS, 32'h1F);

  // exhausted writeback: the page answers SLVERR until RELEASE
  reg_get(REG_WRITEBACK_COUNT, writeback0);
  reg_get(REG_FLASH_ERROR_COUNT, flash0);
  victim = make_page(150, 1);
  plan_write_faults(victim, '{1, 1, 1, 1});
  void'(host_write(0, page_address(victim, 8), 15, 70));
  for (tag = 2; tag < 9; tag++) void'(host_read(1, page_address(make_page(150, tag)), 0));
  wait_drained();
  evict_set(150, 1);
  wait_until_flash_writes(victim, 4);
  settle_engines(2000, 1);
  if (writes_of(victim) != 4) fail($sformatf("failed writeback made %0d flash writes, expected 4", writes_of(victim)));
  reg_expect(REG_STATUS, 32'h3, 32'h3);
  reg_expect(REG_IRQ_STATUS, 32'h1 << IRQ_WB_FAILED, 32'h1 << IRQ_WB_FAILED);
  reg_expect(REG_FAILED_PAGE, {1'b1, 3'b0, victim}, 32'h8FFF_FFFF);
  expect_count(REG_FLASH_ERROR_COUNT, flash0, 4, "FLASH_ERROR_COUNT");
  expect_count(REG_WRITEBACK_COUNT, writeback0, 0, "WRITEBACK_COUNT");
  held_pages[victim] = 1;
  void'(host_read(3, page_address(victim), 15));
  void'(host_write(4, page_address(victim, 8), 3));
  void'(host_read(3, page_address(hot), 3));
  wait_open(1);
  release_failed();
  held_pages.delete(victim);
  revert_page(victim);
  reg_expect(REG_FAILED_PAGE, 0, 32'h8000_0000);
  reg_expect(REG_STATUS, 32'h1, 32'h3);
  void'(host_read(3, page_address(victim), 127));
  wait_quiet();
  reg_write(REG_IRQ_STATUS, 32'h1F);

  // DRAM SLVERR on a writeback read fails the writeback at once
  victim = make_page(151, 1);
  void'(host_write(0, page_address(victim), 7));
  for (tag = 2; tag < 9; tag++) void'(host_read(1, page_address(make_page(151, tag)), 0));
  wait_drained();
  dram_fail_next_r_beat[1] = 10;
  evict_set(151, 1);
  settle_engines(2000, 1);
  if (writes_of(victim) != 0) fail("a writeback with DRAM SLVERR was still sent to flash");
  reg_expect(REG_FAILED_PAGE, {1'b1, 3'b0, victim}, 32'h8FFF_FFFF);
  reg_expect(REG_IRQ_STATUS, 32'h09, 32'h09);
  held_pages[victim] = 1;
  void'(host_read(3, page_address(victim), 3));
  wait_open(1);
  release_failed();
  held_pages.delete(victim);
  revert_page(victim);
  void'(host_read(3, page_address(victim), 7));
  wait_quiet();

  // DRAM SLVERR on a host read beat and a writeback read beat released together
  victim = make_page(154, 1);
  void'(host_write(0, page_address(victim, 4), 3));
  for (tag = 2; tag < 9; tag++) void'(host_read(1, page_address(make_page(154, tag)), 0));
  wait_drained();
  dram_hold_id1_r = 1;
  dram_fail_next_r_beat[1] = 0;
  for (tag = 100; tag < 108; tag++) void'(host_read(8'(tag), page_address(make_page(154, tag)), 0));
  for (int i = 0; i < 3000 && scoreboard.dram_reads_open(1) == 0; i++) @(posedge clk);
  dram_hold_id0_r = 1;
  dram_fail_next_r_beat[0] = 0;
  void'(host_read(9, page_address(hot, 64), 3));
  for (int i = 0; i < 3000 && scoreboard.dram_reads_open(0) == 0; i++) @(posedge clk);
  if (scoreboard.dram_reads_open(0) == 0 || scoreboard.dram_reads_open(1) == 0)
    fail("the host read and the writeback read were not both waiting at DRAM R");
  dram_hold_id0_r = 0;
  dram_hold_id1_r = 0;
  wait_open(1);
  settle_engines(1500, 1);
  reg_expect(REG_FAILED_PAGE, {1'b1, 3'b0, victim}, 32'h8FFF_FFFF);
  held_pages[victim] = 1;
  void'(host_read(3, page_address(victim), 3));
  wait_open(1);
  release_failed();
  held_pages.delete(victim);
  revert_page(victim);
  wait_quiet();
  reg_write(REG_IRQ_STATUS, 32'h1F);

  // two failed writebacks held at once, released oldest first
  reg_write(REG_IRQ_STATUS, 32'h1F);
  for (int k = 0; k < 2; k++) begin
    victim = make_page(152 + k, 1);
    plan_write_faults(victim, '{1, 1, 1, 1});
    void'(host_write(0, page_address(victim, 16), 3));
    for (tag = 2; tag < 9; tag++) void'(host_read(1, page_address(make_page(152 + k, tag)), 0));
    wait_open(k);
    evict_set(152 + k, k + 1, 100 + 10 * k);
    wait_until_flash_writes(victim, 4);
    settle_engines(1500, k + 1);
    held_pages[victim] = 1;
  end
  reg_expect(REG_FAILED_PAGE, {1'b1, 3'b0, make_page(152, 1)}, 32'h8FFF_FFFF);
  reg_expect(REG_STATUS, 32'h3, 32'h3);
  void'(host_read(2, page_address(make_page(152, 1)), 3));
  void'(host_read(2, page_address(make_page(153, 1)), 3));
  void'(host_write(2, page_address(make_page(153, 1), 40), 1));
  wait_open(2);
  release_failed();
  held_pages.delete(make_page(152, 1));
  revert_page(make_page(152, 1));
  reg_expect(REG_FAILED_PAGE, {1'b1, 3'b0, make_page(153, 1)}, 32'h8FFF_FFFF);
  reg_expect(REG_STATUS, 32'h3, 32'h3);
  void'(host_read(3, page_address(make_page(152, 1)), 7));
  void'(host_read(3, page_address(make_page(153, 1)), 7));
  wait_open(1);
  release_failed();
  held_pages.delete(make_page(153, 1));
  revert_page(make_page(153, 1));
  reg_expect(REG_FAILED_PAGE, 0, 32'h8000_0000);
  reg_expect(REG_STATUS, 32'h1, 32'h3);
  void'(host_read(4, page_address(make_page(153, 1)), 7));
  wait_quiet();
  reg_expect(REG_IRQ_STATUS, 32'h1 << IRQ_WB_FAILED, 32'h1 << IRQ_WB_FAILED);

  // interrupt enable and W1C
  reg_read(REG_IRQ_STATUS, value);
  if (value[4:0] == 0) fail("no IRQ_STATUS bit left to test the interrupt with");
  reg_write(REG_IRQ_ENABLE, 0);
  expect_irq(0);
  reg_write(REG_IRQ_ENABLE, 32'h1F);
  expect_irq(1);
  reg_write(REG_IRQ_STATUS, 0);
  reg_expect(REG_IRQ_STATUS, value, 32'h1F);
  reg_write(REG_IRQ_STATUS, 32'h1F);
  reg_expect(REG_IRQ_STATUS, 0, 32'h1F);
  expect_irq(0);
  check_counters();
endtask

// tables: MMT, park slots, parked data, busy ways, AWLEN 127 to a pending page
task automatic test_tables();
  bit [27:0] page;
  bit [27:0] pages [$];
  int accepted;
  int previous;
  bit [31:0] status;

  start_block(32'h0400_0000);
  flash_read_latency = 8;

  // MMT full
  flash_hold_reads = 1;
  for (int i = 0; i < 64; i++) void'(host_read(8'(i), page_address(make_page(i, 20), 0), 0));
  wait_cycles(1500);
  accepted = reads_open;
  if (ar_queue.size() == 0) fail("sixty-four misses were all accepted with the flash stalled");

  // 16 entries less the admission reserve of 5
  reg_read(REG_STATUS, status);
  if (status[15:8] != 11 || accepted != 11)
    fail($sformatf("STATUS shows %0d MMT entries with %0d misses accepted, expected 11", status[15:8], accepted));
  note($sformatf("MMT full after %0d misses", accepted));
  flash_hold_reads = 0;
  wait_quiet();
  settle_engines(200);
  reg_expect(REG_STATUS, 32'h1, 32'hFF01);

  // park slots full
  flash_hold_reads = 1;
  page = make_page(100, 21);
  for (int i = 0; i < 80; i++) void'(host_read(8'(i), page_address(page, i % 128), 0));
  wait_cycles(1500);
  if (ar_queue.size() == 0) fail("eighty requests parked on one page were all accepted");
  note($sformatf("park list full after %0d reads", reads_open));
  flash_hold_reads = 0;
  wait_quiet();

  // parked data full
  flash_hold_reads = 1;
  page = make_page(101, 21);
  void'(host_read(0, page_address(page), 0));
  for (int i = 0; i < 4; i++) void'(host_write(8'(i), page_address(page, 32 * i), 31, 80));
  wait_cycles(1500);
  previous = write_beats;
  if (w_queue.size() == 0) fail("128 parked write beats were all accepted with the flash stalled");
  note($sformatf("parked data full after %0d write beats", previous));
  flash_hold_reads = 0;
  wait_quiet();
  void'(host_read(1, page_address(page), 127));
  wait_quiet();

  // parked data full on a page whose fetch fails, so dropped rows are freed while later beats take them
  flash_hold_reads = 1;
  page = make_page(105, 21);
  plan_read_faults(page, '{1, 1, 1, 1});
  failing_pages[page] = 1;
  void'(host_read(0, page_address(page), 0));
  for (int i = 0; i < 3; i++) void'(host_write(8'(i), page_address(page, 32 * i), 31, 80));
  wait_cycles(1500);
  if (w_queue.size() == 0) fail("96 parked write beats were all accepted with the flash stalled");
  flash_hold_reads = 0;
  wait_quiet();
  if (reads_of(page) != 4) fail($sformatf("failed fetch made %0d flash reads, expected 4", reads_of(page)));
  failing_pages.delete(page);
  revert_page(page);
  void'(host_read(1, page_address(page), 127));
  wait_quiet();
  reg_write(REG_IRQ_STATUS, 32'h1F);

  // AWLEN 127 to a pending page
  flash_hold_reads = 1;
  page = make_page(102, 21);
  void'(host_read(0, page_address(page), 0));
  wait_cycles(50);
  void'(host_write(1, page_address(page), 127, 70));
  wait_cycles(800);
  flash_hold_reads = 0;
  wait_quiet();
  void'(host_read(1, page_address(page), 127));
  wait_quiet();

  // dirty pages of six sets evicted together, with slow flash writes
  for (int set = 110; set < 116; set++)
    for (int tag = 0; tag < 8; tag++) void'(host_write(8'(tag), page_address(make_page(set, tag), tag), 3, 80));
  wait_drained();
  flash_write_latency = 300;
  flash_read_latency = 60;
  flash_cpl_gap_pct = 95;
  flash_cmd_ready_pct = 15;
  flash_wr_ready_pct = 40;
  flash_rd_gap_pct = 30;
  for (int set = 110; set < 116; set++)
    for (int tag = 8; tag < 16; tag++) void'(host_read(8'(tag + 8 * (set - 110)), page_address(make_page(set, tag)), 0));
  for (int set = 110; set < 116; set++) void'(host_read(8'(100 + set), page_address(make_page(set, 0)), 7));
  wait_quiet();
  settle_engines(3000);
  flash_write_latency = 20;
  flash_read_latency = 8;
  flash_cpl_gap_pct = 0;
  flash_cmd_ready_pct = 100;
  flash_wr_ready_pct = 100;
  flash_rd_gap_pct = 0;
  for (int set = 110; set < 116; set++)
    for (int tag = 0; tag < 8; tag++) void'(host_read(8'(tag), page_address(make_page(set, tag)), 15));
  wait_quiet();

  // a writeback read that meets DRAM AR full of host reads
  for (int tag = 0; tag < 8; tag++) void'(host_write(8'(tag), page_address(make_page(117, tag), 4), 3, 80));
  warm_pages('{make_page(118, 0)});
  wait_drained();
  settle_engines(200);
  previous = flash_writes_good;
  dram_ar_ready_pct = 0;
  for (int i = 0; i < 4; i++) void'(host_read(8'(i), page_address(make_page(118, 0), 8 * i), 7));
  wait_cycles(20);

  // Every way is dirty, so the miss evicts a dirty page whichever way it takes. It is a write, because a
  // read miss would wait in the lookup behind the host reads.
  void'(host_write(9, page_address(make_page(117, 9)), 0));
  wait_cycles(300);
  dram_ar_ready_pct = 100;
  wait_quiet();
  settle_engines(500);
  if (flash_writes_good == previous) fail("a write miss to a set of dirty pages wrote nothing back to flash");

  // every way of a set busy with reads in flight, then a miss and same-ID hits
  busy_set_case(104, 60, 0);

  // every way of a set busy with writes in flight, then a write miss and same-ID reads
  for (int tag = 0; tag < 8; tag++) pages.push_back(make_page(103, 30 + tag));
  warm_pages(pages);
  dram_hold_id0_b = 1;
  foreach (pages[i]) void'(host_write(0, page_address(pages[i], 2), 1));
  wait_quiet();
  void'(host_write(0, page_address(make_page(103, 50)), 3));
  void'(host_read(2, page_address(make_page(103, 50)), 3));
  foreach (pages[i]) void'(host_read(2, page_address(pages[i], 2), 1));
  wait_cycles(400);
  dram_hold_id0_b = 0;
  wait_quiet();
  check_counters();
endtask

// resets: each alone, both, minimum length, across a register handshake
task automatic smoke_traffic(int set);
  bit [27:0] page = make_page(set, 40);
  void'(host_write(1, page_address(page, 8), 7, 70));
  void'(host_read(2, page_address(page), 15));
  wait_quiet();
  void'(host_read(3, page_address(page, 8), 7));
  wait_quiet();
endtask

// With traffic since the reset, the fetch and writeback counters follow the ports and hits and misses go unchecked
task automatic check_after_reset(bit core, bit apb, bit traffic = 0);
  wait_ready();
  reg_expect(REG_ID, ID_VALUE);
  if (core && !traffic)
    for (bit [11:0] address = REG_DRAM_BASE; address <= REG_DRAM_ERROR_COUNT; address += 4)
      if (register_is_core(address) && address != REG_STATUS) reg_expect(address, 0);
  if (core && traffic) begin
    settle_engines(0);
    reg_expect(REG_DRAM_BASE, 0);
    reg_expect(REG_IRQ_STATUS, 0);
    reg_expect(REG_FAILED_PAGE, 0);
    reg_expect(REG_FETCH_COUNT, tally_fetches);
    reg_expect(REG_WRITEBACK_COUNT, tally_writebacks);
    for (bit [11:0] address = REG_CRC_ERROR_COUNT; address <= REG_DRAM_ERROR_COUNT; address += 4)
      reg_expect(address, 0);
  end
  reg_expect(REG_STATUS, 32'h1);
  if (apb) begin
    reg_expect(REG_IRQ_ENABLE, 0);
    reg_expect(REG_CTRL, 0);
  end
endtask

task automatic sweep_core_reset(real offset, bit write);
  bit [31:0] rdata;
  bit slverr;
  bit abandoned;
  bit [31:0] value = 32'h0123_4000 + 32'(int'(offset * 10.0)) * 32'h1000;
  @(posedge apb_pclk);
  fork
    apb_access(write, write ? REG_DRAM_BASE : REG_HIT_COUNT, value, rdata, slverr, abandoned);
    begin
      #(offset + 0.13);
      rst_n = 0;
      #(40.0);
      rst_n = 1;
    end
  join
  wait_ready();
  reg_expect(REG_DRAM_BASE, 0);
  dram_base = 0;
endtask

task automatic sweep_apb_reset(real offset, bit write);
  bit [31:0] rdata;
  bit slverr;
  bit abandoned;
  bit [31:0] old_value;
  bit [31:0] new_value = 32'h0800_0000 + 32'(int'(offset * 10.0)) * 32'h1000;
  reg_read(REG_DRAM_BASE, old_value);
  @(posedge apb_pclk);
  fork
    apb_access(write, REG_DRAM_BASE, new_value, rdata, slverr, abandoned);
    begin
      #(offset + 0.13);
      apb_presetn = 0;
      #(40.0);
      apb_presetn = 1;
    end
  join
  if (!abandoned && slverr) fail($sformatf("register access at reset offset %0.2f ns ended with PSLVERR", offset));
  if (!abandoned && !write && rdata != old_value)
    fail($sformatf("DRAM_BASE read %h across an APB reset, holds %h", rdata, old_value));
  apb_expect_no_wait = 0;
  reg_read(REG_FAILED_PAGE, rdata);
  apb_expect_no_wait = 1;
  if (rdata != 0) fail($sformatf("FAILED_PAGE read %h after an abandoned handshake", rdata));
  reg_read(REG_DRAM_BASE, rdata);
  if (rdata != old_value && !(write && rdata == new_value))
    fail($sformatf("DRAM_BASE reads %h after an APB reset at %0.2f ns, expected %h or %h", rdata, offset,
                   old_value, new_value));
  reg_write(REG_DRAM_BASE, old_value ^ 32'h0010_0000);
  reg_expect(REG_DRAM_BASE, old_value ^ 32'h0010_0000);
endtask

task automatic test_resets();
  bit [27:0] pool [$];
  bit [31:0] value;
  int hits;

  // both resets at their minimum length, together, from the random start state
  rst_n = 0;
  apb_presetn = 0;
  #(40.0);
  rst_n = 1;
  apb_presetn = 1;
  check_after_reset(1, 1);
  for (int i = 0; i < 12; i++) pool.push_back(make_page(i % 3 + 20, i));
  dram_latency_max = 8;
  dram_ar_ready_pct = 80;
  host_rready_pct = 90;
  flash_read_latency = 10;
  reg_write(REG_IRQ_ENABLE, 32'h5);
  smoke_traffic(30);

  // core reset alone in mid-traffic, then an access in the first cycle after it
  for (int round = 0; round < 3; round++) begin
    random_traffic(pool, 12, 0, 5, 0);
    wait_cycles(random_range(40, 400));
    core_reset(round == 2 ? 300.0 : 40.0, 0.19 + 0.27 * round);
    void'(host_read(1, page_address(pool[round]), 3));
    void'(host_write(2, page_address(pool[round + 1], 4), 3));
    if (round == 2) begin
      reg_expect(REG_IRQ_ENABLE, 32'h5);
    end
    wait_ready();
    wait_quiet();
    check_after_reset(1, 0, 1);
    reg_expect(REG_IRQ_ENABLE, 32'h5);
  end

  // a persisted write outlives a core reset when software rebuilds from the frame table
  void'(host_write(1, page_address(pool[5], 8), 7));
  void'(host_read(1, page_address(pool[5], 8), 7, 1));
  wait_quiet();
  core_reset(40.0, 0.33);
  void'(host_read(2, page_address(pool[5], 8), 7));
  wait_ready(1);
  wait_quiet();
  check_after_reset(1, 0, 1);

  // core reset at eight phases of the clock, each in mid-traffic
  for (int phase = 0; phase < 8; phase++) begin
    random_traffic(pool, 8, 0, 5, 0);
    wait_cycles(random_range(20, 200));
    core_reset(40.0, 0.06 + 0.125 * phase);
    wait_ready();
    smoke_traffic(50 + phase);
  end

  // core registers answer PSLVERR while the core is in reset
  fork
    begin
      clock_phase(0.41);
      rst_n = 0;
      #(400.0);
      rst_n = 1;
    end
    begin
      #(20.0);
      reg_read(REG_HIT_COUNT, value, 1);
      reg_write(REG_DRAM_BASE, 32'h0700_0000, 1);
      reg_expect(REG_IRQ_ENABLE, 32'h5);
      reg_expect(REG_ID, ID_VALUE);
    end
  join
  check_after_reset(1, 0);

  // APB reset alone in mid-traffic
  smoke_traffic(31);
  reg_get(REG_HIT_COUNT, hits);
  random_traffic(pool, 20, 0, 5, 0);
  apb_reset(40.0, 0.53);
  apb_expect_no_wait = 0;
  reg_expect(REG_ID, ID_VALUE);
  apb_expect_no_wait = 1;
  wait_quiet();
  reg_expect(REG_IRQ_ENABLE, 0);
  reg_expect(REG_CTRL, 0);
  reg_read(REG_HIT_COUNT, value);
  if (int'(value) < hits) fail("HIT_COUNT lost its value in an APB reset");

  // an access that starts while the APB domain is in reset waits for it
  apb_abandon_on_reset = 0;
  apb_expect_no_wait = 0;
  fork
    begin
      @(posedge apb_pclk);
      #(1.1);
      apb_presetn = 0;
      #(40.0);
      apb_presetn = 1;
    end
    begin
      #(12.0);
      reg_expect(REG_ID, ID_VALUE);
      reg_expect(REG_STATUS, 1, 1);
    end
  join
  apb_abandon_on_reset = 1;
  apb_expect_no_wait = 1;

  // both resets at 40 ns, overlapping in each order
  for (int order = 0; order < 4; order++) begin
    random_traffic(pool, 10, 0, 5, 0);
    wait_cycles(100);
    clock_phase(0.71);
    case (order)
      0: begin rst_n = 0; #(20.0); apb_presetn = 0; #(20.0); rst_n = 1; #(20.0); apb_presetn = 1; end
      1: begin apb_presetn = 0; #(20.0); rst_n = 0; #(20.0); apb_presetn = 1; #(20.0); rst_n = 1; end
      2: begin rst_n = 0; #(5.0); apb_presetn = 0; #(40.0); apb_presetn = 1; #(5.0); rst_n = 1; end
      default: begin apb_presetn = 0; #(3.0); rst_n = 0; #(40.0); rst_n = 1; #(9.0); apb_presetn = 1; end
    endcase
    check_after_reset(1, 1);
    smoke_traffic(32 + order);
  end

  // each reset across every cycle of a register handshake
  for (int step = 0; step < 64; step++) sweep_core_reset(0.9 * step, step % 2 == 0);

  // DRAM_BASE takes writes only until INIT, so the APB resets cross its writes before INIT
  core_reset(40.0, 0.5);
  wait_core(value);
  for (int step = 0; step < 30; step++) sweep_apb_reset(1.9 * step, step % 2 == 0);
  reg_write(REG_DRAM_BASE, 0);
  check_after_reset(1, 0);
  smoke_traffic(40);
endtask

// APB: every register, reset values, W1C, PSLVERR
task automatic test_apb();
  bit [31:0] value;
  bit [11:0] unmapped [$] = '{12'h02C, 12'h024, 12'h03C, 12'h05C, 12'h060, 12'h100, 12'h800, 12'hFFC};
  bit [11:0] core_registers [$] = '{REG_DRAM_BASE, REG_STATUS, REG_IRQ_STATUS, REG_FAILED_PAGE, REG_RELEASE,
                                   REG_HIT_COUNT, REG_MISS_COUNT, REG_FETCH_COUNT, REG_WRITEBACK_COUNT,
                                   REG_CRC_ERROR_COUNT, REG_FLASH_ERROR_COUNT, REG_DRAM_ERROR_COUNT};
  bit [11:0] read_only [$] = '{REG_ID, REG_STATUS, REG_FAILED_PAGE, REG_HIT_COUNT, REG_MISS_COUNT,
                              REG_FETCH_COUNT, REG_WRITEBACK_COUNT, REG_CRC_ERROR_COUNT,
                              REG_FLASH_ERROR_COUNT, REG_DRAM_ERROR_COUNT};
  bit [27:0] page;
  int miss0;
  int hit0;

  rst_n = 0;
  apb_presetn = 0;
  #(50.0);
  apb_presetn = 1;
  #(7.0);
  rst_n = 1;
  wait_core(value);

  // reset values, and DRAM_BASE before INIT
  reg_read(REG_ID, value);
  revision = int'(value[7:0]);
  if (value[31:8] != 24'h505445 || (revision != 1 && revision != 2))
    fail($sformatf("ID reads %h", value));
  for (bit [11:0] address = 12'h004; address <= 12'h058; address += 4)
    if (register_exists(address) && address != REG_STATUS)
      reg_expect(address, register_reset_value(address));
  reg_expect(REG_STATUS, 32'h0);
  reg_expect(REG_ID + 12'h3, ID_VALUE);

  // read and write
  reg_write(REG_CTRL, 32'hFFFF_FFFF);
  reg_expect(REG_CTRL, revision == 2 ? 32'h1 : 32'h0);
  reg_write(REG_CTRL, 0);
  reg_write(REG_DRAM_BASE, 32'hFFFF_FFFF);
  reg_expect(REG_DRAM_BASE, 32'hFFFF_F000);
  reg_write(REG_DRAM_BASE, 32'h1234_5678);
  reg_expect(REG_DRAM_BASE, 32'h1234_5000);
  reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
  reg_expect(REG_IRQ_ENABLE, 32'h1F);
  reg_write(REG_IRQ_ENABLE, 32'h0A);
  reg_expect(REG_IRQ_ENABLE, 32'h0A);
  reg_write(REG_RELEASE, 0);
  reg_expect(REG_RELEASE, 0);
  foreach (read_only[i]) begin
    bit [31:0] previous;
    reg_read(read_only[i], previous);
    reg_write(read_only[i], ~previous);
    reg_expect(read_only[i], previous);
  end

  // unmapped addresses
  foreach (unmapped[i]) begin
    reg_read(unmapped[i], value, 1);
    reg_write(unmapped[i], 32'hFFFF_FFFF, 1);
  end
  reg_expect(REG_DRAM_BASE, 32'h1234_5000);
  reg_expect(REG_IRQ_ENABLE, 32'h0A);

  // back-to-back accesses, so a core access starts while the acknowledge of the one before is still high
  apb_back_to_back = 1;
  reg_write(REG_DRAM_BASE, 32'h0ABC_D000);
  reg_expect(REG_DRAM_BASE, 32'h0ABC_D000);
  reg_expect(REG_STATUS, 32'h0, 32'hFF07);
  reg_expect(REG_IRQ_ENABLE, 32'h0A);
  reg_expect(REG_FAILED_PAGE, 0);
  reg_write(REG_DRAM_BASE, 32'h1234_5678);
  reg_expect(REG_HIT_COUNT, 0);
  reg_expect(REG_DRAM_BASE, 32'h1234_5000);
  apb_back_to_back = 0;

  // INIT, after which DRAM_BASE ignores writes
  reg_write(REG_DRAM_BASE, 32'h0500_0000);
  wait_ready();
  reg_write(REG_DRAM_BASE, 32'h0600_0000);
  reg_expect(REG_DRAM_BASE, 32'h0500_0000);

  // counters and W1C with traffic
  reg_write(REG_IRQ_ENABLE, 0);
  reg_get(REG_MISS_COUNT, miss0);
  reg_get(REG_HIT_COUNT, hit0);
  page = make_page(7, 7);
  plan_read_faults(page, '{2});
  void'(host_read(0, page_address(page), 7));
  wait_quiet();
  void'(host_read(0, page_address(page, 8), 7));
  wait_quiet();
  expect_count(REG_MISS_COUNT, miss0, 1, "MISS_COUNT");
  expect_count(REG_HIT_COUNT, hit0, 1, "HIT_COUNT");
  reg_expect(REG_FETCH_COUNT, 1);
  reg_expect(REG_CRC_ERROR_COUNT, 1);
  reg_expect(REG_IRQ_STATUS, 32'h10);
  expect_irq(0);
  reg_write(REG_IRQ_ENABLE, 32'h10);
  expect_irq(1);
  reg_write(REG_IRQ_ENABLE, 32'h0F);
  expect_irq(0);
  reg_write(REG_IRQ_ENABLE, 32'h10);
  expect_irq(1);
  reg_write(REG_IRQ_STATUS, 32'h0F);
  reg_expect(REG_IRQ_STATUS, 32'h10);
  reg_write(REG_IRQ_STATUS, 32'h10);
  reg_expect(REG_IRQ_STATUS, 0);
  expect_irq(0);

  // irq drops in a core reset, core registers answer PSLVERR
  plan_read_faults(make_page(8, 7), '{2});
  void'(host_read(0, page_address(make_page(8, 7)), 7));
  wait_quiet();
  expect_irq(1);
  fork
    begin
      clock_phase(0.77);
      rst_n = 0;
      #(1500.0);
      rst_n = 1;
    end
    begin
      #(10.0);
      expect_irq(0);
      foreach (core_registers[i]) begin
        reg_read(core_registers[i], value, 1);
        reg_write(core_registers[i], 32'hFFFF_FFFF, 1);
      end
      reg_expect(REG_ID, ID_VALUE);
      reg_expect(REG_IRQ_ENABLE, 32'h10);
      reg_write(REG_CTRL, 0);
    end
  join
  wait_core(value);
  reg_expect(REG_DRAM_BASE, 0);
  reg_write(REG_DRAM_BASE, 32'h0500_0000);
  wait_ready();
  reg_expect(REG_IRQ_STATUS, 0);
  reg_expect(REG_IRQ_ENABLE, 32'h10);
  expect_irq(0);

  // irq and IRQ_ENABLE in an APB reset
  plan_read_faults(make_page(9, 7), '{2});
  void'(host_read(0, page_address(make_page(9, 7)), 7));
  wait_quiet();
  expect_irq(1);
  apb_reset(40.0, 0.33);
  apb_expect_no_wait = 0;
  reg_expect(REG_IRQ_ENABLE, 0);
  apb_expect_no_wait = 1;
  reg_expect(REG_IRQ_STATUS, 32'h10);
  reg_expect(REG_DRAM_BASE, 32'h0500_0000);
  expect_irq(0);
endtask

// random mixed traffic
task automatic test_random(int seed);
  bit [27:0] pool [$];
  int requests = 450;
  bit [31:0] base = {9'(random_range(0, 500)), 23'h0};
  int fetches;
  int writebacks;

  start_block(base);
  dram_aw_ready_pct = random_range(50, 100);
  dram_w_ready_pct = random_range(50, 100);
  dram_ar_ready_pct = random_range(50, 100);
  dram_r_gap_pct = random_range(0, 20);
  dram_b_gap_pct = random_range(0, 20);
  dram_latency_min = random_range(1, 5);
  dram_latency_max = random_range(5, 40);
  dram_interleave = chance(70);
  host_rready_pct = random_range(60, 100);
  host_bready_pct = random_range(60, 100);
  host_valid_gap_pct = random_range(0, 20);
  flash_cmd_ready_pct = random_range(40, 100);
  flash_wr_ready_pct = random_range(40, 100);
  flash_rd_gap_pct = random_range(0, 20);
  flash_cpl_gap_pct = random_range(0, 90);
  flash_read_latency = random_range(5, 80);
  flash_write_latency = random_range(5, 80);
  void'($value$plusargs("host_rready_pct=%d", host_rready_pct));
  void'($value$plusargs("dram_ready_pct=%d", dram_ar_ready_pct));
  void'($value$plusargs("dram_ready_pct=%d", dram_aw_ready_pct));
  void'($value$plusargs("dram_ready_pct=%d", dram_w_ready_pct));
  void'($value$plusargs("flash_latency=%d", flash_read_latency));
  void'($value$plusargs("flash_latency=%d", flash_write_latency));
  note($sformatf("DRAM base %h latency %0d-%0d interleave %0d, host R ready %0d%%, DRAM ready %0d%%", base,
                 dram_latency_min, dram_latency_max, dram_interleave, host_rready_pct, dram_ar_ready_pct));

  // odd seeds spread over sets that overflow their ways, even seeds crowd a few pages
  if (seed % 2 == 1) begin
    for (int tag = 0; tag < 12; tag++) pool.push_back(make_page(120, tag));
    for (int tag = 0; tag < 10; tag++) pool.push_back(make_page(121, tag + 40));
    for (int set = 130; set < 138; set++) pool.push_back(make_page(set, 3));
  end else begin
    for (int tag = 0; tag < 3; tag++) pool.push_back(make_page(122, tag));
    pool.push_back(make_page(123, 9));
  end
  void'($value$plusargs("requests=%d", requests));
  random_traffic(pool, requests, 4, 8, 10, seed % 2 == 1 ? 30 : 60);
  settle_engines(3000);
  reg_get(REG_FETCH_COUNT, fetches);
  reg_get(REG_WRITEBACK_COUNT, writebacks);
  if (fetches != fills_seen) fail($sformatf("FETCH_COUNT %0d, %0d fills seen", fetches, fills_seen));
  if (writebacks != flash_writes_good)
    fail($sformatf("WRITEBACK_COUNT %0d, %0d good flash writes seen", writebacks, flash_writes_good));
  note($sformatf("%0d fetches, %0d writebacks", fetches, writebacks));
  check_counters();
endtask

// protocol-model counterexamples

// a persistence read of a cold page one cycle after a 128-beat write to it
task automatic test_murphi_case_a();
  bit [27:0] hot = make_page(5, 11);
  start_block(32'h0600_0000);
  warm_pages('{hot});
  for (int round = 0; round < 4; round++) begin
    bit [27:0] cold = make_page(5, 20 + round);
    int writes_before = writes_done;
    int reads_before = reads_done;
    flash_read_latency = 10 + 90 * round;
    host_rready_pct = round == 3 ? 70 : 100;
    void'(host_write(0, page_address(cold), 127, round == 1 ? 70 : 100));
    wait_aw_accepted();
    exact_reads = 1;
    void'(host_read(0, page_address(cold, 8 * round), 7, 1));
    void'(host_read(0, page_address(hot, 8), 7));
    while (reads_done == reads_before) @(posedge clk);
    exact_reads = 0;
    if (writes_done == writes_before) fail("persistence read returned before host B of the write it follows");
    wait_quiet();
  end
  check_counters();
endtask

// a read of a cold page sent between the pieces of a write to it
task automatic test_murphi_overlap();
  bit [27:0] hot = make_page(6, 11);
  start_block(32'h0600_0000);
  warm_pages('{hot});
  for (int round = 0; round < 3; round++) begin
    bit [27:0] cold = make_page(6, 20 + round);
    host_valid_gap_pct = 50;
    flash_read_latency = 40 + 100 * round;
    void'(host_write(0, page_address(cold), round == 2 ? 127 : 63, 80));
    wait_aw_accepted();
    wait_cycles(20 + 10 * round);
    exact_reads = 1;
    void'(host_read(0, page_address(cold, 16), 47));
    wait_ar_accepted();
    exact_reads = 0;
    void'(host_read(0, page_address(hot), 3));
    wait_quiet();
  end
  check_counters();
endtask

// three parked pieces ahead of a hit write
task automatic test_murphi_write_head();
  bit [27:0] hot = make_page(7, 11);
  bit [27:0] cold = make_page(7, 20);
  start_block(32'h0600_0000);
  warm_pages('{hot});
  flash_read_latency = 400;
  for (int i = 0; i < 3; i++) void'(host_write(8'(i), page_address(cold, 32 * i), 31, 90));
  void'(host_write(3, page_address(hot, 4), 7));
  wait_quiet();
  void'(host_read(0, page_address(cold), 127));
  void'(host_read(1, page_address(hot), 15));
  wait_quiet();
  check_counters();
endtask

// ID-0 reads in flight on every way of a set, a miss to that set, then ID-0 hits behind it
task automatic busy_set_case(int set, int first_tag, int gap, bit with_writes = 0);
  bit [27:0] pages [$];
  for (int tag = 0; tag < 8; tag++) pages.push_back(make_page(set, first_tag + tag));
  warm_pages(pages);
  wait_drained();
  dram_hold_id0_r = 1;
  foreach (pages[i]) void'(host_read(0, page_address(pages[i]), 0));
  for (int i = 0; i < 200 && scoreboard.dram_reads_open(0) < 8; i++) @(posedge clk);
  if (scoreboard.dram_reads_open(0) != 8)
    note($sformatf("only %0d of the eight reads reached DRAM", scoreboard.dram_reads_open(0)));
  void'(host_read(0, page_address(make_page(set, first_tag + 8)), 0));
  if (gap > 0) wait_cycles(gap);
  foreach (pages[i]) void'(host_read(0, page_address(pages[i], 4), 0));
  if (with_writes) begin
    foreach (pages[i]) void'(host_write(8'(i), page_address(pages[i], 6), 1));
    void'(host_write(9, page_address(make_page(set, first_tag + 9)), 3));
  end
  wait_cycles(300);
  dram_hold_id0_r = 0;
  wait_quiet();
endtask

task automatic test_murphi_case_b(int gap);
  start_block(32'h0700_0000);
  dram_latency_max = 6;
  busy_set_case(200, 1, gap);
  dram_interleave = 0;
  busy_set_case(201, 1, gap);
  check_counters();
endtask

// an exhausted fetch answered behind an earlier read of its ID
task automatic test_murphi_error_order();
  bit [27:0] hot = make_page(8, 11);
  bit [27:0] cold = make_page(8, 20);
  start_block(32'h0600_0000);
  flash_read_latency = 10;
  warm_pages('{hot});
  dram_hold_id0_r = 1;
  void'(host_read(0, page_address(hot), 7));
  for (int i = 0; i < 100 && scoreboard.dram_reads_open(0) < 1; i++) @(posedge clk);
  failing_pages[cold] = 1;
  plan_read_faults(cold, '{1, 1, 1, 1});
  void'(host_read(0, page_address(cold), 3));
  for (int i = 0; i < 5000 && reads_of(cold) < 4; i++) @(posedge clk);
  wait_cycles(400);
  failing_pages.delete(cold);
  void'(host_read(0, page_address(hot, 16), 3));
  wait_cycles(100);
  dram_hold_id0_r = 0;
  wait_quiet();
  if (reads_of(cold) != 4) fail($sformatf("failed fetch made %0d flash reads, expected 4", reads_of(cold)));
  check_counters();
endtask

// a failed fetch whose dirty victim has not been read out yet
task automatic test_murphi_wb_inflight();
  bit [27:0] pages [$];
  bit [27:0] cold = make_page(9, 40);
  int good = flash_writes_good;
  int done;
  start_block(32'h0600_0000);
  flash_read_latency = 10;
  for (int tag = 0; tag < 8; tag++) begin
    pages.push_back(make_page(9, tag));
    void'(host_write(8'(tag), page_address(pages[tag], 2 * tag), 7, 80));
  end
  wait_drained();
  dram_hold_id1_r = 1;
  failing_pages[cold] = 1;
  plan_read_faults(cold, '{1, 1, 1, 1});
  done = reads_done;
  void'(host_read(0, page_address(cold), 3));
  for (int i = 0; i < 5000 && reads_done == done; i++) @(posedge clk);
  if (reads_done == done) begin
    note("the failed fetch waits for its victim's writeback read, so the second fetch cannot overtake it");
    dram_hold_id1_r = 0;
    wait_quiet();
  end
  if (reads_of(cold) != 4) fail($sformatf("failed fetch made %0d flash reads, expected 4", reads_of(cold)));
  failing_pages.delete(cold);
  void'(host_read(1, page_address(cold), 3));
  wait_cycles(300);
  dram_hold_id1_r = 0;
  settle_engines(2000);
  if (writeback_reads_seen == 0) fail("no writeback read of a dirty victim was seen");
  if (flash_writes_good == good) fail("the dirty victim never reached flash");
  foreach (pages[i]) void'(host_read(2, page_address(pages[i]), 15));
  wait_quiet();
  check_counters();
endtask

// DRAM handshakes that tests time their requests from
longint table_b_cycle = -1;

always @(posedge clk)
  if (rst_n && m_axi_bvalid && m_axi_bready && m_axi_bid == 3) table_b_cycle = cycle;

// A write to a page sent at 8 delays after the recording write of its fetch, with the fetch entry at each
// position from 0 to 8. Once the parked write has replayed, the entry closes, and the host port must hold a write
// to its set until it has gone. A write looked up then would park on an entry that is about to close, or hit a way
// whose pending bit is being cleared. Misses to other pages, fetched first, take the entries below the probe.
task automatic test_close_window_writes();
  int filler = 0;
  int probe = 0;

  start_block(32'h0200_0000);
  flash_read_latency = 4;
  for (int position = 0; position <= 8; position++)
    for (int delay = 5; delay < 13; delay++) begin
      bit [27:0] page = make_page(20 + probe % 40, 77 + probe / 40);
      int fills = fills_seen;
      int accepted = requests_accepted;
      longint recorded;

      flash_hold_reads = 1;
      for (int k = 0; k < position; k++) begin
        void'(host_read(8'(10 + k), page_address(make_page(100 + filler % 64, 300 + filler / 64)), 0));
        filler++;
      end
      while (requests_accepted != accepted + position) @(posedge clk);
      wait_cycles(8);
      void'(host_write(1, page_address(page, 2), 0));
      wait_aw_accepted();
      wait_cycles(8);
      flash_hold_reads = 0;

      while (fills_seen != fills + position + 1) @(posedge clk);
      recorded = table_b_cycle;
      while (table_b_cycle == recorded) @(posedge clk);
      wait_cycles(delay);
      void'(host_write(2, page_address(page, 2), 0, 70));
      wait_quiet();

      exact_reads = 1;
      void'(host_read(3, page_address(page), 3));
      wait_quiet();
      exact_reads = 0;
      probe++;
    end
  check_counters();
endtask

// Reads parked one at a time on a page whose flash data is held, each with an ID of its own. The host port takes
// a read only while the park list shows three free descriptors, so of the 64 it fills 62 and then holds the next
// read at AR until the fetch is done.
task automatic test_park_list_threshold();
  bit [27:0] page = make_page(33, 5);
  int parked = -1;

  start_block(32'h0200_0000);
  flash_hold_reads = 1;
  for (int i = 0; i < 64 && parked < 0; i++) begin
    int accepted = requests_accepted;
    void'(host_read(8'(i), page_address(page, i), 0));
    for (int waited = 0; waited < 200 && requests_accepted == accepted; waited++) @(posedge clk);
    if (requests_accepted == accepted) parked = i;
    else wait_cycles(10);
  end
  if (parked != 62) fail($sformatf("host port took %0d reads parked on one page, expected 62 of the 64 descriptors",
                                   parked < 0 ? 64 : parked));

  flash_hold_reads = 0;
  wait_quiet();
  void'(host_read(64, page_address(page, 64), 63));
  wait_quiet();
  check_counters();
endtask

// A fill whose clearing write gets DRAM SLVERR fails that attempt, so the retry reads the page from flash again
// and clears the entry again before it fills. First into an empty way, then over a clean victim whose own
// clearing write passes.
task automatic test_fill_clear_error();
  bit [27:0] pages [$];
  bit [27:0] cold;

  start_block(32'h0400_0000);
  flash_read_latency = 4;
  for (int round = 0; round < 2; round++) begin
    int errors_before;
    cold = make_page(90 + round, 30);
    if (round == 1) begin
      pages.delete();
      for (int tag = 0; tag < 8; tag++) pages.push_back(make_page(91, tag));
      warm_pages(pages);
      settle_engines(200);
    end
    reg_get(REG_DRAM_ERROR_COUNT, errors_before);

    dram_fail_skip_b[3] = round;
    dram_fail_next_b[3] = 1;
    void'(host_write(1, page_address(cold, 3), 1, 80));
    void'(host_read(2, page_address(cold), 7));
    wait_drained();
    if (dram_fail_next_b[3] != 0) fail("no clearing write of the fill reached DRAM");
    if (reads_of(cold) != 2)
      fail($sformatf("page %h read %0d times from flash after a failed clearing write, expected 2", cold, reads_of(cold)));
    expect_count(REG_DRAM_ERROR_COUNT, errors_before, 1, "DRAM_ERROR_COUNT");

    exact_reads = 1;
    void'(host_read(3, page_address(cold), 7));
    wait_quiet();
    exact_reads = 0;
  end
  reg_write(REG_IRQ_STATUS, 32'h1F);
  check_counters();
endtask
