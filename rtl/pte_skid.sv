// Two-entry skid buffer, registered on both sides
module pte_skid #(
  parameter int WIDTH = 8,
  parameter int RESET_WIDTH = 0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             out_load;
  logic             skid_load;

  assign in_ready = !skid_valid;
  assign out_load = out_ready || !out_valid;
  assign skid_load = !out_load && in_valid && !skid_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_load) begin
      if (skid_valid) begin
        out_valid <= 1'b1;
        skid_valid <= 1'b0;
      end else begin
        out_valid <= in_valid;
      end
    end else if (skid_load) begin
      skid_valid <= 1'b1;
    end
  end

  // The skid data takes the input in every cycle in which the skid is empty, not only on
  // skid_load, so that out_ready (often a port) reaches the valid bits and out_data alone.
  // The low RESET_WIDTH bits (IDs, responses, last) are reset so that the port shows
  // known values from reset, and the wide data above them is not.
  for (genvar b = 0; b < WIDTH; b++) begin : g_bit
    if (b < RESET_WIDTH) begin : g_reset
      always_ff @(posedge clk) begin
        if (reset) begin
          out_data[b] <= 1'b0;
          skid_data[b] <= 1'b0;
        end else begin
          if (out_load) begin
            if (skid_valid) begin
              out_data[b] <= skid_data[b];
            end else if (in_valid) begin
              out_data[b] <= in_data[b];
            end
          end
          if (!skid_valid) begin
            skid_data[b] <= in_data[b];
          end
        end
      end
    end else begin : g_plain
      always_ff @(posedge clk) begin
        if (out_load) begin
          if (skid_valid) begin
            out_data[b] <= skid_data[b];
          end else if (in_valid) begin
            out_data[b] <= in_data[b];
          end
        end
        if (!skid_valid) begin
          skid_data[b] <= in_data[b];
        end
      end
    end
  end

endmodule
