// Prefetch runs of the final revision, included at the end of pte_tb_directed.svh

task automatic mmt_entries_used(output int used);
  bit [31:0] status;
  reg_read(REG_STATUS, status);
  used = int'(status[15:8]);
endtask

task automatic expect_flash_reads(bit [27:0] page, int expected, string what);
  if (reads_of(page) != expected)
    fail($sformatf("%s: page %h was read %0d times from flash, expected %0d", what, page, reads_of(page), expected));
endtask

// misses to pages first and first + 1, the second one cycles after the first is accepted
task automatic stream_pair(bit [27:0] first, bit [7:0] id, int len = 0);
  void'(host_read(id, page_address(first), len));
  wait_ar_accepted();
  void'(host_read(id + 8'd1, page_address(first + 28'd1), len));
  wait_ar_accepted();
endtask

// a confirmed stream, the first hit on a prefetched page, and a fast stream
task automatic test_prefetch_stream();
  bit [27:0] first = make_page(40, 5);
  bit [27:0] fast = make_page(60, 9);
  int misses;
  int hits;

  start_block(32'h0300_0000);
  reg_write(REG_CTRL, 32'h1);
  reg_expect(REG_CTRL, 32'h1);
  flash_read_latency = 10;

  // P and P + 1 miss, and P + 2 comes in with no host request for it
  reg_get(REG_MISS_COUNT, misses);
  void'(host_read(0, page_address(first), 7));
  wait_quiet();
  void'(host_read(1, page_address(first + 28'd1), 7));
  wait_quiet();
  settle_engines(300);
  expect_count(REG_MISS_COUNT, misses, 2, "MISS_COUNT");
  expect_flash_reads(first + 28'd2, 1, "confirmed stream");
  expect_flash_reads(first + 28'd3, 0, "stream not yet at P + 2");

  // the first access to P + 2 hits and moves the stream on
  reg_get(REG_MISS_COUNT, misses);
  reg_get(REG_HIT_COUNT, hits);
  void'(host_read(2, page_address(first + 28'd2), 127));
  wait_quiet();
  settle_engines(300);
  expect_count(REG_MISS_COUNT, misses, 0, "MISS_COUNT");
  expect_count(REG_HIT_COUNT, hits, 1, "HIT_COUNT");
  expect_flash_reads(first + 28'd2, 1, "hit on a prefetched page");
  expect_flash_reads(first + 28'd3, 1, "first hit on a prefetched page");

  // a second hit on P + 2 is no stream event
  void'(host_read(3, page_address(first + 28'd2, 64), 15));
  wait_quiet();
  settle_engines(300);
  expect_flash_reads(first + 28'd4, 0, "second hit on a prefetched page");

  // a write as the first access to P + 3 makes it dirty, and P + 4 follows
  void'(host_write(4, page_address(first + 28'd3, 8), 15, 80));
  wait_drained();
  settle_engines(300);
  expect_flash_reads(first + 28'd4, 1, "first write to a prefetched page");
  void'(host_read(5, page_address(first + 28'd3), 31));
  wait_quiet();

  // Four pages back to back, each fetched once, and the fifth ahead of the host. A longer
  // burst would hold more than 6 of the 16 entries when the last page asks for the next.
  for (int i = 0; i < 4; i++) void'(host_read(8'(16 + i), page_address(fast + 28'(i), 4 * i), 31));
  wait_quiet();
  settle_engines(500);
  for (int i = 0; i < 4; i++) expect_flash_reads(fast + 28'(i), 1, "fast stream");
  expect_flash_reads(fast + 28'd4, 1, "ahead of a fast stream");
  check_counters();
endtask

// CTRL.PREFETCH_EN resets to off, survives a core reset alone and clears in an APB reset
task automatic test_prefetch_off();
  bit [27:0] first = make_page(70, 6);
  bit [31:0] status;

  start_block(32'h0310_0000);
  reg_expect(REG_CTRL, 0);
  flash_read_latency = 10;
  for (int i = 0; i < 4; i++) begin
    void'(host_read(8'(i), page_address(first + 28'(i)), 7));
    wait_quiet();
  end
  settle_engines(300);
  for (int i = 0; i < 4; i++) expect_flash_reads(first + 28'(i), 1, "stream after reset");
  expect_flash_reads(first + 28'd4, 0, "prefetch after reset");

  // core reset alone
  reg_write(REG_CTRL, 32'h1);
  core_reset(40.0, 0.41);
  wait_core(status);
  reg_write(REG_DRAM_BASE, 32'h0310_0000);
  wait_ready();
  reg_expect(REG_CTRL, 32'h1);
  first = make_page(80, 6);
  stream_pair(first, 4);
  wait_quiet();
  settle_engines(300);
  expect_flash_reads(first + 28'd2, 1, "prefetch after a core reset alone");

  // APB reset alone
  apb_reset(40.0, 0.47);
  apb_expect_no_wait = 0;
  reg_expect(REG_CTRL, 0);
  apb_expect_no_wait = 1;
  first = make_page(90, 6);
  stream_pair(first, 8);
  wait_quiet();
  void'(host_read(10, page_address(first + 28'd2), 7));
  wait_quiet();
  settle_engines(300);
  expect_flash_reads(first + 28'd2, 1, "stream after an APB reset");
  expect_flash_reads(first + 28'd3, 0, "prefetch after an APB reset");
  check_counters();
endtask

// A request needs 8 free entries in the admission count, which 16 entries give with 6 in
// use. With 4 misses held besides the pair that confirms the stream the count shows 8,
// and with 5 it shows 7.
task automatic test_prefetch_full_table();
  start_block(32'h0320_0000);
  reg_write(REG_CTRL, 32'h1);
  flash_read_latency = 10;
  for (int round = 0; round < 2; round++) begin
    int others = 4 + round;
    int used;
    int expected = others + (round == 0 ? 3 : 2);
    bit [27:0] first = make_page(150 + 4 * round, 40);

    flash_hold_reads = 1;
    for (int i = 0; i < others; i++) void'(host_read(8'(32 + i), page_address(make_page(100 + 2 * i, 30 + round)), 0));
    while (requests_accepted != requests_issued) @(posedge clk);
    stream_pair(first, 64);
    wait_cycles(40);
    mmt_entries_used(used);
    if (used != expected)
      fail($sformatf("%0d MMT entries in use with %0d misses held, expected %0d", used, others + 2, expected));
    flash_hold_reads = 0;
    wait_quiet();
    settle_engines(300);
    expect_flash_reads(first + 28'd2, round == 0 ? 1 : 0, $sformatf("stream with %0d misses held", others));
  end
  check_counters();
endtask

// Streams that go on while other host misses are outstanding. In each round a new stream
// is confirmed, its first prefetched page is hit with 6 misses held at the flash, and the
// page that this hit asks for must be fetched and then hit as well. Each round starts a
// new stream because the trackers are replaced in turn, and the 6 misses of a round take
// 6 of the 8.
task automatic test_prefetch_under_misses();
  int rounds = 4;
  int prefetched_hits = 0;

  start_block(32'h0360_0000);
  reg_write(REG_CTRL, 32'h1);
  flash_read_latency = 10;
  for (int round = 0; round < rounds; round++) begin
    bit [27:0] first = make_page(20 + 8 * round, 60);
    int misses;
    int after;
    int used;

    stream_pair(first, 0, 31);
    wait_quiet();
    settle_engines(300);

    // six misses outstanding, then the first hit of the stream
    flash_hold_reads = 1;
    reg_get(REG_MISS_COUNT, misses);
    for (int i = 0; i < 6; i++) void'(host_read(8'(16 + i), page_address(make_page(120 + 2 * i, 10 * round + i)), 0));
    while (requests_accepted != requests_issued) @(posedge clk);
    void'(host_read(2, page_address(first + 28'd2), 127));
    wait_cycles(400);
    mmt_entries_used(used);
    if (used != 7) fail($sformatf("round %0d: %0d MMT entries in use with 6 misses held, expected 7", round, used));
    flash_hold_reads = 0;
    wait_quiet();
    settle_engines(300);
    expect_count(REG_MISS_COUNT, misses, 6, $sformatf("MISS_COUNT in round %0d", round));

    // the page asked for under the misses
    reg_get(REG_MISS_COUNT, misses);
    void'(host_read(3, page_address(first + 28'd3), 127));
    wait_quiet();
    settle_engines(300);
    reg_get(REG_MISS_COUNT, after);
    if (reads_of(first + 28'd3) == 1 && after == misses) prefetched_hits++;
  end
  note($sformatf("%0d of %0d pages prefetched with 6 host misses outstanding were then hit", prefetched_hits, rounds));
  if (prefetched_hits != rounds) fail("a stream was not prefetched while host misses were outstanding");
  check_counters();
endtask

// The host reaches P + 2 at each gap after the miss that confirms the stream, and
// at some gap meets the prefetch entry before its probe. Odd gaps write.
task automatic test_prefetch_merge();
  start_block(32'h0330_0000);
  reg_write(REG_CTRL, 32'h1);
  flash_read_latency = 10;
  for (int gap = 0; gap < 16; gap++) begin
    bit [27:0] first = make_page(10 + 3 * gap, 50);
    stream_pair(first, 0, 3);
    wait_cycles(gap);
    if (gap % 2 == 1) void'(host_write(2, page_address(first + 28'd2, 8), 7, 70));
    else void'(host_read(2, page_address(first + 28'd2, 8), 7));
    wait_drained();
    settle_engines(0);
    expect_flash_reads(first + 28'd2, 1, $sformatf("host access %0d cycles after the stream", gap));
    expect_flash_reads(first + 28'd3, 1, $sformatf("stream on from a gap of %0d", gap));
    void'(host_read(3, page_address(first + 28'd2), 31));
    wait_quiet();
  end
  check_counters();
endtask

// DR-05: page Q is hot and dirty when a stream asks for it, and a miss in Q's set evicts
// it a few cycles later in each round, the only way left because the other seven are busy
// with reads held at DRAM R. Busy ways take no MMT entry, so the prefetch still finds its
// 8 free entries. The flash write of Q's writeback takes 4,000 cycles, so a fetch that did
// not wait for it would read Q long before it completes. The scoreboard fails any such
// read, and the final read must return the written data.
task automatic test_dr05_evicted_before_probe();
  start_block(32'h0340_0000);
  reg_write(REG_CTRL, 32'h1);
  flash_read_latency = 10;
  for (int gap = 0; gap < 16; gap++) begin
    int set = 62 + 4 * gap;
    bit [27:0] hot = make_page(set, 7);
    bit [27:0] others [$];
    int written = writes_of(hot);

    void'(host_write(0, page_address(hot, 2 * gap), 15, 90));
    for (int way = 0; way < 7; way++) others.push_back(make_page(set, 20 + way));
    warm_pages(others, 16);
    wait_drained();
    settle_engines(0);

    // seven ways busy, then the stream and the eviction
    dram_hold_id0_r = 1;
    foreach (others[i]) void'(host_read(8'(16 + i), page_address(others[i]), 0));
    for (int i = 0; i < 300 && scoreboard.dram_reads_open(0) < 7; i++) @(posedge clk);
    if (scoreboard.dram_reads_open(0) != 7) fail($sformatf("gap %0d: only %0d of the seven reads reached DRAM", gap,
                                                          scoreboard.dram_reads_open(0)));
    stream_pair(hot - 28'd2, 1);
    wait_cycles(gap);
    flash_write_latency = 4000;
    void'(host_read(3, page_address(make_page(set, 40)), 0));
    wait_ar_accepted();
    wait_cycles(30);
    dram_hold_id0_r = 0;
    wait_quiet();
    settle_engines(0);
    flash_write_latency = 20;
    if (writes_of(hot) == written) fail($sformatf("gap %0d: dirty page %h was never written back", gap, hot));

    void'(host_read(4, page_address(hot), 31));
    wait_quiet();
    expect_flash_reads(hot, 2, $sformatf("evicted %0d cycles after the stream", gap));
  end
  check_counters();
endtask

// DR-05: a stream asks for hot page Q, and the host reaches Q at each gap after it. A
// hit that parked on the prefetch entry would be lost when the probe drops the entry.
task automatic test_dr05_hit_never_parks();
  start_block(32'h0350_0000);
  reg_write(REG_CTRL, 32'h1);
  flash_read_latency = 10;
  for (int gap = 0; gap < 16; gap++) begin
    bit [27:0] hot = make_page(130 + 4 * gap, 8);
    void'(host_read(0, page_address(hot), 127));
    wait_quiet();
    stream_pair(hot - 28'd2, 1);
    wait_cycles(gap);
    if (gap % 2 == 1) void'(host_write(3, page_address(hot, 16), 7, 80));
    else void'(host_read(3, page_address(hot, 16), 7));
    wait_drained();
    void'(host_read(4, page_address(hot), 31));
    wait_quiet();
    settle_engines(0);
    expect_flash_reads(hot, 1, $sformatf("hot page reached %0d cycles after the stream", gap));
  end
  check_counters();
endtask
