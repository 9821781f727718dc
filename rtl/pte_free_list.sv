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
  assign head_index = storage[read_pointer];

  take_when_empty: assert property (@(posedge clk) disable iff (reset) !(take) || (head_valid));
  give_when_full: assert property (@(posedge clk) disable iff (reset)
    !give || take || count != (INDEX_WIDTH + 1)'(DEPTH));

endmodule
