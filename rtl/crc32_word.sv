module crc32_word (
  input  logic [31:0] crc_in,
  input  logic [31:0] data,
  output logic [31:0] crc_out
);

  // reflected form of 0x04C11DB7, bytes taken least significant first
  localparam logic [31:0] POLY = 32'hEDB8_8320;

  always_comb begin
    crc_out = crc_in;
    for (int i = 0; i < 32; i++) begin
      crc_out = (crc_out >> 1) ^ (POLY & {32{crc_out[0] ^ data[i]}});
    end
  end

endmodule
