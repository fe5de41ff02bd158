`timescale 1ns/1ps
module link_rate_check #(
  parameter string NAME = "link"
) (
  input logic clk,
  input logic enable,
  input logic tvalid,
  input logic tready
);
  import gharial_tb_pkg::*;

  logic [2:0] history = 0;

  always @(posedge clk) begin
    logic accepted;
    accepted = enable && tvalid && tready;
    if (accepted && $countones(history) == 3)
      fail($sformatf("%s: four words accepted in four consecutive cycles", NAME));
    history <= {history[1:0], accepted};
  end

endmodule
