// DRAM AXI4 master port. Host reads (ID 0) and writeback reads (ID 1) share AR
// by round robin, and AW and W are granted by whole bursts, replays first, then
// host pieces (both ID 0), alternating with fetch fills (ID 2). Frame table
// bursts (ID 3) go ahead of everything on both channels. A read order queue
// keeps every host read burst, including the error bursts made here, in the order
// the lookup decided it, and ID 0 beats on R follow that queue to host R.
module pte_dram_if (
  input  logic         clk,
  input  logic         reset,
  input  logic         port_enable,
  input  logic [19:0]  dram_base,

  // DRAM AXI4 master
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [3:0]   m_axi_awid,
  output logic [31:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [255:0] m_axi_wdata,
  output logic [31:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [3:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [3:0]   m_axi_arid,
  output logic [31:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [3:0]   m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,

  // host reads decided at cycle 3
  input  logic         read_push,
  input  logic         read_error,
  input  logic [7:0]   read_id,
  input  logic [10:0]  read_frame,
  input  logic [6:0]   read_offset,
  input  logic [7:0]   read_len,
  input  logic         read_force_error,
  input  logic [4:0]   read_slot,
  output logic         read_room,

  // host R stream
  output logic         host_r_valid,
  input  logic         host_r_ready,
  output logic [7:0]   host_r_id,
  output logic [255:0] host_r_data,
  output logic [1:0]   host_r_resp,
  output logic         host_r_last,
  output logic         read_done_valid,
  output logic [4:0]   read_done_slot,

  // writeback engine
  input  logic         wb_ar_valid,
  output logic         wb_ar_ready,
  input  logic [10:0]  wb_ar_frame,
  output logic         wb_r_valid,
  input  logic         wb_r_ready,
  output logic [255:0] wb_r_data,
  output logic [1:0]   wb_r_resp,
  output logic         wb_r_last,

  // host write pieces
  input  logic         host_aw_valid,
  output logic         host_aw_ready,
  input  logic [10:0]  host_aw_frame,
  input  logic [6:0]   host_aw_offset,
  input  logic [4:0]   host_aw_len,
  input  logic [4:0]   host_aw_slot,
  input  logic         host_w_valid,
  output logic         host_w_ready,
  input  logic [255:0] host_w_data,
  input  logic [31:0]  host_w_strb,
  input  logic         host_w_last,

  // replayed writes
  input  logic         replay_waiting,
  input  logic         replay_aw_valid,
  output logic         replay_aw_ready,
  input  logic [10:0]  replay_aw_frame,
  input  logic [6:0]   replay_aw_offset,
  input  logic [4:0]   replay_aw_len,
  input  logic [4:0]   replay_aw_slot,
  input  logic         replay_w_valid,
  output logic         replay_w_ready,
  input  logic [255:0] replay_w_data,
  input  logic [31:0]  replay_w_strb,
  input  logic         replay_w_last,

  // fetch fills
  input  logic         fill_aw_valid,
  output logic         fill_aw_ready,
  input  logic [10:0]  fill_aw_frame,
  input  logic         fill_w_valid,
  output logic         fill_w_ready,
  input  logic [255:0] fill_w_data,
  input  logic         fill_w_last,
  output logic         fill_b_valid,
  output logic [1:0]   fill_b_resp,

  // frame table
  input  logic         table_ar_valid,
  output logic         table_ar_ready,
  input  logic [8:0]   table_ar_beat,
  input  logic [7:0]   table_ar_len,
  output logic         table_r_valid,
  input  logic         table_r_ready,
  output logic [255:0] table_r_data,
  output logic [1:0]   table_r_resp,
  input  logic         table_aw_valid,
  output logic         table_aw_ready,
  input  logic [8:0]   table_aw_beat,
  input  logic [7:0]   table_aw_len,
  input  logic         table_w_valid,
  output logic         table_w_ready,
  input  logic [255:0] table_w_data,
  input  logic [31:0]  table_w_strb,
  input  logic         table_w_last,
  output logic         table_b_valid,
  output logic [1:0]   table_b_resp,

  // host write answers
  output logic         write_done_valid,
  output logic [4:0]   write_done_slot,
  output logic         write_done_error,

  output logic         event_read_error,
  output logic         event_write_error
);

  localparam logic [1:0] SOURCE_HOST = 2'd0;
  localparam logic [1:0] SOURCE_REPLAY = 2'd1;
  localparam logic [1:0] SOURCE_FILL = 2'd2;
  localparam logic [1:0] SOURCE_TABLE = 2'd3;
  // frame table at DRAM_BASE + 0x80_4000, in 4 KiB units
  localparam logic [11:0] TABLE_PAGE = 12'h804;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // read order queue and AR queue
  logic        order_head_valid;
  logic [22:0] order_head;
  logic [4:0]  order_count;
  logic        order_pop;
  logic        ar_head_valid;
  logic [25:0] ar_head;
  logic [2:0]  ar_count;
  logic        ar_pop;

  pte_fifo #(.WIDTH(23), .DEPTH(16)) u_read_order (
    .clk        (clk),
    .reset      (reset),
    .push       (read_push),
    .push_data  ({read_error, read_id, read_len, read_force_error, read_slot}),
    .pop        (order_pop),
    .head_valid (order_head_valid),
    .head_data  (order_head),
    .count      (order_count)
  );

  pte_fifo #(.WIDTH(26), .DEPTH(4)) u_read_address (
    .clk        (clk),
    .reset      (reset),
    .push       (read_push && !read_error),
    .push_data  ({read_frame, read_offset, read_len}),
    .pop        (ar_pop),
    .head_valid (ar_head_valid),
    .head_data  (ar_head),
    .count      (ar_count)
  );

  assign read_room = order_count <= 5'd13 && ar_count <= 3'd1;

  // AR arbiter
  logic        ar_in_valid;
  logic        ar_in_ready;
  logic        ar_pick_wb;
  logic        ar_last_wb;
  logic [11:0] ar_page;
  logic [19:0] ar_page_base;
  logic [46:0] ar_in_data;
  logic [46:0] ar_out_data;
  logic        ar_out_valid;

  // Table reads come only before the host port opens, when nothing else reads.
  assign ar_pick_wb = wb_ar_valid && (!ar_head_valid || !ar_last_wb);
  assign ar_in_valid = ar_head_valid || wb_ar_valid || table_ar_valid;

  always_comb begin
    if (table_ar_valid) begin
      ar_page = {TABLE_PAGE[11:2], table_ar_beat[8:7]};
    end else begin
      ar_page = {1'b0, ar_pick_wb ? wb_ar_frame : ar_head[25:15]};
    end
  end

  assign ar_page_base = dram_base + {8'd0, ar_page};
  always_comb begin
    if (table_ar_valid) begin
      ar_in_data = {4'b0011, ar_page_base, table_ar_beat[6:0], 5'd0, table_ar_len, 3'd5};
    end else if (ar_pick_wb) begin
      ar_in_data = {4'b0001, ar_page_base, 12'd0, 8'd127, 3'd5};
    end else begin
      ar_in_data = {4'd0, ar_page_base, ar_head[14:8], 5'd0, ar_head[7:0], 3'd5};
    end
  end

  assign ar_pop = ar_in_valid && ar_in_ready && !ar_pick_wb && !table_ar_valid;
  assign wb_ar_ready = ar_in_ready && ar_pick_wb && !table_ar_valid;
  assign table_ar_ready = ar_in_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      ar_last_wb <= 1'b0;
    end else if (ar_in_valid && ar_in_ready) begin
      ar_last_wb <= ar_pick_wb;
    end
  end

  pte_skid #(.WIDTH(47), .RESET_WIDTH(47)) u_ar_port (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (ar_in_valid),
    .in_ready  (ar_in_ready),
    .in_data   (ar_in_data),
    .out_valid (ar_out_valid),
    .out_ready (m_axi_arready && port_enable),
    .out_data  (ar_out_data)
  );

  assign m_axi_arvalid = ar_out_valid && port_enable;
  assign m_axi_arid = ar_out_data[46:43];
  assign m_axi_araddr = ar_out_data[42:11];
  assign m_axi_arlen = ar_out_data[10:3];
  assign m_axi_arsize = ar_out_data[2:0];
  assign m_axi_arburst = 2'b01;

  // R ingress
  logic         r_in_ready;
  logic         r_out_valid;
  logic         r_out_ready;
  logic [262:0] r_out_data;
  logic [3:0]   r_id;
  logic [1:0]   r_resp;
  logic         r_last;
  logic         r_host_ready;

  pte_skid #(.WIDTH(263)) u_r_port (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (m_axi_rvalid && port_enable),
    .in_ready  (r_in_ready),
    .in_data   ({m_axi_rid, m_axi_rresp, m_axi_rlast, m_axi_rdata}),
    .out_valid (r_out_valid),
    .out_ready (r_out_ready),
    .out_data  (r_out_data)
  );

  assign m_axi_rready = r_in_ready && port_enable;
  assign r_id = r_out_data[262:259];
  assign r_resp = r_out_data[258:257];
  assign r_last = r_out_data[256];

  // R routing by ID
  logic       order_error;
  logic [7:0] order_id;
  logic [7:0] order_len;
  logic       order_force;
  logic [7:0] error_beat;

  assign order_error = order_head[22];
  assign order_id = order_head[21:14];
  assign order_len = order_head[13:6];
  assign order_force = order_head[5];

  logic r_to_host;

  assign r_to_host = r_id != 4'd1 && r_id != 4'd3;

  assign wb_r_valid = r_out_valid && r_id == 4'd1;
  assign wb_r_data = r_out_data[255:0];
  assign wb_r_resp = r_resp;
  assign wb_r_last = r_last;
  assign table_r_valid = r_out_valid && r_id == 4'd3;
  assign table_r_data = r_out_data[255:0];
  assign table_r_resp = r_resp;

  assign r_host_ready = host_r_ready && order_head_valid && !order_error;

  always_comb begin
    case (r_id)
      4'd1: r_out_ready = wb_r_ready;
      4'd3: r_out_ready = table_r_ready;
      default: r_out_ready = r_host_ready;
    endcase
  end

  always_comb begin
    if (order_head_valid && order_error) begin
      host_r_valid = 1'b1;
      host_r_data = '0;
      host_r_resp = RESP_SLVERR;
      host_r_last = error_beat == order_len;
    end else begin
      host_r_valid = order_head_valid && r_out_valid && r_to_host;
      host_r_data = r_out_data[255:0];
      host_r_resp = order_force ? RESP_SLVERR : r_resp;
      host_r_last = r_last;
    end
  end

  assign host_r_id = order_id;
  assign order_pop = host_r_valid && host_r_ready && host_r_last;
  assign read_done_valid = order_pop && !order_error;
  assign read_done_slot = order_head[4:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      error_beat <= '0;
    end else if (order_pop) begin
      error_beat <= '0;
    end else if (host_r_valid && host_r_ready && order_error) begin
      error_beat <= error_beat + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      event_read_error <= 1'b0;
    end else begin
      event_read_error <= r_out_valid && r_out_ready && r_id != 4'd1 && r_resp == RESP_SLVERR;
    end
  end

  // AW and W arbiter by whole bursts
  logic        aw_in_valid;
  logic        aw_in_ready;
  logic [46:0] aw_in_data;
  logic [46:0] aw_out_data;
  logic        aw_out_valid;
  logic        w_active;
  logic [1:0]  w_source;
  logic        next_valid;
  logic [1:0]  next_source;
  logic [1:0]  grant_source;
  logic        grant;
  logic        last_fill;
  logic        zero_ready;
  logic        fill_turn;
  logic [1:0]  beat_source;
  logic        beat_valid;
  logic        beat_last;
  logic        beat_take;
  logic        w_in_ready;
  logic [288:0] w_in_data;
  logic [288:0] w_out_data;
  logic        w_out_valid;
  logic [11:0] grant_page;
  logic [6:0]  grant_offset;
  logic [7:0]  grant_len;
  logic [19:0] aw_page_base;
  logic        order_b_valid;
  logic [4:0]  order_b_slot;
  logic [5:0]  issue_count;

  // A host piece waits while any replay decided before it has no AW yet. Its page may
  // have lost fetch_pending as soon as the last replay was decided, so the host piece
  // can be a later write to the same address.
  assign zero_ready = replay_aw_valid || (host_aw_valid && !replay_waiting);
  assign fill_turn = fill_aw_valid && (!zero_ready || !last_fill);
  // One burst may be granted ahead of the one streaming, so its AW reaches DRAM before its data.
  assign grant = (!w_active || !next_valid) && aw_in_ready && (zero_ready || fill_turn || table_aw_valid)
              && issue_count != 6'd32;

  always_comb begin
    if (table_aw_valid) begin
      grant_source = SOURCE_TABLE;
    end else if (fill_turn) begin
      grant_source = SOURCE_FILL;
    end else if (replay_aw_valid) begin
      grant_source = SOURCE_REPLAY;
    end else begin
      grant_source = SOURCE_HOST;
    end
  end

  always_comb begin
    case (grant_source)
      SOURCE_TABLE: begin
        grant_page = TABLE_PAGE + {10'd0, table_aw_beat[8:7]};
        grant_offset = table_aw_beat[6:0];
        grant_len = table_aw_len;
      end
      SOURCE_FILL: begin
        grant_page = {1'b0, fill_aw_frame};
        grant_offset = 7'd0;
        grant_len = 8'd127;
      end
      SOURCE_REPLAY: begin
        grant_page = {1'b0, replay_aw_frame};
        grant_offset = replay_aw_offset;
        grant_len = {3'd0, replay_aw_len};
      end
      default: begin
        grant_page = {1'b0, host_aw_frame};
        grant_offset = host_aw_offset;
        grant_len = {3'd0, host_aw_len};
      end
    endcase
  end

  assign aw_page_base = dram_base + {8'd0, grant_page};
  assign aw_in_valid = grant;
  assign aw_in_data = {grant_source[1] ? {2'd0, grant_source} : 4'd0, aw_page_base, grant_offset, 5'd0, grant_len, 3'd5};
  assign fill_aw_ready = grant && grant_source == SOURCE_FILL;
  assign replay_aw_ready = grant && grant_source == SOURCE_REPLAY;
  assign host_aw_ready = grant && grant_source == SOURCE_HOST;
  assign table_aw_ready = grant && grant_source == SOURCE_TABLE;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_fill <= 1'b0;
    end else if (grant) begin
      last_fill <= grant_source == SOURCE_FILL;
    end
  end

  pte_skid #(.WIDTH(47), .RESET_WIDTH(47)) u_aw_port (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (aw_in_valid),
    .in_ready  (aw_in_ready),
    .in_data   (aw_in_data),
    .out_valid (aw_out_valid),
    .out_ready (m_axi_awready && port_enable),
    .out_data  (aw_out_data)
  );

  assign m_axi_awvalid = aw_out_valid && port_enable;
  assign m_axi_awid = aw_out_data[46:43];
  assign m_axi_awaddr = aw_out_data[42:11];
  assign m_axi_awlen = aw_out_data[10:3];
  assign m_axi_awsize = aw_out_data[2:0];
  assign m_axi_awburst = 2'b01;

  // From idle, the first beat of a burst leaves in its grant cycle.
  assign beat_source = w_active ? w_source : grant_source;

  always_comb begin
    case (beat_source)
      SOURCE_FILL: begin
        beat_valid = fill_w_valid;
        beat_last = fill_w_last;
        w_in_data = {fill_w_data, 32'hFFFF_FFFF, fill_w_last};
      end
      SOURCE_TABLE: begin
        beat_valid = table_w_valid;
        beat_last = table_w_last;
        w_in_data = {table_w_data, table_w_strb, table_w_last};
      end
      SOURCE_REPLAY: begin
        beat_valid = replay_w_valid;
        beat_last = replay_w_last;
        w_in_data = {replay_w_data, replay_w_strb, replay_w_last};
      end
      default: begin
        beat_valid = host_w_valid;
        beat_last = host_w_last;
        w_in_data = {host_w_data, host_w_strb, host_w_last};
      end
    endcase
  end

  assign beat_take = (w_active || grant) && beat_valid && w_in_ready;
  assign fill_w_ready = (w_active || grant) && w_in_ready && beat_source == SOURCE_FILL;
  assign replay_w_ready = (w_active || grant) && w_in_ready && beat_source == SOURCE_REPLAY;
  assign host_w_ready = (w_active || grant) && w_in_ready && beat_source == SOURCE_HOST;
  assign table_w_ready = (w_active || grant) && w_in_ready && beat_source == SOURCE_TABLE;

  always_ff @(posedge clk) begin
    if (reset) begin
      w_active <= 1'b0;
      w_source <= SOURCE_HOST;
      next_valid <= 1'b0;
      next_source <= SOURCE_HOST;
    end else if (!w_active) begin
      if (grant && !(beat_take && beat_last)) begin
        w_active <= 1'b1;
        w_source <= grant_source;
      end
    end else if (beat_take && beat_last) begin
      if (next_valid) begin
        w_source <= next_source;
        next_valid <= 1'b0;
      end else if (grant) begin
        w_source <= grant_source;
      end else begin
        w_active <= 1'b0;
      end
    end else if (grant) begin
      next_valid <= 1'b1;
      next_source <= grant_source;
    end
  end

  pte_skid #(.WIDTH(289), .RESET_WIDTH(33)) u_w_port (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (beat_take),
    .in_ready  (w_in_ready),
    .in_data   (w_in_data),
    .out_valid (w_out_valid),
    .out_ready (m_axi_wready && port_enable),
    .out_data  (w_out_data)
  );

  assign m_axi_wvalid = w_out_valid && port_enable;
  assign m_axi_wdata = w_out_data[288:33];
  assign m_axi_wstrb = w_out_data[32:1];
  assign m_axi_wlast = w_out_data[0];

  // ID 0 writes in issue order
  logic       b_valid_q;
  logic [3:0] b_id_q;
  logic [1:0] b_resp_q;
  logic       b_ready_q;

  pte_fifo #(.WIDTH(5), .DEPTH(32)) u_write_order (
    .clk        (clk),
    .reset      (reset),
    .push       (grant && (grant_source == SOURCE_HOST || grant_source == SOURCE_REPLAY)),
    .push_data  ((grant_source == SOURCE_REPLAY) ? replay_aw_slot : host_aw_slot),
    .pop        (write_done_valid),
    .head_valid (order_b_valid),
    .head_data  (order_b_slot),
    .count      (issue_count)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      b_ready_q <= 1'b0;
      b_valid_q <= 1'b0;
    end else begin
      b_ready_q <= 1'b1;
      b_valid_q <= m_axi_bvalid && m_axi_bready;
    end
  end

  always_ff @(posedge clk) begin
    if (m_axi_bvalid && m_axi_bready) begin
      b_id_q <= m_axi_bid;
      b_resp_q <= m_axi_bresp;
    end
  end

  assign m_axi_bready = b_ready_q && port_enable;
  assign fill_b_valid = b_valid_q && b_id_q == 4'd2;
  assign fill_b_resp = b_resp_q;
  assign table_b_valid = b_valid_q && b_id_q == 4'd3;
  assign table_b_resp = b_resp_q;
  assign write_done_valid = b_valid_q && b_id_q != 4'd2 && b_id_q != 4'd3;
  assign write_done_slot = order_b_slot;
  assign write_done_error = b_resp_q == RESP_SLVERR;

  always_ff @(posedge clk) begin
    if (reset) begin
      event_write_error <= 1'b0;
    end else begin
      event_write_error <= (write_done_valid || table_b_valid) && write_done_error;
    end
  end

  host_beat_needs_header: assert property (@(posedge clk) disable iff (reset)
    !host_w_ready || w_active || host_aw_ready);
  write_answer_expected: assert property (@(posedge clk) disable iff (reset)
    !write_done_valid || order_b_valid);
  read_answer_expected: assert property (@(posedge clk) disable iff (reset)
    !(r_out_valid && r_to_host) || order_head_valid);

endmodule
