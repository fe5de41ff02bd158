module lockstep (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  part_stall,
  input  logic        top_stall,
  output logic [7:0]  part_freeze,
  output logic [3:0]  top_advance,

  input  logic [7:0]  row0_ready,
  output logic [7:0]  part_fill,

  input  logic        frame_sync,
  output logic [7:0]  part_run,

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

  logic fill_all;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_all <= 1'b0;
      part_fill <= '0;
    end else begin
      fill_all <= &row0_ready;
      part_fill <= {8{fill_all}};
    end
  end

  // frame sync and the run flag

  logic sync_seen;
  logic run;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_seen <= 1'b0;
      run <= 1'b0;
      part_run <= '0;
      frame_sync_count <= '0;
    end else begin
      sync_seen <= frame_sync;
      run <= run | sync_seen;
      part_run <= {8{run}};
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
