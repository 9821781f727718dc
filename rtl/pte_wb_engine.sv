// Writeback engine. It reads the victim frame from DRAM into its two-macro
// page buffer while the CRC unit folds every beat, then sends the flash write
// command with the page's CRC and the 128 beats from the buffer. The page
// stays in the buffer until the completion, and an error status sends the
// command and data again, up to three times. A DRAM error on the read-out
// fails the writeback at once. After a good completion the frame's table entry
// is cleared, and the writeback is done only when that write has its B.
module pte_wb_engine (
  input  logic         clk,
  input  logic         reset,

  // start from the MMT
  input  logic         start_valid,
  output logic         start_ready,
  input  logic [5:0]   start_entry,
  input  logic [27:0]  start_page,
  input  logic [10:0]  start_frame,

  // DRAM read-out
  output logic         ar_valid,
  input  logic         ar_ready,
  output logic [10:0]  ar_frame,
  input  logic         r_valid,
  output logic         r_ready,
  input  logic [255:0] r_data,
  input  logic [1:0]   r_resp,
  input  logic         r_last,

  // flash port
  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [27:0]  cmd_page,
  output logic [31:0]  cmd_crc,
  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [255:0] wr_data,
  output logic         wr_last,
  input  logic         cpl_valid,
  output logic         cpl_ready,
  input  logic [3:0]   cpl_status,

  // frame table entry
  output logic         table_request,
  output logic [10:0]  table_frame,
  input  logic         table_done,
  input  logic         table_error,

  // result and events
  output logic         done_valid,
  output logic [5:0]   done_entry,
  output logic         done_error,
  output logic         event_flash_error,
  output logic         event_dram_error
);

  typedef enum logic [2:0] {
    IDLE,
    READ_ADDRESS,
    READOUT,
    COMMAND,
    SEND,
    CLEAR_ENTRY
  } state_t;

  state_t      state_q;
  logic [5:0]  entry_q;
  logic [27:0] page_q;
  logic [10:0] frame_q;
  logic [1:0]  attempt_q;

  logic         ar_valid_q;
  logic         r_ready_q;
  logic         beat_valid_q;
  logic         beat_last_q;
  logic         beat_error_q;
  logic [255:0] beat_data_q;
  logic [6:0]   receive_beat_q;
  logic         readout_done_q;
  logic         dram_error_q;

  logic cmd_valid_q;
  logic cpl_ready_q;
  logic cpl_seen_q;
  logic status_error_q;

  logic done_valid_q;
  logic done_error_q;
  logic event_flash_error_q;
  logic event_dram_error_q;

  logic start_fire;
  logic ar_fire;
  logic r_fire;
  logic cmd_fire;
  logic cpl_fire;
  logic send_done;
  logic send_drained;
  logic retries_left;

  assign start_fire = start_valid && start_ready;
  assign ar_fire = ar_valid && ar_ready;
  assign r_fire = r_valid && r_ready;
  assign cmd_fire = cmd_valid && cmd_ready;
  assign cpl_fire = cpl_valid && cpl_ready;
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
            state_q <= READ_ADDRESS;
          end
        end

        READ_ADDRESS: begin
          if (ar_fire) begin
            state_q <= READOUT;
          end
        end

        // The command is offered three cycles after the last beat entered
        // the CRC unit, a cycle after cmd_crc has settled.
        READOUT: begin
          if (readout_done_q) begin
            if (dram_error_q) begin
              done_valid_q <= 1'b1;
              done_error_q <= 1'b1;
              state_q <= IDLE;
            end else begin
              state_q <= COMMAND;
            end
          end
        end

        COMMAND: begin
          if (cmd_fire) begin
            state_q <= SEND;
          end
        end

        SEND: begin
          if (send_drained && cpl_seen_q) begin
            if (!status_error_q) begin
              state_q <= CLEAR_ENTRY;
            end else if (retries_left) begin
              attempt_q <= attempt_q + 2'd1;
              state_q <= COMMAND;
            end else begin
              done_valid_q <= 1'b1;
              done_error_q <= 1'b1;
              state_q <= IDLE;
            end
          end
        end

        CLEAR_ENTRY: begin
          if (table_done) begin
            done_valid_q <= 1'b1;
            done_error_q <= table_error;
            state_q <= IDLE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  assign start_ready = state_q == IDLE;
  assign done_valid = done_valid_q;
  assign done_entry = entry_q;
  assign done_error = done_error_q;
  assign table_request = state_q == CLEAR_ENTRY;
  assign table_frame = frame_q;

  // DRAM read-out

  // R beats are registered on entry, because they come from the DRAM port
  // across the block, and are written to the buffer and folded a cycle later.
  always_ff @(posedge clk) begin
    if (reset) begin
      ar_valid_q <= 1'b0;
      r_ready_q <= 1'b0;
      beat_valid_q <= 1'b0;
      beat_last_q <= 1'b0;
      beat_error_q <= 1'b0;
      beat_data_q <= '0;
      receive_beat_q <= '0;
      readout_done_q <= 1'b0;
      dram_error_q <= 1'b0;
    end else begin
      if (start_fire) begin
        ar_valid_q <= 1'b1;
        receive_beat_q <= '0;
        readout_done_q <= 1'b0;
        dram_error_q <= 1'b0;
      end else if (ar_fire) begin
        ar_valid_q <= 1'b0;
        r_ready_q <= 1'b1;
      end
      if (r_fire && r_last) begin
        r_ready_q <= 1'b0;
      end

      beat_valid_q <= r_fire;
      if (r_fire) begin
        beat_last_q <= r_last;
        beat_error_q <= r_resp[1];
        beat_data_q <= r_data;
      end

      if (beat_valid_q) begin
        receive_beat_q <= receive_beat_q + 7'd1;
      end
      if (beat_valid_q && beat_error_q) begin
        dram_error_q <= 1'b1;
      end
      if (beat_valid_q && beat_last_q) begin
        readout_done_q <= 1'b1;
      end
    end
  end

  assign ar_valid = ar_valid_q;
  assign ar_frame = frame_q;
  assign r_ready = r_ready_q;

  // Flash write command and completion
  always_ff @(posedge clk) begin
    if (reset) begin
      cmd_valid_q <= 1'b0;
      cpl_ready_q <= 1'b0;
      cpl_seen_q <= 1'b0;
      status_error_q <= 1'b0;
    end else begin
      if (state_q != COMMAND) begin
        cmd_valid_q <= 1'b0;
      end else if (!cmd_valid_q) begin
        cmd_valid_q <= 1'b1;
        cpl_seen_q <= 1'b0;
      end else if (cmd_fire) begin
        cmd_valid_q <= 1'b0;
        cpl_ready_q <= 1'b1;
      end

      if (cpl_fire) begin
        cpl_ready_q <= 1'b0;
        cpl_seen_q <= 1'b1;
        status_error_q <= cpl_status != 4'd0;
      end
    end
  end

  assign cmd_valid = cmd_valid_q;
  assign cmd_page = page_q;
  assign cpl_ready = cpl_ready_q;

  // Page buffer
  logic [1:0]        buffer_enable;
  logic              buffer_write;
  logic [5:0]        buffer_address;
  logic [1:0][255:0] buffer_read_data;
  logic              send_issue;
  logic [7:0]        send_beat_q;

  always_comb begin
    if (state_q == SEND) begin
      buffer_enable[0] = send_issue && !send_beat_q[6];
      buffer_enable[1] = send_issue && send_beat_q[6];
      buffer_write = 1'b0;
      buffer_address = send_beat_q[5:0];
    end else begin
      buffer_enable[0] = beat_valid_q && !receive_beat_q[6];
      buffer_enable[1] = beat_valid_q && receive_beat_q[6];
      buffer_write = 1'b1;
      buffer_address = receive_beat_q[5:0];
    end
  end

  pte_sram_64x256 u_buffer [1:0] (
    .clk          (clk),
    .chip_enable  (buffer_enable),
    .write_enable (buffer_write),
    .address      (buffer_address),
    .write_data   (beat_data_q),
    .read_data    (buffer_read_data)
  );

  pte_crc32c u_crc (
    .clk        (clk),
    .reset      (reset),
    .clear      (state_q == READ_ADDRESS),
    .beat_valid (beat_valid_q),
    .beat_data  (beat_data_q),
    .crc        (cmd_crc)
  );

  // Flash write data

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

  assign pop = head_valid_q && wr_ready;
  assign queue_room = !(head_valid_q && (skid_valid_q || read_inflight_q)) || pop;
  assign send_done = send_beat_q[7];
  assign send_issue = state_q == SEND && !send_done && queue_room;
  assign send_drained = send_done && !read_inflight_q && !head_valid_q;
  assign arriving = {read_inflight_last_q, buffer_read_data[read_inflight_half_q]};

  always_ff @(posedge clk) begin
    if (reset) begin
      send_beat_q <= '0;
      read_inflight_q <= 1'b0;
      read_inflight_half_q <= 1'b0;
      read_inflight_last_q <= 1'b0;
      head_valid_q <= 1'b0;
      head_q <= '0;
      skid_valid_q <= 1'b0;
      skid_q <= '0;
    end else begin
      if (cmd_fire) begin
        send_beat_q <= '0;
      end else if (send_issue) begin
        send_beat_q <= send_beat_q + 8'd1;
      end
      read_inflight_q <= send_issue;
      read_inflight_half_q <= send_beat_q[6];
      read_inflight_last_q <= send_beat_q[6:0] == 7'd127;

      if (!head_valid_q || pop) begin
        if (skid_valid_q) begin
          head_valid_q <= 1'b1;
          head_q <= skid_q;
          skid_valid_q <= read_inflight_q;
          if (read_inflight_q) begin
            skid_q <= arriving;
          end
        end else begin
          head_valid_q <= read_inflight_q;
          if (read_inflight_q) begin
            head_q <= arriving;
          end
        end
      end else if (read_inflight_q) begin
        skid_valid_q <= 1'b1;
        skid_q <= arriving;
      end
    end
  end

  assign wr_valid = head_valid_q;
  assign wr_last = head_q[256];
  assign wr_data = head_q[255:0];

  // Events
  always_ff @(posedge clk) begin
    if (reset) begin
      event_flash_error_q <= 1'b0;
      event_dram_error_q <= 1'b0;
    end else begin
      event_flash_error_q <= cpl_fire && cpl_status != 4'd0;
      event_dram_error_q <= beat_valid_q && beat_error_q;
    end
  end

  assign event_flash_error = event_flash_error_q;
  assign event_dram_error = event_dram_error_q;

endmodule
