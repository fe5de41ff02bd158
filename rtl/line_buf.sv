module line_buf (
  input  logic        clk,
  input  logic        clk_pipe,
  input  logic        freeze,

  input  logic [1:0]  mem_enable,
  input  logic [1:0]  mem_write,
  input  logic [6:0]  mem0_address,
  input  logic [6:0]  mem1_address,

  input  logic        data_load,
  input  logic        data_zero,
  input  logic [59:0] link_pixel,

  input  logic        capture,
  input  logic        capture_early,
  input  logic        north_macro,
  input  logic        north_zero,

  output logic [59:0] north_word,
  output logic [59:0] center_word
);

  logic [59:0] write_word;
  logic [63:0] read_data0;
  logic [63:0] read_data1;
  logic [59:0] read_word0;
  logic [59:0] read_word1;

  // write data

  always_ff @(posedge clk_pipe) begin
    if (data_load) begin
      write_word <= data_zero ? '0 : link_pixel;
    end
  end

  // macros
  // The macros run on the free clock, so a frozen cycle must not repeat the
  // access that the frozen control registers still ask for.

  sram_1p_128x64 mem0 (
    .clk     (clk),
    .enable  (mem_enable[0] & ~freeze),
    .write   (mem_write[0]),
    .address (mem0_address),
    .wdata   ({4'b0, write_word}),
    .rdata   (read_data0)
  );

  sram_1p_128x64 mem1 (
    .clk     (clk),
    .enable  (mem_enable[1] & ~freeze),
    .write   (mem_write[1]),
    .address (mem1_address),
    .wdata   ({4'b0, write_word}),
    .rdata   (read_data1)
  );

  // read registers
  // Each macro output goes straight into its own register. The pre-read of the
  // gap pass reloads the register of row 63 one cycle after the regular read,
  // once the window has taken the regular word.

  always_ff @(posedge clk_pipe) begin
    if (capture || (capture_early && north_macro)) begin
      read_word0 <= read_data0[59:0];
    end
    if (capture || (capture_early && !north_macro)) begin
      read_word1 <= read_data1[59:0];
    end
  end

  assign north_word = north_zero ? '0 : (north_macro ? read_word1 : read_word0);
  assign center_word = north_macro ? read_word0 : read_word1;

endmodule
