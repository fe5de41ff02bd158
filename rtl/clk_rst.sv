module clk_rst (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       rst_axil_n,
  input  logic       test_mode,
  output logic       axil_clk,
  output logic       div_phase,
  output logic [7:0] rst_part_n,
  output logic       rst_core_n,
  output logic       core_ready,
  output logic       rst_axil_sync_n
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
  // The last stage is copied once for each partition and once for the top, so every
  // partition leaves reset at the same edge as the top's own logic. The copies are loaded
  // through an if for the same reason as the toggle: until rst_n has come through, an
  // unknown stage reads as reset in four-state simulation.

  logic [2:0] reset_stage;
  logic       reset_done;

  always_comb begin
    if (reset_stage[2])
      reset_done = 1'b1;
    else
      reset_done = 1'b0;
  end

  always_ff @(posedge clk) begin
    reset_stage <= {reset_stage[1:0], core_sync_n};
    rst_part_n <= {8{reset_done}};
    rst_core_n <= reset_done;
    core_ready <= reset_done;
  end

  // axil_clk domain reset
  // rst_n also clears the slave, so both inputs go into its synchronizer.

  sync_2ff u_sync_axil (
    .clk (axil_clk),
    .d   (rst_n & rst_axil_n),
    .q   (rst_axil_sync_n)
  );

endmodule
