`timescale 1ns/1ps
module axis_rule_check #(
  parameter string NAME = "stream",
  parameter int WIDTH = 32
) (
  input logic             clk,
  input logic             rst_n,
  input logic [WIDTH-1:0] tdata,
  input logic             tvalid,
  input logic             tready,
  input logic             tlast,
  input logic             tuser
);
  import gharial_tb_pkg::*;

  logic stalled = 0;
  logic [WIDTH+1:0] held;
  int unsigned reset_falls = 0;
  int unsigned reset_falls_seen = 0;

  always @(negedge rst_n)
    reset_falls++;

  // a reset may drop a waiting beat, so the rule restarts with it
  always @(posedge clk) begin
    if (!rst_n || reset_falls != reset_falls_seen) begin
      stalled <= 0;
    end else begin
      if (stalled && !tvalid)
        fail($sformatf("%s: tvalid fell before tready", NAME));
      else if (stalled && {tlast, tuser, tdata} !== held)
        fail($sformatf("%s: beat changed while stalled", NAME));
      stalled <= tvalid && !tready;
      held <= {tlast, tuser, tdata};
    end
    reset_falls_seen = reset_falls;
  end

endmodule
