// Flash back-end model of the pte testbench
`timescale 1ns/1ps

module pte_flash_backend
  import pte_model::*;
  import pte_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         fl_cmd_valid,
  output logic         fl_cmd_ready,
  input  logic [63:0]  fl_cmd_data,

  input  logic         fl_wr_valid,
  output logic         fl_wr_ready,
  input  logic [255:0] fl_wr_data,
  input  logic         fl_wr_last,

  output logic         fl_rd_valid,
  input  logic         fl_rd_ready,
  output logic [255:0] fl_rd_data,
  output logic         fl_rd_last,

  output logic         fl_cpl_valid,
  input  logic         fl_cpl_ready,
  output logic [39:0]  fl_cpl_data
);

  class flash_command;
    bit [3:0] opcode;
    bit [27:0] page;
    bit [31:0] crc;
    int fault;
    int beat;
    int issued;
    longint ready_cycle;
    page_t data;
  endclass

  flash_command read_open;
  flash_command write_open;
  flash_command completions [$];

  function automatic bit write_expected();
    if (write_open == null) return 0;
    return write_open.beat < BEATS_PER_PAGE;
  endfunction

  function automatic bit read_to_send();
    if (read_open == null) return 0;
    return read_open.issued < BEATS_PER_PAGE && read_open.ready_cycle <= cycle;
  endfunction

  task automatic step();

    // write data must follow its command
    if (fl_wr_valid && !write_expected())
      fail("flash write data offered with no write command open");

    // completion accepted
    if (fl_cpl_valid && fl_cpl_ready) begin
      if (fl_cpl_data[39:36] == FLASH_READ) begin
        read_open = null;
      end else begin
        if (fl_cpl_data[35:32] == 0) begin
          flash_write_page(write_open.page, write_open.data, write_open.crc);
          flash_writes_good++;
        end
        write_open = null;
      end
    end

    // command
    if (fl_cmd_valid && fl_cmd_ready) begin
      flash_command c;
      c = new();
      c.opcode = fl_cmd_data[63:60];
      c.page = fl_cmd_data[59:32];
      c.crc = fl_cmd_data[31:0];
      c.beat = 0;
      c.issued = 0;
      if (c.opcode == FLASH_READ) begin
        if (read_open != null) fail("second flash read command while one is outstanding");
        if (c.crc != 0) fail($sformatf("flash read command with CRC field %h", c.crc));
        c.fault = next_read_fault(c.page);
        c.ready_cycle = cycle + flash_read_latency;
        flash_read_page(c.page, c.data);
        if (c.fault == 3) c.data[5][17] = ~c.data[5][17];
        if (!flash_read_count.exists(c.page)) flash_read_count[c.page] = 0;
        flash_read_count[c.page]++;
        read_open = c;
      end else if (c.opcode == FLASH_WRITE) begin
        if (write_open != null) fail("second flash write command while one is outstanding");
        c.fault = next_write_fault(c.page);
        if (!flash_write_count.exists(c.page)) flash_write_count[c.page] = 0;
        flash_write_count[c.page]++;
        write_open = c;
      end else begin
        fail($sformatf("flash command with opcode %0d", c.opcode));
      end
    end

    // write data
    if (fl_wr_valid && fl_wr_ready && write_expected()) begin
      if (fl_wr_last != (write_open.beat == BEATS_PER_PAGE - 1))
        fail($sformatf("flash fl_wr_last %0d on beat %0d", fl_wr_last, write_open.beat));
      write_open.data[write_open.beat] = fl_wr_data;
      write_open.beat++;
      if (write_open.beat == BEATS_PER_PAGE) begin
        write_open.ready_cycle = cycle + flash_write_latency;
        completions.push_back(write_open);
      end
    end

    // read data
    if (fl_rd_valid && fl_rd_ready && read_open != null) begin
      read_open.beat++;
      if (read_open.beat == BEATS_PER_PAGE) begin
        read_open.ready_cycle = cycle + 2;
        completions.push_back(read_open);
      end
    end
    if (!fl_rd_valid || fl_rd_ready) begin
      if (read_to_send() && !flash_hold_reads && !chance(flash_rd_gap_pct)) begin
        fl_rd_valid <= 1;
        fl_rd_data <= read_open.data[read_open.issued];
        fl_rd_last <= read_open.issued == BEATS_PER_PAGE - 1;
        read_open.issued++;
      end else begin
        fl_rd_valid <= 0;
      end
    end

    // completion, read and write in either order
    if (!fl_cpl_valid || fl_cpl_ready) begin
      int choices [$];
      choices.delete();
      foreach (completions[i])
        if (completions[i].ready_cycle <= cycle) choices.push_back(i);
      if (choices.size() > 0 && !chance(flash_cpl_gap_pct)) begin
        int pick;
        flash_command c;
        bit [3:0] status;
        bit [31:0] crc;
        pick = choices[random_range(0, choices.size() - 1)];
        c = completions[pick];
        status = c.fault == 1 ? 4'h3 : 4'h0;
        crc = 0;
        if (c.opcode == FLASH_READ) begin
          crc = flash_page_crc(c.page);
          if (c.fault == 2) crc = crc ^ 32'h0000_0100;
        end
        completions.delete(pick);
        fl_cpl_valid <= 1;
        fl_cpl_data <= {c.opcode, status, crc};
      end else begin
        fl_cpl_valid <= 0;
      end
    end

    fl_cmd_ready <= chance(flash_cmd_ready_pct);
    fl_wr_ready <= write_expected() && chance(flash_wr_ready_pct);
  endtask

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fl_cmd_ready <= 0;
      fl_wr_ready <= 0;
      fl_rd_valid <= 0;
      fl_rd_data <= 0;
      fl_rd_last <= 0;
      fl_cpl_valid <= 0;
      fl_cpl_data <= 0;
      read_open = null;
      write_open = null;
      completions.delete();
    end else begin
      step();
    end
  end

endmodule
