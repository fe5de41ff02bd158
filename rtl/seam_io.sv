module seam_io #(
  parameter int P = 3
) (
  input  logic        clk,
  input  logic        clk_pipe,
  input  logic        rst_n,
  input  logic        freeze,

  input  logic        first_seam,
  input  logic        last_seam,

  input  logic [63:0] seam_first_i,
  input  logic [63:0] seam_last_i,
  input  logic [63:0] seam_vert_i,
  output logic [63:0] seam_first_o,
  output logic [63:0] seam_last_o,
  output logic [63:0] seam_vert_o,

  input  logic [2:0]  first_send,
  input  logic [2:0]  last_send,
  input  logic        vertical_send,
  input  logic        gap_pass,
  input  logic        load_vertical,

  input  logic [59:0] north_word,
  input  logic [59:0] center_word,
  input  logic [59:0] right_center,
  input  logic [59:0] right_south,

  output logic [59:0] first_word,
  output logic [59:0] last_word,
  output logic [59:0] vertical_word,
  output logic [2:0]  first_capture,
  output logic [2:0]  last_capture,

  output logic        cnt_seam
);

  function automatic logic [63:0] with_parity(input logic [59:0] word);
    logic [3:0] parity;
    for (int group = 0; group < 4; group++) begin
      parity[group] = ^word[15*group +: 15];
    end
    return {parity, word};
  endfunction

  function automatic logic parity_error(input logic [63:0] word);
    return with_parity(word[59:0]) != word;
  endfunction

  // input registers, loaded on every advance

  logic [63:0] first_in;
  logic [63:0] last_in;
  logic [63:0] vertical_in;

  always_ff @(posedge clk_pipe) begin
    first_in <= seam_first_i;
    last_in <= seam_last_i;
    vertical_in <= seam_vert_i;
  end

  assign first_word = first_in[59:0];
  assign last_word = last_in[59:0];
  assign vertical_word = vertical_in[59:0];

  // output registers
  // A side sends the y-1, y+1 and y words of its edge column. In the gap pass
  // the y+1 word is row 63 of the chip across the gap, which carries a corner
  // pixel on to the diagonal chip. At P = 3 it leaves in the cycle it enters
  // the window, so it comes from the input register.

  logic [59:0] first_choice;
  logic [59:0] last_choice;
  logic [59:0] far_word;

  assign far_word = (gap_pass && P == 3) ? vertical_word : right_south;

  always_comb begin
    if (first_send[0]) begin
      first_choice = north_word;
    end else if (first_send[1]) begin
      first_choice = far_word;
    end else begin
      first_choice = right_center;
    end
    if (last_send[0]) begin
      last_choice = north_word;
    end else if (last_send[1]) begin
      last_choice = far_word;
    end else begin
      last_choice = right_center;
    end
  end

  always_ff @(posedge clk_pipe) begin
    if (first_send != 3'b000) begin
      seam_first_o <= with_parity(first_choice);
    end
    if (last_send != 3'b000) begin
      seam_last_o <= with_parity(last_choice);
    end
    if (vertical_send) begin
      seam_vert_o <= with_parity(center_word);
    end
  end

  // captures
  // A word sent at edge n passes the top's register at n+1 and the input
  // register at n+2, so the receiver takes it at n+3.

  logic [2:0] first_delay [2];
  logic [2:0] last_delay [2];

  always_ff @(posedge clk_pipe) begin
    if (!rst_n) begin
      first_delay[0] <= '0;
      first_delay[1] <= '0;
      first_capture <= '0;
      last_delay[0] <= '0;
      last_delay[1] <= '0;
      last_capture <= '0;
    end else begin
      first_delay[0] <= first_send;
      first_delay[1] <= first_delay[0];
      first_capture <= first_delay[1];
      last_delay[0] <= last_send;
      last_delay[1] <= last_delay[0];
      last_capture <= last_delay[1];
    end
  end

  // parity errors
  // Up to two words can be checked in one cycle, so the errors queue for the
  // counter, which takes one a cycle. A count leaves at an advancing edge.

  logic       first_bad;
  logic       last_bad;
  logic       vertical_bad;
  logic [1:0] bad_count;
  logic [2:0] pending;
  logic [2:0] pending_left;
  logic [3:0] pending_next;

  assign first_bad = first_seam && first_capture != 3'b000 && parity_error(first_in);
  assign last_bad = last_seam && last_capture != 3'b000 && parity_error(last_in);
  assign vertical_bad = load_vertical && parity_error(vertical_in);
  assign bad_count = 2'(first_bad) + 2'(last_bad) + 2'(vertical_bad);
  assign pending_left = (pending != 3'd0) ? pending - 3'd1 : 3'd0;
  assign pending_next = 4'(pending_left) + 4'(bad_count);

  always_ff @(posedge clk_pipe) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= pending_next[3] ? 3'd7 : pending_next[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_seam <= 1'b0;
    end else begin
      cnt_seam <= pending != 3'd0 && !freeze;
    end
  end

endmodule
