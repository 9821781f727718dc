// Four-state reset check of pte with every input held but the APB write of INIT
`timescale 1ns/1ps

module pte_xcheck_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real APB_PERIOD = 10.0;
  localparam real RESET_LENGTH = 40.0;
  localparam int SWEEP_LIMIT = 1000;
  localparam int CYCLES_AFTER_SWEEP = 400;

  // clocks and resets
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic rst_n;
  logic apb_presetn;

  always #(CORE_PERIOD / 2) clk = !clk;
  always #(APB_PERIOD / 2) apb_pclk = !apb_pclk;

  // host AXI
  logic         s_axi_awvalid = '0;
  logic         s_axi_awready;
  logic [7:0]   s_axi_awid = '0;
  logic [39:0]  s_axi_awaddr = '0;
  logic [7:0]   s_axi_awlen = '0;
  logic [2:0]   s_axi_awsize = '0;
  logic [1:0]   s_axi_awburst = '0;
  logic         s_axi_wvalid = '0;
  logic         s_axi_wready;
  logic [255:0] s_axi_wdata = '0;
  logic [31:0]  s_axi_wstrb = '0;
  logic         s_axi_wlast = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = '0;
  logic [7:0]   s_axi_bid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = '0;
  logic         s_axi_arready;
  logic [7:0]   s_axi_arid = '0;
  logic [39:0]  s_axi_araddr = '0;
  logic [7:0]   s_axi_arlen = '0;
  logic [2:0]   s_axi_arsize = '0;
  logic [1:0]   s_axi_arburst = '0;
  logic [0:0]   s_axi_aruser = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = '0;
  logic [7:0]   s_axi_rid;
  logic [255:0] s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rlast;

  // DRAM AXI
  logic         m_axi_awvalid;
  logic         m_axi_awready = '0;
  logic [3:0]   m_axi_awid;
  logic [31:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_wvalid;
  logic         m_axi_wready = '0;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bvalid = '0;
  logic         m_axi_bready;
  logic [3:0]   m_axi_bid = '0;
  logic [1:0]   m_axi_bresp = '0;
  logic         m_axi_arvalid;
  logic         m_axi_arready = '0;
  logic [3:0]   m_axi_arid;
  logic [31:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_rvalid = '0;
  logic         m_axi_rready;
  logic [3:0]   m_axi_rid = '0;
  logic [255:0] m_axi_rdata = '0;
  logic [1:0]   m_axi_rresp = '0;
  logic         m_axi_rlast = '0;

  // flash
  logic         fl_cmd_valid;
  logic         fl_cmd_ready = '0;
  logic [63:0]  fl_cmd_data;
  logic         fl_wr_valid;
  logic         fl_wr_ready = '0;
  logic [255:0] fl_wr_data;
  logic         fl_wr_last;
  logic         fl_rd_valid = '0;
  logic         fl_rd_ready;
  logic [255:0] fl_rd_data = '0;
  logic         fl_rd_last = '0;
  logic         fl_cpl_valid = '0;
  logic         fl_cpl_ready;
  logic [39:0]  fl_cpl_data = '0;

  // APB
  logic         apb_psel = '0;
  logic         apb_penable = '0;
  logic         apb_pwrite = '0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;

  // test
  logic         test_mode = '0;
  logic         scan_en = '0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  pte dut (.*);

  // checks
  int samples = 0;
  int checks = 0;
  bit checking = 1'b0;
  string unknown_names[$];
  int unknown_samples[$];
  real unknown_first[$];

  task automatic record_unknown(input string name);
    int index = -1;
    foreach (unknown_names[i]) begin
      if (unknown_names[i] == name) begin
        index = i;
      end
    end
    if (index < 0) begin
      unknown_names.push_back(name);
      unknown_samples.push_back(1);
      unknown_first.push_back($realtime);
    end else begin
      unknown_samples[index]++;
    end
  endtask

  task automatic check_control(input string name, input logic unknown);
    checks++;
    if (unknown) begin
      record_unknown(name);
    end
  endtask

  task automatic check_payload(input string name, input logic valid, input logic unknown);
    checks++;
    if (valid === 1'b1 && unknown) begin
      record_unknown(name);
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      samples++;

      check_control("s_axi_awready", $isunknown(s_axi_awready));
      check_control("s_axi_wready", $isunknown(s_axi_wready));
      check_control("s_axi_bvalid", $isunknown(s_axi_bvalid));
      check_control("s_axi_bid", $isunknown(s_axi_bid));
      check_control("s_axi_bresp", $isunknown(s_axi_bresp));
      check_control("s_axi_arready", $isunknown(s_axi_arready));
      check_control("s_axi_rvalid", $isunknown(s_axi_rvalid));
      check_control("s_axi_rid", $isunknown(s_axi_rid));
      check_control("s_axi_rresp", $isunknown(s_axi_rresp));
      check_control("s_axi_rlast", $isunknown(s_axi_rlast));
      check_payload("s_axi_rdata", s_axi_rvalid, $isunknown(s_axi_rdata));

      check_control("m_axi_awvalid", $isunknown(m_axi_awvalid));
      check_control("m_axi_awid", $isunknown(m_axi_awid));
      check_payload("m_axi_awaddr", m_axi_awvalid, $isunknown(m_axi_awaddr));
      check_payload("m_axi_awlen", m_axi_awvalid, $isunknown(m_axi_awlen));
      check_payload("m_axi_awsize", m_axi_awvalid, $isunknown(m_axi_awsize));
      check_payload("m_axi_awburst", m_axi_awvalid, $isunknown(m_axi_awburst));
      check_control("m_axi_wvalid", $isunknown(m_axi_wvalid));
      check_control("m_axi_wlast", $isunknown(m_axi_wlast));
      check_payload("m_axi_wdata", m_axi_wvalid, $isunknown(m_axi_wdata));
      check_payload("m_axi_wstrb", m_axi_wvalid, $isunknown(m_axi_wstrb));
      check_control("m_axi_bready", $isunknown(m_axi_bready));
      check_control("m_axi_arvalid", $isunknown(m_axi_arvalid));
      check_control("m_axi_arid", $isunknown(m_axi_arid));
      check_payload("m_axi_araddr", m_axi_arvalid, $isunknown(m_axi_araddr));
      check_payload("m_axi_arlen", m_axi_arvalid, $isunknown(m_axi_arlen));
      check_payload("m_axi_arsize", m_axi_arvalid, $isunknown(m_axi_arsize));
      check_payload("m_axi_arburst", m_axi_arvalid, $isunknown(m_axi_arburst));
      check_control("m_axi_rready", $isunknown(m_axi_rready));

      check_control("fl_cmd_valid", $isunknown(fl_cmd_valid));
      check_payload("fl_cmd_data", fl_cmd_valid, $isunknown(fl_cmd_data));
      check_control("fl_wr_valid", $isunknown(fl_wr_valid));
      check_control("fl_wr_last", $isunknown(fl_wr_last));
      check_payload("fl_wr_data", fl_wr_valid, $isunknown(fl_wr_data));
      check_control("fl_rd_ready", $isunknown(fl_rd_ready));
      check_control("fl_cpl_ready", $isunknown(fl_cpl_ready));

      check_control("apb_pready", $isunknown(apb_pready));
      check_control("apb_pslverr", $isunknown(apb_pslverr));
      check_payload("apb_prdata", apb_pready, $isunknown(apb_prdata));
      check_control("irq", $isunknown(irq));

      check_control("scan_out", $isunknown(scan_out));
    end
  end

  // APB write, repeated while the core answers PSLVERR from its reset
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic error;
    error = 1'b1;
    while (error) begin
      @(posedge apb_pclk);
      apb_psel <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite <= 1'b1;
      apb_paddr <= address;
      apb_pwdata <= data;
      @(posedge apb_pclk);
      apb_penable <= 1'b1;
      @(posedge apb_pclk);
      while (apb_pready !== 1'b1) @(posedge apb_pclk);
      error = apb_pslverr;
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
    end
  endtask

  // reset, sweep, INIT with a clear and the run after it
  // The DRAM never answers here, so the start is complete once the first clearing burst is offered.
  initial begin
    int sweep_cycles;
    bit sweep_ended;

    rst_n = 1'b0;
    apb_presetn = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    @(posedge clk);
    checking = 1'b1;

    fork
      apb_write(12'h020, 32'h1);
    join_none
    sweep_cycles = 1;
    while (m_axi_awvalid !== 1'b1 && sweep_cycles < SWEEP_LIMIT) begin
      @(posedge clk);
      sweep_cycles++;
    end
    sweep_ended = m_axi_awvalid === 1'b1;
    if (sweep_ended) begin
      $display("sweep ended and the table clear started %0d cycles after the reset release", sweep_cycles);
    end else begin
      $display("table clear not started %0d cycles after the reset release (m_axi_awvalid is %b)", sweep_cycles,
               m_axi_awvalid);
    end

    repeat (CYCLES_AFTER_SWEEP) @(posedge clk);
    @(negedge clk);
    #(CORE_PERIOD / 4);

    $display("%0d checks in %0d samples from the reset release at %0.1f ns to %0.1f ns", checks, samples,
             RESET_LENGTH, $realtime - CORE_PERIOD / 4);
    foreach (unknown_names[i]) begin
      $display("unknown %s in %0d samples from %0.1f ns", unknown_names[i], unknown_samples[i], unknown_first[i]);
    end
    if (sweep_ended && unknown_names.size() == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
