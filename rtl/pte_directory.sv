// Eight-way page directory with the tag compare beside each way. The lookup
// drives one set into all eight ways in cycle 1, each way compares its entry with
// the lookup's tag as the macro data arrives in cycle 2, and the hit vector, way
// states and tags are registered for cycle 3. After reset the module owns the port
// for 256 cycles and writes every entry to zero. The frame table's rebuild then
// writes one way a cycle through the same port, before the lookup starts.
module pte_directory (
  input  logic             clk,
  input  logic             reset,

  // cycle 1 slot
  input  logic             slot_read,
  input  logic             slot_write,
  input  logic [7:0]       slot_set,
  input  logic [7:0]       slot_write_ways,
  input  logic [24:0]      slot_write_entry,

  // rebuild from the frame table
  input  logic             restore_write,
  input  logic [7:0]       restore_set,
  input  logic [2:0]       restore_way,
  input  logic [24:0]      restore_entry,

  // cycle 2 compare
  input  logic [19:0]      compare_tag,

  // cycle 3 result
  output logic [7:0]       way_match,
  output logic [7:0]       way_valid,
  output logic [7:0]       way_dirty,
  output logic [7:0]       way_fetch_pending,
  output logic [7:0]       way_wb_inflight,
  output logic [7:0][19:0] way_tag,

  output logic             sweep_done
);

  logic [7:0]  sweep_set;
  logic        read_q;
  logic [63:0] read_data [8];
  logic        macro_enable [8];
  logic        macro_write [8];
  logic [7:0]  macro_address;
  logic [63:0] macro_write_data;

  // reset sweep
  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_set <= '0;
      sweep_done <= 1'b0;
    end else if (!sweep_done) begin
      sweep_set <= sweep_set + 1'b1;
      if (sweep_set == 8'hFF) begin
        sweep_done <= 1'b1;
      end
    end
  end

  always_comb begin
    if (!sweep_done) begin
      macro_address = sweep_set;
      macro_write_data = '0;
    end else if (restore_write) begin
      macro_address = restore_set;
      macro_write_data = {39'd0, restore_entry};
    end else begin
      macro_address = slot_set;
      macro_write_data = {39'd0, slot_write_entry};
    end
  end

  for (genvar w = 0; w < 8; w++) begin : g_way
    assign macro_enable[w] = !sweep_done || slot_read || (slot_write && slot_write_ways[w])
                          || (restore_write && restore_way == 3'(w));
    assign macro_write[w] = !sweep_done || (slot_write && slot_write_ways[w]) || (restore_write && restore_way == 3'(w));

    pte_sram_256x64 u_way (
      .clk          (clk),
      .chip_enable  (macro_enable[w]),
      .write_enable (macro_write[w]),
      .address      (macro_address),
      .write_data   (macro_write_data),
      .read_data    (read_data[w])
    );

    // compare beside the macro
    always_ff @(posedge clk) begin
      if (reset) begin
        way_match[w] <= 1'b0;
        way_valid[w] <= 1'b0;
        way_dirty[w] <= 1'b0;
        way_fetch_pending[w] <= 1'b0;
        way_wb_inflight[w] <= 1'b0;
      end else if (read_q) begin
        way_match[w] <= read_data[w][20] && (read_data[w][19:0] == compare_tag);
        way_valid[w] <= read_data[w][20];
        way_dirty[w] <= read_data[w][21];
        way_fetch_pending[w] <= read_data[w][22];
        way_wb_inflight[w] <= read_data[w][23];
      end
    end

    always_ff @(posedge clk) begin
      if (read_q) begin
        way_tag[w] <= read_data[w][19:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_q <= 1'b0;
    end else begin
      read_q <= sweep_done && slot_read;
    end
  end

  one_slot_use: assert property (@(posedge clk) disable iff (reset) !(slot_read && slot_write));
  rebuild_alone: assert property (@(posedge clk) disable iff (reset) !(restore_write && (slot_read || slot_write)));

endmodule
