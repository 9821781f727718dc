// Ordering trackers between the lookup and DRAM. Every DRAM access that the
// lookup issues holds an access slot from cycle 3 until DRAM answers it (last R beat
// or B), so the slots give both the frame-busy view for the victim choice and the
// posted writes that a later read of the same page must wait for. Two epoch
// counters count the write pieces on either side of the open persistence read.
module pte_order #(
  parameter int SLOTS = 32
) (
  input  logic                     clk,
  input  logic                     reset,

  // slot allocation at cycle 3
  input  logic                     alloc_valid,
  input  logic                     alloc_write,
  input  logic [10:0]              alloc_frame,
  input  logic [27:0]              alloc_page,
  input  logic                     alloc_epoch,
  output logic [$clog2(SLOTS)-1:0] alloc_slot,
  output logic                     slot_room,

  // answers from DRAM
  input  logic                     read_done_valid,
  input  logic [$clog2(SLOTS)-1:0] read_done_slot,
  input  logic                     write_done_valid,
  input  logic [$clog2(SLOTS)-1:0] write_done_slot,
  input  logic                     write_done_error,
  output logic                     release_event,

  // queries
  input  logic [7:0]               busy_set,
  output logic [7:0]               busy_ways,
  input  logic [10:0]              overlap_frame,
  output logic                     overlap_frame_hit,
  input  logic [27:0]              overlap_page,
  output logic                     overlap_page_hit,

  // persistence epochs
  input  logic                     epoch_add_valid,
  input  logic                     epoch_add_index,
  input  logic [2:0]               epoch_add_pieces,
  input  logic                     epoch_drop_valid,
  input  logic                     epoch_drop_index,
  input  logic                     epoch_drop_error,
  input  logic                     epoch_clear_valid,
  input  logic                     epoch_clear_index,
  output logic [1:0]               epoch_empty,
  output logic [1:0]               epoch_error
);

  localparam int SLOT_WIDTH = $clog2(SLOTS);

  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0] slot_write;
  logic [SLOTS-1:0] slot_epoch;
  logic [10:0]      slot_frame [SLOTS];
  logic [27:0]      slot_page [SLOTS];
  logic [SLOT_WIDTH:0] free_count;
  logic [8:0]       epoch_count [2];

  // first free slot
  always_comb begin
    alloc_slot = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (!slot_valid[i]) begin
        alloc_slot = SLOT_WIDTH'(i);
      end
    end
  end

  assign slot_room = free_count >= 3;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= '0;
      free_count <= (SLOT_WIDTH + 1)'(SLOTS);
      release_event <= 1'b0;
    end else begin
      if (read_done_valid) begin
        slot_valid[read_done_slot] <= 1'b0;
      end
      if (write_done_valid) begin
        slot_valid[write_done_slot] <= 1'b0;
      end
      if (alloc_valid) begin
        slot_valid[alloc_slot] <= 1'b1;
      end
      free_count <= free_count + (SLOT_WIDTH + 1)'(read_done_valid) + (SLOT_WIDTH + 1)'(write_done_valid)
                    - (SLOT_WIDTH + 1)'(alloc_valid);
      release_event <= read_done_valid || write_done_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      slot_write[alloc_slot] <= alloc_write;
      slot_epoch[alloc_slot] <= alloc_epoch;
      slot_frame[alloc_slot] <= alloc_frame;
      slot_page[alloc_slot] <= alloc_page;
    end
  end

  // busy ways and overlapping writes
  always_comb begin
    busy_ways = '0;
    overlap_frame_hit = 1'b0;
    overlap_page_hit = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      if (slot_valid[i] && slot_frame[i][10:3] == busy_set) begin
        busy_ways[slot_frame[i][2:0]] = 1'b1;
      end
      if (slot_valid[i] && slot_write[i] && slot_frame[i] == overlap_frame) begin
        overlap_frame_hit = 1'b1;
      end
      if (slot_valid[i] && slot_write[i] && slot_page[i] == overlap_page) begin
        overlap_page_hit = 1'b1;
      end
    end
  end

  // Drained pieces are counted a cycle late to keep the slot lookup out of the counter
  // adders, which only delays a waiting persistence read. Added pieces are never late.
  logic done_q;
  logic done_epoch_q;
  logic done_error_q;
  logic drop_q;
  logic drop_index_q;
  logic drop_error_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      done_q <= 1'b0;
      drop_q <= 1'b0;
    end else begin
      done_q <= write_done_valid;
      drop_q <= epoch_drop_valid;
    end
  end

  always_ff @(posedge clk) begin
    done_epoch_q <= slot_epoch[write_done_slot];
    done_error_q <= write_done_error;
    drop_index_q <= epoch_drop_index;
    drop_error_q <= epoch_drop_error;
  end

  // epoch counters
  for (genvar e = 0; e < 2; e++) begin : g_epoch
    logic [8:0] add;
    logic [8:0] subtract;
    logic       fail;
    logic [8:0] count;

    assign add = (epoch_add_valid && epoch_add_index == e) ? {6'd0, epoch_add_pieces} : 9'd0;
    assign subtract = 9'((done_q && done_epoch_q == e) ? 1 : 0) + 9'((drop_q && drop_index_q == e) ? 1 : 0);
    assign fail = (done_q && done_error_q && done_epoch_q == e) || (drop_q && drop_error_q && drop_index_q == e);

    always_ff @(posedge clk) begin
      if (reset) begin
        epoch_count[e] <= '0;
        epoch_error[e] <= 1'b0;
      end else begin
        epoch_count[e] <= epoch_count[e] + add - subtract;
        if (fail) begin
          epoch_error[e] <= 1'b1;
        end else if (epoch_clear_valid && epoch_clear_index == e) begin
          epoch_error[e] <= 1'b0;
        end
      end
    end

    assign count = epoch_count[e];
    assign epoch_empty[e] = count == '0;

    epoch_underflow: assert property (@(posedge clk) disable iff (reset) count + add >= subtract);
  end

  alloc_when_full: assert property (@(posedge clk) disable iff (reset)
    !alloc_valid || !slot_valid[alloc_slot]);
  read_done_free: assert property (@(posedge clk) disable iff (reset)
    !read_done_valid || slot_valid[read_done_slot]);
  write_done_free: assert property (@(posedge clk) disable iff (reset)
    !write_done_valid || slot_valid[write_done_slot]);

endmodule
