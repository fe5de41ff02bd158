module window (
  input  logic        clk_pipe,
  input  logic        rst_n,

  input  logic        first_seam,
  input  logic        last_seam,

  input  logic        shift,
  input  logic        gap_pass,
  input  logic        south_zero,
  input  logic        load_vertical,
  input  logic        compute,
  input  logic        column_first,
  input  logic        column_last,
  input  logic        column_near_first,
  input  logic        column_near_last,
  input  logic        row_near_gap,
  input  logic        row_gap,

  input  logic [59:0] north_word,
  input  logic [59:0] center_word,
  input  logic [59:0] link_word,
  input  logic [59:0] vertical_word,

  input  logic [2:0]  first_capture,
  input  logic [2:0]  last_capture,
  input  logic [59:0] first_word,
  input  logic [59:0] last_word,

  output logic        op_valid,
  output logic [1:0]  op_class,
  output logic [59:0] op_center,
  output logic [69:0] op_edge,
  output logic [69:0] op_corner,

  output logic [59:0] right_center,
  output logic [59:0] right_south
);

  // Rows are indexed 0 for y-1, 1 for y and 2 for y+1. A halo word arrives in
  // the order y-1, y+1, y, the first at the edge where its column shifts in.
  // It is written into the left column for center 0 and into the right column
  // for center 127, over the shift. A module edge reads as zero.

  logic [59:0] left [3];
  logic [59:0] middle [3];
  logic [59:0] right [3];

  localparam int HALO_ROW [3] = '{0, 2, 1};

  always_ff @(posedge clk_pipe) begin
    if (shift) begin
      middle <= right;
    end
  end

  for (genvar word = 0; word < 3; word++) begin : halo_g
    localparam int ROW = HALO_ROW[word];

    always_ff @(posedge clk_pipe) begin
      if (first_capture[word]) begin
        left[ROW] <= first_seam ? first_word : '0;
      end else if (shift) begin
        left[ROW] <= middle[ROW];
      end
    end

    if (ROW == 0) begin : north_g
      always_ff @(posedge clk_pipe) begin
        if (last_capture[word]) begin
          right[0] <= last_seam ? last_word : '0;
        end else if (shift) begin
          right[0] <= north_word;
        end
      end
    end else if (ROW == 1) begin : center_g
      always_ff @(posedge clk_pipe) begin
        if (last_capture[word]) begin
          right[1] <= last_seam ? last_word : '0;
        end else if (shift) begin
          right[1] <= center_word;
        end
      end
    end else begin : south_g
      always_ff @(posedge clk_pipe) begin
        if (last_capture[word]) begin
          right[2] <= last_seam ? last_word : '0;
        end else if (shift && !gap_pass) begin
          right[2] <= south_zero ? '0 : link_word;
        end else if (load_vertical) begin
          right[2] <= vertical_word;
        end
      end
    end
  end

  assign right_center = right[1];
  assign right_south = right[2];

  // operands
  // The sums take two cycles, pairs in the last cycle of the slot and totals
  // in the next one, where the lanes sample them.

  logic [59:0] center_q;
  logic [64:0] vertical_q;
  logic [64:0] horizontal_q;
  logic [64:0] west_pair_q;
  logic [64:0] east_pair_q;
  logic [1:0]  class_q;
  logic        valid_q;

  for (genvar plane = 0; plane < 5; plane++) begin : plane_g
    localparam int LOW = 12 * plane;

    always_ff @(posedge clk_pipe) begin
      if (compute) begin
        center_q[LOW +: 12] <= middle[1][LOW +: 12];
        vertical_q[13*plane +: 13] <= 13'(middle[0][LOW +: 12]) + 13'(middle[2][LOW +: 12]);
        horizontal_q[13*plane +: 13] <= 13'(left[1][LOW +: 12]) + 13'(right[1][LOW +: 12]);
        west_pair_q[13*plane +: 13] <= 13'(left[0][LOW +: 12]) + 13'(left[2][LOW +: 12]);
        east_pair_q[13*plane +: 13] <= 13'(right[0][LOW +: 12]) + 13'(right[2][LOW +: 12]);
      end
    end

    assign op_center[LOW +: 12] = center_q[LOW +: 12];
    assign op_edge[14*plane +: 14] = 14'(vertical_q[13*plane +: 13]) + 14'(horizontal_q[13*plane +: 13]);
    assign op_corner[14*plane +: 14] = 14'(west_pair_q[13*plane +: 13]) + 14'(east_pair_q[13*plane +: 13]);
  end

  // position class

  logic seam_column;
  logic near_column;

  assign seam_column = (column_first && first_seam) || (column_last && last_seam);
  assign near_column = (column_near_first && first_seam) || (column_near_last && last_seam);

  always_ff @(posedge clk_pipe) begin
    if (compute) begin
      if (seam_column && row_gap) begin
        class_q <= 2'd3;
      end else if (seam_column || row_gap) begin
        class_q <= 2'd2;
      end else if (near_column || row_near_gap) begin
        class_q <= 2'd1;
      end else begin
        class_q <= 2'd0;
      end
    end
  end

  always_ff @(posedge clk_pipe) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= compute;
    end
  end

  assign op_class = class_q;
  assign op_valid = valid_q;

endmodule
