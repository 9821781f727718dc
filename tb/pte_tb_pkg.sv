// Bench state shared by the pte testbench modules
`timescale 1ns/1ps
package pte_tb_pkg;

  import pte_model::*;

  // run state
  longint cycle = 0;
  longint last_progress = 0;
  int errors = 0;
  int max_errors = 8;
  bit finishing = 0;
  string test_name = "";
  bit trace = 0;

  function automatic void fail(string message);
    if (finishing) return;
    errors++;
    $display("BENCH FAIL: %0.1f ns cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  function automatic void progress();
    last_progress = cycle;
  endfunction

  // xorshift generator, independent of the simulator's own
  bit [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void seed_random(int seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0) random_state = 1;
  endfunction

  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  function automatic beat_t random_beat();
    beat_t value;
    for (int w = 0; w < 8; w++) value[32*w +: 32] = random32();
    return value;
  endfunction

  // host stimulus
  class host_request;
    bit write;
    bit [7:0] id;
    bit [39:0] address;
    bit [7:0] len;
    bit [2:0] size = 3'd5;
    bit [1:0] burst = 2'b01;
    bit persistence;
    bit paired;
    beat_t data [$];
    bit [31:0] strobe [$];
  endclass

  host_request aw_queue [$];
  host_request w_queue [$];
  host_request ar_queue [$];

  // host knobs
  bit exact_reads = 0;
  int host_valid_gap_pct = 0;
  int host_rready_pct = 100;
  int host_bready_pct = 100;

  // DRAM slave knobs
  int dram_aw_ready_pct = 100;
  int dram_w_ready_pct = 100;
  int dram_ar_ready_pct = 100;
  int dram_r_gap_pct = 0;
  int dram_b_gap_pct = 0;
  int dram_latency_min = 2;
  int dram_latency_max = 2;
  bit dram_interleave = 1;
  bit dram_hold_id0_r = 0;
  bit dram_hold_id0_b = 0;
  bit dram_hold_id3_b = 0;
  bit dram_hold_id1_r = 0;
  bit dram_hold_fill_b = 0;
  bit dram_commit_at_b = 0;
  bit dram_error_lands = 0;
  int dram_fail_table_valid = 0;
  int dram_fail_table_invalid = 0;
  int dram_fail_next_b [4] = '{0, 0, 0, 0};
  int dram_fail_skip_b [4] = '{0, 0, 0, 0};
  int dram_fail_next_r_beat [4] = '{-1, -1, -1, -1};

  // Frame table beats (0 to 511) that answer SLVERR, once for each time listed: an R beat at that beat, or a
  // table write burst that covers it
  int dram_fail_table_beats [$];

  // flash knobs and fault plans: 0 good, 1 error status, 2 stored CRC corrupted, 3 data corrupted
  int flash_cmd_ready_pct = 100;
  int flash_wr_ready_pct = 100;
  int flash_rd_gap_pct = 0;
  int flash_cpl_gap_pct = 0;
  int flash_read_latency = 20;
  int flash_write_latency = 20;
  bit flash_hold_reads = 0;
  typedef struct packed {
    bit [27:0] page;
    bit [3:0] code;
  } fault_t;
  fault_t flash_read_faults [$];
  fault_t flash_write_faults [$];
  int flash_read_count [bit [27:0]];
  int flash_write_count [bit [27:0]];
  int flash_writes_good = 0;

  // observed at the DRAM port
  bit [27:0] frame_page [int];
  int fills_seen = 0;
  int writeback_reads_seen = 0;

  // events since the last core reset, as the block's counters should see them
  int tally_fetches = 0;
  int tally_writebacks = 0;
  int tally_flash_errors = 0;
  int tally_crc_errors = 0;
  int tally_dram_errors = 0;
  bit [4:0] irq_events = 0;

  // host port summary, kept by the scoreboard
  int requests_issued = 0;
  int requests_accepted = 0;
  int reads_open = 0;
  int writes_open = 0;
  int reads_done = 0;
  int writes_done = 0;
  int read_beats = 0;
  int write_beats = 0;
  longint same_cycle_pairs = 0;

  function automatic void default_knobs();
    exact_reads = 0;
    host_valid_gap_pct = 0;
    host_rready_pct = 100;
    host_bready_pct = 100;
    dram_aw_ready_pct = 100;
    dram_w_ready_pct = 100;
    dram_ar_ready_pct = 100;
    dram_r_gap_pct = 0;
    dram_b_gap_pct = 0;
    dram_latency_min = 2;
    dram_latency_max = 2;
    dram_interleave = 1;
    dram_hold_id0_r = 0;
    dram_hold_id0_b = 0;
    dram_hold_id3_b = 0;
    dram_hold_id1_r = 0;
    dram_hold_fill_b = 0;
    dram_commit_at_b = 0;
    dram_fail_table_beats.delete();
    dram_error_lands = 0;
    dram_fail_table_valid = 0;
    dram_fail_table_invalid = 0;
    flash_cmd_ready_pct = 100;
    flash_wr_ready_pct = 100;
    flash_rd_gap_pct = 0;
    flash_cpl_gap_pct = 0;
    flash_read_latency = 20;
    flash_write_latency = 20;
    flash_hold_reads = 0;
  endfunction

  function automatic void plan_read_faults(bit [27:0] page, int codes [$]);
    foreach (codes[i]) flash_read_faults.push_back({page, 4'(codes[i])});
  endfunction

  function automatic void plan_write_faults(bit [27:0] page, int codes [$]);
    foreach (codes[i]) flash_write_faults.push_back({page, 4'(codes[i])});
  endfunction

  function automatic int next_read_fault(bit [27:0] page);
    foreach (flash_read_faults[i])
      if (flash_read_faults[i].page == page) begin
        int code = int'(flash_read_faults[i].code);
        flash_read_faults.delete(i);
        return code;
      end
    return 0;
  endfunction

  function automatic int next_write_fault(bit [27:0] page);
    foreach (flash_write_faults[i])
      if (flash_write_faults[i].page == page) begin
        int code = int'(flash_write_faults[i].code);
        flash_write_faults.delete(i);
        return code;
      end
    return 0;
  endfunction

endpackage
