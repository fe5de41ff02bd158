`timescale 1ns/1ps
module axil_slave_tb;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // run options: +operations=N, +seed=N

  int unsigned operations = 3000;
  longint unsigned random_state = 64'h2545_f491_4f6c_dd1d;
  int unsigned errors = 0;

  function automatic longint unsigned random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic bit chance(int unsigned per_mille);
    return random64() % 1000 < per_mille;
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors < 20)
      $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  // clocks and resets

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst_axil_n = 1'b0;
  logic axil_clk;
  logic div_phase;
  logic [7:0] rst_part_n;
  logic rst_core_n;
  logic core_ready;
  logic rst_axil_sync_n;

  always #0.5 clk = ~clk;

  clk_rst u_clk_rst (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_axil_n      (rst_axil_n),
    .test_mode       (1'b0),
    .axil_clk        (axil_clk),
    .div_phase       (div_phase),
    .rst_part_n      (rst_part_n),
    .rst_core_n      (rst_core_n),
    .core_ready      (core_ready),
    .rst_axil_sync_n (rst_axil_sync_n)
  );

  // design under test

  logic [13:0]      awaddr = '0;
  logic             awvalid = 1'b0;
  logic             awready;
  logic [31:0]      wdata = '0;
  logic [3:0]       wstrb = '0;
  logic             wvalid = 1'b0;
  logic             wready;
  logic [1:0]       bresp;
  logic             bvalid;
  logic             bready = 1'b0;
  logic [13:0]      araddr = '0;
  logic             arvalid = 1'b0;
  logic             arready;
  logic [31:0]      rdata;
  logic [1:0]       rresp;
  logic             rvalid;
  logic             rready = 1'b0;
  logic [7:0]       cfg_sel;
  logic [1:0]       cfg_we;
  logic             cfg_re;
  logic [6:0]       cfg_addr;
  logic [31:0]      cfg_wdata;
  logic [7:0][31:0] cfg_rdata;
  logic [15:0]      frame_sync_count = 16'h1234;
  logic [15:0]      stall_count = 16'h0BEE;
  logic             sof_sent = 1'b0;
  logic             stall_clear;

  axil_slave dut (
    .clk              (clk),
    .axil_clk         (axil_clk),
    .rst_n            (rst_core_n),
    .rst_axil_n       (rst_axil_sync_n),
    .port_open        (rst_n & rst_axil_n),
    .core_ready       (core_ready),
    .div_phase        (div_phase),
    .axil_awaddr      (awaddr),
    .axil_awvalid     (awvalid),
    .axil_awready     (awready),
    .axil_wdata       (wdata),
    .axil_wstrb       (wstrb),
    .axil_wvalid      (wvalid),
    .axil_wready      (wready),
    .axil_bresp       (bresp),
    .axil_bvalid      (bvalid),
    .axil_bready      (bready),
    .axil_araddr      (araddr),
    .axil_arvalid     (arvalid),
    .axil_arready     (arready),
    .axil_rdata       (rdata),
    .axil_rresp       (rresp),
    .axil_rvalid      (rvalid),
    .axil_rready      (rready),
    .cfg_sel          (cfg_sel),
    .cfg_we           (cfg_we),
    .cfg_re           (cfg_re),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (cfg_rdata),
    .frame_sync_count (frame_sync_count),
    .stall_count      (stall_count),
    .sof_sent         (sof_sent),
    .stall_clear      (stall_clear)
  );

  // partitions: plain registers, read data two cycles after the strobe and held

  logic [31:0] part_words [8][128];
  logic [31:0] read_stage [8];
  logic        read_pending [8];
  int unsigned strobes = 0;
  int unsigned clears = 0;

  always @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      read_pending[k] <= cfg_sel[k] && cfg_re;
      if (cfg_sel[k] && cfg_re)
        read_stage[k] <= part_words[k][cfg_addr];
      if (read_pending[k])
        cfg_rdata[k] <= read_stage[k];
      if (cfg_sel[k] && cfg_we[0])
        part_words[k][cfg_addr][15:0] <= cfg_wdata[15:0];
      if (cfg_sel[k] && cfg_we[1])
        part_words[k][cfg_addr][31:16] <= cfg_wdata[31:16];
    end
    if (cfg_we != 2'b00)
      strobes++;
    if (cfg_re && cfg_we != 2'b00)
      fail("read and write strobes together");
    clears += stall_clear;
  end

  // reference register map

  logic [31:0] model [8][128];
  int unsigned frames_out = 0;

  function automatic bit word_exists(input int word);
    return word < 90 || (word >= 96 && word <= 100);
  endfunction

  // region: 0 partition, 1 broadcast, 2 top, 3 unmapped
  function automatic int region_of(input logic [13:0] address);
    if (address < 14'h2000)
      return word_exists(address[9:2]) ? 0 : 3;
    if (address < 14'h2400)
      return word_exists(address[9:2]) ? 1 : 3;
    if (address >= 14'h3000 && address < 14'h3010)
      return 2;
    return 3;
  endfunction

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] result;
    result = old;
    if (strobe[1:0] == 2'b11)
      result[15:0] = data[15:0];
    if (strobe[3:2] == 2'b11)
      result[31:16] = data[31:16];
    return result;
  endfunction

  function automatic void model_write(input logic [13:0] address, input logic [31:0] data, input logic [3:0] strobe);
    case (region_of(address))
      0: model[address[12:10]][address[9:2]] = merge(model[address[12:10]][address[9:2]], data, strobe);
      1: for (int k = 0; k < 8; k++)
           model[k][address[9:2]] = merge(model[k][address[9:2]], data, strobe);
      default: ;
    endcase
  endfunction

  function automatic logic [31:0] model_read(input logic [13:0] address);
    case (region_of(address))
      0: return model[address[12:10]][address[9:2]];
      1: return model[0][address[9:2]];
      2: case (address[3:2])
           2'd0: return 32'h47A5_0001;
           2'd1: return {16'd0, frame_sync_count};
           2'd2: return {16'd0, 16'(frames_out)};
           default: return {16'd0, stall_count};
         endcase
      default: return '0;
    endcase
  endfunction

  function automatic logic [13:0] random_address();
    int pick;
    pick = int'(random64() % 100);
    if (pick < 55)
      return {1'b0, 3'(random64()), 8'(random64() % 101), 2'(random64())};
    if (pick < 70)
      return {4'b1000, 8'(random64() % 101), 2'(random64())};
    if (pick < 80)
      return {10'h300, 2'(random64()), 2'(random64())};
    return 14'(random64());
  endfunction

  // master on clk, launching at either clk edge of an axil_clk cycle
  // The master drives its signals a little after a rising clk edge and samples the slave
  // at the falling edge, which keeps both simulators free of races at the edge.

  typedef struct packed {
    logic        phase;
    logic        awready;
    logic        wready;
    logic        bvalid;
    logic [1:0]  bresp;
    logic        arready;
    logic        rvalid;
    logic [1:0]  rresp;
    logic [31:0] rdata;
  } seen_t;

  seen_t seen;
  bit    abort = 0;

  always @(negedge clk)
    seen <= '{div_phase, awready, wready, bvalid, bresp, arready, rvalid, rresp, rdata};

  task automatic clk_edge();
    @(posedge clk);
    #0.1;
  endtask

  task automatic axil_edge();
    do
      clk_edge();
    while (seen.phase !== 1'b1);
  endtask

  task automatic launch();
    axil_edge();
    if (chance(500))
      clk_edge();
  endtask

  task automatic axil_write(input logic [13:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response, output bit done);
    bit aw_taken;
    bit w_taken;
    bit w_started;
    bit b_taken;
    int w_delay;
    done = 0;
    w_delay = chance(300) ? int'(random64() % 4) : 0;
    launch();
    awaddr <= address;
    awvalid <= 1'b1;
    wdata <= data;
    wstrb <= strobe;
    wvalid <= w_delay == 0;
    w_started = w_delay == 0;
    bready <= !chance(300);
    aw_taken = 0;
    w_taken = 0;
    b_taken = 0;
    while (!abort && !b_taken) begin
      axil_edge();
      if (abort)
        break;
      if (awvalid && seen.awready) begin
        aw_taken = 1;
        awvalid <= 1'b0;
      end
      if (wvalid && seen.wready) begin
        w_taken = 1;
        wvalid <= 1'b0;
      end
      if (!w_started) begin
        w_delay--;
        if (w_delay == 0) begin
          wvalid <= 1'b1;
          w_started = 1;
        end
      end
      if (seen.bvalid && bready) begin
        if (!aw_taken || !w_taken)
          fail("write response before the address and data were taken");
        b_taken = 1;
        response = seen.bresp;
        bready <= 1'b0;
      end else if (!bready) begin
        bready <= chance(500);
      end
    end
    done = b_taken;
  endtask

  task automatic axil_read(input logic [13:0] address, output logic [31:0] data, output logic [1:0] response,
                           output bit done);
    bit ar_taken;
    bit r_taken;
    done = 0;
    launch();
    araddr <= address;
    arvalid <= 1'b1;
    rready <= !chance(300);
    ar_taken = 0;
    r_taken = 0;
    while (!abort && !r_taken) begin
      axil_edge();
      if (abort)
        break;
      if (arvalid && seen.arready) begin
        ar_taken = 1;
        arvalid <= 1'b0;
      end
      if (seen.rvalid && rready) begin
        if (!ar_taken)
          fail("read data before the address was taken");
        r_taken = 1;
        data = seen.rdata;
        response = seen.rresp;
        rready <= 1'b0;
      end else if (!rready) begin
        rready <= chance(500);
      end
    end
    done = r_taken;
  endtask

  task automatic quiet_master();
    awvalid <= 1'b0;
    wvalid <= 1'b0;
    bready <= 1'b0;
    arvalid <= 1'b0;
    rready <= 1'b0;
  endtask

  // checked operations

  task automatic checked_write(input logic [13:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [1:0]  response;
    bit          done;
    int unsigned strobes_before;
    int unsigned clears_before;
    logic [1:0]  want;
    strobes_before = strobes;
    clears_before = clears;
    axil_write(address, data, strobe, response, done);
    if (!done)
      return;
    want = region_of(address) == 3 ? SLVERR : OKAY;
    if (response !== want)
      fail($sformatf("write %h: response %0d, expected %0d", address, response, want));
    if (region_of(address) >= 2 && strobes != strobes_before)
      fail($sformatf("write %h reached a partition", address));
    if ((region_of(address) == 2 && address[3:2] == 2'd3 && strobe[1:0] == 2'b11) != (clears != clears_before))
      fail($sformatf("write %h strobe %b: STALL clear pulses %0d", address, strobe, clears - clears_before));
    model_write(address, data, strobe);
  endtask

  task automatic checked_read(input logic [13:0] address);
    logic [31:0] data;
    logic [1:0]  response;
    bit          done;
    logic [1:0]  want;
    axil_read(address, data, response, done);
    if (!done)
      return;
    want = region_of(address) == 3 ? SLVERR : OKAY;
    if (response !== want || data !== model_read(address))
      fail($sformatf("read %h: %h response %0d, expected %h response %0d",
                     address, data, response, model_read(address), want));
  endtask

  // a write and a read together: the read sees the old or the new value
  task automatic write_with_read(input logic [13:0] address);
    logic [31:0] old_value;
    logic [31:0] new_data;
    logic [3:0]  strobe;
    logic [31:0] data;
    logic [1:0]  response;
    bit          done;
    old_value = model_read(address);
    new_data = 32'(random64());
    strobe = chance(700) ? 4'hF : 4'(random64());
    fork
      checked_write(address, new_data, strobe);
      axil_read(address, data, response, done);
    join
    if (done && data !== old_value && data !== model_read(address))
      fail($sformatf("read %h beside a write: %h, neither %h nor %h", address, data, old_value,
                     model_read(address)));
  endtask

  // resets

  task automatic wait_ready();
    do
      clk_edge();
    while (!(seen.awready && seen.phase));
  endtask

  // reset of rst_axil_n or rst_n in the middle of a write: done whole or not at all
  int unsigned cuts_done = 0;
  int unsigned cuts_dropped = 0;

  task automatic cut_write(input bit core);
    logic [13:0] address;
    logic [31:0] old_value;
    logic [31:0] new_data;
    logic [31:0] data;
    logic [1:0]  response;
    bit          done;
    int unsigned strobes_before;
    int unsigned delay;
    address = {1'b0, 3'(random64()), 8'(random64() % 90), 2'b00};
    old_value = model_read(address);
    new_data = ~old_value;
    strobes_before = strobes;
    delay = int'(random64() % 24);
    fork
      axil_write(address, new_data, 4'hF, response, done);
      begin
        repeat (delay) clk_edge();
        #0.2;
        if (core) begin
          rst_n = 1'b0;
          frames_out = 0;
        end else begin
          rst_axil_n = 1'b0;
        end
        abort = 1;
        #0.05;
        if (awready !== 1'b0 || wready !== 1'b0 || arready !== 1'b0 || bvalid !== 1'b0 || rvalid !== 1'b0)
          fail("a ready or valid stays high after a reset input falls");
      end
    join
    quiet_master();
    // shortest resets: 4 axil_clk cycles, 8 clk cycles
    repeat (core ? 8 : 8 + 2 * int'(random64() % 3)) clk_edge();
    rst_n = 1'b1;
    rst_axil_n = 1'b1;
    abort = 0;
    wait_ready();
    // access in the first axil_clk cycle that accepts one
    axil_read(address, data, response, done);
    if (data !== old_value && data !== new_data)
      fail($sformatf("cut write to %h left %h, neither %h nor %h", address, data, old_value, new_data));
    if (strobes - strobes_before > 1)
      fail("cut write reached the partition more than once");
    if (data === new_data) begin
      model[address[12:10]][address[9:2]] = new_data;
      cuts_done++;
    end else begin
      cuts_dropped++;
    end
  endtask

  // cut read: nothing is left waiting afterwards
  task automatic cut_read(input bit core);
    logic [31:0] data;
    logic [1:0]  response;
    bit          done;
    int unsigned delay;
    delay = int'(random64() % 24);
    fork
      axil_read(random_address(), data, response, done);
      begin
        repeat (delay) clk_edge();
        #0.2;
        if (core) begin
          rst_n = 1'b0;
          frames_out = 0;
        end else begin
          rst_axil_n = 1'b0;
        end
        abort = 1;
      end
    join
    quiet_master();
    repeat (8) clk_edge();
    rst_n = 1'b1;
    rst_axil_n = 1'b1;
    abort = 0;
    wait_ready();
  endtask

  // monitors

  // div_phase is high in the clk cycle that ends with a rising edge of axil_clk
  always @(posedge clk) begin
    logic edge_due;
    edge_due = div_phase;
    #0.05;
    if (axil_clk !== edge_due)
      fail($sformatf("axil_clk %0b at a clk edge after div_phase %0b", axil_clk, edge_due));
  end

  // no port accepts anything while the logic behind it is in reset
  always @(negedge clk) begin
    if ((awready || wready || arready) && (!core_ready || !rst_core_n))
      fail("a ready is high before the core's reset pipeline has ended");
  end

  // responses only to requests
  int unsigned writes_open = 0;
  int unsigned reads_open = 0;

  always @(negedge clk) begin
    if (!rst_n || !rst_axil_n || abort) begin
      writes_open = 0;
      reads_open = 0;
    end else if (div_phase) begin
      if (awvalid && awready)
        writes_open++;
      if (arvalid && arready)
        reads_open++;
      if (bvalid && writes_open == 0)
        fail("bvalid without a write");
      if (rvalid && reads_open == 0)
        fail("rvalid without a read");
      if (bvalid && bready)
        writes_open--;
      if (rvalid && rready)
        reads_open--;
    end
  end

  // run

  initial begin
    longint unsigned seed;
    int unsigned     first_ready;
    if ($value$plusargs("operations=%d", operations)) ;
    if ($value$plusargs("seed=%d", seed))
      random_state = seed * 64'h9e37_79b9_7f4a_7c15 + 1;
    for (int k = 0; k < 8; k++)
      for (int w = 0; w < 128; w++) begin
        part_words[k][w] = 32'(random64());
        model[k][w] = part_words[k][w];
      end

    // reset, then an access as soon as the slave takes one
    repeat (12) clk_edge();
    rst_n = 1'b1;
    rst_axil_n = 1'b1;
    first_ready = 0;
    do begin
      clk_edge();
      first_ready++;
    end while (!seen.awready);
    $display("slave ready %0d clk cycles after reset", first_ready);
    checked_write(14'h0000, 32'hCAFE_F00D, 4'hF);
    checked_read(14'h0000);
    checked_read(14'h3000);

    // start-of-frame beats counted in FRAMES_OUT
    for (int i = 0; i < 37; i++) begin
      clk_edge();
      sof_sent = 1'b1;
      clk_edge();
      sof_sent = 1'b0;
      frames_out++;
    end
    clk_edge();
    checked_read(14'h3008);

    // random traffic, back-to-back and with gaps
    for (int i = 0; i < operations; i++) begin
      int kind;
      kind = int'(random64() % 100);
      if (kind < 40)
        checked_write(random_address(), 32'(random64()), chance(600) ? 4'hF : 4'(random64()));
      else if (kind < 80)
        checked_read(random_address());
      else
        write_with_read(random_address());
      if (chance(200)) begin
        frame_sync_count = 16'(random64());
        stall_count = 16'(random64());
      end
      if (chance(100))
        repeat (int'(random64() % 6)) clk_edge();
    end

    // resets in the middle of transfers
    for (int i = 0; i < 60; i++) begin
      cut_write(chance(300));
      cut_read(chance(300));
      checked_read(random_address());
    end

    // everything still reads back
    for (int k = 0; k < 8; k++)
      for (int w = 0; w < 101; w++)
        if (word_exists(w) && chance(200))
          checked_read({1'b0, 3'(k), 8'(w), 2'b00});

    $display("operations %0d, partition writes %0d, STALL clears %0d", operations, strobes, clears);
    $display("writes cut by a reset: %0d done whole, %0d not done", cuts_done, cuts_dropped);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #5_000_000;
    $display("BENCH FAIL: no progress");
    $finish;
  end

endmodule
