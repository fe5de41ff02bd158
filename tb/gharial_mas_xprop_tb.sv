`timescale 1ns/1ps
module gharial_mas_xprop_tb;

  localparam int LINKS = 8;
  localparam int RESET_CYCLES = 8;
  localparam logic [13:0] ID_ADDRESS = 14'h3000;
  localparam logic [13:0] TIMEOUT_BROADCAST = 14'h2190;
  localparam logic [13:0] TIMEOUT_PARTITION0 = 14'h0190;

  real period_ns = 0.7407;
  int unsigned settle_limit = 16;
  int unsigned seed = 1;
  logic clk = 0;
  logic rst_n = 0;
  logic rst_axil_n = 0;
  logic frame_sync = 0;
  int unsigned cycle = 0;
  int unsigned error_count = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("settle=%d", settle_limit));
    void'($value$plusargs("seed=%d", seed));
    forever begin
      #(period_ns / 2) clk = 1;
      #(period_ns - period_ns / 2) clk = 0;
    end
  end

  function automatic int unsigned draw(int unsigned below);
    seed = seed * 32'd1664525 + 32'd1013904223;
    return (seed >> 8) % below;
  endfunction

  // ports
  logic [31:0] link_tdata [LINKS];
  logic [LINKS-1:0] link_tvalid = 0;
  logic [LINKS-1:0] link_tready;
  logic [LINKS-1:0] link_tlast = 0;
  logic [LINKS-1:0] link_tuser = 0;
  logic [127:0] strm0_tdata;
  logic strm0_tvalid;
  logic strm0_tready = 0;
  logic strm0_tlast;
  logic strm0_tuser;
  logic [127:0] strm1_tdata;
  logic strm1_tvalid;
  logic strm1_tready = 0;
  logic strm1_tlast;
  logic strm1_tuser;
  logic [13:0] axil_awaddr = 0;
  logic axil_awvalid = 0;
  logic axil_awready;
  logic [31:0] axil_wdata = 0;
  logic [3:0] axil_wstrb = 0;
  logic axil_wvalid = 0;
  logic axil_wready;
  logic [1:0] axil_bresp;
  logic axil_bvalid;
  logic axil_bready = 0;
  logic [13:0] axil_araddr = 0;
  logic axil_arvalid = 0;
  logic axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic axil_rvalid;
  logic axil_rready = 0;
  logic div_phase;
  logic [15:0] scan_out;

  initial begin
    for (int k = 0; k < LINKS; k++)
      link_tdata[k] = 0;
  end

  gharial_mas dut (
    .clk,
    .rst_n,
    .rst_axil_n,
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'h0),
    .scan_out,
    .frame_sync,
    .div_phase,
    .link0_tdata(link_tdata[0]),
    .link0_tvalid(link_tvalid[0]),
    .link0_tready(link_tready[0]),
    .link0_tlast(link_tlast[0]),
    .link0_tuser(link_tuser[0]),
    .link1_tdata(link_tdata[1]),
    .link1_tvalid(link_tvalid[1]),
    .link1_tready(link_tready[1]),
    .link1_tlast(link_tlast[1]),
    .link1_tuser(link_tuser[1]),
    .link2_tdata(link_tdata[2]),
    .link2_tvalid(link_tvalid[2]),
    .link2_tready(link_tready[2]),
    .link2_tlast(link_tlast[2]),
    .link2_tuser(link_tuser[2]),
    .link3_tdata(link_tdata[3]),
    .link3_tvalid(link_tvalid[3]),
    .link3_tready(link_tready[3]),
    .link3_tlast(link_tlast[3]),
    .link3_tuser(link_tuser[3]),
    .link4_tdata(link_tdata[4]),
    .link4_tvalid(link_tvalid[4]),
    .link4_tready(link_tready[4]),
    .link4_tlast(link_tlast[4]),
    .link4_tuser(link_tuser[4]),
    .link5_tdata(link_tdata[5]),
    .link5_tvalid(link_tvalid[5]),
    .link5_tready(link_tready[5]),
    .link5_tlast(link_tlast[5]),
    .link5_tuser(link_tuser[5]),
    .link6_tdata(link_tdata[6]),
    .link6_tvalid(link_tvalid[6]),
    .link6_tready(link_tready[6]),
    .link6_tlast(link_tlast[6]),
    .link6_tuser(link_tuser[6]),
    .link7_tdata(link_tdata[7]),
    .link7_tvalid(link_tvalid[7]),
    .link7_tready(link_tready[7]),
    .link7_tlast(link_tlast[7]),
    .link7_tuser(link_tuser[7]),
    .strm0_tdata,
    .strm0_tvalid,
    .strm0_tready,
    .strm0_tlast,
    .strm0_tuser,
    .strm1_tdata,
    .strm1_tvalid,
    .strm1_tready,
    .strm1_tlast,
    .strm1_tuser,
    .axil_awaddr,
    .axil_awvalid,
    .axil_awready,
    .axil_wdata,
    .axil_wstrb,
    .axil_wvalid,
    .axil_wready,
    .axil_bresp,
    .axil_bvalid,
    .axil_bready,
    .axil_araddr,
    .axil_arvalid,
    .axil_arready,
    .axil_rdata,
    .axil_rresp,
    .axil_rvalid,
    .axil_rready
  );

  // control outputs by the reset that clears them
  localparam int CORE_OUTPUTS = LINKS + 7;
  localparam int AXIL_OUTPUTS = 9;
  logic [CORE_OUTPUTS-1:0] core_outputs;
  logic [AXIL_OUTPUTS-1:0] axil_outputs;
  string core_names [CORE_OUTPUTS];
  string axil_names [AXIL_OUTPUTS] = '{"axil_awready", "axil_wready", "axil_bvalid", "axil_bresp[0]", "axil_bresp[1]",
                                       "axil_arready", "axil_rvalid", "axil_rresp[0]", "axil_rresp[1]"};

  assign core_outputs = {div_phase, strm1_tuser, strm1_tlast, strm1_tvalid, strm0_tuser, strm0_tlast, strm0_tvalid,
                         link_tready};
  assign axil_outputs = {axil_rresp, axil_rvalid, axil_arready, axil_bresp, axil_bvalid, axil_wready, axil_awready};

  initial begin
    for (int k = 0; k < LINKS; k++)
      core_names[k] = $sformatf("link%0d_tready", k);
    core_names[LINKS] = "strm0_tvalid";
    core_names[LINKS+1] = "strm0_tlast";
    core_names[LINKS+2] = "strm0_tuser";
    core_names[LINKS+3] = "strm1_tvalid";
    core_names[LINKS+4] = "strm1_tlast";
    core_names[LINKS+5] = "strm1_tuser";
    core_names[LINKS+6] = "div_phase";
  end

  // unknown outputs
  // Outputs are sampled at the falling clock edge, so every value seen is the one
  // that the next rising edge takes. The count of a group starts when its resets are
  // all high, and an unknown output fails once the count has reached the limit.
  int unsigned core_high = 0;
  int unsigned axil_high = 0;
  int unsigned core_settle = 0;
  int unsigned axil_settle = 0;
  int unsigned unknown_samples = 0;
  int unsigned checked_cycles = 0;

  task automatic check_group(string group, logic [31:0] values, int unsigned width, int unsigned high,
                             ref int unsigned settle);
    for (int unsigned bit_index = 0; bit_index < width; bit_index++) begin
      if (values[bit_index] !== 1'b0 && values[bit_index] !== 1'b1) begin
        if (high + 1 > settle)
          settle = high + 1;
        if (high >= settle_limit) begin
          unknown_samples++;
          error_count++;
          if (error_count <= 20)
            $display("ERROR cycle %0d: %s is unknown %0d cycles after its reset ended", cycle,
                     group == "core" ? core_names[bit_index] : axil_names[bit_index], high);
        end
      end
    end
  endtask

  task automatic sample_outputs();
    if (rst_n === 1'b1) begin
      check_group("core", 32'(core_outputs), CORE_OUTPUTS, core_high, core_settle);
      core_high++;
    end else begin
      core_high = 0;
    end
    if (rst_n === 1'b1 && rst_axil_n === 1'b1) begin
      check_group("axil", 32'(axil_outputs), AXIL_OUTPUTS, axil_high, axil_settle);
      axil_high++;
    end else begin
      axil_high = 0;
    end
    if (core_high >= settle_limit || axil_high >= settle_limit)
      checked_cycles++;
  endtask

  // handshakes at the last edge
  logic [LINKS-1:0] link_handshake = 0;
  bit axil_edge = 0;
  bit aw_handshake = 0;
  bit w_handshake = 0;
  bit b_handshake = 0;
  bit ar_handshake = 0;
  bit r_handshake = 0;

  // link masters
  // Each link sends short packets of random words, holding a word until it is taken.
  bit links_on = 0;
  int unsigned link_left [LINKS];

  task automatic drive_links();
    for (int k = 0; k < LINKS; k++) begin
      if (link_handshake[k] || !link_tvalid[k]) begin
        link_tvalid[k] = links_on && draw(4) != 0;
        if (link_tvalid[k]) begin
          if (link_left[k] == 0)
            link_left[k] = 2 + draw(12);
          link_tuser[k] = link_left[k] > 1 && draw(8) == 0;
          link_tdata[k] = {16'(draw(1 << 16)), 16'(draw(1 << 16))};
          link_left[k]--;
          link_tlast[k] = link_left[k] == 0;
        end
      end
    end
  endtask

  // AXI4-Lite master
  // The slave acts at axil_clk edges, which end the clk cycles where div_phase is
  // high, so a handshake counts only in such a cycle.
  typedef enum {IDLE, WRITE, WRITE_RESPONSE, READ, READ_RESPONSE} axil_state_t;
  axil_state_t axil_state = IDLE;
  logic [13:0] read_queue [$];
  logic [13:0] write_queue [$];
  logic [31:0] write_data [$];
  int unsigned responses = 0;

  task automatic drive_axil();
    if (rst_n !== 1'b1 || rst_axil_n !== 1'b1) begin
      axil_state = IDLE;
      axil_awvalid = 0;
      axil_wvalid = 0;
      axil_bready = 0;
      axil_arvalid = 0;
      axil_rready = 0;
      return;
    end
    case (axil_state)
      IDLE:
        if (write_queue.size() != 0) begin
          axil_awaddr = write_queue.pop_front();
          axil_wdata = write_data.pop_front();
          axil_wstrb = 4'hF;
          axil_awvalid = 1;
          axil_wvalid = 1;
          axil_state = WRITE;
        end else if (read_queue.size() != 0) begin
          axil_araddr = read_queue.pop_front();
          axil_arvalid = 1;
          axil_state = READ;
        end
      WRITE: begin
        if (aw_handshake)
          axil_awvalid = 0;
        if (w_handshake)
          axil_wvalid = 0;
        if (!axil_awvalid && !axil_wvalid) begin
          axil_bready = 1;
          axil_state = WRITE_RESPONSE;
        end
      end
      WRITE_RESPONSE:
        if (b_handshake) begin
          axil_bready = 0;
          responses++;
          axil_state = IDLE;
        end
      READ:
        if (ar_handshake) begin
          axil_arvalid = 0;
          axil_rready = 1;
          axil_state = READ_RESPONSE;
        end
      READ_RESPONSE:
        if (r_handshake) begin
          axil_rready = 0;
          responses++;
          axil_state = IDLE;
        end
    endcase
  endtask

  // one cycle: sample at the falling edge, drive after the rising one
  task automatic step();
    @(negedge clk);
    sample_outputs();
    link_handshake = link_tvalid & link_tready;
    axil_edge = div_phase === 1'b1;
    aw_handshake = axil_edge && axil_awvalid && axil_awready === 1'b1;
    w_handshake = axil_edge && axil_wvalid && axil_wready === 1'b1;
    b_handshake = axil_edge && axil_bready && axil_bvalid === 1'b1;
    ar_handshake = axil_edge && axil_arvalid && axil_arready === 1'b1;
    r_handshake = axil_edge && axil_rready && axil_rvalid === 1'b1;

    @(posedge clk);
    cycle++;
    #(period_ns / 5);
    drive_links();
    drive_axil();
    strm0_tready = draw(4) != 0;
    strm1_tready = draw(4) != 0;
    frame_sync = 0;
  endtask

  task automatic run(int unsigned cycles);
    repeat (cycles)
      step();
  endtask

  // resets and traffic
  initial begin
    run(RESET_CYCLES);
    rst_n = 1;
    run(2);
    rst_axil_n = 1;
    links_on = 1;
    run(40);
    read_queue.push_back(ID_ADDRESS);
    write_queue.push_back(TIMEOUT_BROADCAST);
    write_data.push_back(32'd1000);
    read_queue.push_back(TIMEOUT_PARTITION0);
    run(100);
    frame_sync = 1;
    run(300);

    // the AXI4-Lite reset alone, in mid-traffic
    read_queue.push_back(ID_ADDRESS);
    run(3);
    rst_axil_n = 0;
    run(RESET_CYCLES);
    rst_axil_n = 1;
    read_queue.push_back(TIMEOUT_PARTITION0);
    run(200);

    // the core reset alone
    rst_n = 0;
    run(RESET_CYCLES);
    rst_n = 1;
    read_queue.push_back(ID_ADDRESS);
    write_queue.push_back(TIMEOUT_PARTITION0);
    write_data.push_back(32'd2000);
    read_queue.push_back(TIMEOUT_PARTITION0);
    run(300);

    // both together
    rst_n = 0;
    rst_axil_n = 0;
    run(RESET_CYCLES);
    rst_n = 1;
    rst_axil_n = 1;
    read_queue.push_back(ID_ADDRESS);
    run(200);

    $display("FIGURE core_known_after %0d", core_settle);
    $display("FIGURE axil_known_after %0d", axil_settle);
    $display("FIGURE unknown_samples %0d", unknown_samples);
    $display("FIGURE checked_cycles %0d", checked_cycles);
    $display("FIGURE axil_responses %0d", responses);
    $display("FIGURE cycles %0d", cycle);
    if (responses == 0) begin
      error_count++;
      $display("ERROR no AXI4-Lite response, so the slave's outputs were never exercised");
    end
    $display("%s xprop gharial_mas: control outputs known %0d cycles after rst_n and %0d after both resets (limit %0d), %0d unknown samples in %0d checked cycles",
             error_count == 0 ? "PASS" : "FAIL", core_settle, axil_settle, settle_limit, unknown_samples, checked_cycles);
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
      $fatal(1, "BENCH FAIL");
    end
  end

endmodule
