`timescale 1ns/1ps
module part_freeze_check (
  input logic        clk,
  input logic        rst_n,
  input logic        lock_freeze_i,
  input logic        pix_valid_o,
  input logic [79:0] pix_data_o,
  input logic [63:0] seam_first_o,
  input logic [63:0] seam_last_o,
  input logic [63:0] seam_vert_o
);
  import gharial_tb_pkg::*;

  logic [272:0] previous;
  logic previous_freeze = 0;
  logic previous_reset = 1;

  // the values after an edge that lock_freeze_i holds must equal those before it
  always @(posedge clk) begin
    logic [272:0] outputs;
    outputs = {pix_valid_o, pix_data_o, seam_first_o, seam_last_o, seam_vert_o};
    if (previous_freeze && !previous_reset && outputs !== previous)
      fail($sformatf("partition outputs changed at a frozen edge: pix_valid %b->%b pix_data %h->%h seams %h->%h",
                     previous[272], outputs[272], previous[271:192], outputs[271:192], previous[191:0],
                     outputs[191:0]));
    previous <= outputs;
    previous_freeze <= lock_freeze_i;
    previous_reset <= !rst_n;
  end

endmodule
