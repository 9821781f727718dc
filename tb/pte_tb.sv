// Kairouan-PTE top-level testbench
`timescale 1ns/1ps

module pte_tb;
  import pte_model::*;
  import pte_tb_pkg::*;

  // clocks and resets
  logic clk = 0;
  logic apb_pclk = 0;
  logic rst_n = 1;
  logic apb_presetn = 1;
  real clk_period = 1.0;
  real apb_period = 10.0;
  real apb_phase = 3.7;

  // host AXI
  logic         s_axi_awvalid, s_axi_awready;
  logic [7:0]   s_axi_awid;
  logic [39:0]  s_axi_awaddr;
  logic [7:0]   s_axi_awlen;
  logic [2:0]   s_axi_awsize;
  logic [1:0]   s_axi_awburst;
  logic         s_axi_wvalid, s_axi_wready;
  logic [255:0] s_axi_wdata;
  logic [31:0]  s_axi_wstrb;
  logic         s_axi_wlast;
  logic         s_axi_bvalid, s_axi_bready;
  logic [7:0]   s_axi_bid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid, s_axi_arready;
  logic [7:0]   s_axi_arid;
  logic [39:0]  s_axi_araddr;
  logic [7:0]   s_axi_arlen;
  logic [2:0]   s_axi_arsize;
  logic [1:0]   s_axi_arburst;
  logic [0:0]   s_axi_aruser;
  logic         s_axi_rvalid, s_axi_rready;
  logic [7:0]   s_axi_rid;
  logic [255:0] s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rlast;

  // DRAM AXI
  logic         m_axi_awvalid, m_axi_awready;
  logic [3:0]   m_axi_awid;
  logic [31:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_wvalid, m_axi_wready;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bvalid, m_axi_bready;
  logic [3:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_arvalid, m_axi_arready;
  logic [3:0]   m_axi_arid;
  logic [31:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_rvalid, m_axi_rready;
  logic [3:0]   m_axi_rid;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;

  // flash
  logic         fl_cmd_valid, fl_cmd_ready;
  logic [63:0]  fl_cmd_data;
  logic         fl_wr_valid, fl_wr_ready;
  logic [255:0] fl_wr_data;
  logic         fl_wr_last;
  logic         fl_rd_valid, fl_rd_ready;
  logic [255:0] fl_rd_data;
  logic         fl_rd_last;
  logic         fl_cpl_valid, fl_cpl_ready;
  logic [39:0]  fl_cpl_data;

  // APB and test
  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [11:0]  apb_paddr = 0;
  logic [31:0]  apb_pwdata = 0;
  logic [31:0]  apb_prdata;
  logic         apb_pready, apb_pslverr;
  logic         irq;
  logic         test_mode = 0;
  logic         scan_en = 0;
  logic [15:0]  scan_in = 0;
  logic [15:0]  scan_out;

  pte dut (
    .clk, .rst_n,
    .s_axi_awvalid, .s_axi_awready, .s_axi_awid, .s_axi_awaddr, .s_axi_awlen, .s_axi_awsize, .s_axi_awburst,
    .s_axi_wvalid, .s_axi_wready, .s_axi_wdata, .s_axi_wstrb, .s_axi_wlast,
    .s_axi_bvalid, .s_axi_bready, .s_axi_bid, .s_axi_bresp,
    .s_axi_arvalid, .s_axi_arready, .s_axi_arid, .s_axi_araddr, .s_axi_arlen, .s_axi_arsize, .s_axi_arburst,
    .s_axi_aruser,
    .s_axi_rvalid, .s_axi_rready, .s_axi_rid, .s_axi_rdata, .s_axi_rresp, .s_axi_rlast,
    .m_axi_awvalid, .m_axi_awready, .m_axi_awid, .m_axi_awaddr, .m_axi_awlen, .m_axi_awsize, .m_axi_awburst,
    .m_axi_wvalid, .m_axi_wready, .m_axi_wdata, .m_axi_wstrb, .m_axi_wlast,
    .m_axi_bvalid, .m_axi_bready, .m_axi_bid, .m_axi_bresp,
    .m_axi_arvalid, .m_axi_arready, .m_axi_arid, .m_axi_araddr, .m_axi_arlen, .m_axi_arsize, .m_axi_arburst,
    .m_axi_rvalid, .m_axi_rready, .m_axi_rid, .m_axi_rdata, .m_axi_rresp, .m_axi_rlast,
    .fl_cmd_valid, .fl_cmd_ready, .fl_cmd_data,
    .fl_wr_valid, .fl_wr_ready, .fl_wr_data, .fl_wr_last,
    .fl_rd_valid, .fl_rd_ready, .fl_rd_data, .fl_rd_last,
    .fl_cpl_valid, .fl_cpl_ready, .fl_cpl_data,
    .apb_pclk, .apb_presetn, .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, .apb_pwdata, .apb_prdata,
    .apb_pready, .apb_pslverr, .irq,
    .test_mode, .scan_en, .scan_in, .scan_out
  );

  pte_host_master host (
    .clk, .rst_n,
    .s_axi_awvalid, .s_axi_awready, .s_axi_awid, .s_axi_awaddr, .s_axi_awlen, .s_axi_awsize, .s_axi_awburst,
    .s_axi_wvalid, .s_axi_wready, .s_axi_wdata, .s_axi_wstrb, .s_axi_wlast,
    .s_axi_bvalid, .s_axi_bready,
    .s_axi_arvalid, .s_axi_arready, .s_axi_arid, .s_axi_araddr, .s_axi_arlen, .s_axi_arsize, .s_axi_arburst,
    .s_axi_aruser,
    .s_axi_rvalid, .s_axi_rready
  );

  pte_dram_slave dram (
    .clk, .rst_n,
    .m_axi_awvalid, .m_axi_awready, .m_axi_awid, .m_axi_awaddr, .m_axi_awlen, .m_axi_awsize, .m_axi_awburst,
    .m_axi_wvalid, .m_axi_wready, .m_axi_wdata, .m_axi_wstrb, .m_axi_wlast,
    .m_axi_bvalid, .m_axi_bready, .m_axi_bid, .m_axi_bresp,
    .m_axi_arvalid, .m_axi_arready, .m_axi_arid, .m_axi_araddr, .m_axi_arlen, .m_axi_arsize, .m_axi_arburst,
    .m_axi_rvalid, .m_axi_rready, .m_axi_rid, .m_axi_rdata, .m_axi_rresp, .m_axi_rlast
  );

  pte_flash_backend flash (
    .clk, .rst_n,
    .fl_cmd_valid, .fl_cmd_ready, .fl_cmd_data,
    .fl_wr_valid, .fl_wr_ready, .fl_wr_data, .fl_wr_last,
    .fl_rd_valid, .fl_rd_ready, .fl_rd_data, .fl_rd_last,
    .fl_cpl_valid, .fl_cpl_ready, .fl_cpl_data
  );

  pte_scoreboard scoreboard (
    .clk, .rst_n,
    .s_axi_awvalid, .s_axi_awready, .s_axi_awid, .s_axi_awaddr, .s_axi_awlen, .s_axi_awsize, .s_axi_awburst,
    .s_axi_wvalid, .s_axi_wready, .s_axi_wdata, .s_axi_wstrb, .s_axi_wlast,
    .s_axi_bvalid, .s_axi_bready, .s_axi_bid, .s_axi_bresp,
    .s_axi_arvalid, .s_axi_arready, .s_axi_arid, .s_axi_araddr, .s_axi_arlen, .s_axi_arsize, .s_axi_arburst,
    .s_axi_aruser,
    .s_axi_rvalid, .s_axi_rready, .s_axi_rid, .s_axi_rdata, .s_axi_rresp, .s_axi_rlast,
    .m_axi_awvalid, .m_axi_awready, .m_axi_awid, .m_axi_awaddr, .m_axi_awlen,
    .m_axi_wvalid, .m_axi_wready, .m_axi_wdata, .m_axi_wstrb, .m_axi_wlast,
    .m_axi_bvalid, .m_axi_bready, .m_axi_bid, .m_axi_bresp,
    .m_axi_arvalid, .m_axi_arready, .m_axi_arid, .m_axi_araddr, .m_axi_arlen,
    .m_axi_rvalid, .m_axi_rready, .m_axi_rid, .m_axi_rdata, .m_axi_rresp, .m_axi_rlast,
    .fl_cmd_valid, .fl_cmd_ready, .fl_cmd_data,
    .fl_wr_valid, .fl_wr_ready, .fl_wr_data, .fl_wr_last,
    .fl_rd_valid, .fl_rd_ready, .fl_rd_data,
    .fl_cpl_valid, .fl_cpl_ready, .fl_cpl_data,
    .apb_pclk, .apb_presetn, .apb_pready, .apb_pslverr, .irq
  );

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("apb_period_ns=%f", apb_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // The APB phase follows the run's name and seed, so each run meets the core clock differently
  initial begin
    string name = "workload";
    int seed = 1;
    int hash = 0;
    void'($value$plusargs("test=%s", name));
    void'($value$plusargs("seed=%d", seed));
    for (int i = 0; i < name.len(); i++) hash = hash * 31 + int'(name[i]);
    hash = (hash + seed * 17) % 89;
    if (hash < 0) hash = -hash;
    apb_phase = 0.713 + 0.1 * hash;
    void'($value$plusargs("apb_phase_ns=%f", apb_phase));
    #(apb_phase);
    forever #(apb_period / 2.0) apb_pclk = ~apb_pclk;
  end

  // watchdog
  longint max_cycles = 400000;
  int stall_limit = 30000;

  always @(posedge clk) begin
    if (requests_issued == requests_accepted && reads_open == 0 && writes_open == 0)
      last_progress = cycle;
    if (!finishing && cycle - last_progress > stall_limit) begin
      fail($sformatf("no progress for %0d cycles: %0d reads and %0d writes open, %0d AR and %0d AW queued, %0d W beats taken",
                     stall_limit, reads_open, writes_open, ar_queue.size(), aw_queue.size(), write_beats));
      scoreboard.dump_open();
      finish_run();
    end
    if (!finishing && cycle > max_cycles) begin
      fail($sformatf("run exceeded its limit of %0d cycles", max_cycles));
      finish_run();
    end
    if (!finishing && errors >= max_errors) begin
      note("too many errors, stopping");
      finish_run();
    end
  end

  function automatic void finish_run();
    finishing = 1;
    $display("errors %0d, cycles %0d, reads %0d, writes %0d, fills %0d, writebacks %0d",
             errors, cycle, reads_done, writes_done, fills_seen, flash_writes_good);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endfunction

  // resets
  always @(negedge rst_n) scoreboard.latency_probe = 0;

  // DRAM_BASE takes writes from the release of rst_n until the first INIT with START
  bit base_locked = 0;
  always @(negedge rst_n) base_locked = 0;

  task automatic clock_phase(real fraction);
    @(posedge clk);
    #(clk_period * fraction);
  endtask

  task automatic core_reset(real length_ns = 40.0, real fraction = 0.37);
    clock_phase(fraction);
    rst_n = 0;
    #(length_ns);
    rst_n = 1;
  endtask

  task automatic apb_reset(real length_ns = 40.0, real fraction = 0.61);
    clock_phase(fraction);
    apb_presetn = 0;
    #(length_ns);
    apb_presetn = 1;
  endtask

  // APB master
  bit apb_reset_seen = 0;
  bit apb_abandon_on_reset = 1;
  bit apb_expect_no_wait = 1;
  bit apb_back_to_back = 0;
  int apb_last_wait = 0;
  realtime apb_end_time = -1.0;

  always @(negedge apb_presetn) apb_reset_seen = 1;

  // edges of apb_pclk since apb_presetn last rose
  int apb_edges_since_release = 0;
  int apb_done_edge = 0;
  always @(posedge apb_pclk) apb_edges_since_release = apb_presetn ? apb_edges_since_release + 1 : 0;

  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit slverr, output bit abandoned);
    int waited = 0;
    abandoned = 0;
    slverr = 0;
    rdata = 0;
    // A back-to-back access starts its setup phase on the edge that completed the one before.
    if (!apb_back_to_back || $realtime != apb_end_time) @(posedge apb_pclk);
    apb_reset_seen = 0;
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    @(posedge apb_pclk);
    apb_penable <= 1;
    forever begin
      @(negedge apb_pclk);
      if (apb_reset_seen && apb_abandon_on_reset) begin
        abandoned = 1;
        break;
      end
      if (apb_pready && apb_presetn) begin
        rdata = apb_prdata;
        slverr = apb_pslverr;
        apb_done_edge = apb_edges_since_release + 1;
        if (apb_done_edge < 4)
          fail($sformatf("APB access to %h completes at edge %0d after apb_presetn rose, before the two-stage synchronizer can release the domain",
                         address, apb_done_edge));
        @(posedge apb_pclk);
        if (trace) note($sformatf("APB access to %h done at edge %0d after apb_presetn rose", address, apb_done_edge));
        if (apb_reset_seen && apb_abandon_on_reset) abandoned = 1;
        break;
      end
      waited++;
      if (waited > 400) begin
        fail($sformatf("APB access to %h never completed", address));
        break;
      end
    end
    apb_last_wait = waited;
    apb_psel <= 0;
    apb_penable <= 0;
    apb_end_time = $realtime;
    progress();
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] data, bit expect_error = 0);
    bit [31:0] rdata;
    bit slverr;
    bit abandoned;
    bit release_write = {address[11:2], 2'b00} == REG_RELEASE && data[31];
    // The release clears its table entry before this access can complete on the APB side.
    if (release_write) scoreboard.releases_pending++;
    apb_access(1, address, data, rdata, slverr, abandoned);
    if (release_write && (slverr || abandoned) && scoreboard.releases_pending > 0) scoreboard.releases_pending--;
    if (abandoned) return;
    if (slverr != expect_error)
      fail($sformatf("APB write of %h to %h: pslverr %0d, expected %0d", data, address, slverr, expect_error));
    if (!slverr && {address[11:2], 2'b00} == REG_DRAM_BASE && !base_locked) dram_base = data & 32'hFFFF_F000;
    if (!slverr && {address[11:2], 2'b00} == REG_INIT && data[0]) base_locked = 1;
    if (!slverr && {address[11:2], 2'b00} == REG_IRQ_STATUS) irq_events &= ~data[4:0];
    if (apb_expect_no_wait && register_exists(address) && !register_is_core(address) && apb_last_wait != 0)
      fail($sformatf("APB register %h waited %0d cycles", address, apb_last_wait));
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] data, input bit expect_error = 0);
    bit slverr;
    bit abandoned;
    apb_access(0, address, 0, data, slverr, abandoned);
    if (abandoned) return;
    if (slverr != expect_error)
      fail($sformatf("APB read of %h: pslverr %0d, expected %0d", address, slverr, expect_error));
    if (apb_expect_no_wait && register_exists(address) && !register_is_core(address) && apb_last_wait != 0)
      fail($sformatf("APB register %h waited %0d cycles", address, apb_last_wait));
  endtask

  task automatic reg_expect(bit [11:0] address, bit [31:0] expected, bit [31:0] mask = 32'hFFFF_FFFF);
    bit [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

  task automatic reg_get(bit [11:0] address, output int value);
    bit [31:0] data;
    reg_read(address, data);
    value = int'(data);
  endtask

  // host stimulus
  // software's release, which writes back the value read from FAILED_PAGE
  task automatic release_failed();
    bit [31:0] failed;
    reg_read(REG_FAILED_PAGE, failed);
    reg_write(REG_RELEASE, failed);
  endtask

  function automatic bit [27:0] make_page(int set, int tag);
    return {tag[19:0], set[7:0]};
  endfunction

  function automatic bit [39:0] page_address(bit [27:0] page, int beat = 0);
    return {page, 12'h000} + 40'(beat * 32);
  endfunction

  function automatic host_request write_request(bit [7:0] id, bit [39:0] address, int len, int strobe_pct = 100);
    host_request r = new();
    r.write = 1;
    r.id = id;
    r.address = address;
    r.len = len[7:0];
    for (int i = 0; i <= len; i++) begin
      bit [31:0] strobe = 32'hFFFF_FFFF;
      if (strobe_pct < 100) strobe = random32() | (chance(strobe_pct) ? 32'hFFFF_FFFF : 32'h0);
      r.data.push_back(random_beat());
      r.strobe.push_back(strobe);
    end
    return r;
  endfunction

  function automatic host_request host_write(bit [7:0] id, bit [39:0] address, int len, int strobe_pct = 100);
    host_request r = write_request(id, address, len, strobe_pct);
    aw_queue.push_back(r);
    w_queue.push_back(r);
    requests_issued++;
    return r;
  endfunction

  function automatic host_request host_read(bit [7:0] id, bit [39:0] address, int len, bit persistence = 0);
    host_request r = new();
    r.id = id;
    r.address = address;
    r.len = len[7:0];
    r.persistence = persistence;
    ar_queue.push_back(r);
    requests_issued++;
    return r;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_quiet(int limit = 100000);
    int waited = 0;
    while (requests_issued != requests_accepted || w_queue.size() > 0 || reads_open > 0 || writes_open > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic did not complete in %0d cycles: %0d reads and %0d writes open",
                       limit, reads_open, writes_open));
        finish_run();
      end
    end
    wait_cycles(4);
  endtask

  // every accepted write has its DRAM B, with up to the given number of reads left open
  task automatic wait_open(int reads, int limit = 100000);
    int waited = 0;
    while (requests_issued != requests_accepted || w_queue.size() > 0 || reads_open > reads || writes_open > 0
           || scoreboard.undrained.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic did not settle in %0d cycles: %0d reads and %0d writes open, %0d reads may stay",
                       limit, reads_open, writes_open, reads));
        finish_run();
      end
    end
    wait_cycles(4);
  endtask

  // every accepted write has its DRAM B
  task automatic wait_drained(int limit = 20000);
    int waited = 0;
    wait_quiet();
    while (scoreboard.undrained.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d writes never got their DRAM B", scoreboard.undrained.size()));
        break;
      end
    end
  endtask

  task automatic wait_ar_accepted();
    longint previous = scoreboard.last_host_ar_cycle;
    while (scoreboard.last_host_ar_cycle == previous) @(posedge clk);
  endtask

  task automatic wait_aw_accepted();
    longint previous = scoreboard.last_host_aw_cycle;
    while (scoreboard.last_host_aw_cycle == previous) @(posedge clk);
  endtask

  // STATUS is polled raw, since it answers PSLVERR until the core leaves reset
  task automatic wait_core(output bit [31:0] status);
    bit slverr = 1;
    bit abandoned;
    for (int i = 0; i < 60 && slverr; i++) begin
      apb_access(0, REG_STATUS, 0, status, slverr, abandoned);
      if (abandoned) slverr = 1;
    end
    if (slverr) fail("core registers never answered after reset");
  endtask

  task automatic restore_views();
    model_restore();
    for (int frame = 0; frame < 2048; frame++) begin
      beat_t beat = dram.memory_read(dram_base + TABLE_OFFSET + 32 * (frame / 4));
      scoreboard.restore_entry(frame, beat[64 * (frame % 4) + 20], beat[64 * (frame % 4) +: 20]);
    end
  endtask

  // software's steps after every release of rst_n
  task automatic start_sequence(bit [31:0] base, bit restore);
    bit [31:0] status;
    wait_core(status);
    reg_write(REG_DRAM_BASE, base);
    wait_ready(restore);
  endtask

  // The start sequence of software: INIT once the core answers, then READY. A rebuild
  // hands the scoreboard the frame table that DRAM holds and the model its saved image.
  task automatic wait_ready(bit restore = 0);
    bit [31:0] status = 0;
    bit slverr;
    bit abandoned;
    wait_core(status);
    if (!status[0]) begin
      if (restore) restore_views();
      reg_write(REG_INIT, {30'd0, restore, 1'b1});
    end
    for (int i = 0; i < 400 && !status[0]; i++) begin
      apb_access(0, REG_STATUS, 0, status, slverr, abandoned);
      if (slverr || abandoned) status = 0;
      if (status[0] && rst_n && scoreboard.cycles_since_release < 256)
        fail($sformatf("STATUS.READY reads 1 only %0d cycles after rst_n rose", scoreboard.cycles_since_release));
    end
    if (!status[0]) fail("STATUS.READY never rose after INIT");
  endtask

  task automatic start_block(bit [31:0] base, real reset_ns = 60.0, bit restore = 0);
    bit [31:0] status;
    default_knobs();
    clock_phase(0.37);
    rst_n = 0;
    apb_presetn = 0;
    #(reset_ns);
    clock_phase(0.29);
    rst_n = 1;
    #(3.3);
    apb_presetn = 1;
    wait_core(status);
    reg_write(REG_DRAM_BASE, base);
    wait_ready(restore);
  endtask

  task automatic irq_settle();
    repeat (3) @(posedge apb_pclk);
  endtask

  // Each test runs in a process of its own, started by its number, while the run's process waits for
  // its end in the same time step. Verilator copies every task into the process that calls it, and
  // one process holding every test made one function of 540,000 lines of C++, whose compilation took
  // most of the bench's build time; a process per test gives one function per test.
  int test_started = 0;
  int run_seed = 1;

  event test_start;

  task automatic run_test(int number);
    test_started = number;
    -> test_start;
    wait (test_started == 0);
  endtask

  // Every test process waits on the one event, since Verilator visits each distinct wait expression
  // in every evaluation of the model.
`define PTE_TEST_PROCESS(NUMBER, CALL) \
  initial forever begin \
    @(test_start); \
    if (test_started == NUMBER) begin \
      CALL; \
      test_started = 0; \
    end \
  end

  `include "pte_tb_tests.svh"
  `include "pte_tb_directed.svh"
  `include "pte_tb_power.svh"

  `PTE_TEST_PROCESS(1, test_workload())
  `PTE_TEST_PROCESS(2, test_misses())
  `PTE_TEST_PROCESS(3, test_ordering())
  `PTE_TEST_PROCESS(4, test_errors())
  `PTE_TEST_PROCESS(5, test_tables())
  `PTE_TEST_PROCESS(6, test_resets())
  `PTE_TEST_PROCESS(7, test_apb())
  `PTE_TEST_PROCESS(8, test_random(run_seed))
  `PTE_TEST_PROCESS(9, test_murphi_case_a())
  `PTE_TEST_PROCESS(10, test_murphi_overlap())
  `PTE_TEST_PROCESS(11, test_murphi_write_head())
  `PTE_TEST_PROCESS(12, test_murphi_case_b(30))
  `PTE_TEST_PROCESS(13, test_murphi_case_b(0))
  `PTE_TEST_PROCESS(14, test_murphi_error_order())
  `PTE_TEST_PROCESS(15, test_murphi_wb_inflight())
  `PTE_TEST_PROCESS(16, test_close_window_writes())
  `PTE_TEST_PROCESS(17, test_park_list_threshold())
  `PTE_TEST_PROCESS(18, test_fill_clear_error())

  // run selection
  initial begin
    int seed = 1;
    string name = "workload";
    crc_init();
    void'($value$plusargs("test=%s", name));
    void'($value$plusargs("seed=%d", seed));
    test_name = name;
    run_seed = seed;
    trace = $test$plusargs("trace");
    seed_random(seed ^ name.len() * 7919);
    note($sformatf("test %s seed %0d clk %0.3f ns apb %0.3f ns phase %0.3f ns",
                   name, seed, clk_period, apb_period, apb_phase));

    // create a real falling edge on both resets before the first clock edge
    #0.2;
    rst_n = 0;
    apb_presetn = 0;

    // a run may name several tests, separated by commas
    name = with_directed(name);
    while (name.len() > 0) begin
      string test;
      bit known;
      test = name;
      for (int i = 0; i < name.len(); i++)
        if (name[i] == ",") begin
          test = name.substr(0, i - 1);
          break;
        end
      name = test.len() < name.len() ? name.substr(test.len() + 1, name.len() - 1) : "";
      note($sformatf("starting %s", test));
      case (test)
        "workload": run_test(1);
        "misses": run_test(2);
        "ordering": run_test(3);
        "errors": run_test(4);
        "tables": run_test(5);
        "resets": run_test(6);
        "apb": run_test(7);
        "random": run_test(8);
        "murphi_case_a": run_test(9);
        "murphi_overlap": run_test(10);
        "murphi_write_head": run_test(11);
        "murphi_case_b": run_test(12);
        "murphi_case_b_pipeline": run_test(13);
        "murphi_error_order": run_test(14);
        "murphi_wb_inflight": run_test(15);
        "close_window_writes": run_test(16);
        "park_list_threshold": run_test(17);
        "fill_clear_error": run_test(18);
        default: begin
          run_directed(test, known);
          if (!known) run_table_start(test, known);
          if (!known) fail($sformatf("unknown test %s", test));
        end
      endcase
      wait_quiet();
    end

    wait_quiet();
    finish_run();
  end

endmodule
