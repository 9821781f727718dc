// DRAM AXI4 slave model of the pte testbench
`timescale 1ns/1ps

module pte_dram_slave
  import pte_model::*;
  import pte_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         m_axi_awvalid,
  output logic         m_axi_awready,
  input  logic [3:0]   m_axi_awid,
  input  logic [31:0]  m_axi_awaddr,
  input  logic [7:0]   m_axi_awlen,
  input  logic [2:0]   m_axi_awsize,
  input  logic [1:0]   m_axi_awburst,

  input  logic         m_axi_wvalid,
  output logic         m_axi_wready,
  input  logic [255:0] m_axi_wdata,
  input  logic [31:0]  m_axi_wstrb,
  input  logic         m_axi_wlast,

  output logic         m_axi_bvalid,
  input  logic         m_axi_bready,
  output logic [3:0]   m_axi_bid,
  output logic [1:0]   m_axi_bresp,

  input  logic         m_axi_arvalid,
  output logic         m_axi_arready,
  input  logic [3:0]   m_axi_arid,
  input  logic [31:0]  m_axi_araddr,
  input  logic [7:0]   m_axi_arlen,
  input  logic [2:0]   m_axi_arsize,
  input  logic [1:0]   m_axi_arburst,

  output logic         m_axi_rvalid,
  input  logic         m_axi_rready,
  output logic [3:0]   m_axi_rid,
  output logic [255:0] m_axi_rdata,
  output logic [1:0]   m_axi_rresp,
  output logic         m_axi_rlast
);

  class dram_burst;
    bit [3:0] id;
    bit [31:0] address;
    int len;
    int beat;
    longint ready_cycle;
    bit error;
    int error_beat;
    beat_t data [$];
    bit [31:0] strobe [$];
  endclass

  beat_t memory [bit [26:0]];

  dram_burst write_bursts [$];
  dram_burst b_list [$];
  dram_burst r_list [$];
  int r_current;

  // oldest burst of an ID, if its latency has passed
  function automatic int head_ready(dram_burst list [$], int id);
    foreach (list[i])
      if (list[i].id == id) return list[i].ready_cycle <= cycle ? i : -1;
    return -1;
  endfunction

  function automatic beat_t memory_read(bit [31:0] address);
    if (memory.exists(address[31:5])) return memory[address[31:5]];
    return {8{32'hDEAD_0000 | 32'(address[20:5])}};
  endfunction

  function automatic void check_burst(string channel, bit [31:0] address, bit [7:0] len, bit [2:0] size,
                                      bit [1:0] burst);
    bit [31:0] offset = address - dram_base;
    if (burst != 2'b01 || size != 3'd5)
      fail($sformatf("DRAM %s burst type %0d size %0d, must be INCR size 5", channel, burst, size));
    if (address[4:0] != 0 || len > 127 || int'(address[11:5]) + int'(len) > 127)
      fail($sformatf("DRAM %s address %h len %0d leaves its frame", channel, address, len));
    if (address < dram_base || (offset >= DRAM_WINDOW && !(offset >= TABLE_OFFSET && offset < TABLE_OFFSET + TABLE_SIZE)))
      fail($sformatf("DRAM %s address %h outside the frames and the frame table above DRAM_BASE %h", channel, address,
                     dram_base));
  endfunction

  // takes one listed table beat in the given range, if there is one
  function automatic bit table_fault(bit [31:0] address, int beats);
    bit [31:0] offset = address - dram_base - TABLE_OFFSET;
    if (address - dram_base < TABLE_OFFSET || offset >= TABLE_SIZE) return 0;
    foreach (dram_fail_table_beats[i])
      if (dram_fail_table_beats[i] >= int'(offset >> 5) && dram_fail_table_beats[i] < int'(offset >> 5) + beats) begin
        dram_fail_table_beats.delete(i);
        return 1;
      end
    return 0;
  endfunction

  function automatic void write_memory(bit [31:0] address, beat_t data, bit [31:0] strobe);
    memory[address[31:5]] = apply_beat(memory_read(address), data, strobe);
  endfunction

  task automatic step();

    // write address
    if (m_axi_awvalid && m_axi_awready) begin
      dram_burst b;
      b = new();
      b.id = m_axi_awid;
      b.address = m_axi_awaddr;
      b.len = int'(m_axi_awlen);
      b.beat = 0;
      if (m_axi_awid != 0 && m_axi_awid != 2 && m_axi_awid != 3)
        fail($sformatf("DRAM AW with ID %0d, only 0, 2 and 3 are issued", m_axi_awid));
      check_burst("AW", m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst);
      if (m_axi_awid == 3 && table_fault(m_axi_awaddr, int'(m_axi_awlen) + 1)) begin
        b.error = 1;
      end else if (m_axi_awid <= 3 && dram_fail_skip_b[m_axi_awid] > 0) begin
        dram_fail_skip_b[m_axi_awid]--;
      end else if (m_axi_awid <= 3 && dram_fail_next_b[m_axi_awid] > 0) begin
        b.error = 1;
        dram_fail_next_b[m_axi_awid]--;
      end
      write_bursts.push_back(b);
    end

    // write data
    if (m_axi_wvalid && m_axi_wready) begin
      if (write_bursts.size() == 0) begin
        fail("DRAM W beat with no open AW");
      end else begin
        dram_burst b;
        b = write_bursts[0];
        if (m_axi_wlast != (b.beat == b.len))
          fail($sformatf("DRAM W wlast %0d on beat %0d of len %0d", m_axi_wlast, b.beat, b.len));

        // SLVERR on table entry writes by the value they write
        if (b.id == 3 && b.len == 0 && !b.error) begin
          bit sets_valid = 0;
          for (int lane = 0; lane < 4; lane++)
            if (m_axi_wstrb[8 * lane] && m_axi_wdata[64 * lane + 20]) sets_valid = 1;
          if (sets_valid && dram_fail_table_valid > 0) begin
            b.error = 1;
            dram_fail_table_valid--;
          end else if (!sets_valid && dram_fail_table_invalid > 0) begin
            b.error = 1;
            dram_fail_table_invalid--;
          end
        end

        // AXI leaves open whether a write answered with SLVERR took effect, and the knob lets it land.
        if ((!b.error || dram_error_lands) && !dram_commit_at_b) write_memory(b.address + 32 * b.beat, m_axi_wdata, m_axi_wstrb);
        if (dram_commit_at_b) begin
          b.data.push_back(m_axi_wdata);
          b.strobe.push_back(m_axi_wstrb);
        end
        if (b.beat == b.len) begin
          b.ready_cycle = cycle + random_range(dram_latency_min, dram_latency_max);
          b_list.push_back(b);
          void'(write_bursts.pop_front());
        end else begin
          b.beat++;
        end
      end
    end

    // write response, any order across IDs
    if (!m_axi_bvalid || m_axi_bready) begin
      int choices [$];
      choices.delete();
      for (int i = 0; i < 4; i++)
        if (head_ready(b_list, i) >= 0 && !(i == 0 && dram_hold_id0_b) && !(i == 2 && dram_hold_fill_b)
            && !(i == 3 && dram_hold_id3_b))
          choices.push_back(i);
      if (choices.size() > 0 && !chance(dram_b_gap_pct)) begin
        int pick;
        dram_burst b;
        pick = choices[random_range(0, choices.size() - 1)];
        b = b_list[head_ready(b_list, pick)];
        b_list.delete(head_ready(b_list, pick));

        // A burst held back until its B lands now, so a reset before the B loses it whole.
        if (!b.error || dram_error_lands)
          foreach (b.data[k]) write_memory(b.address + 32 * k, b.data[k], b.strobe[k]);
        m_axi_bvalid <= 1;
        m_axi_bid <= b.id;
        m_axi_bresp <= b.error ? SLVERR : OKAY;
      end else begin
        m_axi_bvalid <= 0;
      end
    end

    // read address
    if (m_axi_arvalid && m_axi_arready) begin
      dram_burst b;
      b = new();
      b.id = m_axi_arid;
      b.address = m_axi_araddr;
      b.len = int'(m_axi_arlen);
      b.beat = 0;
      b.ready_cycle = cycle + random_range(dram_latency_min, dram_latency_max);
      b.error_beat = -1;
      check_burst("AR", m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst);
      if (m_axi_arid == 2 || m_axi_arid > 3) begin
        fail($sformatf("DRAM AR with ID %0d, only 0, 1 and 3 are issued", m_axi_arid));
      end else begin
        b.error_beat = dram_fail_next_r_beat[m_axi_arid];
        dram_fail_next_r_beat[m_axi_arid] = -1;
        r_list.push_back(b);
      end
    end

    // read data, IDs 0 and 1 interleaved by beat
    if (!m_axi_rvalid || m_axi_rready) begin
      int choices [$];
      choices.delete();
      for (int i = 0; i < 4; i++)
        if (head_ready(r_list, i) >= 0 && !(i == 0 && dram_hold_id0_r) && !(i == 1 && dram_hold_id1_r))
          choices.push_back(i);
      if (!dram_interleave && r_current >= 0) begin
        choices.delete();
        if (!(r_current == 0 && dram_hold_id0_r) && !(r_current == 1 && dram_hold_id1_r)) choices.push_back(r_current);
      end
      if (choices.size() > 0 && !chance(dram_r_gap_pct)) begin
        int pick;
        dram_burst b;
        pick = choices[random_range(0, choices.size() - 1)];
        b = r_list[head_ready(r_list, pick)];
        m_axi_rvalid <= 1;
        m_axi_rid <= b.id;
        m_axi_rdata <= memory_read(b.address + 32 * b.beat);
        m_axi_rresp <= (b.beat == b.error_beat || (b.id == 3 && table_fault(b.address + 32 * b.beat, 1))) ? SLVERR : OKAY;
        m_axi_rlast <= (b.beat == b.len);
        if (b.beat == b.len) begin
          r_list.delete(head_ready(r_list, pick));
          r_current = -1;
        end else begin
          b.beat++;
          r_current = pick;
        end
      end else begin
        m_axi_rvalid <= 0;
      end
    end

    // ready for the next cycle
    m_axi_awready <= chance(dram_aw_ready_pct);
    m_axi_arready <= chance(dram_ar_ready_pct);
    m_axi_wready <= write_bursts.size() > 0 && chance(dram_w_ready_pct);
  endtask

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axi_awready <= 0;
      m_axi_wready <= 0;
      m_axi_bvalid <= 0;
      m_axi_arready <= 0;
      m_axi_rvalid <= 0;
      m_axi_bid <= 0;
      m_axi_bresp <= 0;
      m_axi_rid <= 0;
      m_axi_rdata <= 0;
      m_axi_rresp <= 0;
      m_axi_rlast <= 0;
      write_bursts.delete();
      b_list.delete();
      r_list.delete();
      r_current = -1;
    end else begin
      step();
    end
  end

endmodule
