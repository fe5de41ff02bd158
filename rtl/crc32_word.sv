module crc32_word (
  input  logic [31:0] crc_in,
  input  logic [31:0] data,
  output logic [31:0] crc_out
);

  // reflected form of 0x04C11DB7, bytes taken least significant first
  localparam logic [31:0] POLY = 32'hEDB8_8320;

  // one word of the bit-serial update, as a matrix over GF(2): column j of the state
  // matrix is the update of crc bit j alone, and the data enters at the same place
  // as the state, so each output bit is the parity of a fixed set of inputs. the sets
  // are computed at elaboration so that synthesis builds balanced XOR trees
  function automatic logic [31:0] step(input logic [31:0] value);
    logic [31:0] result;
    result = value;
    for (int i = 0; i < 32; i++) begin
      result = (result >> 1) ^ (POLY & {32{result[0]}});
    end
    return result;
  endfunction

  function automatic logic [31:0] row(input int bit_index);
    logic [31:0] taps;
    logic [31:0] column;
    taps = '0;
    for (int j = 0; j < 32; j++) begin
      column = step(32'd1 << j);
      taps[j] = column[bit_index];
    end
    return taps;
  endfunction

  for (genvar i = 0; i < 32; i++) begin : bit_g
    localparam logic [31:0] TAPS = row(i);
    assign crc_out[i] = ^((crc_in ^ data) & TAPS);
  end

endmodule
