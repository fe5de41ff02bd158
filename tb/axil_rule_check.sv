`timescale 1ns/1ps
module axil_rule_check (
  input logic        clk,
  input logic        rst_n,
  input logic        rst_axil_n,
  input logic        div_phase,
  input logic [13:0] awaddr,
  input logic        awvalid,
  input logic        awready,
  input logic [31:0] wdata,
  input logic [3:0]  wstrb,
  input logic        wvalid,
  input logic        wready,
  input logic [1:0]  bresp,
  input logic        bvalid,
  input logic        bready,
  input logic [13:0] araddr,
  input logic        arvalid,
  input logic        arready,
  input logic [31:0] rdata,
  input logic [1:0]  rresp,
  input logic        rvalid,
  input logic        rready
);
  import gharial_tb_pkg::*;

  int unsigned core_falls = 0;
  int unsigned axil_falls = 0;
  int unsigned falls_seen = 0;
  logic quiet = 0;
  logic phase_known = 0;
  logic previous_phase;
  logic [38:0] previous_outputs;
  logic aw_waiting = 0;
  logic w_waiting = 0;
  logic ar_waiting = 0;
  logic b_waiting = 0;
  logic r_waiting = 0;
  logic [13:0] aw_held;
  logic [35:0] w_held;
  logic [13:0] ar_held;
  logic [1:0] b_held;
  logic [33:0] r_held;
  int unsigned addresses_taken = 0;
  int unsigned data_taken = 0;
  int unsigned responses = 0;
  int unsigned reads_taken = 0;
  int unsigned read_data = 0;

  always @(negedge rst_n)
    core_falls++;

  always @(negedge rst_axil_n)
    axil_falls++;

  always @(posedge clk) begin
    logic [38:0] outputs;
    logic in_reset;
    outputs = {awready, wready, arready, bvalid, bresp, rvalid, rresp, rdata};
    in_reset = !rst_n || !rst_axil_n || core_falls + axil_falls != falls_seen;
    falls_seen = core_falls + axil_falls;

    // divider phase and output launch
    if (phase_known && div_phase === previous_phase)
      fail($sformatf("div_phase stayed %0b for two clk cycles", div_phase));
    if (!in_reset && quiet && div_phase && outputs !== previous_outputs)
      fail($sformatf("AXI4-Lite outputs changed at a clk edge that is not an axil_clk edge (%h to %h)",
                     previous_outputs, outputs));
    phase_known <= !$isunknown(div_phase);
    previous_phase <= div_phase;
    previous_outputs <= outputs;
    quiet <= !in_reset;

    // handshake rules at axil_clk edges
    if (in_reset) begin
      aw_waiting <= 0;
      w_waiting <= 0;
      ar_waiting <= 0;
      b_waiting <= 0;
      r_waiting <= 0;
      addresses_taken <= 0;
      data_taken <= 0;
      responses <= 0;
      reads_taken <= 0;
      read_data <= 0;
    end else if (div_phase) begin
      if (aw_waiting && (!awvalid || awaddr !== aw_held))
        fail("awvalid or awaddr changed before awready");
      if (w_waiting && (!wvalid || {wstrb, wdata} !== w_held))
        fail("wvalid, wdata or wstrb changed before wready");
      if (ar_waiting && (!arvalid || araddr !== ar_held))
        fail("arvalid or araddr changed before arready");
      if (b_waiting && (!bvalid || bresp !== b_held))
        fail("bvalid or bresp changed before bready");
      if (r_waiting && (!rvalid || {rresp, rdata} !== r_held))
        fail("rvalid, rdata or rresp changed before rready");
      aw_waiting <= awvalid && !awready;
      w_waiting <= wvalid && !wready;
      ar_waiting <= arvalid && !arready;
      b_waiting <= bvalid && !bready;
      r_waiting <= rvalid && !rready;
      aw_held <= awaddr;
      w_held <= {wstrb, wdata};
      ar_held <= araddr;
      b_held <= bresp;
      r_held <= {rresp, rdata};

      // one write and one read at a time, and no response without a request
      if (awvalid && awready && addresses_taken > responses)
        fail("a second write address was taken before the first write's response");
      if (wvalid && wready && data_taken > responses)
        fail("a second write data was taken before the first write's response");
      if (arvalid && arready && reads_taken > read_data)
        fail("a second read address was taken before the first read's data");
      if (bvalid && (addresses_taken + (awvalid && awready) <= responses
                     || data_taken + (wvalid && wready) <= responses))
        fail("bvalid without a write taken");
      if (rvalid && reads_taken + (arvalid && arready) <= read_data)
        fail("rvalid without a read taken");
      addresses_taken <= addresses_taken + (awvalid && awready);
      data_taken <= data_taken + (wvalid && wready);
      responses <= responses + (bvalid && bready);
      reads_taken <= reads_taken + (arvalid && arready);
      read_data <= read_data + (rvalid && rready);
    end
  end

endmodule
