// Stream prefetcher of the final revision. Each of the eight trackers holds the last
// page of a stream of host misses. A miss, a pending hit or the first hit on a
// prefetched page that lands on the page after a tracker's page confirms the stream:
// the tracker moves on to it and asks the MMT for the next page. Any other new page
// takes a tracker in turn, and a request the MMT has not taken yet is replaced by a
// newer one, since a prefetch is only a hint.
module pte_prefetch #(
  parameter int TRACKERS = 8
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        enable,

  // lookup events at cycle 3
  input  logic        event_valid,
  input  logic [27:0] event_page,

  // request to the MMT
  output logic        request_valid,
  output logic [27:0] request_page,
  input  logic        request_accept
);

  localparam int POINTER_WIDTH = $clog2(TRACKERS);

  logic                     event_q;
  logic [27:0]              event_page_q;
  logic [27:0]              event_previous_q;
  logic [27:0]              event_next_q;
  logic [TRACKERS-1:0]      tracker_valid;
  logic [27:0]              tracker_page [TRACKERS];
  logic [POINTER_WIDTH-1:0] replace_pointer;
  logic [TRACKERS-1:0]      repeat_vector;
  logic [TRACKERS-1:0]      confirm_vector;
  logic [TRACKERS-1:0]      confirm_first;
  logic                     repeated;
  logic                     confirmed;

  // event register
  always_ff @(posedge clk) begin
    if (reset) begin
      event_q <= 1'b0;
    end else begin
      event_q <= event_valid && enable;
    end
  end

  always_ff @(posedge clk) begin
    event_page_q <= event_page;
    event_previous_q <= event_page - 28'd1;
    event_next_q <= event_page + 28'd1;
  end

  // tracker compare
  always_comb begin
    for (int t = 0; t < TRACKERS; t++) begin
      repeat_vector[t] = tracker_valid[t] && tracker_page[t] == event_page_q;
      confirm_vector[t] = tracker_valid[t] && tracker_page[t] == event_previous_q;
    end
  end

  assign repeated = |repeat_vector;
  assign confirmed = !repeated && |confirm_vector;
  assign confirm_first = confirm_vector & ~(confirm_vector - 1'b1);

  // tracker update
  always_ff @(posedge clk) begin
    if (reset || !enable) begin
      tracker_valid <= '0;
      replace_pointer <= '0;
    end else if (event_q && !repeated && !confirmed) begin
      tracker_valid[replace_pointer] <= 1'b1;
      replace_pointer <= replace_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TRACKERS; t++) begin
      if (event_q && confirmed && confirm_first[t]) begin
        tracker_page[t] <= event_page_q;
      end else if (event_q && !repeated && !confirmed && replace_pointer == POINTER_WIDTH'(t)) begin
        tracker_page[t] <= event_page_q;
      end
    end
  end

  // request
  always_ff @(posedge clk) begin
    if (reset || !enable) begin
      request_valid <= 1'b0;
    end else if (event_q && confirmed) begin
      request_valid <= 1'b1;
    end else if (request_accept) begin
      request_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (event_q && confirmed) begin
      request_page <= event_next_q;
    end
  end

endmodule
