module corr_lanes #(
  parameter int LANES = 15
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          op_valid,
  input  logic [1:0]    op_class,
  input  logic [59:0]   op_center,
  input  logic [69:0]   op_edge,
  input  logic [69:0]   op_corner,
  input  logic [2879:0] coef,
  output logic          res_valid,
  output logic [79:0]   res_pixel,
  output logic          res_saturated
);

  // product numbering
  // Product q belongs to target plane i for plane_start(i) <= q < plane_start(i + 1). Inside
  // the plane, r = q - plane_start(i) gives source plane j = r / 3 and term r % 3 (center,
  // edge, corner), and lane l takes products l P to l P + P - 1, one a cycle.

  function automatic int plane_start(input int plane);
    return 3 * plane * (plane + 1) / 2;
  endfunction

  function automatic int plane_of(input int product);
    int plane;
    plane = 0;
    while (plane < 4 && plane_start(plane + 1) <= product)
      plane = plane + 1;
    return plane;
  endfunction

  function automatic int source_of(input int product);
    return (product - plane_start(plane_of(product))) / 3;
  endfunction

  function automatic int term_of(input int product);
    return (product - plane_start(plane_of(product))) % 3;
  endfunction

  function automatic int coef_offset(input int product);
    int plane;
    plane = plane_of(product);
    return 15 * term_of(product) + plane * (plane + 1) / 2 + source_of(product);
  endfunction

  // products that take the same operand in every cycle let two lanes share one register
  function automatic int operand_code(input int product);
    int code;
    code = 0;
    if (product < 45)
      code = 1 + 5 * term_of(product) + source_of(product);
    return code;
  endfunction

  function automatic int operand_owner(input int lane, input int cycles);
    int owner;
    owner = lane;
    for (int other = lane - 1; other >= 0; other--) begin
      int same;
      same = 1;
      for (int m = 0; m < cycles; m++)
        if (operand_code(other * cycles + m) != operand_code(lane * cycles + m))
          same = 0;
      if (same == 1)
        owner = other;
    end
    return owner;
  endfunction

  function automatic int tree_depth(input int count);
    int depth;
    depth = 0;
    while ((1 << depth) < count)
      depth = depth + 1;
    return depth;
  endfunction

  function automatic int lane_count(input int plane, input int cycles);
    return (plane_start(plane + 1) - 1) / cycles - plane_start(plane) / cycles + 1;
  endfunction

  function automatic int deepest_tree(input int cycles);
    int depth;
    depth = 0;
    for (int plane = 0; plane < 5; plane++)
      if (tree_depth(lane_count(plane, cycles)) > depth)
        depth = tree_depth(lane_count(plane, cycles));
    return depth;
  endfunction

  // sizes
  localparam int PRODUCTS = 45;
  localparam int P = (PRODUCTS + LANES - 1) / LANES;
  // lanes past USED_LANES would get no product, so they are not built
  localparam int USED_LANES = (PRODUCTS + P - 1) / P;
  localparam int PHASE_W = (P > 1) ? tree_depth(P) : 1;
  localparam int PROD_W = 30;
  localparam int ACC_W = PROD_W + tree_depth(P);
  localparam int SUM_W = 34;
  localparam int DEPTH = deepest_tree(P);
  // capture, selection, two multiply stages, P accumulate cycles, the tree, the output
  localparam int LATENCY = 5 + P + DEPTH;
  localparam logic [PHASE_W-1:0] LAST_PHASE = PHASE_W'(P - 1);

  // operand capture and phase
  logic [59:0]        center_q;
  logic [69:0]        edge_q;
  logic [69:0]        corner_q;
  logic [1:0]         class_q;
  logic [PHASE_W-1:0] phase;
  logic [PHASE_W-1:0] phase_mult;
  logic [PHASE_W-1:0] phase_part;
  logic [PHASE_W-1:0] phase_acc;

  always_ff @(posedge clk) begin
    if (op_valid) begin
      center_q <= op_center;
      edge_q <= op_edge;
      corner_q <= op_corner;
      class_q <= op_class;
    end
  end

  // The counter rests at the last phase between pixels, so the selected operands and the
  // multipliers stay still while the lanes are idle.
  always_ff @(posedge clk) begin
    if (!rst_n)
      phase <= LAST_PHASE;
    else if (op_valid)
      phase <= '0;
    else if (phase != LAST_PHASE)
      phase <= phase + 1'b1;
  end

  always_ff @(posedge clk) begin
    phase_mult <= phase;
    phase_part <= phase_mult;
    phase_acc <= phase_part;
  end

  // lanes
  logic signed [ACC_W-1:0] partial [USED_LANES][5];

  for (genvar lane = 0; lane < USED_LANES; lane++) begin : lane_g
    localparam int OWNER = operand_owner(lane, P);
    logic [15:0]              coef_choice [1 << PHASE_W][4];
    logic [13:0]              operand;
    logic signed [15:0]       weight;
    logic signed [20:0]       part [3];
    logic signed [PROD_W-1:0] product;

    // operand selection
    if (OWNER == lane) begin : select_g
      logic [13:0] operand_choice [1 << PHASE_W];

      for (genvar m = 0; m < (1 << PHASE_W); m++) begin : slot_g
        localparam int Q = lane * P + m;
        localparam int J = source_of(Q);
        localparam int TERM = term_of(Q);
        if (m >= P || Q >= PRODUCTS) begin : idle_g
          assign operand_choice[m] = '0;
        end else if (TERM == 0) begin : center_g
          assign operand_choice[m] = {2'b00, center_q[12*J +: 12]};
        end else if (TERM == 1) begin : edge_g
          assign operand_choice[m] = edge_q[14*J +: 14];
        end else begin : corner_g
          assign operand_choice[m] = corner_q[14*J +: 14];
        end
      end

      always_ff @(posedge clk) begin
        operand <= operand_choice[phase];
      end
    end else begin : share_g
      assign operand = lane_g[OWNER].operand;
    end

    // coefficient selection by phase and class
    for (genvar m = 0; m < (1 << PHASE_W); m++) begin : slot_g
      localparam int Q = lane * P + m;
      for (genvar c = 0; c < 4; c++) begin : class_g
        if (m >= P || Q >= PRODUCTS) begin : idle_g
          assign coef_choice[m][c] = '0;
        end else begin : busy_g
          localparam int OFFSET = 45 * c + coef_offset(Q);
          assign coef_choice[m][c] = coef[16*OFFSET +: 16];
        end
      end
    end

    always_ff @(posedge clk) begin
      weight <= coef_choice[phase][class_q];
    end

    // multiply by three digits of the operand, then add the digit products
    always_ff @(posedge clk) begin
      part[0] <= weight * signed'({1'b0, operand[4:0]});
      part[1] <= weight * signed'({1'b0, operand[9:5]});
      part[2] <= weight * signed'({2'b00, operand[13:10]});
      product <= PROD_W'(part[0]) + (PROD_W'(part[1]) <<< 5) + (PROD_W'(part[2]) <<< 10);
    end

    // one accumulator for each target plane that the lane serves
    for (genvar plane = 0; plane < 5; plane++) begin : part_g
      localparam int LOW = (plane_start(plane) > lane * P) ? plane_start(plane) : lane * P;
      localparam int HIGH_PLANE = (plane_start(plane + 1) < PRODUCTS) ? plane_start(plane + 1) : PRODUCTS;
      localparam int HIGH = (HIGH_PLANE < lane * P + P) ? HIGH_PLANE : lane * P + P;
      if (LOW < HIGH) begin : serve_g
        localparam logic [PHASE_W-1:0] FIRST = PHASE_W'(LOW - lane * P);
        localparam logic [PHASE_W-1:0] LAST = PHASE_W'(HIGH - 1 - lane * P);
        // the lane that opens a plane also carries the rounding half
        localparam logic signed [ACC_W-1:0] START = (LOW == plane_start(plane)) ? ACC_W'(8192) : '0;
        logic signed [ACC_W-1:0] sum;
        logic signed [ACC_W-1:0] base;
        logic signed [ACC_W-1:0] addend;

        assign base = (phase_acc == FIRST) ? START : sum;

        if (HIGH == lane * P + P) begin : to_end_g
          assign addend = ACC_W'(product);
        end else begin : early_end_g
          assign addend = (phase_acc <= LAST) ? ACC_W'(product) : '0;
        end

        always_ff @(posedge clk) begin
          sum <= base + addend;
        end

        assign partial[lane][plane] = sum;
      end else begin : skip_g
        assign partial[lane][plane] = '0;
      end
    end
  end

  // valid pipeline
  logic [LATENCY-2:0] valid_pipe;
  logic               done;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_pipe <= '0;
    else
      valid_pipe <= {valid_pipe[LATENCY-3:0], op_valid};
  end

  assign done = valid_pipe[LATENCY-2];

  // plane sums, one adder level a cycle, then round and clip
  // A plane with a shallower tree is clipped early and waits as 17 bits, not as its sum.
  logic [16:0] plane_result [5];

  for (genvar plane = 0; plane < 5; plane++) begin : plane_g
    localparam int FIRST_LANE = plane_start(plane) / P;
    localparam int COUNT = lane_count(plane, P);
    localparam int LEVELS = tree_depth(COUNT);

    for (genvar level = 0; level <= LEVELS; level++) begin : level_g
      localparam int NODES = (COUNT + (1 << level) - 1) >> level;
      logic signed [SUM_W-1:0] node [NODES];

      if (level == 0) begin : leaf_g
        for (genvar k = 0; k < NODES; k++) begin : node_g
          assign node[k] = SUM_W'(partial[FIRST_LANE + k][plane]);
        end
      end else begin : add_g
        localparam int BELOW = (COUNT + (1 << (level - 1)) - 1) >> (level - 1);
        for (genvar k = 0; k < NODES; k++) begin : node_g
          if (2 * k + 1 < BELOW) begin : pair_g
            always_ff @(posedge clk) begin
              node[k] <= level_g[level-1].node[2*k] + level_g[level-1].node[2*k+1];
            end
          end else begin : pass_g
            always_ff @(posedge clk) begin
              node[k] <= level_g[level-1].node[2*k];
            end
          end
        end
      end
    end

    // The sum already holds the rounding half, so bits 33:14 are the rounded value.
    logic signed [SUM_W-1:0] sum;
    logic                    negative;
    logic                    over;
    logic [16:0]             wait_line [DEPTH - LEVELS + 1];

    assign sum = level_g[LEVELS].node[0];
    assign negative = sum[SUM_W-1];
    assign over = !negative && (sum[SUM_W-2:30] != '0);
    assign wait_line[0] = {negative || over, negative ? 16'h0000 : over ? 16'hFFFF : sum[29:14]};

    for (genvar stage = 1; stage <= DEPTH - LEVELS; stage++) begin : wait_g
      always_ff @(posedge clk) begin
        wait_line[stage] <= wait_line[stage-1];
      end
    end

    assign plane_result[plane] = wait_line[DEPTH - LEVELS];
  end

  // outputs
  logic [79:0] pixel;
  logic [4:0]  clip;

  for (genvar plane = 0; plane < 5; plane++) begin : out_g
    assign pixel[16*plane +: 16] = plane_result[plane][15:0];
    assign clip[plane] = plane_result[plane][16];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_saturated <= 1'b0;
    end else begin
      res_valid <= done;
      res_saturated <= done && (clip != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (done)
      res_pixel <= pixel;
  end

endmodule
