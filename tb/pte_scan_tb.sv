// Scan shift through every chain of the placed pte netlist
`timescale 1ns/1ps

module pte_scan_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD = 10.0;
  localparam int MAX_CYCLES = 4096;
  localparam int MIN_COMPARED = 64;

  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clk = !clk;
  always #(PERIOD / 2) apb_pclk = !apb_pclk;

  // Functional inputs are held at 0 and both resets are released.
  pte dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .s_axi_awvalid ('0),
    .s_axi_awid    ('0),
    .s_axi_awaddr  ('0),
    .s_axi_awlen   ('0),
    .s_axi_awsize  ('0),
    .s_axi_awburst ('0),
    .s_axi_wvalid  ('0),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_wlast   ('0),
    .s_axi_bready  ('0),
    .s_axi_arvalid ('0),
    .s_axi_arid    ('0),
    .s_axi_araddr  ('0),
    .s_axi_arlen   ('0),
    .s_axi_arsize  ('0),
    .s_axi_arburst ('0),
    .s_axi_aruser  ('0),
    .s_axi_rready  ('0),
    .m_axi_awready ('0),
    .m_axi_wready  ('0),
    .m_axi_bvalid  ('0),
    .m_axi_bid     ('0),
    .m_axi_bresp   ('0),
    .m_axi_arready ('0),
    .m_axi_rvalid  ('0),
    .m_axi_rid     ('0),
    .m_axi_rdata   ('0),
    .m_axi_rresp   ('0),
    .m_axi_rlast   ('0),
    .fl_cmd_ready  ('0),
    .fl_wr_ready   ('0),
    .fl_rd_valid   ('0),
    .fl_rd_data    ('0),
    .fl_rd_last    ('0),
    .fl_cpl_valid  ('0),
    .fl_cpl_data   ('0),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (1'b1),
    .apb_psel      ('0),
    .apb_penable   ('0),
    .apb_pwrite    ('0),
    .apb_paddr     ('0),
    .apb_pwdata    ('0),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int expected_length [CHAINS];
  bit expected_inverted [CHAINS];
  bit stimulus [CHAINS][MAX_CYCLES];
  logic response [CHAINS][MAX_CYCLES];
  int cycles;

  // Count of samples that differ from the stimulus delayed by length and inverted as given
  function automatic int mismatches(input int chain, input int length, input bit inverted);
    int count = 0;
    for (int t = length; t < cycles; t++) begin
      if (response[chain][t] !== (stimulus[chain][t - length] ^ inverted)) begin
        count++;
      end
    end
    return count;
  endfunction

  // chain description
  task automatic read_chains(output int longest);
    string path;
    int file;
    int index;
    int length;
    int inverted;
    bit seen [CHAINS];

    longest = 0;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN FAIL: no +chains=FILE");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN FAIL: cannot open %s", path);
      $finish;
    end
    while ($fscanf(file, "%d %d %d\n", index, length, inverted) == 3) begin
      if (index < 0 || index >= CHAINS || seen[index] || length < 1) begin
        $display("SCAN FAIL: bad chain entry %0d %0d %0d in %s", index, length, inverted, path);
        $finish;
      end
      seen[index] = 1'b1;
      expected_length[index] = length;
      expected_inverted[index] = inverted[0];
      longest = (length > longest) ? length : longest;
    end
    $fclose(file);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!seen[chain]) begin
        $display("SCAN FAIL: chain %0d missing from %s", chain, path);
        $finish;
      end
    end
  endtask

  initial begin
    int longest;
    int failures;
    bit [31:0] state;
    bit value;
    int run;
    bit found;

    read_chains(longest);

    // The margin leaves room to find a chain that is too long.
    cycles = longest + 512;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: chains of %0d flops need more than %0d cycles", longest, MAX_CYCLES);
      $finish;
    end

    // Each chain gets its own random runs of 1 to 32 equal bits. Runs toggle far fewer cells
    // than random bits, which keeps the simulation of the full netlist short.
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9E37_79B9 * (chain + 1);
      value = 1'b0;
      run = 0;
      for (int t = 0; t < cycles; t++) begin
        if (run == 0) begin
          state ^= state << 13;
          state ^= state >> 17;
          state ^= state << 5;
          value = !value;
          run = 1 + state[4:0];
        end
        stimulus[chain][t] = value;
        run--;
      end
    end

    // shift
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        response[chain][t] = scan_out[chain];
        scan_in[chain] = stimulus[chain][t];
      end
    end

    // compare
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches(chain, expected_length[chain], expected_inverted[chain]) == 0) begin
        $display("chain %0d: %0d flops, inverted %0d, %0d bits compared", chain, expected_length[chain],
                 expected_inverted[chain], cycles - expected_length[chain]);
        continue;
      end

      failures++;
      found = 1'b0;
      for (int length = 1; length <= cycles - MIN_COMPARED && !found; length++) begin
        for (int inverted = 0; inverted < 2 && !found; inverted++) begin
          if (mismatches(chain, length, inverted[0]) == 0) begin
            found = 1'b1;
            $display("chain %0d: FAIL, shifts through %0d flops, inverted %0d, %s %0d, inverted %0d", chain,
                     length, inverted, "where the description has", expected_length[chain],
                     expected_inverted[chain]);
          end
        end
      end
      if (!found) begin
        $display("chain %0d: FAIL, broken: scan_out follows scan_in at no length up to %0d (last sample %b)",
                 chain, cycles - MIN_COMPARED, response[chain][cycles - 1]);
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
