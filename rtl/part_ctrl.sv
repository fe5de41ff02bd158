module part_ctrl #(
  parameter int P = 3
) (
  input  logic        clk,
  input  logic        clk_pipe,
  input  logic        rst_n,
  input  logic        freeze,

  input  logic        lock_fill,
  input  logic [14:0] lock_step,
  output logic        lock_stall,
  output logic        lock_row0_ready,
  output logic [14:0] lock_row0_step,

  input  logic [15:0] row_timeout,

  input  logic        head_valid,
  input  logic [15:0] head_frame,
  input  logic [5:0]  head_row,
  output logic        head_pop,
  output logic        rd_en,
  output logic        rd_next,
  output logic [6:0]  rd_col,

  output logic [1:0]  mem_enable,
  output logic [1:0]  mem_write,
  output logic [6:0]  mem0_address,
  output logic [6:0]  mem1_address,
  output logic        data_load,
  output logic        capture,
  output logic        north_macro,
  output logic        north_zero,
  output logic        capture_early,

  output logic        shift,
  output logic        south_zero,
  output logic        load_vertical,
  output logic        compute,
  output logic        column_first,
  output logic        column_last,
  output logic        column_near_first,
  output logic        column_near_last,
  output logic        row_near_gap,
  output logic        row_gap,

  output logic [2:0]  first_send,
  output logic [2:0]  last_send,
  output logic        vertical_send,
  output logic        gap_pass,

  output logic        cnt_missing,
  output logic        cnt_late,
  output logic        cnt_timeout
);

  localparam int PASS_CYCLES = 130 * P;
  localparam int GAP_CYCLES = 132 * P;
  localparam int FILL_CYCLES = 136;
  localparam int LEFT_W = $clog2(GAP_CYCLES);
  localparam int PHASE_W = (P > 2) ? $clog2(P) : 2;

  localparam logic [PHASE_W-1:0] PHASE_READ = PHASE_W'(P - 3);
  localparam logic [PHASE_W-1:0] PHASE_WRITE = PHASE_W'(P - 2);
  localparam logic [PHASE_W-1:0] PHASE_LAST = PHASE_W'(P - 1);

  // The gap pass starts two slots early (slots 254 and 255) for the pre-read of
  // column 0 and the fill choice.
  localparam logic [7:0] LEAD_SLOT = 8'd254;
  localparam logic [7:0] SAMPLE_SLOT = 8'd255;
  localparam logic [6:0] GAP_PASS = 7'd64;

  // Seam words leave in pass cycles 2P-4 to 2P-2 after the edge column, so the
  // receiver takes the first of them at the edge where its window shifts in the
  // halo column and the other two in the next two cycles.
  localparam logic [7:0] SEND_SLOT [3] = '{8'((2 * P - 4) / P), 8'((2 * P - 3) / P), 8'((2 * P - 2) / P)};
  localparam logic [PHASE_W-1:0] SEND_PHASE [3] = '{PHASE_W'((2 * P - 4) % P), PHASE_W'((2 * P - 3) % P),
                                                   PHASE_W'((2 * P - 2) % P)};

  typedef enum logic [1:0] {
    WAIT,
    FILL,
    PASS
  } mode_t;

  function automatic logic frame_newer(input logic [15:0] candidate, input logic [15:0] current);
    logic [15:0] distance;
    distance = candidate - current;
    return (distance != 16'd0) && !distance[15];
  endfunction

  // front state

  mode_t              mode;
  logic [6:0]         pass;
  logic [7:0]         slot;
  logic [PHASE_W-1:0] phase;
  logic [LEFT_W-1:0]  left;
  logic               reads_head;
  logic               writes_line;
  logic               gap_fill;
  logic [15:0]        frame;
  logic               frame_known;
  logic               pop_late;
  logic               cnt_missing_q;
  logic               cnt_timeout_q;
  logic               at_end;
  logic               need_row;

  // Pass constants for the current and the following pass. The following pass
  // is known long before the end of the current one, so both are registers and
  // the end of a pass only chooses between them.
  typedef struct packed {
    logic gap;
    logic north_macro;
    logic first_row;
    logic near_gap;
    logic gap_row;
  } pass_info_t;

  function automatic pass_info_t pass_info(input logic [6:0] number);
    pass_info_t result;
    logic [5:0] row;
    row = (number == GAP_PASS) ? 6'd63 : 6'(number - 7'd1);
    result.gap = number == GAP_PASS;
    result.north_macro = ~row[0];
    result.first_row = row == 6'd0;
    result.near_gap = row == 6'd62;
    result.gap_row = row == 6'd63;
    return result;
  endfunction

  pass_info_t info;
  pass_info_t info_following;
  pass_info_t info_next;

  // free-running state

  logic        freeze_1;
  logic        freeze_2;
  logic        fill_choice;
  logic [15:0] timer;
  logic [1:0]  beat;
  logic        armed;

  // row decisions
  // A pass that needs a row from the link decides in its last four cycles
  // whether the head packet is that row, a newer one (the row is missing) or a
  // late one (popped), or whether the wait has timed out. Row 0 of a frame is
  // decided once every partition has a head that is not late: lock_fill then
  // brings the smallest of the eight partitions' steps beyond the expected frame.

  logic [5:0] row_wanted;
  logic       in_check;
  logic       row_region;
  logic       head_match;
  logic       head_newer;
  logic       head_late;
  logic       timed_out;
  logic       decided;
  logic       decided_q;
  logic       match_q;
  logic       newer_q;
  logic        head_late_row0;
  logic [15:0] head_step;
  logic [14:0] step_choice;
  logic [15:0] frame_taken;
  logic        row0_ok;
  logic        row0_read;
  logic       late_pop;
  logic       pop_window;

  assign row_wanted = (mode == PASS && pass <= 7'd62) ? 6'(pass + 7'd1) : 6'd1;
  assign in_check = need_row && (left <= LEFT_W'(3));
  assign row_region = (mode == WAIT)
                   || (mode == PASS && pass == GAP_PASS && !gap_fill)
                   || (mode == PASS && pass == 7'd63 && left <= LEFT_W'(5));

  assign head_match = head_valid && head_frame == frame && head_row == row_wanted;
  assign head_newer = head_valid
                   && (frame_newer(head_frame, frame) || (head_frame == frame && head_row > row_wanted));
  assign head_late = head_valid && !head_match && !head_newer;
  assign decided = head_match || head_newer || timed_out;

  assign head_late_row0 = head_valid && frame_known && head_frame != 16'(frame + 16'd1)
                       && !frame_newer(head_frame, 16'(frame + 16'd1));
  assign row0_ok = head_valid && !head_late_row0;

  // A head that is not late lies 0 to 32767 numbers beyond the expected frame.
  // The take compares the registered step, since the head does not change while
  // the partition is ready.
  assign head_step = frame_known ? 16'(head_frame - frame - 16'd1) : '0;
  assign frame_taken = frame_known ? 16'(frame + 16'd1 + {1'b0, step_choice}) : head_frame;
  assign row0_read = head_valid && lock_row0_step == step_choice && head_row == 6'd0;

  assign late_pop = !head_pop && ((in_check && !decided && head_late) || (row_region && head_late_row0));

  // A partition that waits with a late packet at the head must let the
  // pipeline advance for the pop to act. Once its own stall request has been
  // up, it drops the request in beats 2 and 3 of a count of four that runs alike
  // in every partition from reset. Every waiting partition then releases in the
  // same two cycles, and the freeze is never low for three cycles in a row, so
  // no front leaves the end of its pass (see go below).
  assign pop_window = armed && head_late && beat[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freeze_1 <= 1'b0;
      freeze_2 <= 1'b0;
    end else begin
      freeze_1 <= freeze;
      freeze_2 <= freeze_1;
    end
  end

  // The fill choice arrives late in the cycle from the top, and every
  // partition takes it one cycle later in the same way.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_choice <= 1'b0;
      step_choice <= '0;
    end else begin
      fill_choice <= lock_fill;
      step_choice <= lock_step;
    end
  end

  // The front acts on the decision a cycle after it is formed. That is in
  // time, because a partition without a decision keeps the freeze from being
  // low for three cycles in a row until it has one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decided_q <= 1'b0;
      match_q <= 1'b0;
      newer_q <= 1'b0;
    end else begin
      decided_q <= decided;
      match_q <= head_match;
      newer_q <= head_newer;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer <= '0;
      timed_out <= 1'b0;
    end else if (!in_check) begin
      timer <= '0;
      timed_out <= 1'b0;
    end else begin
      if (!decided && timer != 16'hFFFF) begin
        timer <= timer + 16'd1;
      end
      // A timeout stands until the pass moves on, because the freeze may already
      // have been released on it: a later raise of ROW_TIMEOUT must not take it back.
      timed_out <= timed_out || (row_timeout != 16'd0 && timer >= row_timeout);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= '0;
      armed <= 1'b0;
    end else begin
      beat <= beat + 2'd1;
      armed <= in_check && !decided && (armed || lock_stall);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_stall <= 1'b0;
    end else begin
      lock_stall <= in_check && !decided && !pop_window;
    end
  end

  // front moves
  // The front leaves the end of a pass only after three advancing edges in a
  // row. Every partition sees the same freeze, so all leave together, and a
  // release of two edges lets none of them go.
  logic go;
  logic take;
  logic hold;
  logic moving;
  logic boundary;

  assign go = !freeze_1 && !freeze_2;
  assign take = (mode == WAIT || (mode == PASS && pass == GAP_PASS && slot == SAMPLE_SLOT && phase == '0))
              && fill_choice;
  assign hold = (mode == WAIT && !fill_choice) || (at_end && !(go && (!need_row || decided_q)));
  assign moving = !hold;
  assign boundary = at_end && moving;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_row0_ready <= 1'b0;
      lock_row0_step <= '0;
    end else begin
      if (take && !freeze) begin
        lock_row0_ready <= 1'b0;
      end else if (row_region && row0_ok) begin
        lock_row0_ready <= 1'b1;
      end
      lock_row0_step <= head_step[14:0];
    end
  end

  // next state

  mode_t              mode_next;
  logic [6:0]         pass_next;
  logic [7:0]         slot_next;
  logic [PHASE_W-1:0] phase_next;
  logic [LEFT_W-1:0]  left_next;
  logic               reads_head_next;
  logic               writes_line_next;
  logic               gap_fill_next;
  logic [15:0]        frame_next;
  logic               frame_known_next;
  logic               missing_next;
  logic               timeout_next;
  logic [6:0]         pass_following;

  assign pass_following = (mode == PASS && pass == 7'd63) ? GAP_PASS
                        : (mode == PASS && pass != GAP_PASS) ? pass + 7'd1 : 7'd1;
  assign info_next = boundary ? info_following : info;

  always_comb begin
    mode_next = mode;
    pass_next = pass;
    slot_next = slot;
    phase_next = phase;
    left_next = left;
    reads_head_next = reads_head;
    writes_line_next = writes_line;
    gap_fill_next = gap_fill;
    frame_next = frame;
    frame_known_next = frame_known;
    missing_next = 1'b0;
    timeout_next = 1'b0;

    if (take) begin
      reads_head_next = row0_read;
      writes_line_next = 1'b1;
      frame_next = frame_taken;
      frame_known_next = 1'b1;
      missing_next = !row0_read;
      if (mode == WAIT) begin
        mode_next = FILL;
        slot_next = '0;
        phase_next = '0;
        left_next = LEFT_W'(FILL_CYCLES - 1);
      end else begin
        gap_fill_next = 1'b1;
      end
    end

    if (moving && mode != WAIT) begin
      if (boundary) begin
        slot_next = '0;
        phase_next = '0;
        left_next = LEFT_W'(PASS_CYCLES - 1);
        if (mode == PASS && pass == 7'd63) begin
          pass_next = GAP_PASS;
          slot_next = LEAD_SLOT;
          left_next = LEFT_W'(GAP_CYCLES - 1);
          reads_head_next = 1'b0;
          writes_line_next = 1'b0;
          gap_fill_next = 1'b0;
        end else if (mode == PASS && pass == GAP_PASS && !gap_fill) begin
          mode_next = WAIT;
          reads_head_next = 1'b0;
          writes_line_next = 1'b0;
        end else begin
          mode_next = PASS;
          pass_next = pass_following;
          reads_head_next = match_q;
          writes_line_next = 1'b1;
          gap_fill_next = 1'b0;
          missing_next = !match_q && newer_q;
          timeout_next = !match_q && !newer_q;
        end
      end else begin
        left_next = left - LEFT_W'(1);
        if (mode == FILL || phase == PHASE_LAST) begin
          phase_next = '0;
          slot_next = slot + 8'd1;
        end else begin
          phase_next = phase + PHASE_W'(1);
        end
      end
    end
  end

  always_ff @(posedge clk_pipe) begin
    if (!rst_n) begin
      mode <= WAIT;
      pass <= 7'd1;
      slot <= '0;
      phase <= '0;
      left <= '0;
      reads_head <= 1'b0;
      writes_line <= 1'b0;
      gap_fill <= 1'b0;
      frame <= '0;
      frame_known <= 1'b0;
      cnt_missing_q <= 1'b0;
      cnt_timeout_q <= 1'b0;
      at_end <= 1'b0;
      need_row <= 1'b0;
      info <= pass_info(7'd1);
      info_following <= pass_info(7'd1);
    end else begin
      mode <= mode_next;
      pass <= pass_next;
      slot <= slot_next;
      phase <= phase_next;
      left <= left_next;
      reads_head <= reads_head_next;
      writes_line <= writes_line_next;
      gap_fill <= gap_fill_next;
      frame <= frame_next;
      frame_known <= frame_known_next;
      cnt_missing_q <= missing_next;
      cnt_timeout_q <= timeout_next;
      at_end <= mode_next != WAIT && left_next == '0;
      need_row <= mode_next == FILL
               || (mode_next == PASS && (pass_next <= 7'd62 || (pass_next == GAP_PASS && gap_fill_next)));
      info <= info_next;
      info_following <= pass_info(pass_following);
    end
  end

  // count pulses
  // A pulse counts at the edge where the pipeline advances with it, and leaves
  // here from a free-running register, which keeps the late freeze input off
  // the counters' paths.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_missing <= 1'b0;
      cnt_timeout <= 1'b0;
      cnt_late <= 1'b0;
    end else begin
      cnt_missing <= cnt_missing_q && !freeze;
      cnt_timeout <= cnt_timeout_q && !freeze;
      cnt_late <= head_pop && pop_late && !freeze;
    end
  end

  // schedule of the coming cycle
  // Away from the end of a pass the front always moves, so the events of the
  // next position are decoded from the current one without waiting for the
  // hold decision. Only the first position of a pass depends on it.

  typedef struct packed {
    logic       rd_en;
    logic [6:0] rd_col;
    logic [1:0] mem_enable;
    logic [1:0] mem_write;
    logic [6:0] mem0_address;
    logic [6:0] mem1_address;
    logic       data_load;
    logic       capture;
    logic       capture_early;
    logic       shift;
    logic       load_vertical;
    logic       compute;
    logic [2:0] first_send;
    logic [2:0] last_send;
    logic       vertical_send;
    logic       column_first;
    logic       column_last;
    logic       column_near_first;
    logic       column_near_last;
    logic       tail_pop;
  } events_t;

  function automatic events_t events_at(input mode_t at_mode, input pass_info_t at_pass,
                                        input logic [7:0] at_slot, input logic [PHASE_W-1:0] at_phase,
                                        input logic [LEFT_W-1:0] at_left, input logic reads,
                                        input logic writes);
    events_t    found;
    logic       in_pass;
    logic       in_gap;
    logic       in_fill;
    logic       in_columns;
    logic       read_cycle;
    logic       write_cycle;
    logic       fill_write;
    logic       early_cycle;
    logic [1:0] write_macro;
    logic [1:0] early_macro;
    logic [1:0] read_macro;
    logic [6:0] read_column;
    logic [6:0] write_column;
    logic [6:0] fill_column;
    logic [6:0] early_column;

    in_pass = at_mode == PASS;
    in_gap = in_pass && at_pass.gap;
    in_fill = at_mode == FILL;
    in_columns = at_slot <= 8'd127;

    read_cycle = in_pass && in_columns && at_phase == PHASE_READ;
    write_cycle = in_pass && writes && at_slot >= 8'd1 && at_slot <= 8'd128 && at_phase == PHASE_WRITE;
    fill_write = in_fill && at_slot >= 8'd3 && at_slot <= 8'd130;
    early_cycle = in_gap && (at_slot <= 8'd126 || at_slot == SAMPLE_SLOT) && at_phase == PHASE_WRITE;

    // Rows alternate between the macros by parity, so the macro of row y-1 is
    // rewritten with row y+1 in the same pass.
    write_macro = at_pass.north_macro ? 2'b10 : 2'b01;
    early_macro = ~write_macro;
    read_macro = at_pass.first_row ? early_macro : 2'b11;

    read_column = at_slot[6:0];
    write_column = 7'(at_slot - 8'd1);
    fill_column = 7'(at_slot - 8'd3);
    early_column = 7'(at_slot + 8'd1);

    found.rd_en = (in_fill || read_cycle) && in_columns && reads;
    found.rd_col = read_column;
    found.mem_enable = ({2{read_cycle}} & read_macro) | ({2{write_cycle}} & write_macro)
                     | {1'b0, fill_write} | ({2{early_cycle}} & early_macro);
    found.mem_write = ({2{write_cycle}} & write_macro) | {1'b0, fill_write};

    if (fill_write) begin
      found.mem0_address = fill_column;
    end else if (write_cycle && write_macro[0]) begin
      found.mem0_address = write_column;
    end else if (early_cycle && early_macro[0]) begin
      found.mem0_address = early_column;
    end else begin
      found.mem0_address = read_column;
    end
    if (write_cycle && write_macro[1]) begin
      found.mem1_address = write_column;
    end else if (early_cycle && early_macro[1]) begin
      found.mem1_address = early_column;
    end else begin
      found.mem1_address = read_column;
    end

    found.data_load = (in_pass && in_columns && at_phase == PHASE_LAST)
                   || (in_fill && at_slot >= 8'd2 && at_slot <= 8'd129);
    found.capture = in_pass && in_columns && at_phase == PHASE_WRITE;
    found.capture_early = in_gap && (at_slot <= 8'd126 || at_slot == SAMPLE_SLOT) && at_phase == PHASE_LAST;
    found.shift = in_pass && at_slot <= 8'd129 && at_phase == PHASE_LAST;
    found.load_vertical = in_gap && at_slot >= 8'd1 && at_slot <= 8'd128 && at_phase == '0;
    found.compute = in_pass && at_slot >= 8'd2 && at_slot <= 8'd129 && at_phase == PHASE_LAST;
    for (int word = 0; word < 3; word++) begin
      found.first_send[word] = in_pass && at_slot == SEND_SLOT[word] && at_phase == SEND_PHASE[word];
      found.last_send[word] = in_pass && at_slot == 8'(SEND_SLOT[word] + 127) && at_phase == SEND_PHASE[word];
    end
    found.vertical_send = in_gap && in_columns && at_phase == '0;
    found.column_first = at_slot == 8'd2;
    found.column_last = at_slot == 8'd129;
    found.column_near_first = at_slot == 8'd3;
    found.column_near_last = at_slot == 8'd128;

    // The head is released seven cycles before the end of a pass that read it,
    // after its last read and early enough for the tags to settle before the
    // check.
    found.tail_pop = at_mode != WAIT && at_left == LEFT_W'(7) && reads;
    return found;
  endfunction

  logic [7:0]         slot_step;
  logic [PHASE_W-1:0] phase_step;
  mode_t              mode_first;
  logic [7:0]         slot_first;
  logic               reads_first;
  logic               writes_first;
  events_t            events_step;
  events_t            events_first;
  events_t            events_fill;
  events_t            events_next;

  assign slot_step = (mode == FILL || phase == PHASE_LAST) ? slot + 8'd1 : slot;
  assign phase_step = (mode == FILL || phase == PHASE_LAST) ? '0 : phase + PHASE_W'(1);
  assign mode_first = (mode == PASS && pass == GAP_PASS && !gap_fill) ? WAIT : PASS;
  assign slot_first = (mode == PASS && pass == 7'd63) ? LEAD_SLOT : 8'd0;
  assign reads_first = !(mode == PASS && pass == 7'd63) && match_q;
  assign writes_first = !(mode == PASS && pass == 7'd63);

  assign events_step = events_at(mode, info, slot_step, phase_step, left - LEFT_W'(1), reads_head_next,
                                 writes_line_next);
  assign events_first = events_at(mode_first, info_following, slot_first, '0, '0, reads_first, writes_first);
  assign events_fill = events_at(FILL, info, 8'd0, '0, LEFT_W'(FILL_CYCLES - 1), row0_read, 1'b1);

  always_comb begin
    if (mode == WAIT) begin
      events_next = take ? events_fill : '0;
    end else if (at_end) begin
      events_next = boundary ? events_first : '0;
    end else begin
      events_next = events_step;
    end
  end

  always_ff @(posedge clk_pipe) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
      mem_enable <= '0;
      mem_write <= '0;
      data_load <= 1'b0;
      capture <= 1'b0;
      capture_early <= 1'b0;
      shift <= 1'b0;
      load_vertical <= 1'b0;
      compute <= 1'b0;
      first_send <= '0;
      last_send <= '0;
      vertical_send <= 1'b0;
      head_pop <= 1'b0;
      pop_late <= 1'b0;
    end else begin
      rd_en <= events_next.rd_en;
      mem_enable <= events_next.mem_enable;
      mem_write <= events_next.mem_write;
      data_load <= events_next.data_load;
      capture <= events_next.capture;
      capture_early <= events_next.capture_early;
      shift <= events_next.shift;
      load_vertical <= events_next.load_vertical;
      compute <= events_next.compute;
      first_send <= events_next.first_send;
      last_send <= events_next.last_send;
      vertical_send <= events_next.vertical_send;
      head_pop <= events_next.tail_pop || late_pop;
      pop_late <= late_pop;
    end
  end

  // addresses and pass constants, which only matter beside a strobe

  always_ff @(posedge clk_pipe) begin
    rd_col <= events_next.rd_col;
    mem0_address <= events_next.mem0_address;
    mem1_address <= events_next.mem1_address;
    column_first <= events_next.column_first;
    column_last <= events_next.column_last;
    column_near_first <= events_next.column_near_first;
    column_near_last <= events_next.column_near_last;
    south_zero <= !reads_head_next;
    north_macro <= info_next.north_macro;
    north_zero <= info_next.first_row;
    gap_pass <= info_next.gap;
    row_near_gap <= info_next.near_gap;
    row_gap <= info_next.gap_row;
  end

  // A row is always read from the head buffer.
  assign rd_next = 1'b0;

  // checks

  p_at_least_three : assert property (@(posedge clk) P >= 3);
  decided_at_end : assert property (@(posedge clk_pipe) disable iff (!rst_n)
    at_end && go && need_row |-> decided_q);
  ready_at_take : assert property (@(posedge clk_pipe) disable iff (!rst_n)
    take |-> lock_row0_ready && row0_ok);
  step_within_own : assert property (@(posedge clk_pipe) disable iff (!rst_n)
    take |-> step_choice <= lock_row0_step);
  ready_head_steady : assert property (@(posedge clk) disable iff (!rst_n)
    lock_row0_ready |-> head_valid && head_step == {1'b0, lock_row0_step});
  step_in_pass : assert property (@(posedge clk_pipe) disable iff (!rst_n)
    mode != WAIT && !at_end |-> moving && slot_next == slot_step && phase_next == phase_step);

endmodule
