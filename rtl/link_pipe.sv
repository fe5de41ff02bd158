module link_pipe #(
  parameter int STAGES = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_open,

  input  logic [31:0] s_tdata,
  input  logic        s_tvalid,
  output logic        s_tready,
  input  logic        s_tlast,
  input  logic        s_tuser,
  input  logic        s_run,

  output logic [31:0] m_tdata,
  output logic        m_tvalid,
  input  logic        m_tready,
  output logic        m_tlast,
  output logic        m_tuser,
  output logic        m_run
);

  // stage k takes from node k and drives node k + 1

  logic [STAGES:0][34:0] node_data;
  logic [STAGES:0]       node_valid;
  logic [STAGES:0]       node_ready;

  // The reset input closes the port at once, but only at the port. The stage
  // behind it sees the raw valid, so no register takes the asynchronous reset,
  // and a word that it takes in the cycles before its synchronized reset
  // arrives is cleared by that reset, while the sender saw no transfer.
  assign node_data[0] = {s_run, s_tuser, s_tlast, s_tdata};
  assign node_valid[0] = s_tvalid;
  assign s_tready = node_ready[0] & port_open;

  assign {m_run, m_tuser, m_tlast, m_tdata} = node_data[STAGES];
  assign m_tvalid = node_valid[STAGES];
  assign node_ready[STAGES] = m_tready;

  // The port keeps the partition's rate of three words in any four cycles, so the port
  // stage remembers its last two transfers.

  logic [1:0] recent;
  logic       port_take;

  assign port_take = node_valid[0] & node_ready[0];

  always_ff @(posedge clk) begin
    if (!rst_n)
      recent <= '0;
    else
      recent <= {recent[0], port_take};
  end

  for (genvar k = 0; k < STAGES; k++) begin : g_stage

    // skid buffer with a registered ready

    logic [34:0] main_data;
    logic [34:0] skid_data;
    logic        main_valid;
    logic        skid_valid;
    logic        ready;
    logic        take;
    logic        main_free;
    logic        rate_full;

    assign take = node_valid[k] & ready;
    assign main_free = ~main_valid | node_ready[k + 1];

    if (k == 0) begin : g_rate
      assign rate_full = &{recent[1:0], take};
    end else begin : g_no_rate
      assign rate_full = 1'b0;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        main_valid <= 1'b0;
        skid_valid <= 1'b0;
        ready <= 1'b0;
      end else if (main_free) begin
        main_valid <= skid_valid | take;
        skid_valid <= 1'b0;
        ready <= ~rate_full;
      end else if (take) begin
        skid_valid <= 1'b1;
        ready <= 1'b0;
      end else begin
        ready <= ~skid_valid & ~rate_full;
      end
    end

    always_ff @(posedge clk) begin
      if (main_free)
        main_data <= skid_valid ? skid_data : node_data[k];
      if (take & ~main_free)
        skid_data <= node_data[k];
    end

    assign node_data[k + 1] = main_data;
    assign node_valid[k + 1] = main_valid;
    assign node_ready[k] = ready;

  end

endmodule
