`timescale 1ns/1ps
module gharial_mas_tb;
  import gharial_tb_pkg::*;

  localparam int LINKS = 8;
  localparam int LINK_DEPTH = 1 << 18;
  localparam int STREAM_DEPTH = 1 << 19;
  localparam int TABLE_DEPTH = 4096;
  localparam int WAIT_DEPTH = 16;
  localparam int SEGMENT_DEPTH = 16;
  localparam int FRAME_DEPTH = 256;
  localparam int FRAME_CYCLES_GOAL = 26000;

  localparam logic [13:0] ID_ADDRESS = 14'h3000;
  localparam logic [13:0] FRAME_SYNC_ADDRESS = 14'h3004;
  localparam logic [13:0] FRAMES_OUT_ADDRESS = 14'h3008;
  localparam logic [13:0] STALL_ADDRESS = 14'h300C;
  localparam logic [31:0] ID_VALUE = 32'h47A5_0001;
  localparam int BROADCAST = 8;
  localparam int COEF_WORDS = 90;
  localparam int ERR_LINK = 96;
  localparam int ERR_ROW = 97;
  localparam int ERR_PIPE = 98;
  localparam int ERR_SEAM = 99;
  localparam int ROW_TIMEOUT = 100;
  localparam logic [31:0] ROW_TIMEOUT_RESET = 32'd4095;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // partition 8 is the broadcast region
  function automatic logic [13:0] register_address(int unsigned partition, int unsigned word);
    return 14'(partition * 32'h400 + word * 4);
  endfunction

  function automatic bit register_mapped(logic [13:0] address);
    int unsigned word;
    word = address[9:2];
    if (address < 14'h2400)
      return word < COEF_WORDS || (word >= ERR_LINK && word <= ROW_TIMEOUT);
    return address >= 14'h3000 && address < 14'h3010;
  endfunction

  function automatic logic [31:0] coefficient_reset(int unsigned word);
    logic [31:0] value = 0;
    for (int unsigned half = 0; half < 2; half++) begin
      int unsigned number = 2 * word + half;
      int unsigned term = (number % 45) / 15;
      int unsigned entry = number % 15;
      if (term == 0 && (entry == 0 || entry == 2 || entry == 5 || entry == 9 || entry == 14))
        value[16 * half +: 16] = 16'd16384;
    end
    return value;
  endfunction

  // clock, resets and frame sync
  real period_ns = 0.7407;
  logic clk = 0;
  logic rst_n = 0;
  logic rst_axil_n = 0;
  logic frame_sync = 0;
  longint unsigned cycle = 0;
  logic checks_on = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2) clk = 1;
      #(period_ns - period_ns / 2) clk = 0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // links
  logic [31:0] link_tdata [LINKS];
  logic [LINKS-1:0] link_tvalid;
  logic [LINKS-1:0] link_tready;
  logic [LINKS-1:0] link_tlast;
  logic [LINKS-1:0] link_tuser;
  logic [LINKS-1:0] link_done;
  logic [LINKS-1:0] link_run = 0;
  logic link_load = 0;
  logic link_restart = 0;
  logic link_noise = 0;
  int unsigned link_gap_permille = 0;
  int unsigned link_gap_max = 1;
  logic [59:0] counter_toggle = 0;
  bit extra_packets = 0;
  int unsigned link_words [LINKS];
  logic [31:0] sizes [16];
  logic [LINKS-1:0] link_hold = 0;
  int unsigned link_hold_row = 0;
  logic segment_arrange = 0;
  int unsigned segment_index = 0;
  int unsigned link_queued [LINKS];

  for (genvar k = 0; k < LINKS; k++) begin : gen_link
    link_source #(
      .INDEX(k),
      .DEPTH(LINK_DEPTH)
    ) u_source (
      .clk,
      .load(link_load),
      .restart(link_restart),
      .run(link_run[k]),
      .noise(link_noise),
      .size(sizes[k]),
      .gap_permille(link_gap_permille),
      .gap_max(link_gap_max),
      .late_pause(0),
      .hold(link_hold[k]),
      .hold_row(link_hold_row),
      .toggle(counter_toggle),
      .damaged_row(extra_packets ? 22 + k : -1),
      .repeated_row(extra_packets ? 33 + k : -1),
      .early_row(-1),
      .sends(sizes[14]),
      .arrange(segment_arrange),
      .segment(segment_index),
      .tdata(link_tdata[k]),
      .tvalid(link_tvalid[k]),
      .tready(link_tready[k]),
      .tlast(link_tlast[k]),
      .tuser(link_tuser[k]),
      .done(link_done[k]),
      .words_sent(link_words[k]),
      .queued(link_queued[k])
    );

    axis_rule_check #(
      .NAME($sformatf("link%0d", k)),
      .WIDTH(32)
    ) u_rules (
      .clk,
      .rst_n(rst_n && checks_on),
      .tdata(link_tdata[k]),
      .tvalid(link_tvalid[k]),
      .tready(link_tready[k]),
      .tlast(link_tlast[k]),
      .tuser(link_tuser[k])
    );

    link_rate_check #(
      .NAME($sformatf("link%0d", k))
    ) u_rate (
      .clk,
      .enable(checks_on),
      .tvalid(link_tvalid[k]),
      .tready(link_tready[k])
    );
  end

  // output streams
  logic [127:0] strm0_tdata;
  logic strm0_tvalid;
  logic strm0_tready;
  logic strm0_tlast;
  logic strm0_tuser;
  logic [127:0] strm1_tdata;
  logic strm1_tvalid;
  logic strm1_tready;
  logic strm1_tlast;
  logic strm1_tuser;
  logic sink_load = 0;
  logic sink_restart = 0;
  logic sink_check = 1;
  int unsigned ready_permille [2] = '{1000, 1000};
  logic [1:0] sink_hold = 0;
  int unsigned sink_beats [2];
  logic [1:0] sink_complete;
  logic [1:0] sink_in_gap;
  int unsigned sink_frames [2];

  stream_sink #(
    .INDEX(0),
    .DEPTH(STREAM_DEPTH),
    .GAP_BEATS(GAP_BEATS_LOWER)
  ) u_sink0 (
    .clk,
    .load(sink_load),
    .restart(sink_restart),
    .check(sink_check),
    .size(sizes[9]),
    .frame_lines(sizes[15] > 0 ? sizes[12] : 0),
    .arrange(segment_arrange),
    .segment(segment_index),
    .toggle(counter_toggle),
    .ready_permille(ready_permille[0]),
    .hold(sink_hold[0]),
    .cycle,
    .tdata(strm0_tdata),
    .tvalid(strm0_tvalid),
    .tready(strm0_tready),
    .tlast(strm0_tlast),
    .tuser(strm0_tuser),
    .beats(sink_beats[0]),
    .complete(sink_complete[0]),
    .in_gap_packet(sink_in_gap[0]),
    .sof_count(sink_frames[0])
  );

  stream_sink #(
    .INDEX(1),
    .DEPTH(STREAM_DEPTH),
    .GAP_BEATS(GAP_BEATS_UPPER)
  ) u_sink1 (
    .clk,
    .load(sink_load),
    .restart(sink_restart),
    .check(sink_check),
    .size(sizes[10]),
    .frame_lines(sizes[15] > 0 ? sizes[12] : 0),
    .arrange(segment_arrange),
    .segment(segment_index),
    .toggle(counter_toggle),
    .ready_permille(ready_permille[1]),
    .hold(sink_hold[1]),
    .cycle,
    .tdata(strm1_tdata),
    .tvalid(strm1_tvalid),
    .tready(strm1_tready),
    .tlast(strm1_tlast),
    .tuser(strm1_tuser),
    .beats(sink_beats[1]),
    .complete(sink_complete[1]),
    .in_gap_packet(sink_in_gap[1]),
    .sof_count(sink_frames[1])
  );

  axis_rule_check #(
    .NAME("strm0"),
    .WIDTH(128)
  ) u_strm0_rules (
    .clk,
    .rst_n(rst_n && checks_on),
    .tdata(strm0_tdata),
    .tvalid(strm0_tvalid),
    .tready(strm0_tready),
    .tlast(strm0_tlast),
    .tuser(strm0_tuser)
  );

  axis_rule_check #(
    .NAME("strm1"),
    .WIDTH(128)
  ) u_strm1_rules (
    .clk,
    .rst_n(rst_n && checks_on),
    .tdata(strm1_tdata),
    .tvalid(strm1_tvalid),
    .tready(strm1_tready),
    .tlast(strm1_tlast),
    .tuser(strm1_tuser)
  );

  stream_frame_check #(
    .NAME("strm0"),
    .GAP_BEATS(GAP_BEATS_LOWER)
  ) u_strm0_frames (
    .clk,
    .rst_n(rst_n && checks_on),
    .tvalid(strm0_tvalid),
    .tready(strm0_tready),
    .tlast(strm0_tlast),
    .tuser(strm0_tuser)
  );

  stream_frame_check #(
    .NAME("strm1"),
    .GAP_BEATS(GAP_BEATS_UPPER)
  ) u_strm1_frames (
    .clk,
    .rst_n(rst_n && checks_on),
    .tvalid(strm1_tvalid),
    .tready(strm1_tready),
    .tlast(strm1_tlast),
    .tuser(strm1_tuser)
  );

  // AXI4-Lite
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

  axil_rule_check u_axil_rules (
    .clk,
    .rst_n(rst_n && checks_on),
    .rst_axil_n,
    .div_phase,
    .awaddr(axil_awaddr),
    .awvalid(axil_awvalid),
    .awready(axil_awready),
    .wdata(axil_wdata),
    .wstrb(axil_wstrb),
    .wvalid(axil_wvalid),
    .wready(axil_wready),
    .bresp(axil_bresp),
    .bvalid(axil_bvalid),
    .bready(axil_bready),
    .araddr(axil_araddr),
    .arvalid(axil_arvalid),
    .arready(axil_arready),
    .rdata(axil_rdata),
    .rresp(axil_rresp),
    .rvalid(axil_rvalid),
    .rready(axil_rready)
  );

  logic [15:0] scan_out;

  gharial_mas dut (
    .clk,
    .rst_n,
    .rst_axil_n,
    .frame_sync,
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
    .axil_rready,
    .div_phase,
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'h0),
    .scan_out
  );

  // run end
  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
      $fatal(1, "BENCH FAIL");
    end
  endtask

  // resets force every ready and valid low at once
  int unsigned core_falls = 0;
  int unsigned axil_falls = 0;
  int unsigned core_falls_seen = 0;
  int unsigned axil_falls_seen = 0;
  bit axil_abort = 0;

  always @(negedge rst_n) begin
    core_falls++;
    axil_abort = 1;
  end

  always @(negedge rst_axil_n) begin
    axil_falls++;
    axil_abort = 1;
  end

  always @(posedge clk) begin
    bit core_reset;
    bit axil_reset;
    core_reset = !rst_n || core_falls != core_falls_seen;
    axil_reset = core_reset || !rst_axil_n || axil_falls != axil_falls_seen;
    core_falls_seen = core_falls;
    axil_falls_seen = axil_falls;
    if (core_reset && link_tready != 0)
      fail($sformatf("link tready %b during rst_n", link_tready));
    if (core_reset && (strm0_tvalid || strm1_tvalid))
      fail($sformatf("stream tvalid %b%b during rst_n", strm1_tvalid, strm0_tvalid));
    if (axil_reset && (axil_awready || axil_wready || axil_arready || axil_bvalid || axil_rvalid))
      fail($sformatf("AXI4-Lite awready %b wready %b arready %b bvalid %b rvalid %b during a reset",
                     axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid));
  end

  // watchdog
  function automatic string link_progress();
    string text;
    text = "link words taken";
    for (int k = 0; k < LINKS; k++)
      text = {text, $sformatf(" %0d/%0d", link_words[k], link_queued[k])};
    return text;
  endfunction

  // the part of a run that its messages name, where a run has several
  string run_part = "";

  function automatic string part_prefix();
    return run_part == "" ? "" : {run_part, ": "};
  endfunction

  longint unsigned progress_cycle = 0;
  longint unsigned idle_limit = 100000;
  longint unsigned cycle_limit = 400000;

  always @(posedge clk) begin
    if ((link_tvalid & link_tready) != 0 || (strm0_tvalid && strm0_tready) || (strm1_tvalid && strm1_tready)
        || (div_phase && ((axil_bvalid && axil_bready) || (axil_rvalid && axil_rready))))
      progress_cycle <= cycle;
    if (cycle > progress_cycle + idle_limit) begin
      fail($sformatf("watchdog: no transfer on any port for %0d cycles (%sstrm0 %0d beats, strm1 %0d beats, %s)",
                     idle_limit, part_prefix(), sink_beats[0], sink_beats[1], link_progress()));
      finish_run();
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run passed %0d cycles (%sstrm0 %0d beats, strm1 %0d beats, %s)",
                     cycle_limit, part_prefix(), sink_beats[0], sink_beats[1], link_progress()));
      finish_run();
    end
    if (too_many_errors()) begin
      $display("stopping after %0d errors", error_count);
      finish_run();
    end
  end

  // a register in Verilator sees an assignment that a task makes at the same clock edge, so
  // tasks sample at the edge and drive a fifth of a period after it.
  task automatic drive_point();
    #(period_ns / 5);
  endtask

  task automatic next_cycle();
    @(posedge clk);
    drive_point();
  endtask

  // AXI4-Lite master on clk, using div_phase to find the axil_clk edges
  bit axil_random = 0;
  bit axil_mid = 0;
  bit write_handshakes_done;

  task automatic axil_edge();
    do
      @(posedge clk);
    while (div_phase !== 1'b1);
  endtask

  // a master may change its outputs at either clk edge of an axil_clk cycle
  task automatic axil_launch(bit mid);
    axil_edge();
    if (mid)
      @(posedge clk);
    drive_point();
  endtask

  task automatic wait_aw(bit mid, output bit taken);
    taken = 0;
    while (!axil_abort && !taken) begin
      axil_edge();
      taken = !axil_abort && axil_awready;
    end
    if (mid && taken)
      @(posedge clk);
    drive_point();
    axil_awvalid <= 0;
  endtask

  task automatic wait_w(bit mid, output bit taken);
    taken = 0;
    while (!axil_abort && !taken) begin
      axil_edge();
      taken = !axil_abort && axil_wready;
    end
    if (mid && taken)
      @(posedge clk);
    drive_point();
    axil_wvalid <= 0;
  endtask

  task automatic wait_b(bit mid, output logic [1:0] response, output bit taken);
    taken = 0;
    while (!axil_abort && !taken) begin
      axil_edge();
      taken = !axil_abort && axil_bvalid && axil_bready;
      response = axil_bresp;
    end
    if (mid && taken)
      @(posedge clk);
    drive_point();
    axil_bready <= 0;
  endtask

  task automatic wait_ar(bit mid, output bit taken);
    taken = 0;
    while (!axil_abort && !taken) begin
      axil_edge();
      taken = !axil_abort && axil_arready;
    end
    if (mid && taken)
      @(posedge clk);
    drive_point();
    axil_arvalid <= 0;
  endtask

  task automatic wait_r(bit mid, output logic [31:0] data, output logic [1:0] response, output bit taken);
    taken = 0;
    while (!axil_abort && !taken) begin
      axil_edge();
      taken = !axil_abort && axil_rvalid && axil_rready;
      data = axil_rdata;
      response = axil_rresp;
    end
    if (mid && taken)
      @(posedge clk);
    drive_point();
    axil_rready <= 0;
  endtask

  task automatic axil_write(input logic [13:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response, output bit done);
    bit mid;
    bit address_taken;
    bit data_taken;
    int unsigned address_delay;
    int unsigned data_delay;
    int unsigned response_delay;
    mid = axil_random ? chance(500) : axil_mid;
    address_delay = axil_random ? random_below(3) : 0;
    data_delay = axil_random ? random_below(3) : 0;
    response_delay = axil_random ? random_below(3) : 0;
    done = 0;
    response = 2'b11;
    axil_launch(mid);
    if (response_delay == 0)
      axil_bready <= 1;
    fork
      begin
        repeat (address_delay)
          axil_launch(mid);
        axil_awaddr <= address;
        axil_awvalid <= 1;
        wait_aw(mid, address_taken);
      end
      begin
        repeat (data_delay)
          axil_launch(mid);
        axil_wdata <= data;
        axil_wstrb <= strobe;
        axil_wvalid <= 1;
        wait_w(mid, data_taken);
      end
    join
    write_handshakes_done = address_taken && data_taken;
    if (address_taken && data_taken) begin
      if (response_delay > 0) begin
        repeat (response_delay)
          axil_launch(mid);
        axil_bready <= 1;
      end
      wait_b(mid, response, done);
    end else begin
      axil_bready <= 0;
    end
  endtask

  task automatic axil_read(input logic [13:0] address, output logic [31:0] data, output logic [1:0] response,
                           output bit done);
    bit mid;
    bit address_taken;
    int unsigned address_delay;
    int unsigned response_delay;
    mid = axil_random ? chance(500) : axil_mid;
    address_delay = axil_random ? random_below(3) : 0;
    response_delay = axil_random ? random_below(3) : 0;
    done = 0;
    data = 'x;
    response = 2'b11;
    axil_launch(mid);
    if (response_delay == 0)
      axil_rready <= 1;
    repeat (address_delay)
      axil_launch(mid);
    axil_araddr <= address;
    axil_arvalid <= 1;
    wait_ar(mid, address_taken);
    if (address_taken) begin
      if (response_delay > 0) begin
        repeat (response_delay)
          axil_launch(mid);
        axil_rready <= 1;
      end
      wait_r(mid, data, response, done);
    end else begin
      axil_rready <= 0;
    end
  endtask

  task automatic write_check(input logic [13:0] address, input logic [31:0] data,
                             input logic [3:0] strobe = 4'hF, input logic [1:0] expected_response = OKAY);
    logic [1:0] response;
    bit done;
    axil_write(address, data, strobe, response, done);
    if (!done)
      fail($sformatf("write of %h to %h was cut short", data, address));
    else if (response !== expected_response)
      fail($sformatf("write of %h to %h strobes %b: bresp %0d, expected %0d",
                     data, address, strobe, response, expected_response));
  endtask

  task automatic read_value(input logic [13:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit done;
    axil_read(address, data, response, done);
    if (!done)
      fail($sformatf("read of %h was cut short", address));
    else if (response !== OKAY)
      fail($sformatf("read of %h: rresp %0d", address, response));
  endtask

  task automatic read_check(input logic [13:0] address, input logic [31:0] expected,
                            input logic [31:0] mask = 32'hFFFF_FFFF, input logic [1:0] expected_response = OKAY,
                            input string what = "");
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    axil_read(address, data, response, done);
    if (!done)
      fail($sformatf("read of %h %s was cut short", address, what));
    else if (response !== expected_response)
      fail($sformatf("read of %h %s: rresp %0d, expected %0d", address, what, response, expected_response));
    else if ((data & mask) !== (expected & mask))
      fail($sformatf("read of %h %s: %h, expected %h (mask %h)", address, what, data, expected, mask));
  endtask

  // case files
  logic [47:0] cfg_table [TABLE_DEPTH];
  logic [47:0] regs_table [TABLE_DEPTH];
  logic [75:0] waits_table [WAIT_DEPTH];
  logic [39:0] segments_table [SEGMENT_DEPTH];
  logic [35:0] frames_table [FRAME_DEPTH];
  int unsigned regs_first = 0;
  int unsigned regs_count = 0;
  string case_name = "";

  task automatic load_case(string name);
    case_name = name;
    case_dir = {"tests/cases/", name};
    for (int i = 0; i < 16; i++)
      sizes[i] = 0;
    $readmemh({case_dir, "/sizes.mem"}, sizes, 0, 15);
    if (sizes[8] > TABLE_DEPTH || sizes[11] > TABLE_DEPTH) begin
      fail($sformatf("%s: cfg.mem or regs.mem is longer than %0d entries", case_dir, TABLE_DEPTH));
      finish_run();
    end
    if (sizes[9] == 0 || sizes[10] == 0 || sizes[12] == 0) begin
      fail($sformatf("%s: no expected beats or frames in sizes.mem", case_dir));
      finish_run();
    end
    if (sizes[8] > 0)
      $readmemh({case_dir, "/cfg.mem"}, cfg_table, 0, sizes[8] - 1);
    if (sizes[11] > 0)
      $readmemh({case_dir, "/regs.mem"}, regs_table, 0, sizes[11] - 1);
    if (sizes[13] > WAIT_DEPTH) begin
      fail($sformatf("%s: more held rows than the bench holds", case_dir));
      finish_run();
    end
    if (sizes[13] > 0)
      $readmemh({case_dir, "/waits.mem"}, waits_table, 0, sizes[13] - 1);
    if (sizes[15] > SEGMENT_DEPTH || (sizes[15] > 0 && sizes[12] > FRAME_DEPTH)) begin
      fail($sformatf("%s: more segments or frames than the bench holds", case_dir));
      finish_run();
    end
    if (sizes[15] > 0) begin
      $readmemh({case_dir, "/segments.mem"}, segments_table, 0, sizes[15] - 1);
      $readmemh({case_dir, "/frames.mem"}, frames_table, 0, sizes[12] - 1);
    end
    regs_first = 0;
    regs_count = sizes[11];
    for (int i = 0; i < FRAME_DEPTH; i++)
      frame_labels[i] = "";
    next_cycle();
    link_load <= 1;
    sink_load <= 1;
    next_cycle();
    link_load <= 0;
    sink_load <= 0;
    next_cycle();
    cycle_limit = cycle + 300000 + 60000 * sizes[12];
  endtask

  // a point inside the current clk cycle, away from the edges
  task automatic inside_cycle(int unsigned low_permille, int unsigned high_permille);
    #(period_ns * random_range(low_permille, high_permille) / 1000.0);
  endtask

  // The design's assertions read arbitrary state until the first reset has
  // reached every register, so they are held off until the reset has been held
  // for its full length.
  initial
    $assertoff;

  // both resets from a random point in a cycle, released at a random point
  task automatic reset_all(int unsigned length);
    @(posedge clk);
    inside_cycle(50, 950);
    rst_n = 0;
    rst_axil_n = 0;
    link_run = 0;
    link_restart = 1;
    sink_restart = 1;
    frame_sync = 0;
    repeat (length)
      next_cycle();
    $asserton;
    link_restart <= 0;
    sink_restart <= 0;
    axil_awvalid <= 0;
    axil_wvalid <= 0;
    axil_arvalid <= 0;
    axil_bready <= 0;
    axil_rready <= 0;
    @(posedge clk);
    inside_cycle(50, 950);
    axil_abort = 0;
    rst_n = 1;
    rst_axil_n = 1;
  endtask

  task automatic pulse_frame_sync();
    next_cycle();
    frame_sync <= 1;
    next_cycle();
    frame_sync <= 0;
  endtask

  task automatic configure();
    for (int unsigned i = 0; i < sizes[8]; i++)
      write_check(cfg_table[i][45:32], cfg_table[i][31:0]);
  endtask

  // the slave answers only once every partition has left reset, so a frame_sync pulse after this
  // read cannot fall into the tail of the reset
  task automatic wait_ready();
    read_check(ID_ADDRESS, ID_VALUE, 32'hFFFF_FFFF, OKAY, "ID");
  endtask

  task automatic start_case(string name);
    load_case(name);
    reset_all(16);
    wait_ready();
    configure();
    pulse_frame_sync();
    link_run <= '1;
  endtask

  task automatic wait_streams();
    wait (sink_complete == 2'b11);
    repeat (2000)
      @(posedge clk);
    if (link_done != '1)
      fail($sformatf("%slinks %b still hold words after the last expected beat", part_prefix(), ~link_done));
  endtask

  // FRAME_SYNC is checked for a range where the bench sent several pulses
  int unsigned frame_sync_pulses = 1;

  // with extra packets every link carries a damaged copy of one row (a CRC error) and a repeat of
  // another (a late packet)
  function automatic logic [31:0] added_counts(logic [13:0] address);
    if (!extra_packets || address >= 14'h2400)
      return 0;
    if (address[9:2] == ERR_LINK)
      return 32'h0000_0001;
    if (address[9:2] == ERR_ROW)
      return 32'h0001_0000;
    return 0;
  endfunction

  task automatic check_registers();
    for (int unsigned i = regs_first; i < regs_first + regs_count; i++) begin
      logic [13:0] address;
      logic [31:0] expected;
      address = regs_table[i][45:32];
      expected = regs_table[i][31:0] + added_counts(address);
      if (address == FRAME_SYNC_ADDRESS && frame_sync_pulses != 1) begin
        logic [31:0] count;
        read_value(address, count);
        if (count < 1 || count > frame_sync_pulses)
          fail($sformatf("FRAME_SYNC reads %0d after %0d pulses", count, frame_sync_pulses));
        continue;
      end
      read_check(address, expected, 32'hFFFF_FFFF, register_mapped(address) ? OKAY : SLVERR,
                 run_part == "" ? "from regs.mem" : {"from regs.mem in ", run_part});
    end
  endtask

  task automatic run_case(string name);
    start_case(name);
    wait_streams();
    check_registers();
  endtask

  // stream stalls: random tready, long stalls, one of them inside each gap-row packet
  bit stream_stalls = 0;
  int unsigned hold_left [2] = '{0, 0};
  logic [1:0] gap_stalled = 0;
  int unsigned gap_stalls [2] = '{0, 0};

  always @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (!stream_stalls) begin
        sink_hold[s] <= 0;
        hold_left[s] = 0;
      end else begin
        if (hold_left[s] > 0) begin
          hold_left[s]--;
        end else if (sink_in_gap[s] && !gap_stalled[s] && chance(4)) begin
          hold_left[s] = random_range(1000, 4000);
          gap_stalled[s] <= 1;
          gap_stalls[s]++;
        end else if (chance(1)) begin
          hold_left[s] = random_range(50, 800);
        end
        if (!sink_in_gap[s])
          gap_stalled[s] <= 0;
        sink_hold[s] <= hold_left[s] > 0;
        if (cycle % 2048 == 0)
          ready_permille[s] = (s == 0) ? random_range(500, 1000) : random_range(300, 1000);
      end
    end
  end

  // workload: steady-state frame time on stream 0
  task automatic test_workload();
    longint unsigned frame_cycles;
    int unsigned frames;
    run_case("workload");
    frames = sink_frames[0];
    if (frames != sizes[12])
      fail($sformatf("%0d start-of-frame beats on strm0, the case has %0d frames", frames, sizes[12]));
    if (frames < 2) begin
      fail("the workload needs two frames to measure a frame time");
    end else begin
      for (int unsigned f = 1; f < frames; f++)
        $display("frame %0d to %0d: %0d cycles", f - 1, f, u_sink0.sof_cycles[f] - u_sink0.sof_cycles[f - 1]);
      frame_cycles = u_sink0.sof_cycles[frames - 1] - u_sink0.sof_cycles[frames - 2];
      $display("FIGURE frame_cycles %0d", frame_cycles);
      if (frame_cycles > FRAME_CYCLES_GOAL)
        fail($sformatf("steady-state frame time %0d cycles is over %0d", frame_cycles, FRAME_CYCLES_GOAL));
    end
  endtask

  task automatic test_stalls();
    logic [31:0] stall_count;
    logic [31:0] after_clear;
    longint unsigned cleared_cycle;
    link_gap_permille = 15;
    link_gap_max = 24;
    stream_stalls = 1;
    start_case("stalls");
    wait_streams();
    stream_stalls = 0;
    ready_permille = '{1000, 1000};
    $display("long stalls inside gap packets: %0d on strm0, %0d on strm1", gap_stalls[0], gap_stalls[1]);
    if (gap_stalls[0] == 0 || gap_stalls[1] == 0)
      fail("no long stall fell inside a gap packet on both streams");
    check_registers();
    read_value(STALL_ADDRESS, stall_count);
    if (stall_count == 0)
      fail("STALL reads 0 after long stream stalls");
    cleared_cycle = cycle;
    write_check(STALL_ADDRESS, 32'hFFFF_FFFF, 4'b0011);
    read_value(STALL_ADDRESS, after_clear);
    if (after_clear > cycle - cleared_cycle)
      fail($sformatf("STALL reads %0d right after it was cleared", after_clear));
  endtask

  // each half of every nonzero error counter is cleared on its own
  task automatic clear_counter_halves();
    for (int unsigned partition = 0; partition < 8; partition++) begin
      for (int unsigned word = ERR_LINK; word <= ERR_SEAM; word++) begin
        logic [13:0] address;
        logic [31:0] value;
        address = register_address(partition, word);
        read_value(address, value);
        if (value == 0)
          continue;
        write_check(address, 32'hFFFF_FFFF, 4'b0001);
        read_check(address, value, 32'hFFFF_FFFF, OKAY, "after a one-byte clear");
        write_check(address, 32'hFFFF_FFFF, 4'b0011);
        read_check(address, {value[31:16], 16'h0}, 32'hFFFF_FFFF, OKAY, "after clearing bits 15:0");
        write_check(address, 32'h0, 4'b1100);
        read_check(address, 32'h0, 32'hFFFF_FFFF, OKAY, "after clearing bits 31:16");
      end
    end
  endtask

  task automatic test_link_errors();
    extra_packets = 1;
    run_case("link_errors");
    clear_counter_halves();
  endtask

  // The reset coefficients pass every center counter, so inverting bits of plain pixels' counters
  // on the links inverts the same bits in their output pixels. The mask sets high bits of every
  // plane, which the case's counters hardly reach.
  task automatic test_identity();
    counter_toggle = {5{12'hA5A}};
    run_case("identity");
  endtask

  task automatic test_saturate();
    run_case("saturate");
    clear_counter_halves();
  endtask

  task automatic test_gap();
    int unsigned skew [LINKS];
    link_gap_permille = 5;
    link_gap_max = 16;
    load_case("gap");
    reset_all(16);
    wait_ready();
    configure();
    pulse_frame_sync();
    for (int k = 0; k < LINKS; k++)
      skew[k] = random_below(800);
    for (int unsigned t = 0; t < 800; t++) begin
      for (int k = 0; k < LINKS; k++)
        if (skew[k] == t)
          link_run[k] <= 1;
      next_cycle();
    end
    link_run <= '1;
    wait_streams();
    check_registers();
  endtask

  // cut by rst_n: assert it inside a cycle that would end with a handshake
  string port_names [3] = '{"a link", "a stream", "an AXI4-Lite"};

  task automatic cut_before_handshake(int unsigned port);
    bit pending;
    pending = 0;
    for (int unsigned tries = 0; tries < 200000 && !pending; tries++) begin
      @(negedge clk);
      case (port)
        0: pending = (link_tvalid & link_tready) != 0;
        1: pending = (strm0_tvalid && strm0_tready) || (strm1_tvalid && strm1_tready);
        default: pending = div_phase && ((axil_awvalid && axil_awready) || (axil_wvalid && axil_wready)
                                          || (axil_arvalid && axil_arready));
      endcase
    end
    if (!pending)
      fail($sformatf("no handshake found to cut on port %0d", port));
    inside_cycle(20, 450);
    rst_n = 0;
    $display("rst_n falls at cycle %0d inside a cycle that would end with %s handshake", cycle, port_names[port]);
  endtask

  // pulses on alternate cycles until the links take a word, so that the links are released
  // as soon as the block leaves reset
  task automatic frame_sync_until_accepted();
    bit accepted;
    accepted = 0;
    frame_sync_pulses = 0;
    for (int unsigned t = 0; t < 400 && !accepted; t++) begin
      frame_sync <= (t % 2 == 0);
      frame_sync_pulses += (t % 2 == 0);
      @(posedge clk);
      accepted = (link_tvalid & link_tready) != 0;
      drive_point();
    end
    frame_sync <= 0;
    if (!accepted)
      fail("the links took no word within 400 cycles of the reset");
  endtask

  // core reset held for length cycles, with a write, a read and every link word waiting across
  // its end
  task automatic core_reset_and_first_access(int unsigned length);
    logic [31:0] timeout_value;
    logic [31:0] id_data;
    logic [1:0] write_response;
    logic [1:0] read_response;
    bit aw_taken;
    bit w_taken;
    bit b_taken;
    bit ar_taken;
    bit r_taken;
    int unsigned partition;
    link_run <= 0;
    link_restart <= 1;
    sink_restart <= 1;
    frame_sync <= 0;
    axil_awvalid <= 0;
    axil_wvalid <= 0;
    axil_arvalid <= 0;
    axil_bready <= 0;
    axil_rready <= 0;
    repeat (2)
      next_cycle();
    link_restart <= 0;
    sink_restart <= 0;
    link_run <= '1;
    repeat (length - 2)
      @(posedge clk);
    partition = random_below(8);
    timeout_value = 32'h0000_1000 | random_below(32'h8000);
    inside_cycle(50, 950);
    axil_abort = 0;
    axil_awaddr = register_address(partition, ROW_TIMEOUT);
    axil_wdata = timeout_value;
    axil_wstrb = 4'hF;
    axil_awvalid = 1;
    axil_wvalid = 1;
    axil_bready = 1;
    axil_araddr = ID_ADDRESS;
    axil_arvalid = 1;
    axil_rready = 1;
    rst_n = 1;
    fork
      frame_sync_until_accepted();
      wait_aw(0, aw_taken);
      wait_w(0, w_taken);
      wait_b(0, write_response, b_taken);
      wait_ar(0, ar_taken);
      wait_r(0, id_data, read_response, r_taken);
    join
    if (!b_taken || write_response !== OKAY)
      fail($sformatf("first write after rst_n: bresp %0d", write_response));
    if (!r_taken || read_response !== OKAY || id_data !== ID_VALUE)
      fail($sformatf("first read after rst_n: rresp %0d data %h", read_response, id_data));
    read_check(register_address(partition, ROW_TIMEOUT), timeout_value, 32'h0000_FFFF, OKAY,
               "written in the first cycle after rst_n");
    write_check(register_address(partition, ROW_TIMEOUT), ROW_TIMEOUT_RESET);
    configure();
  endtask

  task automatic test_reset_core();
    start_case("identity");
    ready_permille = '{900, 900};
    for (int unsigned port = 0; port < 3; port++) begin
      repeat (random_range(1500, 5000))
        @(posedge clk);
      if (port == 2) begin
        fork
          begin
            logic [1:0] response;
            bit done;
            axil_random = 1;
            for (int i = 0; i < 40 && !axil_abort; i++)
              axil_write(register_address(BROADCAST, ROW_TIMEOUT), 32'h1000 | random_below(32'h8000), 4'hF,
                         response, done);
            axil_random = 0;
          end
        join_none
      end
      cut_before_handshake(port);
      core_reset_and_first_access(random_range(8, 24));
    end
    wait_streams();
    check_registers();
  endtask

  // rst_axil_n alone while frames flow: broadcast writes cut at every point land whole or not at all
  task automatic broadcast_timeouts(output logic [31:0] value, output bit same);
    logic [31:0] first;
    same = 1;
    for (int unsigned partition = 0; partition < 8; partition++) begin
      logic [31:0] data;
      read_value(register_address(partition, ROW_TIMEOUT), data);
      if (partition == 0)
        first = data;
      else if (data[15:0] !== first[15:0])
        same = 0;
    end
    value = first;
  endtask

  task automatic test_reset_axil();
    logic [31:0] original;
    logic [31:0] old_value;
    logic [31:0] after;
    bit same;
    start_case("identity");
    read_value(register_address(0, ROW_TIMEOUT), original);
    old_value = original;
    for (int unsigned cut = 0; cut < 8; cut++) begin
      logic [31:0] next_value;
      logic [31:0] first_read;
      logic [1:0] write_response;
      logic [1:0] read_response;
      bit aw_taken;
      bit w_taken;
      bit b_taken;
      bit ar_taken;
      bit r_taken;
      bit response_seen;
      bit handshakes_seen;
      string outcome;
      repeat (random_range(300, 2500))
        @(posedge clk);
      next_value = 32'h1000 | random_below(32'h8000);
      if (next_value[15:0] == old_value[15:0])
        next_value ^= 32'h1;
      response_seen = 0;
      fork
        begin
          logic [1:0] response;
          bit done;
          axil_write(register_address(BROADCAST, ROW_TIMEOUT), next_value, 4'hF, response, done);
          response_seen = done;
          handshakes_seen = write_handshakes_done;
        end
        begin
          axil_edge();
          repeat (2 * cut + random_below(2))
            @(posedge clk);
          inside_cycle(20, 950);
          rst_axil_n = 0;
        end
      join
      repeat (random_range(8, 20))
        @(posedge clk);

      // first cycle after the reset: clear a counter that stays 0 and read the cut register
      inside_cycle(50, 950);
      axil_abort = 0;
      axil_awaddr = register_address(random_below(8), ERR_SEAM);
      axil_wdata = 32'hFFFF_FFFF;
      axil_wstrb = 4'hF;
      axil_awvalid = 1;
      axil_wvalid = 1;
      axil_bready = 1;
      axil_araddr = register_address(0, ROW_TIMEOUT);
      axil_arvalid = 1;
      axil_rready = 1;
      rst_axil_n = 1;
      fork
        wait_aw(0, aw_taken);
        wait_w(0, w_taken);
        wait_b(0, write_response, b_taken);
        wait_ar(0, ar_taken);
        wait_r(0, first_read, read_response, r_taken);
      join
      if (!b_taken || write_response !== OKAY)
        fail($sformatf("first write after rst_axil_n: bresp %0d", write_response));
      if (!r_taken || read_response !== OKAY)
        fail($sformatf("first read after rst_axil_n: rresp %0d", read_response));
      broadcast_timeouts(after, same);
      if (!same)
        fail($sformatf("broadcast write cut by rst_axil_n at cycle %0d reached only some partitions", 2 * cut));
      if (first_read[15:0] !== after[15:0])
        fail($sformatf("ROW_TIMEOUT read %h in the first cycle after rst_axil_n and %h later", first_read, after));
      if (response_seen && after[15:0] !== next_value[15:0])
        fail($sformatf("ROW_TIMEOUT %h after a completed broadcast write of %h", after, next_value));
      else if (!handshakes_seen && after[15:0] !== old_value[15:0])
        fail($sformatf("broadcast write of %h took effect although rst_axil_n fell before its handshakes", next_value));
      else if (after[15:0] !== next_value[15:0] && after[15:0] !== old_value[15:0])
        fail($sformatf("ROW_TIMEOUT %h after a cut write, neither the old %h nor the new %h", after, old_value,
                       next_value));
      if (response_seen)
        outcome = "written, response given";
      else if (!handshakes_seen)
        outcome = "cut before its handshakes";
      else if (after[15:0] == next_value[15:0])
        outcome = "written without a response";
      else
        outcome = "dropped after its handshakes";
      $display("rst_axil_n %0d clk cycles after a broadcast write started: %s", 2 * cut, outcome);
      old_value = after;
    end
    write_check(register_address(BROADCAST, ROW_TIMEOUT), original);
    wait_streams();
    check_registers();
  endtask

  // the cut write itself, read back ahead of any other write
  task automatic cut_write_check(input logic [13:0] address, input logic [31:0] old_value,
                                 input logic [31:0] new_value, input bit handshakes_done, input bit response_given,
                                 input string what);
    logic [31:0] data;
    read_value(address, data);
    if (response_given && data !== new_value)
      fail($sformatf("%s: %h reads %h after its write response, expected %h", what, address, data, new_value));
    else if (!handshakes_done && data !== old_value)
      fail($sformatf("%s: %h reads %h, written although the write's handshakes never completed", what, address,
                     data));
    else if (data !== old_value && data !== new_value)
      fail($sformatf("%s: %h reads %h, neither the old %h nor the new %h", what, address, data, old_value,
                     new_value));
  endtask

  // legal AXI4-Lite traffic that changes nothing: reads anywhere, writes without strobes
  bit noise_on = 0;

  task automatic axil_noise();
    while (noise_on && !axil_abort) begin
      logic [31:0] data;
      logic [1:0] response;
      bit done;
      if (chance(500))
        axil_write(14'(random32()), random32(), 4'h0, response, done);
      else
        axil_read(14'(random32()), data, response, done);
    end
  endtask

  // random inputs on every port; the next step is always a reset, which ends a stuck transfer
  task automatic noise(int unsigned cycles, bit with_frame_sync);
    drive_point();
    link_noise <= 1;
    ready_permille = '{500, 500};
    sink_check <= 0;
    noise_on = 1;
    fork
      axil_noise();
    join_none
    for (int unsigned t = 0; t < cycles; t++) begin
      next_cycle();
      frame_sync <= with_frame_sync && chance(20);
    end
    noise_on = 0;
    frame_sync <= 0;
    link_noise <= 0;
  endtask

  task automatic check_defaults(int unsigned coefficient_partitions);
    read_check(ID_ADDRESS, ID_VALUE, 32'hFFFF_FFFF, OKAY, "ID");
    read_check(FRAME_SYNC_ADDRESS, 0, 32'h0000_FFFF, OKAY, "FRAME_SYNC after reset");
    read_check(FRAMES_OUT_ADDRESS, 0, 32'h0000_FFFF, OKAY, "FRAMES_OUT after reset");
    for (int unsigned partition = 0; partition < 8; partition++) begin
      for (int unsigned word = ERR_LINK; word <= ERR_SEAM; word++)
        read_check(register_address(partition, word), 0, 32'hFFFF_FFFF, OKAY, "error counter after reset");
      read_check(register_address(partition, ROW_TIMEOUT), ROW_TIMEOUT_RESET, 32'h0000_FFFF, OKAY,
                 "ROW_TIMEOUT after reset");
    end
    for (int unsigned n = 0; n < coefficient_partitions; n++) begin
      int unsigned partition;
      partition = (coefficient_partitions >= 8) ? n : random_below(8);
      for (int unsigned word = 0; word < COEF_WORDS; word++)
        read_check(register_address(partition, word), coefficient_reset(word), 32'hFFFF_FFFF, OKAY,
                   "COEF after reset");
    end
  endtask

  // resets of exactly their minimum length
  task automatic minimum_reset(bit core, bit axil, int unsigned offset_permille);
    #(period_ns * offset_permille / 1000.0);
    if (core)
      rst_n = 0;
    if (axil)
      rst_axil_n = 0;
    #(8 * period_ns);
    axil_abort = 0;
    if (core)
      rst_n = 1;
    if (axil)
      rst_axil_n = 1;
  endtask

  task automatic test_reset_min();
    logic [13:0] kept_address;
    logic [31:0] kept_value;
    checks_on = 0;
    rst_n = 1;
    rst_axil_n = 1;
    link_run = '1;
    axil_random = 1;

    // random state: no reset yet, random inputs
    noise(400, 1);
    link_restart <= 1;
    @(posedge clk);
    minimum_reset(1, 0, random_range(50, 950));
    link_restart <= 0;
    link_run <= 0;
    sink_restart <= 1;
    next_cycle();
    sink_restart <= 0;
    checks_on = 1;
    $asserton;
    check_defaults(8);

    // rst_axil_n alone leaves the registers
    kept_address = register_address(random_below(8), random_below(COEF_WORDS));
    kept_value = random32();
    write_check(kept_address, kept_value);
    link_run <= '1;
    noise(300, 0);
    minimum_reset(0, 1, random_range(50, 950));
    read_check(kept_address, kept_value, 32'hFFFF_FFFF, OKAY, "after rst_axil_n alone");
    read_check(ID_ADDRESS, ID_VALUE, 32'hFFFF_FFFF, OKAY, "ID after rst_axil_n alone");

    // both together
    noise(300, 0);
    link_restart <= 1;
    @(posedge clk);
    minimum_reset(1, 1, random_range(50, 950));
    link_restart <= 0;
    link_run <= 0;
    check_defaults(1);

    // each cycle of a write and a read crossing between axil_clk and clk
    for (int unsigned kind = 0; kind < 3; kind++) begin
      for (int unsigned offset = 0; offset < 16; offset++) begin
        logic [13:0] address;
        logic [31:0] old_value;
        logic [31:0] new_value;
        bit write_done;
        bit write_taken;
        bit read_done;
        logic [31:0] read_data;
        int unsigned word;
        word = random_below(COEF_WORDS);
        address = register_address(random_below(8), word);
        old_value = random32();
        new_value = ~old_value;
        axil_random = 0;
        axil_mid = 0;
        write_check(address, old_value);
        write_done = 0;
        read_done = 0;
        fork
          begin
            logic [1:0] response;
            axil_write(address, new_value, 4'hF, response, write_done);
            write_taken = write_handshakes_done;
          end
          begin
            logic [1:0] response;
            axil_read(register_address(random_below(8), ROW_TIMEOUT), read_data, response, read_done);
          end
          begin
            axil_edge();
            repeat (offset)
              @(posedge clk);
            minimum_reset(kind != 0, kind != 1, random_range(20, 950));
          end
        join
        if (kind == 0) begin
          cut_write_check(address, old_value, new_value, write_taken, write_done,
                          $sformatf("rst_axil_n at cycle %0d of a write", offset));
        end else begin
          read_check(address, coefficient_reset(word), 32'hFFFF_FFFF, OKAY,
                     $sformatf("COEF after rst_n at cycle %0d of a write", offset));
        end
        read_check(ID_ADDRESS, ID_VALUE, 32'hFFFF_FFFF, OKAY, "ID after the cut");
      end
    end

    // the block still runs a frame after all of that
    axil_random = 0;
    load_case("identity");
    @(posedge clk);
    minimum_reset(1, 1, random_range(50, 950));
    ready_permille = '{1000, 1000};
    sink_check <= 1;
    sink_restart <= 1;
    next_cycle();
    sink_restart <= 0;
    wait_ready();
    configure();
    pulse_frame_sync();
    link_run <= '1;
    wait_streams();
    check_registers();
  endtask

  // register access: phases, ordering, strobes, regions and errors
  logic [31:0] shadow [8][COEF_WORDS];

  task automatic test_axil();
    logic [13:0] unmapped [10];
    load_case("identity");
    reset_all(16);
    axil_random = 1;

    read_check(ID_ADDRESS, ID_VALUE, 32'hFFFF_FFFF, OKAY, "ID");
    for (int unsigned low = 1; low < 4; low++)
      read_check(ID_ADDRESS | 14'(low), ID_VALUE, 32'hFFFF_FFFF, OKAY, "ID with address bits 1:0 set");
    begin
      logic [1:0] response;
      bit done;
      axil_write(ID_ADDRESS, ~ID_VALUE, 4'hF, response, done);
    end
    read_check(ID_ADDRESS, ID_VALUE, 32'hFFFF_FFFF, OKAY, "ID after a write to it");
    check_defaults(8);

    // both launch phases of the divider, every coefficient word of every partition
    for (int unsigned partition = 0; partition < 8; partition++) begin
      for (int unsigned word = 0; word < COEF_WORDS; word++) begin
        shadow[partition][word] = random32();
        axil_random = 0;
        axil_mid = (word % 2 == 1);
        write_check(register_address(partition, word), shadow[partition][word]);
      end
    end
    for (int unsigned partition = 0; partition < 8; partition++) begin
      for (int unsigned word = 0; word < COEF_WORDS; word++) begin
        axil_mid = (word % 2 == 0);
        read_check(register_address(partition, word), shadow[partition][word], 32'hFFFF_FFFF, OKAY,
                   "COEF written");
      end
    end
    axil_random = 1;

    // strobes: a half is written only with both of its strobes
    for (int unsigned strobe = 0; strobe < 16; strobe++) begin
      int unsigned partition;
      int unsigned word;
      logic [31:0] data;
      logic [31:0] expected;
      partition = random_below(8);
      word = random_below(COEF_WORDS);
      data = ~shadow[partition][word];
      expected = shadow[partition][word];
      if (strobe[1:0] == 2'b11)
        expected[15:0] = data[15:0];
      if (strobe[3:2] == 2'b11)
        expected[31:16] = data[31:16];
      write_check(register_address(partition, word), data, 4'(strobe));
      read_check(register_address(partition, word), expected, 32'hFFFF_FFFF, OKAY,
                 $sformatf("after strobes %b", strobe[3:0]));
      shadow[partition][word] = expected;
    end

    // broadcast writes reach every partition, broadcast reads return partition 0
    for (int unsigned n = 0; n < 6; n++) begin
      int unsigned word;
      logic [31:0] data;
      word = random_below(COEF_WORDS);
      data = random32();
      write_check(register_address(BROADCAST, word), data);
      for (int unsigned partition = 0; partition < 8; partition++) begin
        shadow[partition][word] = data;
        read_check(register_address(partition, word), data, 32'hFFFF_FFFF, OKAY, "after a broadcast write");
      end
      shadow[0][word] = random32();
      write_check(register_address(0, word), shadow[0][word]);
      read_check(register_address(BROADCAST, word), shadow[0][word], 32'hFFFF_FFFF, OKAY, "broadcast read");
    end
    write_check(register_address(BROADCAST, ROW_TIMEOUT), 32'h0000_2345);
    for (int unsigned partition = 0; partition < 8; partition++)
      read_check(register_address(partition, ROW_TIMEOUT), 32'h0000_2345, 32'h0000_FFFF, OKAY,
                 "ROW_TIMEOUT after a broadcast write");

    // unmapped addresses: SLVERR, read data 0, nothing written
    unmapped = '{14'h0D68, 14'h157C, 14'h0194, 14'h1FFC, 14'h2174, 14'h2400, 14'h2FFC, 14'h3010, 14'h3FFC,
                 14'h3800};
    foreach (unmapped[i]) begin
      if (register_mapped(unmapped[i]))
        fail($sformatf("bench error: %h is mapped", unmapped[i]));
      read_check(unmapped[i], 0, 32'hFFFF_FFFF, SLVERR, "unmapped");
      write_check(unmapped[i], random32(), 4'hF, SLVERR);
    end
    for (int unsigned partition = 0; partition < 8; partition++)
      read_check(register_address(partition, COEF_WORDS - 1), shadow[partition][COEF_WORDS - 1],
                 32'hFFFF_FFFF, OKAY, "next to an unmapped write");

    // error registers: a write clears, bits 31:16 of ERR_SEAM read 0
    write_check(register_address(2, ERR_LINK), 32'hFFFF_FFFF);
    read_check(register_address(2, ERR_LINK), 0, 32'hFFFF_FFFF, OKAY, "ERR_LINK after a clear");
    read_check(register_address(6, ERR_SEAM), 0, 32'hFFFF_0000, OKAY, "ERR_SEAM bits 31:16");

    // back to back: the next request waits on the bus as soon as the last one is taken
    for (int unsigned burst = 0; burst < 4; burst++)
      back_to_back(burst % 2 == 1);

    // a write and a read presented together: the write goes first
    for (int unsigned n = 0; n < 8; n++) begin
      int unsigned partition;
      int unsigned word;
      logic [31:0] data;
      logic [31:0] read_data;
      logic [1:0] write_response;
      logic [1:0] read_response;
      bit write_done;
      bit read_done;
      partition = random_below(8);
      word = random_below(COEF_WORDS);
      data = random32();
      axil_random = 0;
      axil_mid = n % 2;
      fork
        axil_write(register_address(partition, word), data, 4'hF, write_response, write_done);
        axil_read(register_address(partition, word), read_data, read_response, read_done);
      join
      if (!write_done || !read_done || write_response !== OKAY || read_response !== OKAY)
        fail("simultaneous write and read did not both complete with OKAY");
      else if (read_data !== data)
        fail($sformatf("read together with a write to the same address gave %h, expected the new %h",
                       read_data, data));
      shadow[partition][word] = data;
    end
    axil_random = 1;

    // frame sync count
    for (int unsigned n = 0; n < 5; n++) begin
      pulse_frame_sync();
      repeat (random_below(5))
        @(posedge clk);
    end
    read_check(FRAME_SYNC_ADDRESS, 5, 32'h0000_FFFF, OKAY, "FRAME_SYNC after five pulses");
  endtask

  task automatic back_to_back(bit mid);
    logic [13:0] addresses [12];
    logic [31:0] data [12];
    logic [31:0] read_data [12];
    logic [1:0] write_responses [12];
    logic [1:0] read_responses [12];
    int unsigned partitions [12];
    int unsigned words [12];
    for (int i = 0; i < 12; i++) begin
      partitions[i] = random_below(8);
      words[i] = random_below(COEF_WORDS);
      addresses[i] = register_address(partitions[i], words[i]);
      data[i] = random32();
    end
    axil_launch(mid);
    fork
      for (int i = 0; i < 12; i++) begin
        bit taken;
        axil_awaddr <= addresses[i];
        axil_awvalid <= 1;
        wait_aw(mid, taken);
      end
      for (int i = 0; i < 12; i++) begin
        bit taken;
        axil_wdata <= data[i];
        axil_wstrb <= 4'hF;
        axil_wvalid <= 1;
        wait_w(mid, taken);
      end
      for (int i = 0; i < 12; i++) begin
        bit taken;
        axil_bready <= 1;
        wait_b(mid, write_responses[i], taken);
      end
      // reads of words that the writes leave alone
      for (int i = 0; i < 12; i++) begin
        bit taken;
        axil_araddr <= register_address(i % 8, ROW_TIMEOUT);
        axil_arvalid <= 1;
        wait_ar(mid, taken);
      end
      for (int i = 0; i < 12; i++) begin
        bit taken;
        axil_rready <= 1;
        wait_r(mid, read_data[i], read_responses[i], taken);
      end
    join
    for (int i = 0; i < 12; i++) begin
      shadow[partitions[i]][words[i]] = data[i];
      if (write_responses[i] !== OKAY)
        fail($sformatf("back-to-back write %0d: bresp %0d", i, write_responses[i]));
      if (read_responses[i] !== OKAY || read_data[i][15:0] !== 16'h2345)
        fail($sformatf("back-to-back read %0d: rresp %0d data %h", i, read_responses[i], read_data[i]));
    end
    axil_launch(mid);
    fork
      for (int i = 0; i < 12; i++) begin
        bit taken;
        axil_araddr <= addresses[i];
        axil_arvalid <= 1;
        wait_ar(mid, taken);
      end
      for (int i = 0; i < 12; i++) begin
        bit taken;
        axil_rready <= 1;
        wait_r(mid, read_data[i], read_responses[i], taken);
      end
    join
    for (int i = 0; i < 12; i++)
      if (read_responses[i] !== OKAY || read_data[i] !== shadow[partitions[i]][words[i]])
        fail($sformatf("back-to-back read of %h: rresp %0d data %h, expected %h", addresses[i], read_responses[i],
                       read_data[i], shadow[partitions[i]][words[i]]));
  endtask

  // held rows
  // the raise of ROW_TIMEOUT starts a fixed number of cycles after strm0 has sent the row three
  // before the held one, one cycle later for each held row, so that the raises sweep across the
  // timeout. The freeze has ended once STALL stops growing. STALL also counts the gap
  // splitter's two-cycle requests at pass turns, 4 cycles in this case.
  localparam int RAISE_FIRST = 1028;
  localparam int STALL_OTHER = 16;

  task automatic test_row_timeout();
    int unsigned short_waits = 0;
    int unsigned long_waits = 0;
    load_case("row_timeout");
    if (sizes[13] == 0)
      fail("row_timeout has no held rows");
    link_hold <= LINKS'(1) << waits_table[0][75:72];
    link_hold_row <= waits_table[0][71:64];
    reset_all(16);
    wait_ready();
    configure();
    pulse_frame_sync();
    link_run <= '1;
    for (int unsigned index = 0; index < sizes[13]; index++) begin
      logic [3:0] chip;
      logic [7:0] row;
      logic [15:0] timeout;
      logic [15:0] value;
      logic [15:0] short_stall;
      logic [15:0] long_stall;
      longint unsigned reference;
      logic [31:0] stall;
      logic [31:0] previous;
      {chip, row, timeout, value, short_stall, long_stall} = waits_table[index];
      wait (sink_beats[0] >= (row - 3) * ROW_BEATS);
      reference = cycle;
      write_check(register_address(chip, ROW_TIMEOUT), timeout);
      write_check(STALL_ADDRESS, 32'hFFFF_FFFF, 4'b0011);
      while (cycle < reference + RAISE_FIRST + index)
        next_cycle();
      write_check(register_address(chip, ROW_TIMEOUT), value);
      previous = 0;
      forever begin
        read_value(STALL_ADDRESS, stall);
        if (stall > timeout && stall == previous)
          break;
        previous = stall;
        repeat (50)
          @(posedge clk);
      end
      if (index + 1 < sizes[13]) begin
        link_hold <= LINKS'(1) << waits_table[index + 1][75:72];
        link_hold_row <= waits_table[index + 1][71:64];
      end else begin
        link_hold <= 0;
      end
      $display("link %0d row %0d: ROW_TIMEOUT raised to %0d %0d cycles after the reference, STALL %0d", chip, row,
               value, RAISE_FIRST + index, stall);
      if (stall >= short_stall && stall <= short_stall + STALL_OTHER) begin
        short_waits++;
      end else if (stall >= long_stall && stall <= long_stall + STALL_OTHER && short_waits == 0) begin
        long_waits++;
      end else begin
        fail($sformatf("link %0d row %0d: STALL %0d after the raise, expected %0d%s, or up to %0d more", chip, row,
                       stall, short_stall, short_waits == 0 ? $sformatf(" or %0d", long_stall) : "", STALL_OTHER));
      end
    end
    wait_streams();
    write_check(register_address(waits_table[0][75:72], ROW_TIMEOUT), ROW_TIMEOUT_RESET);
    check_registers();
    if (short_waits == 0 || long_waits == 0)
      fail($sformatf("the raises fell on one side of the timeout only (%0d before it, %0d after it)", long_waits,
                     short_waits));
  endtask

  // frame alignment
  // Each segment of the case starts from reset, takes every link's first header at its own edge
  // around the first frame_sync pulse and then sends its own packets.
  string note_names [6] = '{"frame", "lost frame", "mixed step", "first frame after numbers that every chip skipped",
                            "first frame, the header before it dropped", "first frame, from the header after the pulse"};

  // an edge counted back from edge n, which samples the first frame_sync pulse
  function automatic string edge_name(longint edges);
    if (edges < 0)
      return $sformatf("edge n + %0d", -edges);
    if (edges == 0)
      return "edge n";
    return $sformatf("edge n - %0d", edges);
  endfunction

  function automatic string segment_name(int unsigned segment);
    string edge_text;
    edge_text = edge_name(int'($signed(segments_table[segment][39:32])));
    if (sizes[15] == 1)
      return $sformatf("%s, first headers at %s", case_name, edge_text);
    return $sformatf("segment %0d, first headers at %s", segment, edge_text);
  endfunction

  function automatic string frame_label(int unsigned segment, int unsigned frame, logic [35:0] line);
    string text;
    text = $sformatf("%s, frame %0d: %s", segment_name(segment), frame, note_names[line[27:24]]);
    if (line[15:8] != 0) begin
      text = {text, $sformatf(", %0d rows missing on link", line[7:0])};
      if ($countones(line[15:8]) > 1)
        text = {text, "s"};
      for (int k = 0; k < LINKS; k++)
        if (line[8 + k])
          text = {text, $sformatf(" %0d", k)};
    end
    return text;
  endfunction

  // the case's counters against the specification: a link that lacks a frame misses the rows
  // given in frames.mem, and nothing else counts
  task automatic check_segment_counts(int unsigned segment);
    for (int unsigned partition = 0; partition < LINKS; partition++) begin
      logic [31:0] missing;
      missing = 0;
      for (int unsigned i = 0; i < sizes[12]; i++)
        if (frames_table[i][35:28] == segment && frames_table[i][8 + partition])
          missing += frames_table[i][7:0];
      for (int unsigned word = ERR_LINK; word <= ERR_SEAM; word++) begin
        logic [13:0] address;
        logic [31:0] expected;
        bit listed;
        address = register_address(partition, word);
        expected = word == ERR_ROW ? missing : 0;
        listed = 0;
        for (int unsigned i = regs_first; i < regs_first + regs_count; i++)
          if (regs_table[i][45:32] == address) begin
            listed = 1;
            if (regs_table[i][31:0] !== expected)
              fail($sformatf("%s: regs.mem expects %h at %h, the specification gives %h", segment_name(segment),
                             regs_table[i][31:0], address, expected));
          end
        if (!listed)
          fail($sformatf("%s reads no %h", segment_name(segment), address));
      end
    end
  endtask

  // the first header of every link taken at edge n - edges, where edge n samples the first
  // frame_sync pulse, and a monitor at the ports finds both edges
  logic sync_sampled = 0;
  longint unsigned sync_edge = 0;
  logic [LINKS-1:0] header_sampled = 0;
  longint unsigned header_edge [LINKS];
  logic [31:0] header_word [LINKS];
  logic [35:0] case_first_entry [LINKS];

  for (genvar k = 0; k < LINKS; k++) begin : gen_first_entry
    assign case_first_entry[k] = gen_link[k].u_source.entries[0];
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      sync_sampled <= 0;
      header_sampled <= 0;
    end else begin
      if (frame_sync && !sync_sampled) begin
        sync_sampled <= 1;
        sync_edge <= cycle;
      end
      for (int k = 0; k < LINKS; k++)
        if (link_tvalid[k] && link_tready[k] && link_tuser[k] && !header_sampled[k]) begin
          header_sampled[k] <= 1;
          header_edge[k] <= cycle;
          header_word[k] <= link_tdata[k];
        end
    end
  end

  task automatic place_first_headers(int edges);
    // the headers are on the ports from the cycle after the links start, and the idle ports
    // take them at its end
    repeat (16)
      next_cycle();
    link_run <= '1;
    frame_sync <= edges < 0;
    next_cycle();
    frame_sync <= 0;
    if (link_tvalid !== '1 || link_tuser !== '1 || link_tready !== '1)
      fail($sformatf("the first headers are not all offered to ready ports: tvalid %b tuser %b tready %b",
                     link_tvalid, link_tuser, link_tready));
    if (edges >= 0) begin
      repeat (edges)
        next_cycle();
      frame_sync <= 1;
      next_cycle();
      frame_sync <= 0;
    end
    repeat (2)
      next_cycle();

    // placement at the ports
    if (!sync_sampled)
      fail("frame_sync was never sampled high");
    for (int k = 0; k < LINKS; k++) begin
      longint distance;
      distance = longint'(sync_edge) - longint'(header_edge[k]);
      if (!header_sampled[k])
        fail($sformatf("link %0d: no first header taken", k));
      else if (distance != longint'(edges) || header_word[k] !== case_first_entry[k][31:0])
        fail($sformatf("link %0d: header %h taken at %s, where edge n samples frame_sync, expected %h at %s", k,
                       header_word[k], edge_name(distance), case_first_entry[k][31:0], edge_name(edges)));
    end
  endtask

  task automatic play_segment(int unsigned segment);
    logic [39:0] line;
    int unsigned frames;
    line = segments_table[segment];
    regs_first = line[31:16];
    regs_count = line[15:0];
    frames = 0;
    for (int i = 0; i < FRAME_DEPTH; i++)
      frame_labels[i] = "";
    for (int unsigned i = 0; i < sizes[12]; i++)
      if (frames_table[i][35:28] == segment) begin
        frame_labels[frames] = frame_label(segment, frames, frames_table[i]);
        frames++;
      end
    if (frames == 0 || regs_first + regs_count > sizes[11]) begin
      fail($sformatf("%s does not fit the case", segment_name(segment)));
      return;
    end
    check_segment_counts(segment);
    $display("%s: %0d frames", segment_name(segment), frames);
    run_part = segment_name(segment);

    segment_index = segment;
    next_cycle();
    segment_arrange <= 1;
    next_cycle();
    segment_arrange <= 0;
    reset_all(16);
    cycle_limit = cycle + 300000 + 60000 * frames;
    wait_ready();
    configure();
    place_first_headers(int'($signed(line[39:32])));
    wait_streams();
    if (sink_frames[0] != frames || sink_frames[1] != frames)
      fail($sformatf("%s: %0d and %0d start-of-frame beats on strm0 and strm1, expected %0d", segment_name(segment),
                     sink_frames[0], sink_frames[1], frames));
    check_registers();
  endtask

  // +segment=N plays that segment alone
  task automatic test_frame_alignment();
    int unsigned only;
    bit alone;
    load_case("frame_alignment");
    if (sizes[15] == 0 || sizes[14] == 0) begin
      fail($sformatf("%s has no segments or sends", case_dir));
      return;
    end
    alone = $value$plusargs("segment=%d", only);
    if (alone && only >= sizes[15]) begin
      fail($sformatf("+segment=%0d, and the case has %0d segments", only, sizes[15]));
      return;
    end
    for (int unsigned segment = 0; segment < sizes[15]; segment++)
      if (!alone || segment == only)
        play_segment(segment);
  endtask

  // frame steps
  // The step into a frame is the difference of the frame numbers that one link sends for it
  // and for the frame before, taken from the lowest link that sends both.
  int unsigned frame_steps [FRAME_DEPTH];

  function automatic void find_frame_steps(int unsigned segment);
    logic [15:0] previous [LINKS];
    logic [LINKS-1:0] sent_previous;
    int unsigned next_send [LINKS];
    int unsigned frame;
    sent_previous = 0;
    for (int k = 0; k < LINKS; k++)
      next_send[k] = 0;
    frame = 0;
    for (int unsigned i = 0; i < sizes[12] && frame < FRAME_DEPTH; i++) begin
      bit found;
      if (frames_table[i][35:28] != segment)
        continue;
      found = 0;
      frame_steps[frame] = 0;
      for (int k = 0; k < LINKS; k++) begin
        logic [39:0] send;
        bit listed;
        if (frames_table[i][8 + k]) begin
          sent_previous[k] = 0;
          continue;
        end
        listed = 0;
        while (next_send[k] < sizes[14] && !listed) begin
          send = gen_link[0].u_source.send_table[next_send[k]];
          next_send[k]++;
          listed = send[39:32] == segment && send[31:28] == 4'(k);
        end
        if (!listed) begin
          fail($sformatf("%s: link %0d sends nothing for frame %0d", segment_name(segment), k, frame));
          return;
        end
        if (sent_previous[k] && !found) begin
          frame_steps[frame] = 16'(send[15:0] - previous[k]);
          found = 1;
        end
        previous[k] = send[15:0];
        sent_previous[k] = 1;
      end
      frame++;
    end
  endfunction

  // every start-of-frame beat on strm0 within the frame time of back-to-back frames
  task automatic check_frame_gaps();
    for (int unsigned f = 1; f < sink_frames[0] && f < FRAME_DEPTH; f++) begin
      longint unsigned gap;
      gap = u_sink0.sof_cycles[f] - u_sink0.sof_cycles[f - 1];
      $display("frame %0d to %0d, step %0d: %0d cycles", f - 1, f, frame_steps[f], gap);
      if (gap > FRAME_CYCLES_GOAL)
        fail($sformatf("%sframe %0d, after a step of %0d frame numbers, starts %0d cycles after frame %0d, over %0d",
                       part_prefix(), f, frame_steps[f], gap, f - 1, FRAME_CYCLES_GOAL));
    end
  endtask

  task automatic test_frame_step();
    longint unsigned idle_default;
    load_case("frame_step");
    if (sizes[15] != 1 || sizes[14] == 0) begin
      fail($sformatf("%s must have one segment, and sends", case_dir));
      return;
    end
    // A design that steps one frame number at a time, five cycles each, waits about 164,000
    // cycles at row 0 with every port idle before the largest step. The watchdog allows that,
    // so that the gap check reports the step and the cycles instead of a hang.
    idle_default = idle_limit;
    idle_limit = 300000;
    play_segment(0);
    idle_limit = idle_default;
    find_frame_steps(0);
    check_frame_gaps();
    run_part = "";
  endtask

  // +test=A,B plays the runs one after the other in one simulation
  string test_name;
  string test_names [$];
  int unsigned seed;

  function automatic void split_tests(string text);
    int start;
    start = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        test_names.push_back(i > start ? text.substr(start, i - 1) : "");
        start = i + 1;
      end
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("error_limit=%d", error_limit));
    seed_random(seed);
    $display("test %s seed %0d period %0.4f ns", test_name, seed, period_ns);
    split_tests(test_name);
    foreach (test_names[i]) begin
      if (test_names.size() > 1)
        $display("run %s", test_names[i]);
      case (test_names[i])
        "workload": test_workload();
        "stalls": test_stalls();
        "link_errors": test_link_errors();
        "gap": test_gap();
        "identity": test_identity();
        "saturate": test_saturate();
        "axil": test_axil();
        "reset_core": test_reset_core();
        "reset_axil": test_reset_axil();
        "reset_min": test_reset_min();
        "row_timeout": test_row_timeout();
        "frame_alignment": test_frame_alignment();
        "frame_step": test_frame_step();
        default: fail($sformatf("unknown test %s", test_names[i]));
      endcase
    end
    finish_run();
  end

endmodule
