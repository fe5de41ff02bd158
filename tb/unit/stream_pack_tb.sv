`timescale 1ns/1ps
module stream_pack_tb;

  typedef logic [79:0] pixel_t;

  // run options: +packets=N, +seed=N

  int unsigned packet_count = 400;
  longint unsigned random_state = 64'h2545_f491_4f6c_dd1d;

  function automatic longint unsigned random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic bit chance(int unsigned per_mille);
    return random64() % 1000 < per_mille;
  endfunction

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic port_open = 1'b0;

  always #0.5 clk = ~clk;

  logic [1:0]   in_count = '0;
  pixel_t       in_pixel0 = '0;
  pixel_t       in_pixel1 = '0;
  logic         in_last = 1'b0;
  logic         in_sof = 1'b0;
  logic         in_credit;
  logic [127:0] tdata;
  logic         tvalid;
  logic         tready = 1'b0;
  logic         tlast;
  logic         tuser;
  logic         sof_sent;

  stream_pack dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .port_open (port_open),
    .in_count  (in_count),
    .in_pixel0 (in_pixel0),
    .in_pixel1 (in_pixel1),
    .in_last   (in_last),
    .in_sof    (in_sof),
    .in_credit (in_credit),
    .tdata     (tdata),
    .tvalid    (tvalid),
    .tready    (tready),
    .tlast     (tlast),
    .tuser     (tuser),
    .sof_sent  (sof_sent)
  );

  // expected beats, built from each packet as it is sent

  typedef struct {
    logic [127:0] data;
    bit           user;
    bit           last;
  } beat_t;

  beat_t expected [$];
  int unsigned errors = 0;

  function automatic void expect_packet(input pixel_t pixels[$], input bit sof);
    int    bits;
    int    beats;
    beat_t b;
    bits = 80 * pixels.size();
    beats = (bits + 127) / 128;
    for (int n = 0; n < beats; n++) begin
      b.data = '0;
      for (int i = 0; i < 128; i++) begin
        int position;
        position = 128 * n + i;
        if (position < bits)
          b.data[i] = pixels[position / 80][position % 80];
      end
      b.user = sof && n == 0;
      b.last = n == beats - 1;
      expected.push_back(b);
    end
  endfunction

  // sender: up to two pixels a cycle, one credit for each transfer
  // It holds the packer's six credits, drives a little after the rising edge and counts
  // returned credits at the edge, so both simulators see the same cycles. A transfer
  // lasts exactly one cycle.

  localparam int CREDITS = 6;

  bit          sender_done = 0;
  bit          steady = 0;
  int unsigned pixels_sent = 0;
  int          credits = CREDITS;

  always @(posedge clk)
    if (rst_n && in_credit)
      credits++;

  task automatic send_packet(input int length, input bit sof);
    pixel_t pixels[$];
    int     sent;
    for (int i = 0; i < length; i++)
      pixels.push_back({16'(random64()), 64'(random64())});
    expect_packet(pixels, sof);
    sent = 0;
    while (sent < length) begin
      int n;
      n = steady ? 2 : int'(random64() % 3);
      if (n > length - sent)
        n = length - sent;
      if (credits == 0)
        n = 0;
      in_count <= 2'(n);
      in_pixel0 <= n >= 1 ? pixels[sent] : 80'(random64());
      in_pixel1 <= n == 2 ? pixels[sent + 1] : 80'(random64());
      in_sof <= sof && sent == 0;
      in_last <= sent + n == length;
      if (n != 0)
        credits--;
      @(posedge clk);
      #0.1;
      sent += n;
      pixels_sent += n;
    end
    in_count <= '0;
    in_last <= 1'b0;
    in_sof <= 1'b0;
  endtask

  // receiver: AXI4-Stream rules and beat content

  int unsigned beats_taken = 0;
  int unsigned sof_count = 0;
  int unsigned sof_expected = 0;
  logic [129:0] held;
  bit           waiting = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (waiting && (!tvalid || {tuser, tlast, tdata} !== held)) begin
        errors++;
        $display("beat %0d changed or dropped before it was taken", beats_taken);
      end
      waiting <= tvalid && !tready;
      held <= {tuser, tlast, tdata};
      if (sof_sent !== (tvalid && tready && tuser)) begin
        errors++;
        $display("sof_sent %0b at beat %0d", sof_sent, beats_taken);
      end
      sof_count += sof_sent;
      if (tvalid && tready) begin
        beat_t e;
        if (expected.size() == 0) begin
          errors++;
          $display("beat %0d with nothing expected", beats_taken);
        end else begin
          e = expected.pop_front();
          if (tdata !== e.data || tuser !== e.user || tlast !== e.last) begin
            errors++;
            if (errors < 10)
              $display("beat %0d: got %h user %0b last %0b, expected %h user %0b last %0b",
                       beats_taken, tdata, tuser, tlast, e.data, e.user, e.last);
          end
        end
        beats_taken++;
      end
    end
  end

  always @(posedge clk)
    tready <= steady ? 1'b1 : !chance(250);

  // a stuck packer ends the run
  initial begin
    #2_000_000;
    $display("BENCH FAIL: no progress, %0d beats still expected", expected.size());
    $finish;
  end

  // run

  initial begin
    longint unsigned seed;
    longint          start;
    longint          cycles;
    int              lengths[3];
    lengths = '{521, 1563, 1042};
    if ($value$plusargs("packets=%d", packet_count)) ;
    if ($value$plusargs("seed=%d", seed))
      random_state = seed * 64'h9e37_79b9_7f4a_7c15 + 1;
    repeat (5) @(posedge clk);
    #0.1;
    rst_n <= 1'b1;
    port_open <= 1'b1;
    @(posedge clk);
    #0.1;

    // frame-shaped packets and short ones, with back-pressure
    for (int p = 0; p < packet_count; p++) begin
      int  length;
      bit  sof;
      if (chance(300))
        length = 1 + int'(random64() % 24);
      else
        length = lengths[random64() % 3];
      sof = chance(200);
      sof_expected += sof;
      send_packet(length, sof);
      if (chance(100))
        repeat (int'(random64() % 8)) begin
          @(posedge clk);
          #0.1;
        end
    end
    wait (expected.size() == 0);
    repeat (5) @(posedge clk);
    #0.1;

    // rate: back-to-back rows with the port always ready
    steady = 1;
    repeat (3) @(posedge clk);
    #0.1;
    start = beats_taken;
    cycles = 0;
    fork
      for (int p = 0; p < 10; p++)
        send_packet(521, p == 0);
      forever begin
        @(posedge clk);
        cycles++;
      end
    join_any
    disable fork;
    sof_expected += 1;
    wait (expected.size() == 0);
    @(posedge clk);
    #0.1;
    $display("ten rows of 521 pixels: %0d beats in %0d cycles of input", beats_taken - start, cycles);
    if (cycles > 10 * 330) begin
      errors++;
      $display("rows take more than 330 cycles each");
    end

    // the reset input forces tvalid low at once
    steady = 0;
    fork
      send_packet(521, 0);
    join_none
    repeat (40) @(posedge clk);
    #0.1 port_open = 1'b0;
    #0.1 if (tvalid !== 1'b0) begin
      errors++;
      $display("tvalid stays high after the reset input falls");
    end
    disable fork;

    if (sof_count != sof_expected) begin
      errors++;
      $display("%0d start-of-frame beats sent, %0d expected", sof_count, sof_expected);
    end
    $display("packets %0d, pixels %0d, beats %0d", packet_count + 10, pixels_sent, beats_taken);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
