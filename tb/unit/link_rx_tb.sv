module link_rx_tb;

  localparam int POOL = 256;
  localparam int WORDS = 242;

  typedef enum int {
    GOOD,
    CRC_BAD,
    CUT,
    EARLY_LAST,
    NO_LAST,
    RESERVED,
    STRAY
  } kind_t;

  // clocks and the pipeline clock gate

  logic clk = 1'b0;
  logic clk_pipe;
  logic gate_open;
  logic freeze = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  always_latch begin
    if (!clk) begin
      gate_open = !freeze;
    end
  end

  assign clk_pipe = clk & gate_open;

  // design under test

  logic        lock_run = 1'b0;
  logic [31:0] link_tdata = '0;
  logic        link_tvalid = 1'b0;
  logic        link_tready;
  logic        link_tlast = 1'b0;
  logic        link_tuser = 1'b0;

  logic [1:0]  buffer_free;
  logic        alloc;
  logic        alloc_buffer;
  logic [15:0] alloc_frame;
  logic [5:0]  alloc_row;
  logic        discard;
  logic        discard_buffer;
  logic        wr_en;
  logic        wr_buffer;
  logic [5:0]  wr_pair;
  logic [4:0]  wr_field;
  logic [11:0] wr_even;
  logic [11:0] wr_odd;
  logic        commit;
  logic        commit_buffer;
  logic        cnt_crc;
  logic        cnt_framing;

  logic        head_valid;
  logic [15:0] head_frame;
  logic [5:0]  head_row;
  logic        next_valid;
  logic [15:0] next_frame;
  logic [5:0]  next_row;
  logic        head_pop = 1'b0;
  logic        rd_en = 1'b0;
  logic        rd_next = 1'b0;
  logic [6:0]  rd_col = '0;
  logic [59:0] rd_pixel;

  link_rx receiver (.*);

  reorder rows (.*);

  // packet store

  logic [11:0] counters [POOL][5][128];
  logic [15:0] packet_frame [POOL];
  logic [5:0]  packet_row [POOL];
  int          next_id = 0;
  int          expected [$];
  logic [33:0] stream [$];
  int          expected_crc = 0;
  int          expected_framing = 0;
  int          seen_crc = 0;
  int          seen_framing = 0;
  int          failures = 0;
  int          good_sent = 0;
  int          packets_sent = 0;

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] value);
    logic [31:0] result;
    result = crc ^ {24'b0, value};
    for (int i = 0; i < 8; i++) begin
      result = result[0] ? ((result >> 1) ^ 32'hEDB8_8320) : (result >> 1);
    end
    return result;
  endfunction

  function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [31:0] word);
    logic [31:0] result;
    result = crc;
    for (int b = 0; b < 4; b++) begin
      result = crc_byte(result, word[8*b +: 8]);
    end
    return result;
  endfunction

  function automatic logic [59:0] pixel_of(input int id, input int column);
    logic [59:0] value;
    for (int p = 0; p < 5; p++) begin
      value[12*p +: 12] = counters[id][p][column];
    end
    return value;
  endfunction

  task automatic fail(input string message);
    failures++;
    $error("%0t: %s", $time, message);
  endtask

  // builds one packet into the stream and books what the receiver must do with it
  task automatic queue_packet(input kind_t kind);
    logic [33:0]   words [$];
    logic [1535:0] plane_bits;
    logic [31:0]   crc;
    logic [11:0]   value;
    int            id;
    int            length;
    int            bit_index;

    id = next_id;
    next_id = (next_id + 1) % POOL;
    packet_frame[id] = 16'($urandom);
    packet_row[id] = 6'($urandom_range(63));
    words.push_back({1'b1, 1'b0, 10'b0, packet_row[id], packet_frame[id]});
    for (int p = 0; p < 5; p++) begin
      for (int c = 0; c < 128; c++) begin
        value = 12'($urandom);
        counters[id][p][c] = value;
        plane_bits[12*c +: 12] = value ^ (value >> 1);
      end
      for (int w = 0; w < 48; w++) begin
        words.push_back({2'b00, plane_bits[32*w +: 32]});
      end
    end
    crc = 32'hFFFF_FFFF;
    foreach (words[i]) begin
      crc = crc_word(crc, words[i][31:0]);
    end
    words.push_back({2'b01, ~crc});

    case (kind)
      CRC_BAD: begin
        bit_index = $urandom_range(31);
        length = ($urandom_range(1) == 1) ? WORDS - 1 : $urandom_range(240, 1);
        words[length] = words[length] ^ (34'd1 << bit_index);
      end
      CUT: begin
        length = $urandom_range(241, 1);
        while (words.size() > length) begin
          void'(words.pop_back());
        end
      end
      EARLY_LAST: begin
        length = $urandom_range(241, 1);
        while (words.size() > length) begin
          void'(words.pop_back());
        end
        words[length - 1] = words[length - 1] | (34'd1 << 32);
      end
      NO_LAST: begin
        words[WORDS - 1] = words[WORDS - 1] & ~(34'd1 << 32);
      end
      RESERVED: begin
        bit_index = $urandom_range(31, 22);
        words[0] = words[0] | (34'd1 << bit_index);
      end
      STRAY: begin
        words.push_back({2'b00, 32'($urandom)});
      end
      default: begin
      end
    endcase

    if (lock_run) begin
      if (kind == GOOD || kind == STRAY) begin
        expected.push_back(id);
        good_sent++;
      end
      if (kind == CRC_BAD) begin
        expected_crc++;
      end
      // a word without tuser after a finished packet is dropped without a count
      if (kind != GOOD && kind != CRC_BAD && kind != STRAY) begin
        expected_framing++;
      end
    end
    packets_sent++;
    foreach (words[i]) begin
      stream.push_back(words[i]);
    end
  endtask

  // link master

  int   gap_percent = 0;
  logic taken = 1'b0;
  logic flush = 1'b0;

  always @(posedge clk) begin
    taken <= link_tvalid & link_tready;
  end

  always @(negedge clk) begin
    if (flush) begin
      stream.delete();
      link_tvalid = 1'b0;
      flush = 1'b0;
    end else begin
      if (taken) begin
        void'(stream.pop_front());
      end
      if (link_tvalid && !taken) begin
      end else if (stream.size() != 0 && $urandom_range(99) >= gap_percent) begin
        {link_tuser, link_tlast, link_tdata} = stream[0];
        link_tvalid = 1'b1;
      end else begin
        link_tvalid = 1'b0;
      end
    end
  end

  // port rules

  logic [2:0] accept_history = '0;
  int         accepted_words = 0;
  int         full_waits = 0;
  int         pops_held = 0;
  int         reads_held = 0;

  always @(posedge clk) begin
    if (link_tvalid && link_tready) begin
      accepted_words++;
      if (accept_history == 3'b111) begin
        fail("fourth word accepted within four cycles");
      end
    end
    if (!rst_n && link_tready) begin
      fail("tready high in reset");
    end
    if (link_tready && head_valid && next_valid) begin
      fail("tready high with both row buffers full");
    end
    if (link_tvalid && !link_tready && head_valid && next_valid) begin
      full_waits++;
    end
    if (freeze && (rows.bank_even.ren || rows.bank_odd.ren)) begin
      fail("register file read while frozen");
    end
    if (freeze && head_pop) begin
      pops_held++;
    end
    if (freeze && rd_en) begin
      reads_held++;
    end
    accept_history <= {accept_history[1:0], link_tvalid & link_tready};
  end

  always @(negedge clk) begin
    if (!rst_n && link_tready) begin
      fail("tready high in reset");
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      seen_crc += int'(cnt_crc);
      seen_framing += int'(cnt_framing);
    end
  end

  // freeze source

  int freeze_on_percent = 0;
  int freeze_cycles = 0;

  always @(posedge clk) begin
    if (!rst_n || freeze_on_percent == 0) begin
      freeze <= 1'b0;
    end else if (!freeze) begin
      freeze <= ($urandom_range(99) < freeze_on_percent);
    end else begin
      freeze <= ($urandom_range(99) >= 35);
      freeze_cycles++;
    end
  end

  // row consumer on the pipeline clock

  typedef enum int {
    WAIT_ROW,
    READ_ROW,
    POP_ROW,
    AFTER_POP
  } consumer_t;

  consumer_t   consumer = WAIT_ROW;
  int          consumer_go_percent = 100;
  int          next_read_percent = 0;
  logic        consumer_hold = 1'b0;
  int          columns_read = 0;
  int          column_order [128];
  logic        issued [3];
  logic [59:0] issued_pixel [3];
  int          pixels_checked = 0;
  logic [59:0] last_pixel;
  logic        last_known = 1'b0;
  int          rows_popped = 0;

  always @(posedge clk_pipe) begin
    int          pick;
    int          column;
    logic        issue;
    logic        to_next;
    logic [59:0] want;

    if (!rst_n) begin
      consumer <= WAIT_ROW;
      rd_en <= 1'b0;
      head_pop <= 1'b0;
      issued[0] = 1'b0;
      issued[1] = 1'b0;
      issued[2] = 1'b0;
      last_known = 1'b0;
    end else begin
      if (issued[2]) begin
        pixels_checked++;
        last_pixel = issued_pixel[2];
        last_known = 1'b1;
        if (rd_pixel !== issued_pixel[2]) begin
          fail($sformatf("rd_pixel %h, expected %h", rd_pixel, issued_pixel[2]));
        end
      end else if (last_known && rd_pixel !== last_pixel) begin
        fail("rd_pixel changed without a read");
      end
      issued[2] = issued[1];
      issued_pixel[2] = issued_pixel[1];
      issued[1] = issued[0];
      issued_pixel[1] = issued_pixel[0];
      issue = 1'b0;
      to_next = 1'b0;
      column = 0;
      want = '0;
      head_pop <= 1'b0;

      case (consumer)
        WAIT_ROW: begin
          if (head_valid && !consumer_hold && $urandom_range(99) < consumer_go_percent) begin
            if (expected.size() == 0) begin
              fail("a row buffer became valid with no good packet sent");
            end else if (head_frame != packet_frame[expected[0]] || head_row != packet_row[expected[0]]) begin
              fail($sformatf("head tag %h/%0d, expected %h/%0d", head_frame, head_row,
                             packet_frame[expected[0]], packet_row[expected[0]]));
            end
            if (next_valid && expected.size() < 2) begin
              fail("next valid with one good packet outstanding");
            end else if (next_valid && (next_frame != packet_frame[expected[1]] || next_row != packet_row[expected[1]])) begin
              fail("next tag differs from the second good packet");
            end
            for (int i = 0; i < 128; i++) begin
              column_order[i] = i;
            end
            if ($urandom_range(1) == 1) begin
              for (int i = 127; i > 0; i--) begin
                pick = $urandom_range(i);
                column = column_order[i];
                column_order[i] = column_order[pick];
                column_order[pick] = column;
              end
            end
            columns_read = 0;
            consumer <= READ_ROW;
          end
        end
        READ_ROW: begin
          if (next_valid && expected.size() > 1 && $urandom_range(99) < next_read_percent) begin
            issue = 1'b1;
            to_next = 1'b1;
            column = $urandom_range(127);
            want = pixel_of(expected[1], column);
          end else if ($urandom_range(99) < consumer_go_percent) begin
            issue = 1'b1;
            column = column_order[columns_read];
            want = pixel_of(expected[0], column);
            columns_read++;
            if (columns_read == 128) begin
              consumer <= POP_ROW;
            end
          end
        end
        POP_ROW: begin
          head_pop <= 1'b1;
          void'(expected.pop_front());
          rows_popped++;
          consumer <= AFTER_POP;
        end
        default: begin
          consumer <= WAIT_ROW;
        end
      endcase

      rd_en <= issue;
      rd_next <= to_next;
      rd_col <= 7'(column);
      issued[0] = issue;
      issued_pixel[0] = want;
    end
  end

  // sequence

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain(input string phase);
    int timeout;
    timeout = 0;
    while ((stream.size() != 0 || expected.size() != 0 || consumer != WAIT_ROW || head_valid) && timeout < 400000) begin
      @(posedge clk);
      timeout++;
    end
    cycles(20);
    if (stream.size() != 0 || expected.size() != 0 || head_valid) begin
      fail($sformatf("%s: %0d words unsent, %0d good packets never seen", phase, stream.size(), expected.size()));
    end
    if (seen_crc != expected_crc || seen_framing != expected_framing) begin
      fail($sformatf("%s: counted %0d CRC and %0d framing errors, expected %0d and %0d",
                     phase, seen_crc, seen_framing, expected_crc, expected_framing));
    end
    $display("%s: %0d packets, %0d good, CRC errors %0d, framing errors %0d, pixels checked %0d, rows popped %0d",
             phase, packets_sent, good_sent, seen_crc, seen_framing, pixels_checked, rows_popped);
  endtask

  task automatic apply_reset(input int length);
    @(posedge clk);
    #1 rst_n = 1'b0;
    flush = 1'b1;
    cycles(length);
    #1 rst_n = 1'b1;
  endtask

  task automatic clear_books;
    expected.delete();
    expected_crc = 0;
    expected_framing = 0;
    seen_crc = 0;
    seen_framing = 0;
  endtask

  function automatic kind_t random_kind;
    int draw;
    draw = $urandom_range(99);
    if (draw < 55) return GOOD;
    if (draw < 63) return CRC_BAD;
    if (draw < 71) return CUT;
    if (draw < 78) return EARLY_LAST;
    if (draw < 85) return NO_LAST;
    if (draw < 92) return RESERVED;
    return STRAY;
  endfunction

  initial begin
    logic [31:0] check;
    int          start_cycle;
    int          start_words;
    int          seed;
    int          reset_point;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    // reference CRC of "123456789"
    check = 32'hFFFF_FFFF;
    for (int i = 0; i < 9; i++) begin
      check = crc_byte(check, 8'(8'h31 + i));
    end
    if (~check != 32'hCBF4_3926) begin
      fail("bench CRC-32 differs from the standard check value");
    end

    apply_reset(8);
    cycles(4);

    // before lock_run every packet is dropped without a count
    gap_percent = 20;
    for (int i = 0; i < 6; i++) begin
      queue_packet(random_kind());
    end
    queue_packet(GOOD);
    drain("before lock");

    @(posedge clk);
    #1 lock_run = 1'b1;
    cycles(2);

    // random errors, gaps, freezes and consumer pace
    gap_percent = 30;
    freeze_on_percent = 8;
    consumer_go_percent = 70;
    next_read_percent = 10;
    for (int i = 0; i < 60; i++) begin
      queue_packet(random_kind());
    end
    queue_packet(GOOD);
    drain("random traffic");

    // a slow consumer keeps both buffers full and reads the next one too
    consumer_go_percent = 15;
    next_read_percent = 30;
    for (int i = 0; i < 30; i++) begin
      queue_packet(random_kind());
    end
    queue_packet(GOOD);
    drain("slow consumer");

    // continuous tvalid gives three words in every four cycles
    gap_percent = 0;
    freeze_on_percent = 0;
    consumer_go_percent = 100;
    next_read_percent = 0;
    for (int i = 0; i < 8; i++) begin
      queue_packet(GOOD);
    end
    while (!(link_tvalid && link_tready)) begin
      @(posedge clk);
    end
    start_cycle = 0;
    start_words = accepted_words;
    while (stream.size() > 1) begin
      @(posedge clk);
      start_cycle++;
    end
    if (4 * (accepted_words - start_words) < 3 * start_cycle - 4) begin
      fail($sformatf("%0d words in %0d cycles with tvalid always high", accepted_words - start_words, start_cycle));
    end
    $display("rate: %0d words in %0d cycles", accepted_words - start_words, start_cycle);
    drain("full rate");

    // both buffers full: the third header waits for a pop
    consumer_hold = 1'b1;
    freeze_on_percent = 8;
    for (int i = 0; i < 4; i++) begin
      queue_packet(GOOD);
    end
    cycles(3000);
    if (!(head_valid && next_valid) || stream.size() != 2 * WORDS) begin
      fail($sformatf("with the consumer held, %0d words left, head %b next %b", stream.size(), head_valid, next_valid));
    end
    if (full_waits == 0) begin
      fail("no cycle waited on full row buffers");
    end
    consumer_hold = 1'b0;
    drain("buffers full");

    // reset in mid-packet, with a header waiting through the reset
    gap_percent = 20;
    for (int i = 0; i < 3; i++) begin
      queue_packet(random_kind());
    end
    reset_point = $urandom_range(700, 100);
    cycles(reset_point);
    apply_reset(8);
    clear_books();
    queue_packet(GOOD);
    for (int i = 0; i < 4; i++) begin
      queue_packet(random_kind());
    end
    queue_packet(GOOD);
    drain("reset in traffic");

    // reset while the consumer is frozen and the write queue is busy
    freeze_on_percent = 20;
    queue_packet(GOOD);
    queue_packet(GOOD);
    cycles($urandom_range(500, 250));
    apply_reset(8);
    clear_books();
    queue_packet(CRC_BAD);
    queue_packet(GOOD);
    drain("reset with freeze");

    $display("accepted words %0d, frozen cycles %0d, pop held %0d cycles, read held %0d cycles",
             accepted_words, freeze_cycles, pops_held, reads_held);
    if (pops_held == 0 || reads_held == 0) begin
      fail("no pop or read was held by a freeze");
    end
    if (failures != 0) begin
      $fatal(1, "link_rx_tb: %0d failures", failures);
    end
    $display("link_rx_tb: PASS");
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "link_rx_tb: timeout");
  end

endmodule
