module clk_rst #(
  parameter int CORE_COPIES = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   rst_axil_n,
  input  logic                   test_mode,
  output logic                   axil_clk,
  output logic                   div_phase,
  output logic [7:0]             rst_part_n,
  output logic [CORE_COPIES-1:0] rst_core_n,
  output logic                   core_ready,
  output logic                   rst_axil_sync_n
);

  // core reset synchronizer

  logic core_sync_n;

  sync_2ff u_sync_core (
    .clk (clk),
    .d   (rst_n),
    .q   (core_sync_n)
  );

  // divider
  // axil_clk runs through both resets, and the toggle has no reset. The toggle is written
  // as an if so that an unknown value takes the else branch: four-state simulation then
  // starts the divider at the first edge, as any hardware state would.

  always_ff @(posedge clk) begin
    if (div_phase)
      div_phase <= 1'b0;
    else
      div_phase <= 1'b1;
  end

  clock_gate u_gate_axil (
    .clk       (clk),
    .enable    (div_phase),
    .test_mode (test_mode),
    .clk_gated (axil_clk)
  );

  // partition reset pipeline
  // The last stage is copied once for each partition, and the top's logic gets
  // CORE_COPIES copies, so every partition leaves reset at the same edge as the top. The
  // stage before it has a copy for each row of the floorplan (chips 0 to 2, 3 to 5, 6
  // and 7) and one for the top, so that no register fans out over the whole die. The
  // copies are loaded through an if for the same reason as the toggle: until rst_n has
  // come through, an unknown stage reads as reset in four-state simulation. A
  // partition's copy holds the reset itself, so that the kit's flop, whose only output is
  // inverted, drives the partition's pin without a gate: the partition leaves that pin
  // about 80 ps.

  logic [1:0] reset_stage;
  logic [3:0] reset_tail;
  logic [3:0] reset_done;
  logic [7:0] part_reset;

  always_comb begin
    for (int g = 0; g < 4; g++)
      if (reset_tail[g])
        reset_done[g] = 1'b1;
      else
        reset_done[g] = 1'b0;
  end

  always_ff @(posedge clk) begin
    reset_stage <= {reset_stage[0], core_sync_n};
    reset_tail <= {4{reset_stage[1]}};
    part_reset <= ~{{2{reset_done[2]}}, {3{reset_done[1]}}, {3{reset_done[0]}}};
    rst_core_n <= {CORE_COPIES{reset_done[3]}};
    core_ready <= reset_done[3];
  end

  assign rst_part_n = ~part_reset;

  // axil_clk domain reset
  // rst_n also clears the slave, so both inputs go into its synchronizer.

  sync_2ff u_sync_axil (
    .clk (axil_clk),
    .d   (rst_n & rst_axil_n),
    .q   (rst_axil_sync_n)
  );

endmodule
