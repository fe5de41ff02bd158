module corr_lanes_tb #(
  parameter int LANES = 15
);

  localparam int P = (45 + LANES - 1) / LANES;
  localparam int BURSTS = 60;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          op_valid = 1'b0;
  logic [1:0]    op_class = '0;
  logic [59:0]   op_center = '0;
  logic [69:0]   op_edge = '0;
  logic [69:0]   op_corner = '0;
  logic [2879:0] coef = '0;
  logic          res_valid;
  logic [79:0]   res_pixel;
  logic          res_saturated;

  corr_lanes #(.LANES(LANES)) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .op_valid      (op_valid),
    .op_class      (op_class),
    .op_center     (op_center),
    .op_edge       (op_edge),
    .op_corner     (op_corner),
    .coef          (coef),
    .res_valid     (res_valid),
    .res_pixel     (res_pixel),
    .res_saturated (res_saturated)
  );

  always #1 clk = ~clk;

  // cycle count, inputs change at the falling edge
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  typedef struct {
    int          due;
    logic [79:0] pixel;
    logic        saturated;
  } result_t;

  result_t expected [$];
  int      latency;
  int      errors = 0;
  int      checked = 0;
  int      coef_locked_until = -1;
  int      last_pixel_cycle = -1000;
  logic    release_pending = 1'b0;

  // coverage of the stimulus
  int      class_seen [4] = '{0, 0, 0, 0};
  int      saturated_seen = 0;
  int      clean_seen = 0;
  int      back_to_back = 0;
  int      spaced = 0;
  int      late_coef_changes = 0;
  int      dropped_by_reset = 0;

  // reference calculation
  function automatic logic signed [15:0] coefficient(input logic [2879:0] set, input int cls, input int term, input int i, input int j);
    return set[16 * (45 * cls + 15 * term + i * (i + 1) / 2 + j) +: 16];
  endfunction

  function automatic void reference(input logic [1:0] cls, input logic [59:0] center, input logic [69:0] edges,
                                    input logic [69:0] corners, input logic [2879:0] set,
                                    output logic [79:0] pixel, output logic saturated);
    saturated = 1'b0;
    for (int i = 0; i < 5; i++) begin
      longint sum;
      longint rounded;
      longint value;
      sum = 0;
      for (int j = 0; j <= i; j++) begin
        sum += longint'(coefficient(set, int'(cls), 0, i, j)) * longint'(center[12*j +: 12]);
        sum += longint'(coefficient(set, int'(cls), 1, i, j)) * longint'(edges[14*j +: 14]);
        sum += longint'(coefficient(set, int'(cls), 2, i, j)) * longint'(corners[14*j +: 14]);
      end
      rounded = sum + 8192;
      value = rounded / 16384;
      if (rounded < 0 && value * 16384 != rounded)
        value -= 1;
      if (value < 0) begin
        value = 0;
        saturated = 1'b1;
      end else if (value > 65535) begin
        value = 65535;
        saturated = 1'b1;
      end
      pixel[16*i +: 16] = value[15:0];
    end
  endfunction

  // stimulus tasks
  function automatic logic [15:0] random_coefficient(input int mode);
    int pick;
    pick = $urandom_range(0, 9);
    if (mode == 0) begin
      if (pick == 0) return 16'h8000;
      if (pick == 1) return 16'h7FFF;
      if (pick == 2) return 16'h0000;
      return 16'($urandom);
    end
    if (mode == 1) begin
      if (pick < 3) return 16'h0000;
      return 16'($signed($urandom_range(0, 4096)) - 2048);
    end
    if (pick < 5) return 16'h0000;
    if (pick == 5) return 16'h8000;
    if (pick == 6) return 16'h7FFF;
    return 16'($urandom);
  endfunction

  function automatic logic [2879:0] random_set(input int mode);
    logic [2879:0] set;
    for (int n = 0; n < 180; n++)
      set[16*n +: 16] = random_coefficient(mode);
    // gentle sets keep a diagonal near 1.0, so most pixels stay inside the range
    if (mode == 1)
      for (int cls = 0; cls < 4; cls++)
        for (int i = 0; i < 5; i++)
          set[16 * (45 * cls + i * (i + 1) / 2 + i) +: 16] = 16'(14000 + $urandom_range(0, 4000));
    return set;
  endfunction

  function automatic logic [2879:0] identity_set();
    logic [2879:0] set;
    set = '0;
    for (int cls = 0; cls < 4; cls++)
      for (int i = 0; i < 5; i++)
        set[16 * (45 * cls + i * (i + 1) / 2 + i) +: 16] = 16'h4000;
    return set;
  endfunction

  function automatic logic [11:0] random_center();
    int pick;
    pick = $urandom_range(0, 7);
    if (pick == 0) return 12'h000;
    if (pick == 1) return 12'hFFF;
    return 12'($urandom);
  endfunction

  function automatic logic [13:0] random_sum();
    int pick;
    pick = $urandom_range(0, 7);
    if (pick == 0) return 14'h0000;
    if (pick == 1) return 14'h3FFF;
    if (pick == 2) return 14'd16380;
    return 14'($urandom);
  endfunction

  task automatic scramble_operands();
    op_class = 2'($urandom);
    op_center = 60'({$urandom, $urandom});
    op_edge = 70'({$urandom, $urandom, $urandom});
    op_corner = 70'({$urandom, $urandom, $urandom});
  endtask

  task automatic idle_cycle();
    @(negedge clk);
    op_valid = 1'b0;
    scramble_operands();
  endtask

  // Coefficients may change outside the cycles in which a pixel samples them (its op_valid
  // cycle and the P cycles after it). Changes are made while earlier pixels are still in the
  // multipliers and adders.
  task automatic change_coef(input logic [2879:0] set);
    while (cycle <= coef_locked_until)
      idle_cycle();
    if (expected.size() > 0)
      late_coef_changes++;
    coef = set;
  endtask

  task automatic send_pixel(input logic [1:0] cls, input logic [59:0] center, input logic [69:0] edges,
                            input logic [69:0] corners);
    result_t entry;
    @(negedge clk);
    // a pixel right after a reset comes in the first cycle without it
    if (release_pending) begin
      rst_n = 1'b1;
      release_pending = 1'b0;
    end
    if (cycle - last_pixel_cycle == P)
      back_to_back++;
    else
      spaced++;
    op_valid = 1'b1;
    op_class = cls;
    op_center = center;
    op_edge = edges;
    op_corner = corners;
    reference(cls, center, edges, corners, coef, entry.pixel, entry.saturated);
    entry.due = cycle + latency;
    expected.push_back(entry);
    last_pixel_cycle = cycle;
    coef_locked_until = cycle + P;
    class_seen[cls]++;
    if (entry.saturated)
      saturated_seen++;
    else
      clean_seen++;
    for (int m = 1; m < P; m++)
      idle_cycle();
  endtask

  task automatic send_random_pixel(input int cls);
    logic [59:0] center;
    logic [69:0] edges;
    logic [69:0] corners;
    for (int j = 0; j < 5; j++) begin
      center[12*j +: 12] = random_center();
      edges[14*j +: 14] = random_sum();
      corners[14*j +: 14] = random_sum();
    end
    send_pixel(2'(cls), center, edges, corners);
  endtask

  task automatic reset_for(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    while (expected.size() > 0 && expected[$].due > cycle) begin
      void'(expected.pop_back());
      dropped_by_reset++;
    end
    repeat (cycles - 1) begin
      @(negedge clk);
      op_valid = 1'($urandom);
      scramble_operands();
    end
    release_pending = 1'b1;
  endtask

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1);
    end
  endtask

  always @(posedge clk)
    if (errors >= 20)
      finish_bench();

  // output check, every cycle, on the values before the edge
  always @(posedge clk) begin
    if (expected.size() > 0 && expected[0].due == cycle) begin
      result_t entry;
      entry = expected.pop_front();
      checked++;
      if (!res_valid) begin
        errors++;
        $display("ERROR: cycle %0d: res_valid low where a result is due", cycle);
      end else if (res_pixel !== entry.pixel || res_saturated !== entry.saturated) begin
        errors++;
        $display("ERROR: cycle %0d: got %h sat %b, expected %h sat %b", cycle, res_pixel, res_saturated,
               entry.pixel, entry.saturated);
      end
    end else if (cycle > 0) begin
      // registers are unknown until the first edge under reset
      if (res_valid !== 1'b0) begin
        errors++;
        $display("ERROR: cycle %0d: res_valid without a result due", cycle);
      end
      if (res_saturated !== 1'b0) begin
        errors++;
        $display("ERROR: cycle %0d: res_saturated high without res_valid", cycle);
      end
    end
  end

  initial begin
    logic [59:0] center;
    logic [69:0] edges;
    logic [69:0] corners;

    latency = dut.LATENCY;
    $display("corr_lanes_tb: LANES %0d, P %0d, latency %0d", LANES, P, latency);
    coef = identity_set();

    // reset, with pixels offered while it is asserted
    repeat (4) begin
      @(negedge clk);
      op_valid = 1'($urandom);
      scramble_operands();
    end
    release_pending = 1'b1;

    // identity: every plane passes its center counter
    for (int n = 0; n < 40; n++)
      send_random_pixel(n % 4);

    // rounding: 0.5 on the diagonal halves each counter, ties upward
    begin
      logic [2879:0] set;
      set = '0;
      for (int cls = 0; cls < 4; cls++)
        for (int i = 0; i < 5; i++)
          set[16 * (45 * cls + i * (i + 1) / 2 + i) +: 16] = 16'h2000;
      change_coef(set);
    end
    for (int n = 0; n < 40; n++)
      send_random_pixel(n % 4);

    // extremes: all coefficients at one end, operands at their maxima and at zero
    center = '1;
    edges = '1;
    corners = '1;
    change_coef({180{16'h7FFF}});
    for (int cls = 0; cls < 4; cls++) begin
      send_pixel(2'(cls), center, edges, corners);
      send_pixel(2'(cls), '0, '0, '0);
    end
    change_coef({180{16'h8000}});
    for (int cls = 0; cls < 4; cls++) begin
      send_pixel(2'(cls), center, edges, corners);
      send_pixel(2'(cls), '0, '0, '0);
      send_pixel(2'(cls), {5{12'd1}}, '0, '0);
    end

    // random bursts, back to back or with gaps, and one reset in mid-traffic
    for (int burst = 0; burst < BURSTS; burst++) begin
      int mode;
      int length;
      int gaps;
      mode = burst % 3;
      change_coef(random_set(mode));
      length = $urandom_range(10, 60);
      gaps = $urandom_range(0, 1);
      for (int n = 0; n < length; n++) begin
        send_random_pixel($urandom_range(0, 3));
        if (burst == BURSTS / 2 && n == length / 2)
          reset_for(4);
        if (gaps == 1) begin
          repeat ($urandom_range(0, 2 * P + 2))
            idle_cycle();
          if (cycle > coef_locked_until && $urandom_range(0, 3) == 0)
            change_coef(random_set(mode));
        end
      end
    end

    // drain
    repeat (latency + 4)
      idle_cycle();

    if (expected.size() != 0) begin
      errors++;
      $display("ERROR: %0d results never came", expected.size());
    end
    foreach (class_seen[cls])
      if (class_seen[cls] < 20) begin
        errors++;
        $display("ERROR: class %0d had only %0d pixels", cls, class_seen[cls]);
      end
    if (saturated_seen < 20 || clean_seen < 20 || back_to_back < 100 || spaced < 100 ||
        late_coef_changes < 10 || dropped_by_reset < 1) begin
      errors++;
      $display("ERROR: thin stimulus: saturated %0d, clean %0d, back to back %0d, spaced %0d, late coefficient changes %0d, dropped by reset %0d",
             saturated_seen, clean_seen, back_to_back, spaced, late_coef_changes, dropped_by_reset);
    end

    $display("corr_lanes_tb: %0d results checked, %0d saturated, %0d back to back, %0d spaced, %0d late coefficient changes",
             checked, saturated_seen, back_to_back, spaced, late_coef_changes);
    finish_bench();
  end

  initial begin
    #2000000;
    $display("BENCH FAIL: timeout");
    $fatal(1);
  end

endmodule
