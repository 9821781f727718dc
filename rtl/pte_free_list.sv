// List of free indices, full after reset
module pte_free_list #(
  parameter int DEPTH = 64
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     take,
  input  logic                     give,
  input  logic [$clog2(DEPTH)-1:0] give_index,
  output logic                     head_valid,
  output logic [$clog2(DEPTH)-1:0] head_index,
  output logic [$clog2(DEPTH):0]   count
);

  localparam int INDEX_WIDTH = $clog2(DEPTH);

  logic [INDEX_WIDTH-1:0] storage [DEPTH];
  logic [INDEX_WIDTH-1:0] write_pointer;
  logic [INDEX_WIDTH-1:0] read_pointer;
  logic [INDEX_WIDTH-1:0] next_pointer;
  logic [INDEX_WIDTH-1:0] next_head;

  // The head is kept in its own register, so that the index reaches its loads without
  // the storage read mux. A take only picks between the current and the following entry.
  assign next_pointer = read_pointer + 1'b1;

  always_comb begin
    if (take) begin
      next_head = (give && write_pointer == next_pointer) ? give_index : storage[next_pointer];
    end else begin
      next_head = (give && write_pointer == read_pointer) ? give_index : head_index;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_index <= '0;
    end else begin
      head_index <= next_head;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= (INDEX_WIDTH + 1)'(DEPTH);
      for (int i = 0; i < DEPTH; i++) begin
        storage[i] <= INDEX_WIDTH'(i);
      end
    end else begin
      if (give) begin
        storage[write_pointer] <= give_index;
        write_pointer <= write_pointer + 1'b1;
      end
      if (take) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + {{INDEX_WIDTH{1'b0}}, give} - {{INDEX_WIDTH{1'b0}}, take};
    end
  end

  assign head_valid = count != '0;

  head_register: assert property (@(posedge clk) disable iff (reset) !head_valid || head_index == storage[read_pointer]);
  take_when_empty: assert property (@(posedge clk) disable iff (reset) !(take) || (head_valid));
  give_when_full: assert property (@(posedge clk) disable iff (reset)
    !give || take || count != (INDEX_WIDTH + 1)'(DEPTH));

endmodule
