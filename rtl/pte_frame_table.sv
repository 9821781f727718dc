// Frame table in protected DRAM, one 8-byte entry (tag and valid) per frame.
// After a core reset it waits for the directory sweep and for INIT, then either
// clears the table with four 128-beat bursts or reads it back and writes every
// entry into its directory way, one way a cycle. A table access answered SLVERR
// at start-up is made once more, and a second SLVERR stops the start with ready
// low and init_failed set until the next core reset. Once ready it writes single
// entries for the fetch and writeback engines and the MMT, one at a time, on
// DRAM ID 3, and sends an invalidating entry write again after SLVERR up to
// three times.
module pte_frame_table (
  input  logic         clk,
  input  logic         reset,

  // start
  input  logic         sweep_done,
  input  logic         init_valid,
  input  logic         init_restore,
  output logic         ready,
  output logic         init_failed,

  // directory rebuild
  output logic         restore_write,
  output logic [7:0]   restore_set,
  output logic [2:0]   restore_way,
  output logic [24:0]  restore_entry,

  // entry writes from the engines, held until done
  input  logic         fetch_request,
  input  logic [10:0]  fetch_frame,
  input  logic         fetch_record,
  input  logic [19:0]  fetch_tag,
  output logic         fetch_done,
  input  logic         wb_request,
  input  logic [10:0]  wb_frame,
  output logic         wb_done,
  input  logic         clear_request,
  input  logic [10:0]  clear_frame,
  output logic         clear_done,
  output logic         done_error,

  // DRAM port
  output logic         ar_valid,
  input  logic         ar_ready,
  output logic [8:0]   ar_beat,
  output logic [7:0]   ar_len,
  input  logic         r_valid,
  output logic         r_ready,
  input  logic [255:0] r_data,
  input  logic [1:0]   r_resp,
  output logic         aw_valid,
  input  logic         aw_ready,
  output logic [8:0]   aw_beat,
  output logic [7:0]   aw_len,
  output logic         w_valid,
  input  logic         w_ready,
  output logic [255:0] w_data,
  output logic [31:0]  w_strb,
  output logic         w_last,
  input  logic         b_valid,
  input  logic [1:0]   b_resp
);

  typedef enum logic [2:0] {
    WAIT_INIT,
    CLEAR,
    REBUILD,
    IDLE,
    ENTRY,
    ENTRY_B,
    FAILED
  } state_t;

  state_t      state_q;
  logic        init_seen_q;
  logic        restore_q;
  logic [1:0]  burst_q;
  logic [9:0]  beat_q;
  logic        second_q;
  logic        aw_sent_q;
  logic        w_sent_q;
  logic [1:0]  serve_q;
  logic [1:0]  attempt_q;
  logic [10:0] entry_frame_q;
  logic        entry_valid_q;
  logic [19:0] entry_tag_q;

  // rebuild read in flight
  logic        read_active_q;
  logic [8:0]  receive_q;
  logic        discard_q;

  // rebuild beat held while its four ways are written
  logic        hold_valid_q;
  logic [1:0]  hold_lane_q;
  logic [3:0]  hold_valid_bits_q;
  logic [19:0] hold_tag_q [4];

  logic aw_fire;
  logic w_fire;
  logic r_fire;
  logic r_take;
  logic r_error;
  logic b_error;
  logic hold_done;
  logic entry_again;

  assign aw_fire = aw_valid && aw_ready;
  assign w_fire = w_valid && w_ready;
  assign r_fire = r_valid && r_ready;
  assign r_take = r_fire && state_q == REBUILD && !discard_q;
  assign r_error = r_resp[1];
  assign b_error = b_resp[1];
  assign hold_done = hold_valid_q && hold_lane_q == 2'd3;

  // A fill's own table write is not sent again here, since a failed write fails
  // the fetch attempt, which the fetch engine retries whole.
  assign entry_again = b_error && serve_q != 2'd0 && attempt_q != 2'd3;

  // start
  always_ff @(posedge clk) begin
    if (reset) begin
      init_seen_q <= 1'b0;
      restore_q <= 1'b0;
    end else if (init_valid && !init_seen_q) begin
      init_seen_q <= 1'b1;
      restore_q <= init_restore;
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= WAIT_INIT;
      burst_q <= '0;
      beat_q <= '0;
      second_q <= 1'b0;
      aw_sent_q <= 1'b0;
      w_sent_q <= 1'b0;
      serve_q <= '0;
      attempt_q <= '0;
    end else begin
      case (state_q)
        WAIT_INIT: begin
          if (sweep_done && init_seen_q && restore_q) begin
            state_q <= REBUILD;
          end else if (sweep_done && init_seen_q) begin
            state_q <= CLEAR;
          end
        end

        // Each clearing burst waits for the B of the one before, so that a
        // burst answered SLVERR can be sent once more on its own.
        CLEAR: begin
          if (aw_fire) begin
            aw_sent_q <= 1'b1;
          end
          if (w_fire) begin
            beat_q <= beat_q + 10'd1;
          end
          if (b_valid) begin
            aw_sent_q <= 1'b0;
            beat_q <= '0;
            if (b_error && second_q) begin
              state_q <= FAILED;
            end else if (b_error) begin
              second_q <= 1'b1;
            end else begin
              second_q <= 1'b0;
              burst_q <= burst_q + 2'd1;
              if (burst_q == 2'd3) begin
                state_q <= IDLE;
              end
            end
          end
        end

        // A beat answered SLVERR is read again from a new burst that starts at
        // it, so second_q marks the first beat taken after such an error.
        REBUILD: begin
          if (r_take && r_error && second_q) begin
            state_q <= FAILED;
          end else if (r_take && r_error) begin
            second_q <= 1'b1;
          end else if (r_take) begin
            second_q <= 1'b0;
          end
          if (hold_done) begin
            beat_q <= beat_q + 10'd1;
            if (beat_q == 10'd511) begin
              state_q <= IDLE;
            end
          end
        end

        IDLE: begin
          aw_sent_q <= 1'b0;
          w_sent_q <= 1'b0;
          attempt_q <= '0;
          if (fetch_request) begin
            serve_q <= 2'd0;
            state_q <= ENTRY;
          end else if (wb_request) begin
            serve_q <= 2'd1;
            state_q <= ENTRY;
          end else if (clear_request) begin
            serve_q <= 2'd2;
            state_q <= ENTRY;
          end
        end

        ENTRY: begin
          if (aw_fire) begin
            aw_sent_q <= 1'b1;
          end
          if (w_fire) begin
            w_sent_q <= 1'b1;
          end
          if ((aw_sent_q || aw_fire) && (w_sent_q || w_fire)) begin
            state_q <= ENTRY_B;
          end
        end

        // The engine drops its request in the cycle after done, which is back in IDLE,
        // so done is taken straight from the B and the request is not served twice.
        ENTRY_B: begin
          if (b_valid && entry_again) begin
            aw_sent_q <= 1'b0;
            w_sent_q <= 1'b0;
            attempt_q <= attempt_q + 2'd1;
            state_q <= ENTRY;
          end else if (b_valid) begin
            state_q <= IDLE;
          end
        end

        // Held until the next core reset. Beats still due to a rebuild read are taken and dropped.
        FAILED: begin
          state_q <= FAILED;
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  assign ready = state_q == IDLE || state_q == ENTRY || state_q == ENTRY_B;
  assign init_failed = state_q == FAILED;

  // entry to write
  always_ff @(posedge clk) begin
    if (state_q == IDLE) begin
      if (fetch_request) begin
        entry_frame_q <= fetch_frame;
        entry_valid_q <= fetch_record;
        entry_tag_q <= fetch_tag;
      end else begin
        entry_frame_q <= wb_request ? wb_frame : clear_frame;
        entry_valid_q <= 1'b0;
        entry_tag_q <= '0;
      end
    end
  end

  assign fetch_done = state_q == ENTRY_B && b_valid && serve_q == 2'd0;
  assign wb_done = state_q == ENTRY_B && b_valid && !entry_again && serve_q == 2'd1;
  assign clear_done = state_q == ENTRY_B && b_valid && !entry_again && serve_q == 2'd2;
  assign done_error = b_error;

  // DRAM write channels
  logic [63:0] entry_word;

  assign entry_word = {43'd0, entry_valid_q, entry_tag_q};

  always_comb begin
    if (state_q == CLEAR) begin
      aw_valid = !aw_sent_q;
      aw_beat = {burst_q, 7'd0};
      aw_len = 8'd127;
      w_valid = !beat_q[7];
      w_data = '0;
      w_strb = 32'hFFFF_FFFF;
      w_last = beat_q[6:0] == 7'd127;
    end else begin
      aw_valid = state_q == ENTRY && !aw_sent_q;
      aw_beat = entry_frame_q[10:2];
      aw_len = 8'd0;
      w_valid = state_q == ENTRY && !w_sent_q;
      w_data = {4{entry_word}};
      w_strb = 32'hFF << {entry_frame_q[1:0], 3'd0};
      w_last = 1'b1;
    end
  end

  // Each rebuild read runs from the next beat to rebuild to the end of its 4 KiB quarter.
  assign ar_valid = state_q == REBUILD && !read_active_q && !hold_valid_q && !beat_q[9];
  assign ar_beat = beat_q[8:0];
  assign ar_len = {1'b0, ~beat_q[6:0]};
  assign r_ready = (state_q == REBUILD && (discard_q || !hold_valid_q || hold_done)) || state_q == FAILED;

  // rebuild
  always_ff @(posedge clk) begin
    if (reset) begin
      read_active_q <= 1'b0;
      receive_q <= '0;
      discard_q <= 1'b0;
    end else begin
      if (ar_valid && ar_ready) begin
        read_active_q <= 1'b1;
        receive_q <= beat_q[8:0];
        discard_q <= 1'b0;
      end else if (r_fire) begin
        receive_q <= receive_q + 9'd1;
        if (receive_q[6:0] == 7'd127) begin
          read_active_q <= 1'b0;
        end
        if (r_take && r_error) begin
          discard_q <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_valid_q <= 1'b0;
      hold_lane_q <= '0;
    end else begin
      if (r_take && !r_error) begin
        hold_valid_q <= 1'b1;
      end else if (hold_done) begin
        hold_valid_q <= 1'b0;
      end
      if (hold_valid_q) begin
        hold_lane_q <= hold_lane_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (r_take && !r_error) begin
      for (int lane = 0; lane < 4; lane++) begin
        hold_valid_bits_q[lane] <= r_data[64 * lane + 20];
        hold_tag_q[lane] <= r_data[64 * lane +: 20];
      end
    end
  end

  assign restore_write = hold_valid_q;
  assign restore_set = beat_q[8:1];
  assign restore_way = {beat_q[0], hold_lane_q};
  assign restore_entry = hold_valid_bits_q[hold_lane_q] ? {3'd0, 2'b11, hold_tag_q[hold_lane_q]} : '0;

  one_request_served: assert property (@(posedge clk) disable iff (reset)
    $onehot0({fetch_done, wb_done, clear_done}));
  clear_beat_after_header: assert property (@(posedge clk) disable iff (reset)
    !(state_q == CLEAR && w_fire) || aw_sent_q || aw_fire);
  rebuild_one_read: assert property (@(posedge clk) disable iff (reset)
    !(ar_valid && ar_ready) || !read_active_q);

endmodule
