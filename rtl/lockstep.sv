module lockstep (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  part_stall,
  input  logic        top_stall,
  output logic [7:0]  part_freeze,
  output logic [3:0]  top_advance,

  input  logic [7:0]        row0_ready,
  input  logic [7:0][14:0]  row0_step,
  output logic [7:0]        part_fill,
  output logic [14:0]       part_step,

  input  logic        frame_sync,
  output logic        link_run,

  input  logic        stall_clear,
  output logic [15:0] frame_sync_count,
  output logic [15:0] stall_count
);

  // stall and freeze
  // Every partition gets its own copy of the freeze register, and the top's logic four
  // copies of its inverse (the clock gate and the splitter's three groups), all loaded
  // from the one stall register, so the latency is equal everywhere.

  logic stall_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_any <= 1'b0;
      part_freeze <= '0;
      top_advance <= '1;
    end else begin
      stall_any <= |{part_stall, top_stall};
      part_freeze <= {8{stall_any}};
      top_advance <= {4{~stall_any}};
    end
  end

  // next frame's row 0 in every partition
  // Once all eight are ready, every partition takes the frame that lies the smallest
  // of the eight steps beyond its expected one. The steps come from across the die,
  // so they are registered before the minimum is formed.

  function automatic logic [14:0] smaller(input logic [14:0] first, input logic [14:0] second);
    return (second < first) ? second : first;
  endfunction

  logic [7:0]       ready_in;
  logic [7:0][14:0] step_in;
  logic [3:0][14:0] pair_min;
  logic [1:0][14:0] quad_min;
  logic             fill_all;
  logic [14:0]      step_min;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_in <= '0;
      step_in <= '0;
    end else begin
      ready_in <= row0_ready;
      step_in <= row0_step;
    end
  end

  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      pair_min[pair] = smaller(step_in[2 * pair], step_in[2 * pair + 1]);
    end
    quad_min[0] = smaller(pair_min[0], pair_min[1]);
    quad_min[1] = smaller(pair_min[2], pair_min[3]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_all <= 1'b0;
      step_min <= '0;
      part_fill <= '0;
      part_step <= '0;
    end else begin
      fill_all <= &ready_in;
      step_min <= smaller(quad_min[0], quad_min[1]);
      part_fill <= {8{fill_all}};
      part_step <= step_min;
    end
  end

  // frame sync and the run flag
  // The run flag tags each link word as the port takes it, so every link opens at the
  // same port edge however many stages its pipeline has. A header taken at the edge
  // after the one that samples the first pulse is the first one used.

  logic sync_seen;
  logic run;

  assign link_run = sync_seen | run;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_seen <= 1'b0;
      run <= 1'b0;
      frame_sync_count <= '0;
    end else begin
      sync_seen <= frame_sync;
      run <= run | sync_seen;
      frame_sync_count <= frame_sync_count + 16'(sync_seen);
    end
  end

  // cycles frozen, saturating, and a clear wins over a count

  always_ff @(posedge clk) begin
    if (!rst_n || stall_clear)
      stall_count <= '0;
    else if (!top_advance[0] && stall_count != 16'hFFFF)
      stall_count <= stall_count + 16'd1;
  end

endmodule
