// Host AXI4 slave port. AR and AW wait in short queues and are offered to the
// lookup one head at a time, and a head is offered again only once its hold checks
// have been registered clear. Write bursts are split into pieces of at most 32
// beats, and the W router sends each piece to DRAM, to the parked-data store or to
// the floor as the lookup decided, returning B in acceptance order.
module pte_host_if (
  input  logic         clk,
  input  logic         reset,
  input  logic         port_enable,
  input  logic         sweep_done,

  // host AXI4 slave
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [7:0]   s_axi_awid,
  input  logic [39:0]  s_axi_awaddr,
  input  logic [7:0]   s_axi_awlen,
  input  logic [2:0]   s_axi_awsize,
  input  logic [1:0]   s_axi_awburst,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [255:0] s_axi_wdata,
  input  logic [31:0]  s_axi_wstrb,
  input  logic         s_axi_wlast,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [7:0]   s_axi_bid,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [7:0]   s_axi_arid,
  input  logic [39:0]  s_axi_araddr,
  input  logic [7:0]   s_axi_arlen,
  input  logic [2:0]   s_axi_arsize,
  input  logic [1:0]   s_axi_arburst,
  input  logic [0:0]   s_axi_aruser,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [7:0]   s_axi_rid,
  output logic [255:0] s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rlast,

  // read head to the lookup
  output logic         ar_request_valid,
  output logic [7:0]   ar_request_id,
  output logic [27:0]  ar_request_page,
  output logic [6:0]   ar_request_offset,
  output logic [7:0]   ar_request_len,
  output logic         ar_request_bad,
  output logic         ar_request_persist,
  input  logic         ar_issue,
  input  logic         ar_accept,
  input  logic         ar_cancel,
  output logic         ar_held,
  output logic         ar_force_error,

  // write piece head to the lookup
  output logic         aw_request_valid,
  output logic [7:0]   aw_request_id,
  output logic [27:0]  aw_request_page,
  output logic [6:0]   aw_request_offset,
  output logic [4:0]   aw_request_len,
  output logic         aw_request_last_piece,
  output logic         aw_request_bad,
  output logic         aw_request_epoch,
  input  logic         aw_issue,
  input  logic         aw_accept,
  input  logic         aw_cancel,
  output logic         aw_held,

  // hold checks
  output logic [7:0]   ar_query_id,
  input  logic         ar_id_parked,
  output logic [7:0]   ar_query_set,
  input  logic         ar_set_held,
  output logic [7:0]   aw_query_set,
  input  logic         aw_set_held,
  output logic [27:0]  ar_query_page,
  input  logic         ar_page_write_pending,
  input  logic         stage2_read_valid,
  input  logic [7:0]   stage2_read_id,
  input  logic         stage3_read_valid,
  input  logic [7:0]   stage3_read_id,
  input  logic         persist_issued,
  input  logic [7:0]   entries_free,
  input  logic [6:0]   descriptors_free,

  // persistence epochs
  input  logic [1:0]   epoch_empty,
  input  logic [1:0]   epoch_error,
  output logic         epoch_add_valid,
  output logic         epoch_add_index,
  output logic [2:0]   epoch_add_pieces,
  output logic         epoch_clear_valid,
  output logic         epoch_clear_index,

  // piece dispositions from cycle 3
  input  logic         disposition_push,
  input  logic [1:0]   disposition_dest,
  input  logic [5:0]   disposition_descriptor,
  input  logic [10:0]  disposition_frame,
  input  logic [6:0]   disposition_offset,
  input  logic [4:0]   disposition_len,
  input  logic [4:0]   disposition_slot,
  input  logic         disposition_error,
  input  logic [7:0]   disposition_id,
  input  logic         disposition_last_piece,
  output logic         disposition_room,

  // host pieces to DRAM
  output logic         host_aw_valid,
  input  logic         host_aw_ready,
  output logic [10:0]  host_aw_frame,
  output logic [6:0]   host_aw_offset,
  output logic [4:0]   host_aw_len,
  output logic [4:0]   host_aw_slot,
  output logic         host_w_valid,
  input  logic         host_w_ready,
  output logic [255:0] host_w_data,
  output logic [31:0]  host_w_strb,
  output logic         host_w_last,

  // parked beats
  output logic         park_w_valid,
  input  logic         park_w_ready,
  output logic [255:0] park_w_data,
  output logic [31:0]  park_w_strb,
  output logic [5:0]   park_w_descriptor,
  output logic         park_w_first,
  output logic         park_w_last,

  // host R stream
  input  logic         host_r_valid,
  output logic         host_r_ready,
  input  logic [7:0]   host_r_id,
  input  logic [255:0] host_r_data,
  input  logic [1:0]   host_r_resp,
  input  logic         host_r_last
);

  localparam logic [1:0] DEST_DRAM = 2'd0;
  localparam logic [1:0] DEST_PARK = 2'd1;
  localparam logic [1:0] DEST_DROP_TO_LAST = 2'd3;

  logic input_enable;

  assign input_enable = port_enable && sweep_done;

  // persistence epoch at acceptance
  logic ar_fire;
  logic ar_persist_fire;
  logic epoch_open;
  logic aw_fire;
  logic aw_epoch_in;

  assign ar_persist_fire = ar_fire && s_axi_aruser[0];
  assign aw_epoch_in = epoch_open ^ ar_persist_fire;

  always_ff @(posedge clk) begin
    if (reset) begin
      epoch_open <= 1'b0;
    end else if (ar_persist_fire) begin
      epoch_open <= !epoch_open;
    end
  end

  // The burst check runs on registered fields, which keeps its offset adder off the
  // input paths.
  function automatic logic burst_bad(input logic [1:0] burst, input logic [2:0] size, input logic [4:0] low,
                                     input logic [6:0] offset, input logic [7:0] len);
    burst_bad = burst != 2'b01 || size != 3'd5 || low != 5'd0 || ({2'd0, offset} + {1'b0, len}) > 9'd127;
  endfunction

  // AR queue
  logic        ar_ready_q;
  logic        ar_head_valid;
  logic [62:0] ar_head;
  logic        ar_second_free;
  logic [1:0]  ar_count;
  logic [1:0]  ar_count_next;
  logic        ar_persist_pending;
  logic        ar_persist_pending_next;
  logic        ar_fresh;
  logic        ar_in_flight;
  logic        ar_head_persist;
  logic        ar_head_epoch;
  logic        ar_hold_now;

  assign s_axi_arready = ar_ready_q && input_enable;
  assign ar_fire = s_axi_arvalid && s_axi_arready;

  // The queue's head is a register rather than a FIFO read mux, because its ID and page
  // fan out to every hold check.
  pte_skid #(.WIDTH(63)) u_ar_queue (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (ar_fire),
    .in_ready  (ar_second_free),
    .in_data   ({s_axi_arid, s_axi_araddr[39:12], s_axi_araddr[11:5], s_axi_arlen, s_axi_arburst, s_axi_arsize,
                 s_axi_araddr[4:0], s_axi_aruser[0], epoch_open}),
    .out_valid (ar_head_valid),
    .out_ready (ar_accept),
    .out_data  (ar_head)
  );

  assign ar_count = {1'b0, ar_head_valid} + {1'b0, !ar_second_free};
  assign ar_count_next = ar_count + {1'b0, ar_fire} - {1'b0, ar_accept};
  assign ar_persist_pending_next = ar_persist_fire || (ar_persist_pending && !(ar_accept && ar_head_persist));

  // A read is taken only if it and every read queued before it can be admitted with
  // two requests ahead in the lookup, so the port stops accepting while the tables are full.
  logic [7:0] ar_entries_needed;
  logic [6:0] ar_descriptors_needed;
  logic       ar_room;

  assign ar_entries_needed = {5'd0, ar_count_next, 1'b0} + 8'd6;
  assign ar_descriptors_needed = {5'd0, ar_count_next} + 7'd3;
  assign ar_room = entries_free >= ar_entries_needed && descriptors_free >= ar_descriptors_needed;

  // While a persistence read waits, no further read is taken, so two epochs suffice.
  always_ff @(posedge clk) begin
    if (reset) begin
      ar_ready_q <= 1'b0;
      ar_persist_pending <= 1'b0;
      ar_fresh <= 1'b0;
      ar_in_flight <= 1'b0;
    end else begin
      ar_ready_q <= sweep_done && ar_count_next < 2'd2 && !ar_persist_pending_next && ar_room;
      ar_persist_pending <= ar_persist_pending_next;
      ar_fresh <= ar_accept || (ar_fire && !ar_head_valid);
      if (ar_issue) begin
        ar_in_flight <= 1'b1;
      end else if (ar_accept || ar_cancel) begin
        ar_in_flight <= 1'b0;
      end
    end
  end

  assign ar_request_id = ar_head[62:55];
  assign ar_request_page = ar_head[54:27];
  assign ar_request_offset = ar_head[26:20];
  assign ar_request_len = ar_head[19:12];
  assign ar_request_bad = burst_bad(ar_head[11:10], ar_head[9:7], ar_head[6:2], ar_request_offset, ar_request_len);
  assign ar_head_persist = ar_head[1];
  assign ar_head_epoch = ar_head[0];

  assign ar_query_id = ar_request_id;
  assign ar_query_set = ar_request_page[7:0];
  assign ar_query_page = ar_request_page;

  // A persistence read also waits until the one before it has gone to DRAM (or been
  // answered here), so that the two complete in order.
  logic persist_open;

  always_ff @(posedge clk) begin
    if (reset) begin
      persist_open <= 1'b0;
    end else if (ar_accept && ar_head_persist) begin
      persist_open <= 1'b1;
    end else if (persist_issued) begin
      persist_open <= 1'b0;
    end
  end

  assign ar_request_persist = ar_head_persist;
  assign ar_hold_now = (ar_head_persist && (!epoch_empty[ar_head_epoch] || persist_open))
                    || ar_id_parked
                    || ar_set_held
                    || ar_page_write_pending
                    || (stage2_read_valid && stage2_read_id == ar_request_id)
                    || (stage3_read_valid && stage3_read_id == ar_request_id);

  always_ff @(posedge clk) begin
    if (reset) begin
      ar_held <= 1'b0;
      ar_force_error <= 1'b0;
    end else begin
      ar_held <= ar_hold_now;
      ar_force_error <= ar_head_persist && epoch_error[ar_head_epoch];
    end
  end

  assign ar_request_valid = ar_head_valid && !ar_in_flight && (ar_fresh || !ar_held);
  assign epoch_clear_valid = ar_accept && ar_head_persist;
  assign epoch_clear_index = ar_head_epoch;

  // AW queue and piece split
  logic        aw_in_ready;
  logic        aw_skid_valid;
  logic        aw_skid_ready;
  logic [61:0] aw_skid_data;
  logic        burst_valid;
  logic [7:0]  burst_id;
  logic [27:0] burst_page;
  logic [6:0]  burst_offset;
  logic [7:0]  burst_remaining;
  logic        burst_refused;
  logic        burst_epoch;
  logic        aw_fresh;
  logic        aw_in_flight;
  logic        piece_done;

  // Writes stop at the same room a lone read needs, so the port stops while the tables are full.
  logic aw_room_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      aw_room_q <= 1'b0;
    end else begin
      aw_room_q <= entries_free >= 8'd6 && descriptors_free >= 7'd3;
    end
  end

  assign s_axi_awready = aw_in_ready && aw_room_q && input_enable;
  assign aw_fire = s_axi_awvalid && s_axi_awready;

  pte_skid #(.WIDTH(62)) u_aw_queue (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (s_axi_awvalid && aw_room_q && input_enable),
    .in_ready  (aw_in_ready),
    .in_data   ({s_axi_awid, s_axi_awaddr[39:12], s_axi_awaddr[11:5], s_axi_awlen, s_axi_awburst, s_axi_awsize,
                 s_axi_awaddr[4:0], aw_epoch_in}),
    .out_valid (aw_skid_valid),
    .out_ready (aw_skid_ready),
    .out_data  (aw_skid_data)
  );

  // A refused burst belongs to no epoch, so the add is qualified by the burst check a
  // cycle after acceptance.
  logic       epoch_fire_q;
  logic [1:0] epoch_burst_q;
  logic [2:0] epoch_size_q;
  logic [4:0] epoch_low_q;
  logic [6:0] epoch_offset_q;
  logic [7:0] epoch_len_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      epoch_fire_q <= 1'b0;
      epoch_add_index <= 1'b0;
      epoch_add_pieces <= '0;
    end else begin
      epoch_fire_q <= aw_fire;
      epoch_add_index <= aw_epoch_in;
      epoch_add_pieces <= {1'b0, s_axi_awlen[6:5]} + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    epoch_burst_q <= s_axi_awburst;
    epoch_size_q <= s_axi_awsize;
    epoch_low_q <= s_axi_awaddr[4:0];
    epoch_offset_q <= s_axi_awaddr[11:5];
    epoch_len_q <= s_axi_awlen;
  end

  assign epoch_add_valid = epoch_fire_q && !burst_bad(epoch_burst_q, epoch_size_q, epoch_low_q, epoch_offset_q,
                                                      epoch_len_q);

  assign piece_done = aw_accept && aw_request_last_piece;
  assign aw_skid_ready = !burst_valid || piece_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      burst_valid <= 1'b0;
      aw_fresh <= 1'b0;
      aw_in_flight <= 1'b0;
    end else begin
      if (aw_skid_ready) begin
        burst_valid <= aw_skid_valid;
      end
      aw_fresh <= aw_accept || (!burst_valid && aw_skid_valid);
      if (aw_issue) begin
        aw_in_flight <= 1'b1;
      end else if (aw_accept || aw_cancel) begin
        aw_in_flight <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_skid_ready && aw_skid_valid) begin
      burst_id <= aw_skid_data[61:54];
      burst_page <= aw_skid_data[53:26];
      burst_offset <= aw_skid_data[25:19];
      burst_remaining <= aw_skid_data[18:11];
      burst_refused <= burst_bad(aw_skid_data[10:9], aw_skid_data[8:6], aw_skid_data[5:1], aw_skid_data[25:19],
                                 aw_skid_data[18:11]);
      burst_epoch <= aw_skid_data[0];
    end else if (aw_accept) begin
      burst_offset <= burst_offset + 7'd32;
      burst_remaining <= burst_remaining - 8'd32;
    end
  end

  assign aw_request_id = burst_id;
  assign aw_request_page = burst_page;
  assign aw_request_offset = burst_offset;
  assign aw_request_len = (burst_remaining > 8'd31) ? 5'd31 : burst_remaining[4:0];
  assign aw_request_last_piece = burst_refused || burst_remaining <= 8'd31;
  assign aw_request_bad = burst_refused;
  assign aw_request_epoch = burst_epoch;
  assign aw_query_set = burst_page[7:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      aw_held <= 1'b0;
    end else begin
      aw_held <= aw_set_held;
    end
  end

  assign aw_request_valid = burst_valid && !aw_in_flight && (aw_fresh || !aw_held);

  // W router
  logic         w_in_ready;
  logic         w_head_valid;
  logic         w_head_ready;
  logic [288:0] w_head;
  logic         disposition_valid;
  logic [45:0]  disposition;
  logic [3:0]   disposition_count;
  logic [1:0]   dest;
  logic [4:0]   piece_len;
  logic         piece_error;
  logic         piece_last;
  logic [4:0]   beat_count;
  logic         header_sent;
  logic         second_header_sent;
  logic         burst_error;
  logic         last_beat;
  logic         route_valid;
  logic         b_in_ready;
  logic         b_push;
  logic         b_out_valid;
  logic [9:0]   b_out_data;

  assign s_axi_wready = w_in_ready && input_enable;

  pte_skid #(.WIDTH(289)) u_w_queue (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (s_axi_wvalid && input_enable),
    .in_ready  (w_in_ready),
    .in_data   ({s_axi_wdata, s_axi_wstrb, s_axi_wlast}),
    .out_valid (w_head_valid),
    .out_ready (w_head_ready),
    .out_data  (w_head)
  );

  // Dispositions are kept here rather than in a pte_fifo because the router looks at
  // the second entry to send its DRAM header while the first piece still streams.
  logic [45:0] disposition_store [8];
  logic [2:0]  disposition_write;
  logic [2:0]  disposition_read;
  logic        disposition_pop;
  logic        second_valid;
  logic [45:0] second;

  assign disposition_pop = w_head_ready && last_beat;

  always_ff @(posedge clk) begin
    if (reset) begin
      disposition_write <= '0;
      disposition_read <= '0;
      disposition_count <= '0;
    end else begin
      if (disposition_push) begin
        disposition_write <= disposition_write + 1'b1;
      end
      if (disposition_pop) begin
        disposition_read <= disposition_read + 1'b1;
      end
      disposition_count <= disposition_count + {3'd0, disposition_push} - {3'd0, disposition_pop};
    end
  end

  logic [45:0] disposition_entry;
  logic [2:0]  disposition_next_read;

  assign disposition_entry = {disposition_dest, disposition_descriptor, disposition_frame, disposition_offset,
                              disposition_len, disposition_slot, disposition_error, disposition_id,
                              disposition_last_piece};
  assign disposition_next_read = disposition_read + 1'b1;

  always_ff @(posedge clk) begin
    if (disposition_push) begin
      disposition_store[disposition_write] <= disposition_entry;
    end
  end

  // The head is a register, because its destination decides the W router and the park
  // write enables in the same cycle. A pop only picks between the next entry and a push.
  always_ff @(posedge clk) begin
    if (reset) begin
      disposition <= '0;
    end else if (disposition_pop) begin
      if (disposition_push && disposition_write == disposition_next_read) begin
        disposition <= disposition_entry;
      end else begin
        disposition <= disposition_store[disposition_next_read];
      end
    end else if (disposition_push && disposition_write == disposition_read) begin
      disposition <= disposition_entry;
    end
  end

  assign disposition_valid = disposition_count != '0;
  assign second_valid = disposition_count > 4'd1;
  assign second = disposition_store[disposition_next_read];

  disposition_head: assert property (@(posedge clk) disable iff (reset)
    !disposition_valid || disposition == disposition_store[disposition_read]);

  assign disposition_room = disposition_count <= 4'd5;

  assign dest = disposition[45:44];
  assign piece_len = disposition[19:15];
  assign piece_error = disposition[9];
  assign piece_last = disposition[0];

  assign last_beat = (dest == DEST_DROP_TO_LAST) ? w_head[0] : beat_count == piece_len;
  assign route_valid = disposition_valid && w_head_valid && (!piece_last || b_in_ready);

  // DRAM header of the head or next piece
  logic offer_second;

  assign offer_second = disposition_valid && dest == DEST_DRAM && header_sent && second_valid
                     && second[45:44] == DEST_DRAM && !second_header_sent;
  assign host_aw_valid = (route_valid && dest == DEST_DRAM && !header_sent) || offer_second;
  assign host_aw_frame = offer_second ? second[37:27] : disposition[37:27];
  assign host_aw_offset = offer_second ? second[26:20] : disposition[26:20];
  assign host_aw_len = offer_second ? second[19:15] : piece_len;
  assign host_aw_slot = offer_second ? second[14:10] : disposition[14:10];
  assign host_w_valid = route_valid && dest == DEST_DRAM;
  assign host_w_data = w_head[288:33];
  assign host_w_strb = w_head[32:1];
  assign host_w_last = last_beat;

  assign park_w_valid = route_valid && dest == DEST_PARK;
  assign park_w_data = w_head[288:33];
  assign park_w_strb = w_head[32:1];
  assign park_w_descriptor = disposition[43:38];
  assign park_w_first = beat_count == 5'd0;
  assign park_w_last = last_beat;

  always_comb begin
    case (dest)
      DEST_DRAM: w_head_ready = route_valid && host_w_ready;
      DEST_PARK: w_head_ready = route_valid && park_w_ready;
      default:   w_head_ready = route_valid;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_count <= '0;
      header_sent <= 1'b0;
      second_header_sent <= 1'b0;
      burst_error <= 1'b0;
    end else begin
      if (disposition_pop) begin
        beat_count <= '0;
        header_sent <= second_header_sent || (offer_second && host_aw_ready);
        second_header_sent <= 1'b0;
        burst_error <= piece_last ? 1'b0 : (burst_error || piece_error);
      end else begin
        if (w_head_ready) begin
          beat_count <= beat_count + 1'b1;
        end
        if (host_aw_valid && host_aw_ready && !offer_second) begin
          header_sent <= 1'b1;
        end
        if (offer_second && host_aw_ready) begin
          second_header_sent <= 1'b1;
        end
      end
    end
  end

  // B in acceptance order
  assign b_push = w_head_ready && last_beat && piece_last;

  pte_skid #(.WIDTH(10), .RESET_WIDTH(10)) u_b_port (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (b_push),
    .in_ready  (b_in_ready),
    .in_data   ({disposition[8:1], (burst_error || piece_error) ? 2'b10 : 2'b00}),
    .out_valid (b_out_valid),
    .out_ready (s_axi_bready && port_enable),
    .out_data  (b_out_data)
  );

  assign s_axi_bvalid = b_out_valid && port_enable;
  assign s_axi_bid = b_out_data[9:2];
  assign s_axi_bresp = b_out_data[1:0];

  // R port
  logic         r_out_valid;
  logic [266:0] r_out_data;

  pte_skid #(.WIDTH(267), .RESET_WIDTH(11)) u_r_port (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (host_r_valid),
    .in_ready  (host_r_ready),
    .in_data   ({host_r_data, host_r_id, host_r_resp, host_r_last}),
    .out_valid (r_out_valid),
    .out_ready (s_axi_rready && port_enable),
    .out_data  (r_out_data)
  );

  assign s_axi_rvalid = r_out_valid && port_enable;
  assign s_axi_rdata = r_out_data[266:11];
  assign s_axi_rid = r_out_data[10:3];
  assign s_axi_rresp = r_out_data[2:1];
  assign s_axi_rlast = r_out_data[0];

  ar_queue_space: assert property (@(posedge clk) disable iff (reset) !ar_fire || ar_second_free);
  one_persistence_read: assert property (@(posedge clk) disable iff (reset)
    !(ar_fire && s_axi_aruser[0]) || !ar_persist_pending);
  persistence_in_order: assert property (@(posedge clk) disable iff (reset)
    !(ar_accept && ar_head_persist && persist_open));
  piece_wlast: assert property (@(posedge clk) disable iff (reset)
    !(w_head_ready && last_beat && piece_last && dest != DEST_DROP_TO_LAST) || w_head[0]);

endmodule
