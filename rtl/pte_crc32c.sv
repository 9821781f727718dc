// CRC-32C over a stream of 256-bit beats, byte 0 of a beat first. The first
// stage folds a beat into the 32-bit term that it adds to a zero state, and
// the second multiplies the state by the matrix of 256 zero bits and adds the
// term. Both matrices are worked out at elaboration from the bit-serial rule.
module pte_crc32c (
  input  logic         clk,
  input  logic         reset,
  input  logic         clear,
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  output logic [31:0]  crc
);

  // Castagnoli 0x1EDC6F41, bit-reversed for the reflected form
  localparam logic [31:0] POLYNOMIAL = 32'h82F6_3B78;

  // Bit-serial reference, LSB of each byte first
  function automatic logic [31:0] serial_beat(logic [31:0] state, logic [255:0] data);
    for (int i = 0; i < 256; i++) begin
      if (state[0] ^ data[i]) begin
        state = (state >> 1) ^ POLYNOMIAL;
      end else begin
        state = state >> 1;
      end
    end
    return state;
  endfunction

  // Matrices are flat vectors, row after row, so that every simulator takes
  // them as parameters.
  function automatic logic [32*256-1:0] fold_matrix();
    logic [32*256-1:0] matrix;
    logic [31:0] column;
    for (int i = 0; i < 256; i++) begin
      column = serial_beat(32'h0, 256'(1) << i);
      for (int row = 0; row < 32; row++) begin
        matrix[row*256 + i] = column[row];
      end
    end
    return matrix;
  endfunction

  function automatic logic [32*32-1:0] shift_matrix();
    logic [32*32-1:0] matrix;
    logic [31:0] column;
    for (int i = 0; i < 32; i++) begin
      column = serial_beat(32'(1) << i, 256'h0);
      for (int row = 0; row < 32; row++) begin
        matrix[row*32 + i] = column[row];
      end
    end
    return matrix;
  endfunction

  localparam logic [32*256-1:0] FOLD = fold_matrix();
  localparam logic [32*32-1:0] SHIFT = shift_matrix();

  // The register holds the inverted state, so clear loads zero and crc needs
  // no inverter. Keeping the inversion adds this constant to every update.
  localparam logic [31:0] INVERSION = ~serial_beat(32'hFFFF_FFFF, 256'h0);

  logic [31:0] term_q;
  logic        term_valid_q;
  logic [31:0] crc_q;

  // Beat fold
  always_ff @(posedge clk) begin
    if (reset) begin
      term_q <= '0;
      term_valid_q <= 1'b0;
    end else begin
      term_valid_q <= beat_valid;
      if (beat_valid) begin
        for (int row = 0; row < 32; row++) begin
          term_q[row] <= ^(beat_data & FOLD[row*256 +: 256]);
        end
      end
    end
  end

  // State update

  // clear also drops a term still in the fold stage. A page is cleared with
  // or before its first beat, once the previous result has been used.
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      crc_q <= '0;
    end else if (term_valid_q) begin
      for (int row = 0; row < 32; row++) begin
        crc_q[row] <= ^(crc_q & SHIFT[row*32 +: 32]) ^ term_q[row] ^ INVERSION[row];
      end
    end
  end

  assign crc = crc_q;

endmodule
