`timescale 1ns/1ps
module gap_split_tb;

  localparam int P = 3;
  localparam int PIX_W = 27;
  localparam int COLUMNS = 128;
  localparam int ROWS = 64;

  typedef logic [79:0] pixel_t;

  // run options
  //   +frames=N    frames to send (38 cover every 16-bit value in every plane)
  //   +steady      partition timing without random stalls and with both streams always
  //                ready, to measure the cycles a frame
  //   +seed=N

  int unsigned frames = 38;
  bit          steady = 0;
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

  // reference split

  function automatic logic [15:0] quotient(input logic [15:0] v);
    return 16'((32'(v) * 2) / 5);
  endfunction

  function automatic pixel_t pixel_q(input pixel_t v);
    pixel_t result;
    for (int p = 0; p < 5; p++)
      result[16*p +: 16] = quotient(v[16*p +: 16]);
    return result;
  endfunction

  function automatic pixel_t pixel_r(input pixel_t v);
    pixel_t result;
    for (int p = 0; p < 5; p++)
      result[16*p +: 16] = v[16*p +: 16] - 16'(2 * 32'(quotient(v[16*p +: 16])));
    return result;
  endfunction

  function automatic pixel_t pixel_add(input pixel_t a, input pixel_t b);
    pixel_t result;
    for (int p = 0; p < 5; p++)
      result[16*p +: 16] = a[16*p +: 16] + b[16*p +: 16];
    return result;
  endfunction

  // the slot's pixels of one chip row after the split in x
  function automatic void x_split(input pixel_t chips[4], input int column, ref pixel_t list[$]);
    list.delete();
    if (column == 0) begin
      list.push_back(chips[0]);
      list.push_back(pixel_q(chips[1]));
      list.push_back(pixel_q(chips[1]));
      list.push_back(pixel_add(pixel_r(chips[1]), pixel_r(chips[2])));
      list.push_back(pixel_q(chips[2]));
      list.push_back(pixel_q(chips[2]));
      list.push_back(chips[3]);
    end else if (column == COLUMNS - 1) begin
      for (int k = 0; k < 4; k += 2) begin
        list.push_back(pixel_q(chips[k]));
        list.push_back(pixel_q(chips[k]));
        list.push_back(pixel_add(pixel_r(chips[k]), pixel_r(chips[k + 1])));
        list.push_back(pixel_q(chips[k + 1]));
        list.push_back(pixel_q(chips[k + 1]));
      end
    end else begin
      for (int k = 0; k < 4; k++)
        list.push_back(chips[k]);
    end
  endfunction

  typedef struct {
    pixel_t value;
    bit     sof;
    bit     last;
  } element_t;

  element_t expected[2][$];

  function automatic void expect_pixel(input int stream, input pixel_t value, input bit sof, input bit last);
    element_t e;
    e.value = value;
    e.sof = sof;
    e.last = last;
    expected[stream].push_back(e);
  endfunction

  function automatic void expect_slot(input pixel_t chips[8], input int row, input int column);
    pixel_t lower[4];
    pixel_t upper[4];
    pixel_t list_a[$];
    pixel_t list_b[$];
    bit     ends;
    for (int k = 0; k < 4; k++) begin
      lower[k] = chips[k];
      upper[k] = chips[k + 4];
    end
    x_split(lower, column, list_a);
    x_split(upper, column, list_b);
    ends = column == COLUMNS - 1;
    if (row < ROWS - 1) begin
      foreach (list_a[i])
        expect_pixel(0, list_a[i], row == 0 && column == 0 && i == 0, ends && i == list_a.size() - 1);
      foreach (list_b[i])
        expect_pixel(1, list_b[i], row == 0 && column == 0 && i == 0, ends && i == list_b.size() - 1);
    end else begin
      for (int round = 0; round < 2; round++) begin
        foreach (list_a[i])
          expect_pixel(0, pixel_q(list_a[i]), 0, 0);
        foreach (list_b[i])
          expect_pixel(1, pixel_q(list_b[i]), 0, ends && round == 1 && i == list_b.size() - 1);
      end
      foreach (list_a[i])
        expect_pixel(0, pixel_add(pixel_r(list_a[i]), pixel_r(list_b[i])), 0,
                     ends && i == list_a.size() - 1);
    end
  endfunction

  // clocks, reset and the freeze as the top builds it

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic clk_frozen;
  logic stall;
  logic other_stall = 1'b0;
  logic stall_any;
  logic advance;

  always #0.37 clk = ~clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_any <= 1'b0;
      advance <= 1'b1;
    end else begin
      stall_any <= stall | other_stall;
      advance <= ~stall_any;
    end
  end

  clock_gate u_gate (
    .clk       (clk),
    .enable    (advance),
    .test_mode (1'b0),
    .clk_gated (clk_frozen)
  );

  // design under test and the two packers behind it

  logic [7:0][PIX_W-1:0] pix_data = '0;
  logic [7:0]            pix_valid = '0;
  logic [1:0]            count [2];
  pixel_t                pixel0 [2];
  pixel_t                pixel1 [2];
  logic                  last [2];
  logic                  sof [2];
  logic                  credit [2];
  logic [127:0]          tdata [2];
  logic                  tvalid [2];
  logic                  tready [2];
  logic                  tlast [2];
  logic                  tuser [2];
  logic                  sof_sent [2];

  gap_split #(
    .P     (P),
    .PIX_W (PIX_W)
  ) dut (
    .clk        (clk),
    .clk_frozen (clk_frozen),
    .rst_n      (rst_n),
    .advance    ({3{advance}}),
    .pix_data   (pix_data),
    .pix_valid  (pix_valid),
    .stall      (stall),
    .s0_count   (count[0]),
    .s0_pixel0  (pixel0[0]),
    .s0_pixel1  (pixel1[0]),
    .s0_last    (last[0]),
    .s0_sof     (sof[0]),
    .s0_credit  (credit[0]),
    .s1_count   (count[1]),
    .s1_pixel0  (pixel0[1]),
    .s1_pixel1  (pixel1[1]),
    .s1_last    (last[1]),
    .s1_sof     (sof[1]),
    .s1_credit  (credit[1])
  );

  for (genvar s = 0; s < 2; s++) begin : g_pack
    stream_pack u_pack (
      .clk       (clk),
      .rst_n     (rst_n),
      .port_open (rst_n),
      .in_count  (count[s]),
      .in_pixel0 (pixel0[s]),
      .in_pixel1 (pixel1[s]),
      .in_last   (last[s]),
      .in_sof    (sof[s]),
      .in_credit (credit[s]),
      .tdata     (tdata[s]),
      .tvalid    (tvalid[s]),
      .tready    (tready[s]),
      .tlast     (tlast[s]),
      .tuser     (tuser[s]),
      .sof_sent  (sof_sent[s])
    );
  end

  // partitions: one pixel of every chip each P cycles of the frozen clock, with gaps

  logic [15:0] next_value [5];
  bit          covered [5][65536];
  bit          source_done = 0;
  int unsigned slots_sent = 0;

  function automatic bit split_position(input int row, input int column, input int chip);
    if (row == ROWS - 1 || column == COLUMNS - 1)
      return 1;
    return column == 0 && (chip % 4 == 1 || chip % 4 == 2);
  endfunction

  initial begin
    pixel_t      chips[8];
    logic [80:0] wide;
    int          idle;
    for (int p = 0; p < 5; p++)
      next_value[p] = 16'(13001 * p);
    wait (rst_n);
    for (int frame = 0; frame < frames; frame++)
      for (int row = 0; row < ROWS; row++) begin
        for (int column = 0; column < COLUMNS; column++) begin
          for (int k = 0; k < 8; k++)
            for (int p = 0; p < 5; p++)
              if (split_position(row, column, k)) begin
                chips[k][16*p +: 16] = next_value[p];
                covered[p][next_value[p]] = 1;
                next_value[p] = next_value[p] + 16'd1;
              end else begin
                chips[k][16*p +: 16] = 16'(random64());
              end
          expect_slot(chips, row, column);
          for (int m = 0; m < P; m++) begin
            @(posedge clk_frozen);
            #0.05;
            for (int k = 0; k < 8; k++) begin
              wide = {1'b0, chips[k]};
              pix_data[k] <= wide[PIX_W*m +: PIX_W];
            end
            pix_valid <= {8{m == 0}};
          end
          slots_sent++;
          idle = steady ? 0 : (chance(30) ? int'(random64() % 5) : 0);
          repeat (idle) begin
            @(posedge clk_frozen);
            #0.05;
            pix_valid <= '0;
            pix_data <= '0;
          end
        end
        // halo slots between passes
        repeat (2 * P) begin
          @(posedge clk_frozen);
          #0.05;
          pix_valid <= '0;
          pix_data <= '0;
        end
      end
    source_done = 1;
  end

  // stall requests from the other partitions and back-pressure on the streams

  always_ff @(posedge clk) begin
    if (steady || !rst_n) begin
      other_stall <= 1'b0;
      tready[0] <= 1'b1;
      tready[1] <= 1'b1;
    end else begin
      if (chance(other_stall ? 300 : 8))
        other_stall <= ~other_stall;
      tready[0] <= !chance(150);
      tready[1] <= !chance(150);
    end
  end

  // checks at the splitter's outputs

  int unsigned errors = 0;
  int unsigned checked [2] = '{0, 0};

  task automatic compare(input int stream, input pixel_t value, input bit got_sof, input bit got_last);
    element_t e;
    if (expected[stream].size() == 0) begin
      errors++;
      if (errors < 10)
        $display("stream %0d: pixel %h with nothing expected", stream, value);
      return;
    end
    e = expected[stream].pop_front();
    if (value !== e.value || got_sof !== e.sof || got_last !== e.last) begin
      errors++;
      if (errors < 10)
        $display("stream %0d pixel %0d: got %h sof %0b last %0b, expected %h sof %0b last %0b",
                 stream, checked[stream], value, got_sof, got_last, e.value, e.sof, e.last);
    end
    checked[stream]++;
  endtask

  always @(posedge clk) begin
    if (rst_n)
      for (int s = 0; s < 2; s++) begin
        if (count[s] >= 2'd1)
          compare(s, pixel0[s], sof[s], last[s] && count[s] == 2'd1);
        if (count[s] == 2'd2)
          compare(s, pixel1[s], 1'b0, last[s]);
      end
  end

  // beats on the ports: packet lengths and start of frame

  int unsigned beats [2] = '{0, 0};
  int unsigned packet_beats [2] = '{0, 0};
  int unsigned packets [2] = '{0, 0};
  longint      last_sof_cycle = -1;
  longint      cycle = 0;
  longint      frame_cycles [$];

  always @(posedge clk) begin
    cycle++;
    for (int s = 0; s < 2; s++)
      if (tvalid[s] && tready[s]) begin
        int want;
        int packet;
        packet = packets[s] % ROWS;
        want = packet < ROWS - 1 ? 326 : (s == 0 ? 977 : 652);
        if (tuser[s] !== (packet == 0 && packet_beats[s] == 0)) begin
          errors++;
          $display("stream %0d packet %0d beat %0d: tuser %0b", s, packets[s], packet_beats[s], tuser[s]);
        end
        if (s == 0 && tuser[s]) begin
          if (last_sof_cycle >= 0)
            frame_cycles.push_back(cycle - last_sof_cycle);
          last_sof_cycle = cycle;
        end
        beats[s]++;
        packet_beats[s]++;
        if (tlast[s]) begin
          if (packet_beats[s] != want) begin
            errors++;
            $display("stream %0d packet %0d: %0d beats, expected %0d", s, packets[s], packet_beats[s], want);
          end
          packet_beats[s] = 0;
          packets[s]++;
        end
      end
  end

  // run

  initial begin
    longint unsigned seed;
    int unsigned     missing [5];
    bit              complete_cover;
    if ($value$plusargs("frames=%d", frames)) ;
    if ($value$plusargs("seed=%d", seed))
      random_state = seed * 64'h9e37_79b9_7f4a_7c15 + 1;
    steady = $test$plusargs("steady");
    repeat (10) @(posedge clk);
    #0.05;
    rst_n <= 1'b1;
    wait (source_done);
    fork
      wait (expected[0].size() == 0 && expected[1].size() == 0 && packets[0] == frames * ROWS
            && packets[1] == frames * ROWS);
      repeat (200000) @(posedge clk);
    join_any
    repeat (20) @(posedge clk);

    complete_cover = 1;
    for (int p = 0; p < 5; p++) begin
      missing[p] = 0;
      for (int v = 0; v < 65536; v++)
        missing[p] += !covered[p][v];
      complete_cover &= missing[p] == 0;
    end
    $display("slots %0d, pixels checked %0d and %0d, packets %0d and %0d, left %0d and %0d",
             slots_sent, checked[0], checked[1], packets[0], packets[1],
             expected[0].size(), expected[1].size());
    $display("split values not covered in planes 0 to 4: %0d %0d %0d %0d %0d",
             missing[0], missing[1], missing[2], missing[3], missing[4]);
    foreach (frame_cycles[i])
      $display("FIGURE frame_cycles %0d", frame_cycles[i]);
    if (expected[0].size() != 0 || expected[1].size() != 0 || packets[0] != frames * ROWS
        || packets[1] != frames * ROWS)
      errors++;
    if (errors == 0 && complete_cover)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors%s", errors, complete_cover ? "" : ", cover incomplete");
    $finish;
  end

endmodule
