`timescale 1ns/1ps
module gharial_part_tb;
  import gharial_tb_pkg::*;

  localparam int LINK_DEPTH = 1 << 17;
  localparam int PIXEL_DEPTH = 1 << 17;
  localparam int TABLE_DEPTH = 1024;
  localparam int WAIT_DEPTH = 16;
  localparam int PASS_PIXELS = COLUMNS;
  localparam int FRAME_PIXELS = COLUMNS * CHIP_ROWS;
  localparam int COEF_WORDS = 90;
  localparam int ERR_LINK = 96;
  localparam int ERR_PIPE = 98;
  localparam int ERR_SEAM = 99;
  localparam int ROW_TIMEOUT = 100;
  localparam logic [31:0] ROW_TIMEOUT_RESET = 32'd4095;

  function automatic logic [31:0] coefficient_reset(int unsigned word);
    logic [31:0] value = 0;
    for (int unsigned half = 0; half < 2; half++) begin
      int unsigned number = 2 * word + half;
      int unsigned entry = number % 15;
      if ((number % 45) / 15 == 0 && (entry == 0 || entry == 2 || entry == 5 || entry == 9 || entry == 14))
        value[16 * half +: 16] = 16'd16384;
    end
    return value;
  endfunction

  // clock and reset
  real period_ns = 0.7407;
  logic clk = 0;
  logic rst_n = 0;
  longint unsigned cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2) clk = 1;
      #(period_ns - period_ns / 2) clk = 0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // link
  logic [31:0] link_tdata;
  logic link_tvalid;
  logic link_tready;
  logic link_tlast;
  logic link_tuser;
  logic link_done;
  logic link_load = 0;
  logic link_restart = 0;
  logic link_run = 0;
  int unsigned link_gap_permille = 0;
  int unsigned link_gap_max = 1;
  int unsigned link_late_pause = 0;
  logic link_hold = 0;
  int unsigned link_hold_row = 0;
  int unsigned link_words;
  int link_early_row = -1;
  logic [31:0] sizes [8];

  link_source #(
    .INDEX(-1),
    .DEPTH(LINK_DEPTH)
  ) u_source (
    .clk,
    .load(link_load),
    .restart(link_restart),
    .run(link_run),
    .noise(1'b0),
    .size(sizes[0]),
    .gap_permille(link_gap_permille),
    .gap_max(link_gap_max),
    .late_pause(link_late_pause),
    .hold(link_hold),
    .hold_row(link_hold_row),
    .toggle(60'h0),
    .damaged_row(-1),
    .repeated_row(-1),
    .early_row(link_early_row),
    .sends(0),
    .arrange(1'b0),
    .segment(0),
    .tdata(link_tdata),
    .tvalid(link_tvalid),
    .tready(link_tready),
    .tlast(link_tlast),
    .tuser(link_tuser),
    .done(link_done),
    .words_sent(link_words),
    .queued()
  );

  axis_rule_check #(
    .NAME("link"),
    .WIDTH(32)
  ) u_link_rules (
    .clk,
    .rst_n,
    .tdata(link_tdata),
    .tvalid(link_tvalid),
    .tready(link_tready),
    .tlast(link_tlast),
    .tuser(link_tuser)
  );

  link_rate_check #(
    .NAME("link")
  ) u_link_rate (
    .clk,
    .enable(1'b1),
    .tvalid(link_tvalid),
    .tready(link_tready)
  );

  // lockstep as the top builds it, with extra freeze from the bench
  // The run tag is high as if the first frame_sync pulse had been taken before the link opened,
  // except where a run sends a packet first with the tag low.
  logic run_tag = 1;
  logic lock_stall_o;
  logic lock_row0_ready_o;
  logic stall_seen = 0;
  logic lock_freeze_i = 0;
  logic [14:0] lock_row0_step_o;
  logic ready_seen = 0;
  logic [14:0] step_seen = 0;
  logic ready_pairs = 0;
  logic [14:0] step_pairs = 0;
  logic ready_all = 0;
  logic [14:0] step_least = 0;
  logic lock_fill_i = 0;
  logic [14:0] lock_step_i = 0;
  logic extra_freeze = 0;

  // the smallest of eight steps is this partition's own
  always @(posedge clk) begin
    if (!rst_n) begin
      stall_seen <= 0;
      lock_freeze_i <= 0;
      ready_seen <= 0;
      step_seen <= 0;
      ready_pairs <= 0;
      step_pairs <= 0;
      ready_all <= 0;
      step_least <= 0;
      lock_fill_i <= 0;
      lock_step_i <= 0;
    end else begin
      stall_seen <= lock_stall_o | extra_freeze;
      lock_freeze_i <= stall_seen;
      ready_seen <= lock_row0_ready_o;
      step_seen <= lock_row0_step_o;
      ready_pairs <= ready_seen;
      step_pairs <= step_seen;
      ready_all <= ready_pairs;
      step_least <= step_pairs;
      lock_fill_i <= ready_all;
      lock_step_i <= step_least;
    end
  end

  bit freeze_injection = 0;
  int unsigned freeze_left = 0;
  longint unsigned frozen_cycles = 0;
  int unsigned fill_freezes_asked = 0;
  int unsigned fill_freezes_given = 0;

  always @(posedge clk)
    frozen_cycles <= frozen_cycles + lock_freeze_i;

  // row 62 of every frame starts with a 500-cycle freeze, in which the link brings the next
  // frame's row 0 in, so that the frame turn is checked
  always @(posedge clk) begin
    if (!freeze_injection) begin
      freeze_left = 0;
    end else if (fill_freezes_given != fill_freezes_asked) begin
      freeze_left = 500;
      fill_freezes_given = fill_freezes_asked;
    end else if (freeze_left > 0) begin
      freeze_left--;
    end else if (chance(8)) begin
      freeze_left = random_range(1, 30);
    end else if (random_below(10000) < 3) begin
      freeze_left = random_range(100, 600);
    end
    extra_freeze <= freeze_left > 0;
  end

  // seam loop: one register each, frozen with the partition, so the chip faces its own copy
  logic [63:0] seam_first_o;
  logic [63:0] seam_last_o;
  logic [63:0] seam_vert_o;
  logic [63:0] seam_first_q = 0;
  logic [63:0] seam_last_q = 0;
  logic [63:0] seam_vert_q = 0;
  logic [63:0] seam_first_i;
  logic [63:0] seam_last_i;
  logic [63:0] seam_vert_i;
  logic [63:0] first_flip = 0;
  logic [63:0] last_flip = 0;
  logic [63:0] vert_flip = 0;
  int unsigned fault_request = 0;
  int unsigned fault_left = 0;
  int unsigned fault_side = 0;
  bit fault_garbage = 0;
  int unsigned seam_errors_added = 0;
  logic strap_first_seam = 0;
  logic strap_last_seam = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      seam_first_q <= 0;
      seam_last_q <= 0;
      seam_vert_q <= 0;
    end else if (!lock_freeze_i) begin
      seam_first_q <= seam_first_o;
      seam_last_q <= seam_last_o;
      seam_vert_q <= seam_vert_o;
    end
  end

  // faults for a given number of edges that are not frozen, the edges at which the receiver samples
  always @(posedge clk) begin
    logic [63:0] flip;
    if (fault_left > 0 && !lock_freeze_i)
      fault_left--;
    if (fault_left == 0 && fault_request > 0) begin
      fault_left = fault_request;
      fault_request = 0;
    end
    flip = fault_garbage ? {random32(), random32()} : 64'h1 << (60 + random_below(4));
    first_flip <= (fault_left > 0 && fault_side == 0) ? flip : 64'h0;
    last_flip <= (fault_left > 0 && fault_side == 1) ? flip : 64'h0;
    vert_flip <= (fault_left > 0 && fault_side == 2) ? flip : 64'h0;
  end

  assign seam_first_i = (strap_first_seam ? seam_first_q : 64'h0) ^ first_flip;
  assign seam_last_i = (strap_last_seam ? seam_last_q : 64'h0) ^ last_flip;
  assign seam_vert_i = seam_vert_q ^ vert_flip;

  // configuration bus
  logic cfg_sel_i = 0;
  logic [1:0] cfg_we_i = 0;
  logic cfg_re_i = 0;
  logic [6:0] cfg_addr_i = 0;
  logic [31:0] cfg_wdata_i = 0;
  logic [31:0] cfg_rdata_o;

  // the pixel bus is PIX_W bits wide; the bench learns P from the spacing of the first pixels
  logic [79:0] pix_data_o;
  logic pix_valid_o;
  logic [15:0] scan_out;

  gharial_part dut (
    .clk,
    .rst_n,
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'h0),
    .scan_out,
    .link_tdata,
    .link_tvalid,
    .link_tready,
    .link_tlast,
    .link_tuser,
    .seam_first_i,
    .seam_first_o,
    .seam_last_i,
    .seam_last_o,
    .seam_vert_i,
    .seam_vert_o,
    .pix_data_o,
    .pix_valid_o,
    .lock_stall_o,
    .lock_freeze_i,
    .lock_row0_ready_o,
    .lock_row0_step_o,
    .lock_fill_i,
    .lock_step_i,
    .lock_run_i(run_tag),
    .cfg_sel_i,
    .cfg_we_i,
    .cfg_re_i,
    .cfg_addr_i,
    .cfg_wdata_i,
    .cfg_rdata_o,
    .strap_first_seam_i(strap_first_seam),
    .strap_last_seam_i(strap_last_seam)
  );

  part_freeze_check u_freeze_check (
    .clk,
    .rst_n,
    .lock_freeze_i,
    .pix_valid_o,
    .pix_data_o,
    .seam_first_o,
    .seam_last_o,
    .seam_vert_o
  );

  // the logic is in reset from the first edge that sees rst_n low
  logic reset_seen = 0;

  always @(posedge clk) begin
    if (reset_seen && !rst_n && link_tready)
      fail("link_tready high while the partition is in reset");
    reset_seen <= !rst_n;
  end

  // read data changes only at the edge after a read strobe, and a strobe in reset is no read
  logic [31:0] rdata_seen;
  logic reset_edge = 1;
  logic read_strobe = 0;
  logic read_strobe_q = 0;

  always @(posedge clk) begin
    if (!reset_edge && !read_strobe_q && cfg_rdata_o !== rdata_seen)
      fail($sformatf("cfg_rdata_o changed from %h to %h without a read", rdata_seen, cfg_rdata_o));
    rdata_seen <= cfg_rdata_o;
    reset_edge <= !rst_n;
    read_strobe <= rst_n && cfg_sel_i && cfg_re_i;
    read_strobe_q <= read_strobe;
  end

  // pixels as the top's pixel register takes them: one sample at every edge that is not frozen
  logic [79:0] expected_pixels [PIXEL_DEPTH];
  int unsigned expected_count = 0;
  int unsigned pixels_seen = 0;
  int unsigned cycles_per_pixel = 0;
  int unsigned pixel_width = 80;
  logic [80:0] early_samples [64];
  int unsigned early_count = 0;
  int unsigned valid_pulses = 0;
  int unsigned chunk = 0;
  logic [255:0] assembled = 0;
  bit in_pixel = 0;
  longint unsigned advancing_cycles = 0;

  function automatic void check_pixel(logic [255:0] bits);
    int unsigned frame;
    int unsigned row;
    int unsigned column;
    logic [79:0] difference;
    int unsigned bit_index;
    frame = pixels_seen / FRAME_PIXELS;
    row = (pixels_seen % FRAME_PIXELS) / PASS_PIXELS;
    column = pixels_seen % PASS_PIXELS;
    if (bits[255:80] != 0)
      fail($sformatf("pixel %0d: bits above 79 are %h", pixels_seen, bits[255:80]));
    if (pixels_seen >= expected_count) begin
      fail($sformatf("pixel %0d beyond the %0d expected: %h", pixels_seen, expected_count, bits[79:0]));
    end else if (bits[79:0] !== expected_pixels[pixels_seen]) begin
      difference = bits[79:0] ^ expected_pixels[pixels_seen];
      bit_index = 0;
      while (bit_index < 79 && !difference[bit_index])
        bit_index++;
      fail($sformatf("pixel %0d (frame %0d row %0d column %0d, first wrong bit in plane %0d): expected %h, got %h",
                     pixels_seen, frame, row, column, bit_index / 16, expected_pixels[pixels_seen], bits[79:0]));
    end
    pixels_seen++;
  endfunction

  function automatic void decode(logic valid, logic [79:0] data);
    logic [79:0] part;
    part = data & ((80'h1 << pixel_width) - 1);
    if (valid) begin
      if (in_pixel)
        fail($sformatf("pixel %0d: pix_valid_o again after %0d of %0d cycles", pixels_seen, chunk, cycles_per_pixel));
      in_pixel = 1;
      chunk = 0;
      assembled = 0;
    end
    if (in_pixel) begin
      assembled[pixel_width * chunk +: 80] = part;
      chunk++;
      if (chunk == cycles_per_pixel) begin
        in_pixel = 0;
        check_pixel(assembled);
      end
    end
  endfunction

  // P is the smallest spacing of the first four pixels
  function automatic void learn(logic valid, logic [79:0] data);
    if (!valid && valid_pulses == 0)
      return;
    if (early_count == 64) begin
      fail("no four pixels within 64 cycles of the first one");
      return;
    end
    early_samples[early_count] = {valid, data};
    early_count++;
    if (valid) begin
      valid_pulses++;
      if (valid_pulses == 5) begin
        int unsigned last = 0;
        int unsigned spacing = 64;
        for (int unsigned i = 1; i < early_count; i++) begin
          if (early_samples[i][80]) begin
            if (i - last < spacing)
              spacing = i - last;
            last = i;
          end
        end
        if (spacing < 2 || spacing > 8) begin
          fail($sformatf("pixels %0d cycles apart, P must lie in 2 to 8", spacing));
          spacing = 3;
        end
        cycles_per_pixel = spacing;
        pixel_width = (80 + spacing - 1) / spacing;
        $display("pixel bus: P = %0d, %0d bits a cycle", cycles_per_pixel, pixel_width);
        for (int unsigned i = 0; i < early_count; i++)
          decode(early_samples[i][80], early_samples[i][79:0]);
      end
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      in_pixel = 0;
      chunk = 0;
      if (cycles_per_pixel == 0) begin
        early_count = 0;
        valid_pulses = 0;
      end
    end else if (!lock_freeze_i) begin
      advancing_cycles++;
      if (cycles_per_pixel == 0)
        learn(pix_valid_o, pix_data_o);
      else
        decode(pix_valid_o, pix_data_o);
    end
  end

  // row 0 packets taken whole on the link
  logic [31:0] packet_header = 0;
  int unsigned packet_words = 0;
  int unsigned row0_packets = 0;
  int unsigned row0_crc_count = 0;
  longint unsigned row0_crc_cycle = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      packet_words = 0;
      row0_packets = 0;
    end else if (link_tvalid && link_tready) begin
      if (link_tuser) begin
        packet_header = link_tdata;
        packet_words = 0;
      end
      packet_words++;
      if (link_tlast) begin
        if (packet_words == PACKET_WORDS && packet_header[31:16] == 0) begin
          row0_packets++;
          row0_crc_cycle <= cycle;
          row0_crc_count <= row0_crc_count + 1;
        end
        packet_words = 0;
      end
    end
  end

  // pixel timing in unfrozen cycles
  // Every partition moves with the freeze alone, so a partition that waits for a row must ask
  // for a stall. The pixels of a row are P cycles apart, and a row follows the one before after
  // the halo slots (two more before row 63) and at most TURN_SLACK cycles that a freeze keeps
  // the front at the end of a pass. When the next frame's row 0 has been taken whole on the link
  // by pixel 8 of row 62, that frame is filled inside the gap pass and follows as a row does. The
  // vertical seam carries words in the gap pass only, so it holds while rows 0 to 61 leave.
  localparam int TURN_SLACK = 16;
  longint unsigned unfrozen = 0;
  longint unsigned start_cycle = 0;
  int unsigned starts = 0;
  int unsigned row0_by_row62 = 0;
  longint unsigned longest_turn = 0;
  int unsigned frame_turns = 0;
  bit vertical_quiet = 0;
  logic [63:0] vertical_seen;

  // lock_row0_ready_o against the row 0 packets
  localparam int READY_DELAY = 6;
  localparam int READY_LEAD = 19;
  logic ready_last = 0;
  int unsigned row0_crc_handled = 0;
  bit ready_open = 1;
  bit ready_due = 0;
  bit ready_rose = 0;
  bit ready_on_time = 0;
  longint unsigned ready_unfrozen = 0;
  int unsigned row0_in_gap = 0;
  int unsigned row0_in_wait = 0;
  int unsigned ready_leads = 0;

  always @(posedge clk) begin
    if (vertical_quiet && seam_vert_o !== vertical_seen)
      fail($sformatf("seam_vert_o changed from %h to %h outside the gap pass (pixel %0d)", vertical_seen,
                     seam_vert_o, starts));
    vertical_seen <= seam_vert_o;
    ready_last <= lock_row0_ready_o;
    if (!rst_n) begin
      ready_open = 1;
      ready_due = 0;
      ready_rose = 0;
      row0_crc_handled = row0_crc_count;
    end else begin
      if (row0_crc_handled != row0_crc_count) begin
        int unsigned position;
        row0_crc_handled = row0_crc_count;
        ready_due = ready_open && !lock_row0_ready_o;
        position = starts % FRAME_PIXELS;
        if (starts > 0 && position > (CHIP_ROWS - 1) * PASS_PIXELS && position < FRAME_PIXELS - 8)
          row0_in_gap++;
        if (starts > 0 && position == 0 && !lock_row0_ready_o)
          row0_in_wait++;
      end
      if (lock_row0_ready_o && !ready_last) begin
        ready_on_time = cycle == row0_crc_cycle + READY_DELAY;
        if (cycle < row0_crc_cycle + READY_DELAY || (ready_open && !ready_on_time))
          fail($sformatf("lock_row0_ready_o rose %0d cycles after the CRC word of row 0 (pixel %0d), expected %0d",
                         cycle - row0_crc_cycle, starts, READY_DELAY));
        ready_rose = 1;
        ready_unfrozen = unfrozen;
      end
      if (ready_due && cycle == row0_crc_cycle + READY_DELAY) begin
        if (!lock_row0_ready_o)
          fail($sformatf("lock_row0_ready_o low %0d cycles after the CRC word of row 0 (pixel %0d)", READY_DELAY,
                         starts));
        ready_due = 0;
      end
      if (!lock_row0_ready_o && ready_last)
        ready_open = 0;
    end
    if (!rst_n) begin
      starts = 0;
      vertical_quiet = 0;
    end else if (!lock_freeze_i) begin
      unfrozen++;
      if (pix_valid_o) begin
        int unsigned column;
        int unsigned row;
        int unsigned frame;
        longint unsigned spacing;
        column = starts % PASS_PIXELS;
        row = (starts / PASS_PIXELS) % CHIP_ROWS;
        frame = starts / FRAME_PIXELS;
        spacing = unfrozen - start_cycle;
        if (starts > 0 && cycles_per_pixel != 0) begin
          if (column != 0) begin
            if (spacing != cycles_per_pixel)
              fail($sformatf("pixel %0d (frame %0d row %0d column %0d) starts %0d unfrozen cycles after the one before, P is %0d",
                             starts, frame, row, column, spacing, cycles_per_pixel));
          end else if (row != 0 || row0_by_row62 > frame) begin
            if (spacing > longest_turn)
              longest_turn = spacing;
            if (spacing > cycles_per_pixel * ((row == CHIP_ROWS - 1) ? 5 : 3) + TURN_SLACK)
              fail($sformatf("pixel %0d (frame %0d row %0d column 0) starts %0d unfrozen cycles after the row before",
                             starts, frame, row, spacing));
            if (row == 0)
              frame_turns++;
          end
        end
        if (column == PASS_PIXELS - 1 && row == CHIP_ROWS - 2) begin
          if (ready_rose) begin
            if (unfrozen - ready_unfrozen > READY_LEAD - 1
                || (!ready_on_time && unfrozen - ready_unfrozen != READY_LEAD - 1))
              fail($sformatf("lock_row0_ready_o rose %0d unfrozen cycles before the last pixel of row 62, expected %0d",
                             unfrozen - ready_unfrozen, READY_LEAD - 1));
            ready_leads++;
          end
          ready_open = 1;
        end
        if (column == 0 && row == CHIP_ROWS - 2) begin
          fill_freezes_asked++;
          ready_rose = 0;
        end
        if (column == 8 && row == CHIP_ROWS - 2)
          row0_by_row62 = row0_packets;
        if (column == 0)
          vertical_quiet = row < CHIP_ROWS - 2;
        start_cycle = unfrozen;
        starts++;
      end
    end
  end

  task automatic finish_run();
    $display("%0d of the cycles frozen, %0d pixels", frozen_cycles, pixels_seen);
    $display("longest row turn %0d unfrozen cycles, %0d frame turns checked", longest_turn, frame_turns);
    $display("row 0 taken %0d times in a gap pass and %0d times in a wait, %0d times before row 62 ended",
             row0_in_gap, row0_in_wait, ready_leads);
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
      $fatal(1, "BENCH FAIL");
    end
  endtask

  // watchdog
  longint unsigned progress_cycle = 0;
  longint unsigned idle_limit = 60000;
  longint unsigned cycle_limit = 1000000;
  int unsigned last_pixels = 0;

  always @(posedge clk) begin
    if ((link_tvalid && link_tready) || pixels_seen != last_pixels || cfg_sel_i)
      progress_cycle <= cycle;
    last_pixels <= pixels_seen;
    if (cycle > progress_cycle + idle_limit) begin
      fail($sformatf("watchdog: no link word, pixel or register access for %0d cycles (%0d pixels)", idle_limit,
                     pixels_seen));
      finish_run();
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run passed %0d cycles (%0d pixels)", cycle_limit, pixels_seen));
      finish_run();
    end
    if (too_many_errors()) begin
      $display("stopping after %0d errors", error_count);
      finish_run();
    end
  end

  // a register in Verilator sees an assignment that a task makes at the same clock edge, so
  // tasks sample at the edge and drive a fifth of a period after it.
  task automatic next_cycle();
    @(posedge clk);
    #(period_ns / 5);
  endtask

  // configuration bus: a strobe for one cycle, read data two cycles after the strobe
  task automatic cfg_write(input logic [6:0] word, input logic [31:0] data, input logic [1:0] halves = 2'b11);
    next_cycle();
    cfg_sel_i <= 1;
    cfg_we_i <= halves;
    cfg_addr_i <= word;
    cfg_wdata_i <= data;
    next_cycle();
    cfg_sel_i <= 0;
    cfg_we_i <= 0;
  endtask

  task automatic cfg_read(input logic [6:0] word, output logic [31:0] data);
    next_cycle();
    cfg_sel_i <= 1;
    cfg_re_i <= 1;
    cfg_addr_i <= word;
    next_cycle();
    cfg_sel_i <= 0;
    cfg_re_i <= 0;
    cfg_addr_i <= 7'(random_below(128));
    @(posedge clk);
    @(posedge clk);
    data = cfg_rdata_o;
    @(posedge clk);
    if (cfg_rdata_o !== data)
      fail($sformatf("cfg_rdata_o of word %0d changed from %h to %h before the next read", word, data, cfg_rdata_o));
  endtask

  task automatic cfg_check(input logic [6:0] word, input logic [31:0] expected, input string what);
    logic [31:0] data;
    cfg_read(word, data);
    if (data !== expected)
      fail($sformatf("register %0d %s: %h, expected %h", word, what, data, expected));
  endtask

  // case files
  logic [47:0] cfg_table [TABLE_DEPTH];
  logic [47:0] regs_table [TABLE_DEPTH];
  logic [87:0] waits_table [WAIT_DEPTH];

  task automatic load_case(string name);
    case_dir = {"tests/cases/", name};
    for (int i = 0; i < 8; i++)
      sizes[i] = 0;
    $readmemh({case_dir, "/sizes.mem"}, sizes, 0, 6);
    if (sizes[1] > TABLE_DEPTH || sizes[3] > TABLE_DEPTH || sizes[2] > PIXEL_DEPTH || sizes[2] == 0) begin
      fail($sformatf("%s: sizes.mem out of the bench's range", case_dir));
      finish_run();
    end
    if (sizes[1] > 0)
      $readmemh({case_dir, "/cfg.mem"}, cfg_table, 0, sizes[1] - 1);
    if (sizes[3] > 0)
      $readmemh({case_dir, "/regs.mem"}, regs_table, 0, sizes[3] - 1);
    if (sizes[6] > WAIT_DEPTH) begin
      fail($sformatf("%s: more row waits than the bench holds", case_dir));
      finish_run();
    end
    if (sizes[6] > 0)
      $readmemh({case_dir, "/waits.mem"}, waits_table, 0, sizes[6] - 1);
    $readmemh({case_dir, "/pix.mem"}, expected_pixels, 0, sizes[2] - 1);
    expected_count = sizes[2];
    strap_first_seam = sizes[4][0];
    strap_last_seam = sizes[5][0];
    next_cycle();
    link_load <= 1;
    next_cycle();
    link_load <= 0;
    cycle_limit = cycle + 100000 + 80 * sizes[2];
  endtask

  // synchronous reset; with first_access the first link word waits through it and a register write
  // comes in the first cycle after it
  task automatic reset_partition(int unsigned length, bit first_access = 0,
                                 logic [6:0] word = 0, logic [31:0] data = 0);
    next_cycle();
    rst_n <= 0;
    link_run <= 0;
    link_restart <= 1;
    cfg_sel_i <= 0;
    cfg_we_i <= 0;
    cfg_re_i <= 0;
    next_cycle();
    link_restart <= 0;
    link_run <= first_access;

    // random requests in reset must change nothing, and the last one reads a register whose reset
    // value is not zero
    for (int unsigned n = 1; n < length; n++) begin
      cfg_sel_i <= chance(800);
      cfg_we_i <= 2'(random_below(4));
      cfg_re_i <= chance(500);
      cfg_addr_i <= 7'(random_below(128));
      cfg_wdata_i <= random32();
      if (n == length - 1) begin
        cfg_sel_i <= 1;
        cfg_we_i <= 0;
        cfg_re_i <= 1;
        cfg_addr_i <= ROW_TIMEOUT;
      end
      next_cycle();
    end
    rst_n <= 1;
    cfg_sel_i <= 0;
    cfg_we_i <= 0;
    cfg_re_i <= 0;
    pixels_seen = 0;
    if (first_access) begin
      cfg_sel_i <= 1;
      cfg_we_i <= 2'b11;
      cfg_addr_i <= word;
      cfg_wdata_i <= data;
      next_cycle();
      cfg_sel_i <= 0;
      cfg_we_i <= 0;
    end
  endtask

  task automatic configure();
    for (int unsigned i = 0; i < sizes[1]; i++)
      cfg_write(cfg_table[i][38:32], cfg_table[i][31:0]);
  endtask

  task automatic check_registers();
    for (int unsigned i = 0; i < sizes[3]; i++)
      cfg_check(regs_table[i][38:32], regs_table[i][31:0] + seam_errors_added * (regs_table[i][38:32] == ERR_SEAM),
                "from regs.mem");
  endtask

  task automatic wait_pixels();
    wait (pixels_seen >= expected_count);
    repeat (2000)
      @(posedge clk);
    if (!link_done)
      fail($sformatf("the link still holds words after the last pixel (%0d sent)", link_words));
  endtask

  // row 0 of frame 1 held back into the gap pass or the wait
  typedef enum {
    ROW0_FREE,
    ROW0_IN_GAP,
    ROW0_IN_WAIT
  } row0_hold_t;

  task automatic hold_row0(row0_hold_t hold);
    wait (row0_packets >= 1);
    link_hold <= 1;
    if (hold == ROW0_IN_GAP) begin
      wait (pixels_seen > FRAME_PIXELS - PASS_PIXELS);
    end else begin
      wait (pixels_seen >= FRAME_PIXELS);
      repeat (random_range(1, 300))
        @(posedge clk);
    end
    link_hold <= 0;
  endtask

  task automatic check_row0_hold(row0_hold_t hold);
    if (hold == ROW0_IN_GAP && row0_in_gap == 0)
      fail("row 0 of frame 1 did not come in the gap pass");
    if (hold == ROW0_IN_WAIT && row0_in_wait == 0)
      fail("row 0 of frame 1 did not come in the wait");
  endtask

  task automatic run_case(string name, int unsigned gap_permille = 5, int unsigned gap_max = 16,
                          row0_hold_t hold = ROW0_FREE);
    freeze_injection = 1;
    link_gap_permille = gap_permille;
    link_gap_max = gap_max;
    load_case(name);
    reset_partition(8);
    configure();
    link_run <= 1;
    if (hold != ROW0_FREE)
      hold_row0(hold);
    wait_pixels();
    check_row0_hold(hold);
    freeze_injection = 0;
    check_registers();
  endtask

  // defaults, read and write, halves; the case then starts from the defaults again
  task automatic register_access();
    logic [31:0] values [COEF_WORDS];
    for (int unsigned word = 0; word < COEF_WORDS; word++)
      cfg_check(word, coefficient_reset(word), "after reset");
    for (int unsigned word = ERR_LINK; word <= ERR_SEAM; word++)
      cfg_check(word, 0, "after reset");
    cfg_check(ROW_TIMEOUT, ROW_TIMEOUT_RESET, "after reset");
    for (int unsigned word = 0; word < COEF_WORDS; word++) begin
      values[word] = random32();
      cfg_write(word, values[word]);
    end
    for (int unsigned word = 0; word < COEF_WORDS; word++)
      cfg_check(word, values[word], "written");
    // every word takes each pattern of halves, since each half of each word has a write
    // decode of its own
    for (int unsigned step = 0; step < 4 * COEF_WORDS; step++) begin
      int unsigned halves;
      int unsigned word;
      logic [31:0] expected;
      halves = step % 4;
      word = step / 4;
      expected = values[word];
      if (halves[0])
        expected[15:0] = ~values[word][15:0];
      if (halves[1])
        expected[31:16] = ~values[word][31:16];
      cfg_write(word, ~values[word], 2'(halves));
      cfg_check(word, expected, $sformatf("after a write of halves %b", halves[1:0]));
      values[word] = expected;
    end
    cfg_write(ROW_TIMEOUT, 32'h0000_1234);
    cfg_check(ROW_TIMEOUT, 32'h0000_1234, "written");
    for (int unsigned word = 0; word < COEF_WORDS; word++)
      cfg_write(word, coefficient_reset(word));
    cfg_write(ROW_TIMEOUT, ROW_TIMEOUT_RESET);
  endtask

  // a copy of row 5 goes first with the run tag low, and must be dropped without counting
  task automatic test_identity();
    link_early_row = 5;
    load_case("part_identity");
    reset_partition(8);
    register_access();
    freeze_injection = 1;
    link_gap_permille = 5;
    link_gap_max = 16;
    configure();
    run_tag <= 0;
    link_run <= 1;
    wait (link_words >= PACKET_WORDS);
    run_tag <= 1;
    wait_pixels();
    freeze_injection = 0;
    check_registers();
  endtask

  // each counter half clears on its own
  task automatic test_errors();
    link_late_pause = 1500;
    run_case("part_errors");
    for (int unsigned word = ERR_LINK; word <= ERR_SEAM; word++) begin
      logic [31:0] value;
      cfg_read(word, value);
      if (value == 0)
        continue;
      cfg_write(word, 32'h0, 2'b01);
      cfg_check(word, {value[31:16], 16'h0}, "after clearing bits 15:0");
      cfg_write(word, 32'hFFFF_FFFF, 2'b10);
      cfg_check(word, 32'h0, "after clearing bits 31:16");
    end
  endtask

  // parity faults for exactly one pass of advancing cycles: every row pass uses three words of each
  // seam side, and neither the vertical seam nor a module-edge input is used in a row pass
  task automatic corrupt_one_pass(int unsigned side, bit garbage);
    fault_side = side;
    fault_garbage = garbage;
    fault_request = 130 * cycles_per_pixel;
    wait (fault_request == 0 && fault_left == 0);
  endtask

  task automatic wait_for_row(int unsigned frame, int unsigned row);
    int unsigned target;
    target = frame * FRAME_PIXELS + row * PASS_PIXELS + random_below(PASS_PIXELS);
    wait (pixels_seen >= target);
  endtask

  task automatic test_seam_parity();
    freeze_injection = 1;
    link_gap_permille = 5;
    link_gap_max = 16;
    load_case("part_workload");
    reset_partition(8);
    configure();
    link_run <= 1;
    if (!strap_last_seam || strap_first_seam)
      fail("part_workload is expected to have a module edge first and a seam last");
    wait_for_row(0, 10);
    corrupt_one_pass(1, 0);
    seam_errors_added += 3;
    wait_for_row(0, 20);
    corrupt_one_pass(2, 0);
    wait_for_row(0, 30);
    corrupt_one_pass(0, 1);
    hold_row0(ROW0_IN_WAIT);
    wait_for_row(1, 40);
    corrupt_one_pass(1, 0);
    seam_errors_added += 3;
    wait_pixels();
    check_row0_hold(ROW0_IN_WAIT);
    freeze_injection = 0;
    check_registers();
  endtask

  // row waits
  // lock_stall_o is sampled at every edge, so stall_rise is the wait's cycle 1 and stall_fall
  // the first cycle low again.
  logic stall_q = 0;
  longint unsigned stall_rise = 0;
  longint unsigned stall_fall = 0;
  longint unsigned timeout_strobe = 0;
  int unsigned stall_rises = 0;
  int unsigned stall_falls = 0;

  always @(posedge clk) begin
    stall_q <= rst_n && lock_stall_o;
    if (rst_n && lock_stall_o && !stall_q) begin
      stall_rise <= cycle;
      stall_rises <= stall_rises + 1;
    end
    if (rst_n && !lock_stall_o && stall_q) begin
      stall_fall <= cycle;
      stall_falls <= stall_falls + 1;
    end
    if (cfg_sel_i && cfg_we_i != 0 && cfg_addr_i == ROW_TIMEOUT)
      timeout_strobe <= cycle;
  end

  // a ROW_TIMEOUT write strobed in a given cycle
  task automatic timeout_write_at(longint unsigned target, logic [31:0] value);
    while (cycle + 1 < target)
      next_cycle();
    cfg_write(ROW_TIMEOUT, value);
    @(posedge clk);
    if (timeout_strobe != target)
      fail($sformatf("ROW_TIMEOUT write strobed in cycle %0d, not %0d", timeout_strobe, target));
  endtask

  task automatic row_wait(int unsigned index, int unsigned next_row);
    logic [7:0] row;
    logic [15:0] timeout;
    logic [15:0] strobe;
    logic [15:0] value;
    logic [15:0] release_cycle;
    logic [15:0] stall;
    int unsigned rises;
    int unsigned falls;
    longint unsigned rise;
    longint unsigned start;
    longint unsigned high;
    int unsigned timeouts;
    logic [31:0] counters;
    {row, timeout, strobe, value, release_cycle, stall} = waits_table[index];

    wait (pixels_seen >= (row - 3) * PASS_PIXELS);
    cfg_read(ERR_PIPE, counters);
    timeouts = counters[15:0];
    cfg_write(ROW_TIMEOUT, timeout);
    rises = stall_rises;
    falls = stall_falls;
    wait (stall_rises > rises);
    if (pixels_seen < (row - 2) * PASS_PIXELS || pixels_seen >= (row - 1) * PASS_PIXELS)
      fail($sformatf("lock_stall_o rose for row %0d after %0d pixels", row, pixels_seen));
    rise = stall_rise;
    start = rise - 1;
    timeout_write_at(start + strobe, value);
    while (cycle < start + release_cycle)
      next_cycle();
    link_hold_row <= next_row;
    wait (stall_falls > falls);
    high = stall_fall - rise;
    $display("row %0d: ROW_TIMEOUT %0d written in cycle %0d of the wait, lock_stall_o high %0d cycles", row, value,
             strobe, high);

    // the reset value again before the wait for the next row, which the late packet delays
    repeat (20)
      next_cycle();
    cfg_write(ROW_TIMEOUT, ROW_TIMEOUT_RESET);

    if (stall != 0 && high != stall)
      fail($sformatf("row %0d, ROW_TIMEOUT %0d written in cycle %0d of the wait: lock_stall_o high %0d cycles, %s %0d",
                     row, value, strobe, high, "expected", stall));
    if (stall == 0 && (high <= release_cycle || high > value))
      fail($sformatf("row %0d, ROW_TIMEOUT %0d written in cycle %0d of the wait: lock_stall_o high %0d cycles, %s",
                     row, value, strobe, high, $sformatf("expected %0d to %0d", release_cycle + 1, value)));
    wait (pixels_seen >= (row + 1) * PASS_PIXELS);
    cfg_read(ERR_PIPE, counters);
    if (counters[15:0] != timeouts + (stall != 0))
      fail($sformatf("after the wait for row %0d: %0d timeouts in ERR_PIPE, expected %0d", row, counters[15:0],
                     timeouts + (stall != 0)));
  endtask

  task automatic test_row_timeout();
    load_case("part_row_timeout");
    if (sizes[6] == 0)
      fail("part_row_timeout has no row waits");
    reset_partition(8);
    configure();
    link_hold <= 1;
    link_hold_row <= waits_table[0][87:80];
    link_run <= 1;
    for (int unsigned index = 0; index < sizes[6]; index++)
      row_wait(index, index + 1 < sizes[6] ? waits_table[index + 1][87:80] : CHIP_ROWS);
    wait_pixels();
    check_registers();
  endtask

  // reset in mid-traffic, sometimes while frozen, then the whole case from its start
  task automatic test_reset();
    freeze_injection = 1;
    link_gap_permille = 5;
    link_gap_max = 16;
    load_case("part_identity");
    reset_partition(8);
    configure();
    link_run <= 1;
    for (int unsigned n = 0; n < 3; n++) begin
      repeat (random_range(800, 6000))
        @(posedge clk);
      reset_partition(random_range(8, 20), 1, ROW_TIMEOUT, 32'h0000_0ABC);
      cfg_check(ROW_TIMEOUT, 32'h0000_0ABC, "written in the first cycle after reset");
      cfg_write(ROW_TIMEOUT, ROW_TIMEOUT_RESET);
    end
    wait_pixels();
    freeze_injection = 0;
    check_registers();
  endtask

  string test_name;
  int unsigned seed;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "part_workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("error_limit=%d", error_limit));
    seed_random(seed);
    $display("test %s seed %0d period %0.4f ns", test_name, seed, period_ns);
    case (test_name)
      "part_workload": run_case("part_workload", 5, 16, ROW0_IN_GAP);
      // long link gaps starve the pipeline in mid-frame, so the partition must stall
      "part_seams": run_case("part_seams", 4, 1500);
      "part_saturate": run_case("part_saturate");
      "part_errors": test_errors();
      "part_identity": test_identity();
      "part_seam_parity": test_seam_parity();
      "part_reset": test_reset();
      "part_row_timeout": test_row_timeout();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
