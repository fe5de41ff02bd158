module seam_route (
  input  logic             clk_frozen,

  input  logic [7:0][63:0] first_out,
  input  logic [7:0][63:0] last_out,
  input  logic [7:0][63:0] vert_out,
  output logic [7:0][63:0] first_in,
  output logic [7:0][63:0] last_in,
  output logic [7:0][63:0] vert_in
);

  // chips 0 to 7 are A0 to A3 and B0 to B3

  // last sides: A0-A1, A2-A3, B0-B1, B2-B3
  always_ff @(posedge clk_frozen) begin
    for (int k = 0; k < 8; k++)
      last_in[k] <= last_out[k ^ 1];
  end

  // first sides: A1-A2 and B1-B2, the others face the module edge
  logic [63:0] a1_first;
  logic [63:0] a2_first;
  logic [63:0] b1_first;
  logic [63:0] b2_first;

  always_ff @(posedge clk_frozen) begin
    a1_first <= first_out[2];
    a2_first <= first_out[1];
    b1_first <= first_out[6];
    b2_first <= first_out[5];
  end

  assign first_in = {64'd0, b2_first, b1_first, 64'd0, 64'd0, a2_first, a1_first, 64'd0};

  // across the gap: Ai-Bi
  always_ff @(posedge clk_frozen) begin
    for (int k = 0; k < 8; k++)
      vert_in[k] <= vert_out[k ^ 4];
  end

endmodule
