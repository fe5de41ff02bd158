module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        rclk,
  input  logic [6:0]  waddr_in,
  input  logic [6:0]  raddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        wen_in,
  input  logic        ren_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [0:127];

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // a read and a write of the same address at one edge return the old word,
  // since the read samples the array before the write updates it. rdata_out
  // holds its value while ren_in is low
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
