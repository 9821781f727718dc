// Fetch engine. It clears the frame's table entry and reads one page from flash
// into its two-macro page buffer while the CRC unit folds every beat, then checks
// the completion's status and stored CRC. A good page is written to its DRAM frame
// as one 128-beat burst once the entry is cleared, and the page is recorded in the
// entry before the fetch is reported done. A bad status, a CRC mismatch or a DRAM
// error on any of its writes sends the read command again, up to three times. A
// fetch that then still fails writes its entry invalid before it reports the failure.
module pte_fetch_engine (
  input  logic         clk,
  input  logic         reset,

  // start from the MMT
  input  logic         start_valid,
  output logic         start_ready,
  input  logic [5:0]   start_entry,
  input  logic [27:0]  start_page,
  input  logic [10:0]  start_frame,

  // flash port
  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [27:0]  cmd_page,
  input  logic         rd_valid,
  output logic         rd_ready,
  input  logic [255:0] rd_data,
  input  logic         rd_last,
  input  logic         cpl_valid,
  output logic         cpl_ready,
  input  logic [3:0]   cpl_status,
  input  logic [31:0]  cpl_crc,

  // DRAM fill
  output logic         fill_aw_valid,
  input  logic         fill_aw_ready,
  output logic [10:0]  fill_aw_frame,
  output logic         fill_w_valid,
  input  logic         fill_w_ready,
  output logic [255:0] fill_w_data,
  output logic         fill_w_last,
  input  logic         fill_b_valid,
  input  logic [1:0]   fill_b_resp,

  // frame table entry
  output logic         table_request,
  output logic [10:0]  table_frame,
  output logic         table_record,
  output logic [19:0]  table_tag,
  input  logic         table_done,
  input  logic         table_error,

  // result and events
  output logic         done_valid,
  output logic [5:0]   done_entry,
  output logic         done_error,
  output logic         event_crc_error,
  output logic         event_flash_error,
  output logic         event_dram_error
);

  typedef enum logic [2:0] {
    IDLE,
    COMMAND,
    RECEIVE,
    CHECK,
    FILL,
    RECORD,
    INVALIDATE
  } state_t;

  state_t      state_q;
  logic [5:0]  entry_q;
  logic [27:0] page_q;
  logic [10:0] frame_q;
  logic [1:0]  attempt_q;
  logic        table_request_q;
  logic        table_record_q;
  logic        cleared_q;

  logic        cmd_valid_q;
  logic        rd_ready_q;
  logic        cpl_ready_q;
  logic [6:0]  receive_beat_q;
  logic        data_done_q;
  logic        cpl_seen_q;
  logic        status_error_q;
  logic [31:0] stored_crc_q;

  logic fill_aw_valid_q;
  logic done_valid_q;
  logic done_error_q;
  logic event_crc_error_q;
  logic event_flash_error_q;
  logic event_dram_error_q;

  logic        start_fire;
  logic        cmd_fire;
  logic        rd_fire;
  logic        cpl_fire;
  logic        crc_mismatch;
  logic        check_good;
  logic        check_ready;
  logic        fill_good;
  logic        attempt_failed;
  logic        retries_left;
  logic        send_done;
  logic [31:0] computed_crc;

  assign start_fire = start_valid && start_ready;
  assign cmd_fire = cmd_valid && cmd_ready;
  assign rd_fire = rd_valid && rd_ready;
  assign cpl_fire = cpl_valid && cpl_ready;

  assign crc_mismatch = computed_crc != stored_crc_q;
  assign check_good = !status_error_q && !crc_mismatch && cleared_q;
  assign check_ready = state_q == CHECK && !table_request_q;
  assign fill_good = !fill_b_resp[1];
  assign attempt_failed = (check_ready && !check_good) || (state_q == FILL && fill_b_valid && !fill_good)
                       || (state_q == RECORD && table_done && table_error);
  assign retries_left = attempt_q != 2'd3;

  // Control
  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= IDLE;
      entry_q <= '0;
      page_q <= '0;
      frame_q <= '0;
      attempt_q <= '0;
      done_valid_q <= 1'b0;
      done_error_q <= 1'b0;
    end else begin
      done_valid_q <= 1'b0;

      case (state_q)
        IDLE: begin
          if (start_fire) begin
            entry_q <= start_entry;
            page_q <= start_page;
            frame_q <= start_frame;
            attempt_q <= '0;
            state_q <= COMMAND;
          end
        end

        COMMAND: begin
          if (cmd_fire) begin
            state_q <= RECEIVE;
          end
        end

        // The CRC settles two cycles after the last beat, which is the
        // earliest cycle that CHECK can be in.
        RECEIVE: begin
          if (data_done_q && cpl_seen_q) begin
            state_q <= CHECK;
          end
        end

        // The fill waits here for the clearing write of the table entry.
        CHECK: begin
          if (check_ready && check_good) begin
            state_q <= FILL;
          end
        end

        FILL: begin
          if (fill_b_valid && fill_good) begin
            state_q <= RECORD;
          end
        end

        RECORD: begin
          if (table_done && !table_error) begin
            done_valid_q <= 1'b1;
            done_error_q <= 1'b0;
            state_q <= IDLE;
          end
        end

        // A recording write answered with SLVERR may still have landed, so the
        // entry is written invalid until a write of it has OKAY. The way stays
        // fetch-pending meanwhile, and no later fetch can record the page elsewhere.
        INVALIDATE: begin
          if (table_done && !table_error) begin
            done_valid_q <= 1'b1;
            done_error_q <= 1'b1;
            state_q <= IDLE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase

      if (attempt_failed) begin
        if (retries_left) begin
          attempt_q <= attempt_q + 2'd1;
          state_q <= COMMAND;
        end else begin
          state_q <= INVALIDATE;
        end
      end
    end
  end

  assign start_ready = state_q == IDLE;
  assign done_valid = done_valid_q;
  assign done_entry = entry_q;
  assign done_error = done_error_q;

  // Table entry

  // The entry is cleared with the first read command and again after a retry
  // whose clearing write failed, and recorded once the fill has its B. In
  // INVALIDATE the request rises again one cycle after each failed write, which
  // leaves the frame table unit a cycle for the other engines' requests.
  always_ff @(posedge clk) begin
    if (reset) begin
      table_request_q <= 1'b0;
      table_record_q <= 1'b0;
      cleared_q <= 1'b0;
    end else begin
      if (table_done) begin
        table_request_q <= 1'b0;
        if (!table_record_q) begin
          cleared_q <= !table_error;
        end

        // A recording write answered with SLVERR may have landed, so the retry
        // clears the entry again before its fill.
        if (table_record_q && table_error && retries_left) begin
          table_request_q <= 1'b1;
          table_record_q <= 1'b0;
          cleared_q <= 1'b0;
        end
      end else if (start_fire || (attempt_failed && retries_left && !cleared_q)
                   || (state_q == INVALIDATE && !table_request_q)) begin
        table_request_q <= 1'b1;
        table_record_q <= 1'b0;
      end else if (state_q == FILL && fill_b_valid && fill_good) begin
        table_request_q <= 1'b1;
        table_record_q <= 1'b1;
      end
      if (start_fire) begin
        cleared_q <= 1'b0;
      end
    end
  end

  assign table_request = table_request_q;
  assign table_frame = frame_q;
  assign table_record = table_record_q;
  assign table_tag = page_q[27:8];

  // Flash read

  // The last beat and the completion come through separate skid buffers, so
  // each is recorded on its own and the check waits for both.
  always_ff @(posedge clk) begin
    if (reset) begin
      cmd_valid_q <= 1'b0;
      rd_ready_q <= 1'b0;
      cpl_ready_q <= 1'b0;
      receive_beat_q <= '0;
      data_done_q <= 1'b0;
      cpl_seen_q <= 1'b0;
      status_error_q <= 1'b0;
      stored_crc_q <= '0;
    end else begin
      if (state_q != COMMAND) begin
        cmd_valid_q <= 1'b0;
      end else if (!cmd_valid_q) begin
        cmd_valid_q <= 1'b1;
        receive_beat_q <= '0;
        data_done_q <= 1'b0;
        cpl_seen_q <= 1'b0;
      end else if (cmd_fire) begin
        cmd_valid_q <= 1'b0;
        rd_ready_q <= 1'b1;
        cpl_ready_q <= 1'b1;
      end

      if (rd_fire) begin
        receive_beat_q <= receive_beat_q + 7'd1;
      end
      if (rd_fire && rd_last) begin
        rd_ready_q <= 1'b0;
        data_done_q <= 1'b1;
      end

      if (cpl_fire) begin
        cpl_ready_q <= 1'b0;
        cpl_seen_q <= 1'b1;
        status_error_q <= cpl_status != 4'd0;
        stored_crc_q <= cpl_crc;
      end
    end
  end

  assign cmd_valid = cmd_valid_q;
  assign cmd_page = page_q;
  assign rd_ready = rd_ready_q;
  assign cpl_ready = cpl_ready_q;

  // Page buffer
  logic [1:0]        buffer_enable;
  logic              buffer_write;
  logic [5:0]        buffer_address;
  logic [1:0][255:0] buffer_read_data;
  logic              send_issue;
  logic [7:0]        send_beat_q;

  always_comb begin
    if (state_q == FILL) begin
      buffer_enable[0] = send_issue && !send_beat_q[6];
      buffer_enable[1] = send_issue && send_beat_q[6];
      buffer_write = 1'b0;
      buffer_address = send_beat_q[5:0];
    end else begin
      buffer_enable[0] = rd_fire && !receive_beat_q[6];
      buffer_enable[1] = rd_fire && receive_beat_q[6];
      buffer_write = 1'b1;
      buffer_address = receive_beat_q[5:0];
    end
  end

  pte_sram_64x256 u_buffer [1:0] (
    .clk          (clk),
    .chip_enable  (buffer_enable),
    .write_enable (buffer_write),
    .address      (buffer_address),
    .write_data   (rd_data),
    .read_data    (buffer_read_data)
  );

  pte_crc32c u_crc (
    .clk        (clk),
    .reset      (reset),
    .clear      (state_q == COMMAND),
    .beat_valid (rd_fire),
    .beat_data  (rd_data),
    .crc        (computed_crc)
  );

  // DRAM fill

  // Reads run one beat ahead of a two-entry output queue. A read is issued
  // only while the queue and the read in flight hold at most one beat after
  // this cycle's pop, so read data always finds a free entry.
  logic         read_inflight_q;
  logic         read_inflight_half_q;
  logic         read_inflight_last_q;
  logic         head_valid_q;
  logic [256:0] head_q;
  logic         skid_valid_q;
  logic [256:0] skid_q;
  logic [256:0] arriving;
  logic         pop;
  logic         queue_room;

  assign pop = head_valid_q && fill_w_ready;
  assign queue_room = !(head_valid_q && (skid_valid_q || read_inflight_q)) || pop;
  assign send_done = send_beat_q[7];
  assign send_issue = state_q == FILL && !send_done && queue_room;
  assign arriving = {read_inflight_last_q, buffer_read_data[read_inflight_half_q]};

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_aw_valid_q <= 1'b0;
      send_beat_q <= '0;
      read_inflight_q <= 1'b0;
      read_inflight_half_q <= 1'b0;
      read_inflight_last_q <= 1'b0;
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      if (check_ready && check_good) begin
        fill_aw_valid_q <= 1'b1;
        send_beat_q <= '0;
      end else if (fill_aw_ready) begin
        fill_aw_valid_q <= 1'b0;
      end

      if (send_issue) begin
        send_beat_q <= send_beat_q + 8'd1;
      end
      read_inflight_q <= send_issue;
      read_inflight_half_q <= send_beat_q[6];
      read_inflight_last_q <= send_beat_q[6:0] == 7'd127;

      if (!head_valid_q || pop) begin
        if (skid_valid_q) begin
          head_valid_q <= 1'b1;
          skid_valid_q <= read_inflight_q;
        end else begin
          head_valid_q <= read_inflight_q;
        end
      end else if (read_inflight_q) begin
        skid_valid_q <= 1'b1;
      end
    end
  end

  // The beat registers carry no reset, which keeps the core reset off 514 flops.
  always_ff @(posedge clk) begin
    if (!head_valid_q || pop) begin
      if (skid_valid_q) begin
        head_q <= skid_q;
        if (read_inflight_q) begin
          skid_q <= arriving;
        end
      end else if (read_inflight_q) begin
        head_q <= arriving;
      end
    end else if (read_inflight_q) begin
      skid_q <= arriving;
    end
  end

  assign fill_aw_valid = fill_aw_valid_q;
  assign fill_aw_frame = frame_q;
  assign fill_w_valid = head_valid_q;
  assign fill_w_last = head_q[256];
  assign fill_w_data = head_q[255:0];

  // Events
  always_ff @(posedge clk) begin
    if (reset) begin
      event_crc_error_q <= 1'b0;
      event_flash_error_q <= 1'b0;
      event_dram_error_q <= 1'b0;
    end else begin
      event_crc_error_q <= check_ready && !status_error_q && crc_mismatch;
      event_flash_error_q <= cpl_fire && cpl_status != 4'd0;
      event_dram_error_q <= state_q == FILL && fill_b_valid && !fill_good;
    end
  end

  assign event_crc_error = event_crc_error_q;
  assign event_flash_error = event_flash_error_q;
  assign event_dram_error = event_dram_error_q;

endmodule
