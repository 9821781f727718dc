// Flash back-end port. Commands of the fetch and writeback engines share
// fl_cmd through a round-robin arbiter, read data goes to the fetch engine,
// write data comes from the writeback engine, and completions are routed by
// opcode. Each data stream passes a two-entry skid buffer, so every port
// signal comes from a register and the streams run at one beat a cycle.
module pte_flash_if (
  input  logic         clk,
  input  logic         reset,
  input  logic         port_enable,

  // flash back end
  output logic         fl_cmd_valid,
  input  logic         fl_cmd_ready,
  output logic [63:0]  fl_cmd_data,
  output logic         fl_wr_valid,
  input  logic         fl_wr_ready,
  output logic [255:0] fl_wr_data,
  output logic         fl_wr_last,
  input  logic         fl_rd_valid,
  output logic         fl_rd_ready,
  input  logic [255:0] fl_rd_data,
  input  logic         fl_rd_last,
  input  logic         fl_cpl_valid,
  output logic         fl_cpl_ready,
  input  logic [39:0]  fl_cpl_data,

  // fetch engine
  input  logic         fetch_cmd_valid,
  output logic         fetch_cmd_ready,
  input  logic [27:0]  fetch_cmd_page,
  output logic         fetch_rd_valid,
  input  logic         fetch_rd_ready,
  output logic [255:0] fetch_rd_data,
  output logic         fetch_rd_last,
  output logic         fetch_cpl_valid,
  input  logic         fetch_cpl_ready,
  output logic [3:0]   fetch_cpl_status,
  output logic [31:0]  fetch_cpl_crc,

  // writeback engine
  input  logic         wb_cmd_valid,
  output logic         wb_cmd_ready,
  input  logic [27:0]  wb_cmd_page,
  input  logic [31:0]  wb_cmd_crc,
  input  logic         wb_wr_valid,
  output logic         wb_wr_ready,
  input  logic [255:0] wb_wr_data,
  input  logic         wb_wr_last,
  output logic         wb_cpl_valid,
  input  logic         wb_cpl_ready,
  output logic [3:0]   wb_cpl_status
);

  localparam logic [3:0] OPCODE_READ = 4'd1;
  localparam logic [3:0] OPCODE_WRITE = 4'd2;

  // Command arbiter and register

  // A grant is a registered one-cycle ready. The engine holds its command
  // valid until the transfer, so the granted command always moves then.
  logic        cmd_valid_q;
  logic [63:0] cmd_data_q;
  logic        fetch_grant_q;
  logic        wb_grant_q;
  logic        last_grant_wb_q;
  logic        cmd_slot_free;
  logic        choose_wb;

  assign fl_cmd_valid = cmd_valid_q && port_enable;
  assign fl_cmd_data = cmd_data_q;
  assign fetch_cmd_ready = fetch_grant_q;
  assign wb_cmd_ready = wb_grant_q;

  assign cmd_slot_free = !cmd_valid_q && !fetch_grant_q && !wb_grant_q;
  assign choose_wb = wb_cmd_valid && (!fetch_cmd_valid || !last_grant_wb_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      cmd_valid_q <= 1'b0;
      cmd_data_q <= '0;
      fetch_grant_q <= 1'b0;
      wb_grant_q <= 1'b0;
      last_grant_wb_q <= 1'b0;
    end else begin
      fetch_grant_q <= cmd_slot_free && fetch_cmd_valid && !choose_wb;
      wb_grant_q <= cmd_slot_free && choose_wb;

      if (fetch_grant_q) begin
        cmd_valid_q <= 1'b1;
        cmd_data_q <= {OPCODE_READ, fetch_cmd_page, 32'h0};
        last_grant_wb_q <= 1'b0;
      end else if (wb_grant_q) begin
        cmd_valid_q <= 1'b1;
        cmd_data_q <= {OPCODE_WRITE, wb_cmd_page, wb_cmd_crc};
        last_grant_wb_q <= 1'b1;
      end else if (fl_cmd_valid && fl_cmd_ready) begin
        cmd_valid_q <= 1'b0;
      end
    end
  end

  // Read data skid buffer
  logic         rd_head_valid_q;
  logic [256:0] rd_head_q;
  logic         rd_skid_valid_q;
  logic [256:0] rd_skid_q;
  logic         rd_accept;
  logic         rd_head_free;

  assign fl_rd_ready = !rd_skid_valid_q && port_enable;
  assign rd_accept = fl_rd_valid && fl_rd_ready;
  assign rd_head_free = !rd_head_valid_q || fetch_rd_ready;

  assign fetch_rd_valid = rd_head_valid_q;
  assign fetch_rd_last = rd_head_q[256];
  assign fetch_rd_data = rd_head_q[255:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      rd_head_valid_q <= 1'b0;
      rd_head_q <= '0;
      rd_skid_valid_q <= 1'b0;
      rd_skid_q <= '0;
    end else if (rd_head_free) begin
      if (rd_skid_valid_q) begin
        rd_head_valid_q <= 1'b1;
        rd_head_q <= rd_skid_q;
        rd_skid_valid_q <= 1'b0;
      end else begin
        rd_head_valid_q <= rd_accept;
        if (rd_accept) begin
          rd_head_q <= {fl_rd_last, fl_rd_data};
        end
      end
    end else if (rd_accept) begin
      rd_skid_valid_q <= 1'b1;
      rd_skid_q <= {fl_rd_last, fl_rd_data};
    end
  end

  // Write data skid buffer
  logic         wr_head_valid_q;
  logic [256:0] wr_head_q;
  logic         wr_skid_valid_q;
  logic [256:0] wr_skid_q;
  logic         wr_accept;
  logic         wr_head_free;

  assign wb_wr_ready = !wr_skid_valid_q;
  assign wr_accept = wb_wr_valid && wb_wr_ready;
  assign wr_head_free = !wr_head_valid_q || (fl_wr_valid && fl_wr_ready);

  // Write data waits at the port until its command has been taken there,
  // because the back end may not see a data beat ahead of its command.
  logic write_open_q;

  assign fl_wr_valid = wr_head_valid_q && write_open_q && port_enable;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_open_q <= 1'b0;
    end else if (fl_cmd_valid && fl_cmd_ready && cmd_data_q[63:60] == OPCODE_WRITE) begin
      write_open_q <= 1'b1;
    end else if (fl_wr_valid && fl_wr_ready && fl_wr_last) begin
      write_open_q <= 1'b0;
    end
  end
  assign fl_wr_last = wr_head_q[256];
  assign fl_wr_data = wr_head_q[255:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      wr_head_valid_q <= 1'b0;
      wr_head_q <= '0;
      wr_skid_valid_q <= 1'b0;
    end else if (wr_head_free) begin
      if (wr_skid_valid_q) begin
        wr_head_valid_q <= 1'b1;
        wr_head_q <= wr_skid_q;
        wr_skid_valid_q <= 1'b0;
      end else begin
        wr_head_valid_q <= wr_accept;
        if (wr_accept) begin
          wr_head_q <= {wb_wr_last, wb_wr_data};
        end
      end
    end else if (wr_accept) begin
      wr_skid_valid_q <= 1'b1;
    end
  end

  // The skid takes the beat in every cycle in which it is empty, so that fl_wr_ready does not
  // reach its 257 enables (the worst setup path of route-base-3 ran from that port to them).
  always_ff @(posedge clk) begin
    if (reset) begin
      wr_skid_q <= '0;
    end else if (!wr_skid_valid_q) begin
      wr_skid_q <= {wb_wr_last, wb_wr_data};
    end
  end

  // Completion skid buffer and routing

  // The route is decoded on entry and kept beside the completion. One with
  // an opcode that no engine issued is taken and dropped, so it cannot block
  // the completion behind it.
  logic        cpl_head_valid_q;
  logic [37:0] cpl_head_q;
  logic        cpl_skid_valid_q;
  logic [37:0] cpl_skid_q;
  logic [37:0] cpl_entry;
  logic        cpl_accept;
  logic        cpl_head_taken;
  logic        cpl_head_free;
  logic        cpl_to_fetch;
  logic        cpl_to_wb;

  assign fl_cpl_ready = !cpl_skid_valid_q && port_enable;
  assign cpl_accept = fl_cpl_valid && fl_cpl_ready;
  assign cpl_entry = {fl_cpl_data[39:36] == OPCODE_WRITE, fl_cpl_data[39:36] == OPCODE_READ, fl_cpl_data[35:0]};

  assign cpl_to_fetch = cpl_head_q[36];
  assign cpl_to_wb = cpl_head_q[37];
  assign cpl_head_taken = (cpl_to_fetch && fetch_cpl_ready) || (cpl_to_wb && wb_cpl_ready) || (!cpl_to_fetch && !cpl_to_wb);
  assign cpl_head_free = !cpl_head_valid_q || cpl_head_taken;

  assign fetch_cpl_valid = cpl_head_valid_q && cpl_to_fetch;
  assign fetch_cpl_status = cpl_head_q[35:32];
  assign fetch_cpl_crc = cpl_head_q[31:0];
  assign wb_cpl_valid = cpl_head_valid_q && cpl_to_wb;
  assign wb_cpl_status = cpl_head_q[35:32];

  always_ff @(posedge clk) begin
    if (reset) begin
      cpl_head_valid_q <= 1'b0;
      cpl_head_q <= '0;
      cpl_skid_valid_q <= 1'b0;
      cpl_skid_q <= '0;
    end else if (cpl_head_free) begin
      if (cpl_skid_valid_q) begin
        cpl_head_valid_q <= 1'b1;
        cpl_head_q <= cpl_skid_q;
        cpl_skid_valid_q <= 1'b0;
      end else begin
        cpl_head_valid_q <= cpl_accept;
        if (cpl_accept) begin
          cpl_head_q <= cpl_entry;
        end
      end
    end else if (cpl_accept) begin
      cpl_skid_valid_q <= 1'b1;
      cpl_skid_q <= cpl_entry;
    end
  end

endmodule
