// CRC-32C of a packet ID taken least significant byte first
//
// The CRC of a 32-bit word is an affine function of its bits, so every output
// bit is formed as one parity over a constant set of ID bits. The sets are
// worked out at elaboration from the bitwise definition, which gives the
// synthesis a flat parity tree per bit instead of 32 chained shift steps.
module pts_crc32c (
  input  logic [31:0] id,
  output logic [31:0] crc
);

  // reflected form of polynomial 0x1EDC6F41
  localparam logic [31:0] POLY_REFLECTED = 32'h82F6_3B78;

  function automatic logic [31:0] crc_of(input logic [31:0] value);
    logic [31:0] state;
    state = 32'hFFFF_FFFF ^ value;
    for (int step = 0; step < 32; step++) begin
      state = state[0] ? (state >> 1) ^ POLY_REFLECTED : state >> 1;
    end
    return ~state;
  endfunction

  function automatic logic [31:0] taps_of(input logic [4:0] bit_index);
    logic [31:0] taps;
    for (int column = 0; column < 32; column++) begin
      taps[column] = crc_of(32'd1 << column)[bit_index] ^ crc_of(32'd0)[bit_index];
    end
    return taps;
  endfunction

  localparam logic [31:0] CRC_OF_ZERO = crc_of(32'd0);

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_bit
    localparam logic [31:0] TAPS = taps_of(5'(bit_index));

    assign crc[bit_index] = CRC_OF_ZERO[bit_index] ^ (^(id & TAPS));
  end

endmodule
