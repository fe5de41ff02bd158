module gap_split #(
  parameter int P = 3,
  parameter int PIX_W = 27,
  parameter int DEPTH = 4,
  parameter int STALL_AT = 4,
  parameter int CREDITS = 6
) (
  input  logic                  clk,
  input  logic                  clk_frozen,
  input  logic                  rst_n,
  input  logic [2:0]            advance,

  input  logic [7:0][PIX_W-1:0] pix_data,
  input  logic [7:0]            pix_valid,

  output logic                  stall,

  output logic [1:0]            s0_count,
  output logic [79:0]           s0_pixel0,
  output logic [79:0]           s0_pixel1,
  output logic                  s0_last,
  output logic                  s0_sof,
  input  logic                  s0_credit,

  output logic [1:0]            s1_count,
  output logic [79:0]           s1_pixel0,
  output logic [79:0]           s1_pixel1,
  output logic                  s1_last,
  output logic                  s1_sof,
  input  logic                  s1_credit
);

  localparam int ACC_W = P * PIX_W;
  localparam int LEVEL_W = $clog2(DEPTH + 1);

  // steps from an issue to the quotient units' results, and the width of a count of the
  // next slot's steps that run early, up to L - 1
  localparam int L = 6;
  localparam int AHEAD_W = $clog2(L);

  // copies of the register that lets the step go ahead, one for each group of loads:
  // the sequencer, each half of the store, the controls, each plane of each quotient unit
  // and each row
  localparam int GO_SEQUENCER = 0;
  localparam int GO_STORE = 1;
  localparam int GO_CONTROL = 3;
  localparam int GO_UNIT = 4;
  localparam int GO_ROWS = 14;
  localparam int GO_COPIES = 18;

  // programs by the slot's place: {gap row, first column, last column}
  typedef enum logic [2:0] {
    ROW_MIDDLE, ROW_FIRST, ROW_LAST, GAP_MIDDLE, GAP_FIRST, GAP_LAST
  } kind_t;

  function automatic kind_t kind_of(input logic [2:0] tags);
    case (tags)
      3'b010: return ROW_FIRST;
      3'b001: return ROW_LAST;
      3'b110: return GAP_FIRST;
      3'b101: return GAP_LAST;
      3'b100: return GAP_MIDDLE;
      default: return ROW_MIDDLE;
    endcase
  endfunction

  // frozen side: pixel registers, deserializer and slot counters
  // A slot is complete when its last chunk is in. That flag, and the program and frame
  // start of the slot being gathered, are registers, worked out from the counters after
  // the edge, because they set the store's write enables. complete has a copy for the
  // counters and one for each half of the store.

  logic [7:0][PIX_W-1:0] pix_q;
  logic                  pix_start;
  logic [7:0][ACC_W-1:0] acc;
  logic [3:0]            chunks;
  logic [3:0]            chunks_next;
  logic [2:0]            complete;
  logic [6:0]            column;
  logic [6:0]            column_next;
  logic [5:0]            row;
  logic [5:0]            row_next;
  kind_t                 arriving_kind;
  logic                  arriving_row0;

  always_ff @(posedge clk_frozen) begin
    pix_q <= pix_data;
    for (int k = 0; k < 8; k++)
      acc[k] <= {pix_q[k], acc[k][ACC_W-1:PIX_W]};
  end

  always_comb begin
    if (pix_start)
      chunks_next = 4'd1;
    else if (chunks != 4'd0 && chunks != 4'(P))
      chunks_next = chunks + 4'd1;
    else
      chunks_next = 4'd0;
    column_next = column;
    row_next = row;
    if (complete[0]) begin
      column_next = column + 7'd1;
      if (column == 7'd127)
        row_next = row + 6'd1;
    end
  end

  always_ff @(posedge clk_frozen) begin
    if (!rst_n) begin
      pix_start <= 1'b0;
      chunks <= '0;
      complete <= '0;
      column <= '0;
      row <= '0;
      arriving_kind <= ROW_FIRST;
      arriving_row0 <= 1'b1;
    end else begin
      pix_start <= pix_valid[0];
      chunks <= chunks_next;
      complete <= {3{chunks_next == 4'(P)}};
      column <= column_next;
      row <= row_next;
      arriving_kind <= kind_of({row_next == 6'd63, column_next == 7'd0, column_next == 7'd127});
      arriving_row0 <= row_next == 6'd0;
    end
  end

  // slot count and the stall request
  // A slot enters only at an enabled edge of the frozen clock, which is what advance
  // gives, in a copy for the count and one for each half of the store. The request is
  // raised from the count after this edge and the freeze lands three edges later. With P
  // of 3 or more no pixel completes in between, so the store can fill up to DEPTH before
  // it asks to stall.

  logic [LEVEL_W-1:0]   level;
  logic [LEVEL_W-1:0]   level_kept;
  logic [LEVEL_W-1:0]   level_after;
  logic                 push;
  logic                 pop;
  logic [GO_COPIES-1:0] step_go;
  logic [1:0]           slot_done;

  assign push = complete[0] & advance[0];
  assign level_kept = level + LEVEL_W'(push);
  assign level_after = rst_n ? level_kept - LEVEL_W'(pop) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level <= '0;
      stall <= 1'b0;
    end else begin
      level <= level_after;
      if (pop)
        stall <= level_kept >= LEVEL_W'(STALL_AT + 1);
      else
        stall <= level_kept >= LEVEL_W'(STALL_AT);
    end
  end

  // slot store
  // A queue of slots, each with the eight chips' pixels (A0 to A3, B0 to B3), its program
  // and whether it starts a frame. It moves toward its head when a slot is done, so the
  // current slot and the next one are always entries 0 and 1 and are read without a
  // multiplexer. A new slot goes behind the last one, after the move. Each half of the
  // queue moves by its own copies of the step's go and done flags.

  logic [DEPTH-1:0][7:0][79:0] slot_pixels;
  kind_t [DEPTH-1:0]           slot_kind;
  logic [DEPTH-1:0]            slot_row0;
  logic [7:0][79:0]            arriving;
  logic [1:0]                  arrive;

  always_comb begin
    for (int k = 0; k < 8; k++)
      arriving[k] = acc[k][79:0];
    for (int h = 0; h < 2; h++)
      arrive[h] = complete[1 + h] & advance[1 + h];
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++)
      if (step_go[GO_STORE + e / 2] && slot_done[e / 2]) begin
        if (arrive[e / 2] && level == LEVEL_W'(e + 1)) begin
          slot_pixels[e] <= arriving;
          slot_kind[e] <= arriving_kind;
          slot_row0[e] <= arriving_row0;
        end else if (e < DEPTH - 1) begin
          slot_pixels[e] <= slot_pixels[e + 1];
          slot_kind[e] <= slot_kind[e + 1];
          slot_row0[e] <= slot_row0[e + 1];
        end
      end else if (arrive[e / 2] && level == LEVEL_W'(e)) begin
        slot_pixels[e] <= arriving;
        slot_kind[e] <= arriving_kind;
        slot_row0[e] <= arriving_row0;
      end
  end

  // free side: the splitter
  // Each slot runs a fixed program of steps. A step can issue two values to the two
  // quotient units, write their results into one row of the store, and hand up to two
  // pixels to each stream. Results appear L steps after the issue.
  // The last L - 1 steps of every program issue nothing, and the first L - 1 steps of
  // every program but the middle columns' only issue. Those first steps of the next slot
  // run inside the tail of the current one when the slot is there.

  // pixel sources, on the stream's own chip row (V0 to V3 are A0 to A3 for stream 0 and
  // B0 to B3 for stream 1, rows 0 and 1 of the store on side A and 2 and 3 on side B)
  typedef enum logic [3:0] {
    SRC_V0, SRC_V1, SRC_V2, SRC_V3,
    SRC_QA0, SRC_QB0, SRC_M0, SRC_QA1, SRC_QB1, SRC_M1,
    SRC_U0, SRC_U1, SRC_RS, SRC_MID
  } src_t;

  // quotient unit inputs: 0 to 7 are the chips, the rest a row of the store on the
  // unit's side (A for unit 0, B for unit 1)
  typedef enum logic [3:0] {
    IN_V0, IN_V1, IN_V2, IN_V3, IN_V4, IN_V5, IN_V6, IN_V7,
    IN_QA0, IN_QB0, IN_M0, IN_QA1, IN_QB1, IN_M1
  } in_t;

  typedef struct packed {
    logic       valid;
    logic       pop;
    logic       tail;
    logic       in_next;
    in_t        in0;
    in_t        in1;
    logic       row_write;
    logic [1:0] row;
    logic       row_sum;
    logic [1:0] s0_count;
    src_t       s0_src0;
    src_t       s0_src1;
    logic       s0_last;
    logic [1:0] s1_count;
    src_t       s1_src0;
    src_t       s1_src1;
    logic       s1_last;
    logic       sof;
    logic       mid_high;
  } step_t;

  function automatic step_t step_idle();
    step_t s;
    s = '0;
    return s;
  endfunction

  // the part of a step that the sequencer and the output registers read
  typedef struct packed {
    logic       valid;
    logic       pop;
    logic       tail;
    logic [1:0] s0_count;
    logic       s0_last;
    logic [1:0] s1_count;
    logic       s1_last;
    logic       sof;
  } state_t;

  function automatic state_t state_of(input step_t s);
    state_t state;
    state.valid = s.valid;
    state.pop = s.pop;
    state.tail = s.tail;
    state.s0_count = s.s0_count;
    state.s0_last = s.s0_last;
    state.s1_count = s.s1_count;
    state.s1_last = s.s1_last;
    state.sof = s.sof;
    return state;
  endfunction

  // issue a pair
  function automatic step_t with_issue(input step_t base, input in_t in0, input in_t in1);
    step_t s;
    s = base;
    s.in0 = in0;
    s.in1 = in1;
    return s;
  endfunction

  // store the results that appear in this step
  function automatic step_t with_row(input step_t base, input logic [1:0] target, input logic sum);
    step_t s;
    s = base;
    s.row_write = 1'b1;
    s.row = target;
    s.row_sum = sum;
    return s;
  endfunction

  function automatic step_t with_s0(input step_t base, input logic [1:0] count, input src_t src0,
                                     input src_t src1, input logic last);
    step_t s;
    s = base;
    s.s0_count = count;
    s.s0_src0 = src0;
    s.s0_src1 = src1;
    s.s0_last = last;
    return s;
  endfunction

  function automatic step_t with_s1(input step_t base, input logic [1:0] count, input src_t src0,
                                     input src_t src1, input logic last);
    step_t s;
    s = base;
    s.s1_count = count;
    s.s1_src0 = src0;
    s.s1_src1 = src1;
    s.s1_last = last;
    return s;
  endfunction

  // value lists of the split in x, for the gap row's split in y
  function automatic in_t first_list(input int position, input logic side_b);
    case (position)
      0: return side_b ? IN_V4 : IN_V0;
      1, 2: return IN_QA0;
      3: return IN_M0;
      4, 5: return IN_QB0;
      default: return side_b ? IN_V7 : IN_V3;
    endcase
  endfunction

  function automatic in_t last_list(input int position);
    case (position)
      0, 1: return IN_QA0;
      2: return IN_M0;
      3, 4: return IN_QB0;
      5, 6: return IN_QA1;
      7: return IN_M1;
      default: return IN_QB1;
    endcase
  endfunction

  function automatic step_t slot_step(input kind_t kind, input int t);
    step_t s;
    int    start;
    int    length;
    int    issued;
    int    shown;
    s = step_idle();
    s.valid = 1'b1;
    case (kind)

      ROW_MIDDLE: begin
        case (t)
          0: begin
            s = with_s0(s, 2'd2, SRC_V0, SRC_V1, 1'b0);
            s = with_s1(s, 2'd2, SRC_V0, SRC_V1, 1'b0);
          end
          default: begin
            s = with_s0(s, 2'd2, SRC_V2, SRC_V3, 1'b0);
            s = with_s1(s, 2'd2, SRC_V2, SRC_V3, 1'b0);
            s.pop = 1'b1;
          end
        endcase
      end

      // V0 waits until the step before the first results, so that the first steps only issue
      ROW_FIRST: begin
        case (t)
          0: s = with_issue(s, IN_V1, IN_V2);
          1: s = with_issue(s, IN_V5, IN_V6);
          L - 1: begin
            s = with_s0(s, 2'd1, SRC_V0, SRC_V0, 1'b0);
            s = with_s1(s, 2'd1, SRC_V0, SRC_V0, 1'b0);
            s.sof = 1'b1;
          end
          L: begin
            s = with_row(s, 2'd0, 1'b1);
            s = with_s0(s, 2'd2, SRC_U0, SRC_U0, 1'b0);
          end
          L + 1: begin
            s = with_row(s, 2'd2, 1'b1);
            s = with_s0(s, 2'd2, SRC_M0, SRC_QB0, 1'b0);
            s = with_s1(s, 2'd2, SRC_U0, SRC_U0, 1'b0);
          end
          L + 2: begin
            s = with_s0(s, 2'd2, SRC_QB0, SRC_V3, 1'b0);
            s = with_s1(s, 2'd2, SRC_M0, SRC_QB0, 1'b0);
          end
          L + 3: begin
            s = with_s1(s, 2'd2, SRC_QB0, SRC_V3, 1'b0);
            s.pop = 1'b1;
          end
          default: ;
        endcase
      end

      // A and B pairs alternate, so that stream 1 starts a step after stream 0
      ROW_LAST: begin
        case (t)
          0: s = with_issue(s, IN_V0, IN_V1);
          1: s = with_issue(s, IN_V4, IN_V5);
          2: s = with_issue(s, IN_V2, IN_V3);
          3: s = with_issue(s, IN_V6, IN_V7);
          L: begin
            s = with_row(s, 2'd0, 1'b1);
            s = with_s0(s, 2'd2, SRC_U0, SRC_U0, 1'b0);
          end
          L + 1: begin
            s = with_row(s, 2'd2, 1'b1);
            s = with_s0(s, 2'd2, SRC_M0, SRC_QB0, 1'b0);
            s = with_s1(s, 2'd2, SRC_U0, SRC_U0, 1'b0);
          end
          L + 2: begin
            s = with_row(s, 2'd1, 1'b1);
            s = with_s0(s, 2'd2, SRC_QB0, SRC_U0, 1'b0);
            s = with_s1(s, 2'd2, SRC_M0, SRC_QB0, 1'b0);
          end
          L + 3: begin
            s = with_row(s, 2'd3, 1'b1);
            s = with_s0(s, 2'd2, SRC_QA1, SRC_M1, 1'b0);
            s = with_s1(s, 2'd2, SRC_QB0, SRC_U0, 1'b0);
          end
          L + 4: begin
            s = with_s0(s, 2'd2, SRC_QB1, SRC_QB1, 1'b1);
            s = with_s1(s, 2'd2, SRC_QA1, SRC_M1, 1'b0);
          end
          L + 5: begin
            s = with_s1(s, 2'd2, SRC_QB1, SRC_QB1, 1'b1);
            s.pop = 1'b1;
          end
          default: ;
        endcase
      end

      // the middle sums of rows 0 and 2, and of 1 and 3, are ready a step after row 2 and
      // row 3 are written
      GAP_MIDDLE: begin
        case (t)
          0: s = with_issue(s, IN_V0, IN_V1);
          1: s = with_issue(s, IN_V2, IN_V3);
          2: s = with_issue(s, IN_V4, IN_V5);
          3: s = with_issue(s, IN_V6, IN_V7);
          L: begin
            s = with_row(s, 2'd0, 1'b0);
            s = with_s0(s, 2'd2, SRC_U0, SRC_U1, 1'b0);
          end
          L + 1: begin
            s = with_row(s, 2'd1, 1'b0);
            s = with_s0(s, 2'd2, SRC_U0, SRC_U1, 1'b0);
          end
          L + 2: begin
            s = with_row(s, 2'd2, 1'b0);
            s = with_s0(s, 2'd2, SRC_QA0, SRC_QB0, 1'b0);
            s = with_s1(s, 2'd2, SRC_U0, SRC_U1, 1'b0);
          end
          L + 3: begin
            s = with_row(s, 2'd3, 1'b0);
            s = with_s0(s, 2'd2, SRC_QA1, SRC_QB1, 1'b0);
            s = with_s1(s, 2'd2, SRC_U0, SRC_U1, 1'b0);
          end
          L + 4: begin
            s = with_s0(s, 2'd2, SRC_MID, SRC_MID, 1'b0);
            s = with_s1(s, 2'd2, SRC_QA0, SRC_QB0, 1'b0);
          end
          L + 5: begin
            s = with_s0(s, 2'd2, SRC_MID, SRC_MID, 1'b0);
            s = with_s1(s, 2'd2, SRC_QA1, SRC_QB1, 1'b0);
            s.mid_high = 1'b1;
            s.pop = 1'b1;
          end
          default: ;
        endcase
      end

      default: begin
        // gap row, first or last column: split in x into the store, then each position
        // of the list goes through the units three times (q twice for both streams, then
        // the middle row for stream 0), starting once the rows of the first positions
        // are written on both sides
        if (kind == GAP_FIRST) begin
          start = L + 1;
          length = 7;
          case (t)
            0: s = with_issue(s, IN_V1, IN_V2);
            1: s = with_issue(s, IN_V5, IN_V6);
            L: s = with_row(s, 2'd0, 1'b1);
            L + 1: s = with_row(s, 2'd2, 1'b1);
            default: ;
          endcase
        end else begin
          start = L + 2;
          length = 10;
          case (t)
            0: s = with_issue(s, IN_V0, IN_V1);
            1: s = with_issue(s, IN_V4, IN_V5);
            2: s = with_issue(s, IN_V2, IN_V3);
            3: s = with_issue(s, IN_V6, IN_V7);
            L: s = with_row(s, 2'd0, 1'b1);
            L + 1: s = with_row(s, 2'd2, 1'b1);
            L + 2: s = with_row(s, 2'd1, 1'b1);
            L + 3: s = with_row(s, 2'd3, 1'b1);
            default: ;
          endcase
        end
        issued = t - start;
        shown = issued - L;
        if (issued >= 0 && issued < 3 * length) begin
          if (kind == GAP_FIRST)
            s = with_issue(s, first_list(issued % length, 1'b0), first_list(issued % length, 1'b1));
          else
            s = with_issue(s, last_list(issued % length), last_list(issued % length));
        end
        if (shown >= 0 && shown < 2 * length) begin
          s = with_s0(s, 2'd1, SRC_U0, SRC_U0, 1'b0);
          s = with_s1(s, 2'd1, SRC_U1, SRC_U1, kind == GAP_LAST && shown == 2 * length - 1);
        end else if (shown >= 2 * length && shown < 3 * length) begin
          s = with_s0(s, 2'd1, SRC_RS, SRC_RS, kind == GAP_LAST && shown == 3 * length - 1);
        end
        s.pop = shown == 3 * length - 1;
      end

    endcase
    return s;
  endfunction

  // sequencer

  function automatic int program_length(input kind_t kind);
    case (kind)
      ROW_MIDDLE: return 2;
      ROW_FIRST: return L + 4;
      ROW_LAST: return L + 6;
      GAP_MIDDLE: return L + 6;
      GAP_FIRST: return 2 * L + 22;
      default: return 2 * L + 32;
    endcase
  endfunction

  // The programs become a table at elaboration, so the sequencer only looks a step up.
  // Entry 64 k + t is step t of kind k. A step's tail flag tells that the step after it
  // is one of the program's last L - 1, which may take in the next slot's first steps.
  // The two unused kinds get idle steps, so that every index of the table is defined.
  typedef logic [511:0][$bits(step_t)-1:0] program_t;

  function automatic program_t build_programs();
    program_t steps;
    step_t    s;
    for (int n = 0; n < 512; n++) begin
      if (n < 384) begin
        s = slot_step(kind_t'(n / 64), n % 64);
        s.tail = n % 64 + L >= program_length(kind_t'(n / 64));
      end else begin
        s = step_idle();
      end
      steps[n] = s;
    end
    return steps;
  endfunction

  localparam program_t PROGRAMS = build_programs();

  state_t             step;
  logic               step_row0;
  logic [5:0]         step_next;
  kind_t              step_kind;
  logic [AHEAD_W-1:0] ahead;
  logic               go_next;
  state_t             step_after;
  logic [5:0]         step_next_after;
  kind_t              step_kind_after;
  logic [AHEAD_W-1:0] ahead_after;
  kind_t [1:0]        slot_kind_after;
  logic [1:0][2:0]    credit_after;
  step_t              program_next;
  in_t [1:0]          program_early;
  step_t              program_first;
  step_t              merged;
  logic               first_row0;
  step_t              step_load;
  logic               step_merge;
  logic               step_start;

  assign pop = step_go[GO_SEQUENCER] & step.valid & step.pop;

  // The table is read a cycle ahead, for the state after this edge, into three
  // registers: the current program's next step, the next slot's step that would run in
  // the tail, and the first step of the slot that would start. A slot that started in the
  // tail goes on from where it got to.
  always_comb begin
    merged = program_next;
    merged.in_next = 1'b1;
    merged.in0 = program_early[0];
    merged.in1 = program_early[1];
  end

  assign first_row0 = step.valid ? slot_row0[1] : slot_row0[0];

  // The choice between these is made a cycle ahead as well: step_start starts the next
  // slot, step_merge runs one of its first steps in the current slot's tail.
  always_comb begin
    if (step_start)
      step_load = program_first;
    else if (step_merge)
      step_load = merged;
    else if (step.valid && !step.pop)
      step_load = program_next;
    else
      step_load = step_idle();
  end

  always_comb begin
    step_kind_after = step_kind;
    step_next_after = step_next;
    ahead_after = ahead;
    if (!rst_n) begin
      step_kind_after = ROW_MIDDLE;
      step_next_after = '0;
      ahead_after = '0;
    end else if (step_go[GO_SEQUENCER] && step_start) begin
      step_kind_after = step.valid ? slot_kind[1] : slot_kind[0];
      step_next_after = 6'(ahead) + 6'd1;
      ahead_after = '0;
    end else if (step_go[GO_SEQUENCER] && step.valid && !step.pop) begin
      step_next_after = step_next + 6'd1;
      ahead_after = ahead + AHEAD_W'(step_merge);
    end
    for (int e = 0; e < 2; e++)
      if (pop)
        slot_kind_after[e] = push && level == LEVEL_W'(e + 1) ? arriving_kind : slot_kind[e + 1];
      else
        slot_kind_after[e] = push && level == LEVEL_W'(e) ? arriving_kind : slot_kind[e];
  end

  step_t early_after;

  assign early_after = step_t'(PROGRAMS[{slot_kind_after[1], 6'(ahead_after)}]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_start <= 1'b0;
      step_merge <= 1'b0;
    end else begin
      step_start <= (!step_after.valid || step_after.pop)
                    && (step_after.valid ? level_after >= LEVEL_W'(2) : level_after != '0);
      step_merge <= step_after.valid && !step_after.pop && step_after.tail
                    && ahead_after != AHEAD_W'(L - 1) && level_after >= LEVEL_W'(2)
                    && slot_kind_after[1] != ROW_MIDDLE;
    end
  end

  always_ff @(posedge clk) begin
    step_kind <= step_kind_after;
    step_next <= step_next_after;
    ahead <= ahead_after;
    program_next <= step_t'(PROGRAMS[{step_kind_after, step_next_after}]);
    program_early <= {early_after.in1, early_after.in0};
    program_first <= step_t'(PROGRAMS[{step_after.valid ? slot_kind_after[1] : slot_kind_after[0],
                                       6'(ahead_after)}]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
      step_row0 <= 1'b0;
    end else if (step_go[GO_SEQUENCER]) begin
      step <= state_of(step_load);
      if (step_start)
        step_row0 <= first_row0;
    end
  end

  // The step goes ahead when the streams that it hands pixels to have a credit left. That
  // depends on registers alone, so it is worked out a cycle early, for the step and the
  // credits after this edge, and held in copies of a register that drive the splitter's
  // enables group by group.
  assign step_after = step_go[GO_SEQUENCER] ? state_of(step_load) : step;
  assign go_next = ~step_after.valid
                   | ((step_after.s0_count == 2'd0 | credit_after[0] != 3'd0)
                      & (step_after.s1_count == 2'd0 | credit_after[1] != 3'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_go <= '1;
      slot_done <= '0;
    end else begin
      step_go <= {GO_COPIES{go_next}};
      for (int h = 0; h < 2; h++)
        if (step_go[GO_STORE + h])
          slot_done[h] <= step_load.valid & step_load.pop;
    end
  end

  // datapath controls
  // Each group of loads has its own copy of the step's fields, loaded with the step, so
  // that no register drives the whole width of the datapath. issue_next tells the units to
  // read the next slot, for a step that runs in the tail of the current one. The copies
  // have no reset: the step is idle in reset, so they load an idle step at every edge.

  in_t  [1:0][4:0] issue_code;
  logic [1:0][4:0] issue_next;
  src_t [3:0][4:0] lane_code;
  logic [1:0][4:0] lane_high;
  logic [3:0]      row_write;
  logic [3:0]      row_sum;

  always_ff @(posedge clk) begin
    if (step_go[GO_CONTROL]) begin
      for (int p = 0; p < 5; p++) begin
        issue_code[0][p] <= step_load.in0;
        issue_code[1][p] <= step_load.in1;
        issue_next[0][p] <= step_load.in_next;
        issue_next[1][p] <= step_load.in_next;
        lane_code[0][p] <= step_load.s0_src0;
        lane_code[1][p] <= step_load.s0_src1;
        lane_code[2][p] <= step_load.s1_src0;
        lane_code[3][p] <= step_load.s1_src1;
        lane_high[0][p] <= step_load.mid_high;
        lane_high[1][p] <= step_load.mid_high;
      end
      for (int r = 0; r < 4; r++) begin
        row_write[r] <= step_load.valid & step_load.row_write & step_load.row == 2'(r);
        row_sum[r] <= step_load.row_sum;
      end
    end
  end

  // the streams read the current slot

  logic [7:0][79:0] chip;

  assign chip = slot_pixels[0];

  // Sums are written as carry-save rows and a parallel-prefix carry (Kogge-Stone), because
  // synthesis estimates wires from a compact layout and builds ripple carries here, which
  // the spread of the top's channels then makes too slow.
  function automatic logic [31:0] prefix_sum(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] g;
    logic [31:0] p;
    g = a & b;
    p = a ^ b;
    for (int span = 1; span < 32; span = 2 * span) begin
      g = g | (p & (g << span));
      p = p & (p << span);
    end
    return a ^ b ^ (g << 1);
  endfunction

  // three rows to two: {carries, sums}
  function automatic logic [63:0] carry_save(input logic [31:0] a, input logic [31:0] b,
                                             input logic [31:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  function automatic logic [79:0] plane_add(input logic [79:0] a, input logic [79:0] b);
    logic [79:0] sum;
    for (int p = 0; p < 5; p++)
      sum[16*p +: 16] = 16'(prefix_sum(32'(a[16*p +: 16]), 32'(b[16*p +: 16])));
    return sum;
  endfunction

  // store rows: 0 and 1 on side A, 2 and 3 on side B
  // A row takes the results of one issued pair: both quotients, and either both remainders
  // or their sum in place of the first (the middle pixel of a seam).
  logic [3:0][79:0] row_qa;
  logic [3:0][79:0] row_qb;
  logic [3:0][79:0] row_ra;
  logic [3:0][79:0] row_rb;

  // quotient units
  // With v = 5k + j, q(v) = floor(2v/5) = 2k + (j >= 3) and r(v) = k + (0, 1, 2, 1, 2 for
  // j = 0 to 4). The product p = 52429 v gives k = p >> 18 exactly for 16-bit v, and bits
  // 17:15 of p tell j, since p / 2^18 exceeds v / 5 by less than 0.05. Six stages: the
  // input; the nine shifted copies of v in 52429 folded to two rows; bits 31:15 of their
  // sum for both carries out of bits 14:0, and that carry; k, j's low bit of q and extra
  // of r; k plus the extra; then q, r and the sum of both units' remainders.

  logic [1:0][79:0]      unit_in;
  logic [1:0][79:0]      unit_x1;
  logic [1:0][4:0][31:0] unit_rows_sum;
  logic [1:0][4:0][31:0] unit_rows_carry;
  logic [1:0][4:0][16:0] unit_upper;
  logic [1:0][4:0][16:0] unit_upper_carry;
  logic [1:0][4:0]       unit_carry;
  logic [1:0][4:0][13:0] unit_fifth;
  logic [1:0][4:0]       unit_high;
  logic [1:0][4:0][1:0]  unit_extra;
  logic [1:0][79:0]      unit_r4;
  logic [1:0][79:0]      unit_q4;
  logic [1:0][79:0]      unit_q;
  logic [1:0][79:0]      unit_r;
  logic [79:0]           unit_rs;

  // the unit on side A reads rows 0 and 1, the one on side B rows 2 and 3
  always_comb begin
    for (int u = 0; u < 2; u++)
      for (int p = 0; p < 5; p++) begin
        logic [7:0][79:0] v;
        v = issue_next[u][p] ? slot_pixels[1] : slot_pixels[0];
        case (issue_code[u][p])
          IN_V0: unit_in[u][16*p +: 16] = v[0][16*p +: 16];
          IN_V1: unit_in[u][16*p +: 16] = v[1][16*p +: 16];
          IN_V2: unit_in[u][16*p +: 16] = v[2][16*p +: 16];
          IN_V3: unit_in[u][16*p +: 16] = v[3][16*p +: 16];
          IN_V4: unit_in[u][16*p +: 16] = v[4][16*p +: 16];
          IN_V5: unit_in[u][16*p +: 16] = v[5][16*p +: 16];
          IN_V6: unit_in[u][16*p +: 16] = v[6][16*p +: 16];
          IN_V7: unit_in[u][16*p +: 16] = v[7][16*p +: 16];
          IN_QA0: unit_in[u][16*p +: 16] = row_qa[2*u][16*p +: 16];
          IN_QB0: unit_in[u][16*p +: 16] = row_qb[2*u][16*p +: 16];
          IN_M0: unit_in[u][16*p +: 16] = row_ra[2*u][16*p +: 16];
          IN_QA1: unit_in[u][16*p +: 16] = row_qa[2*u + 1][16*p +: 16];
          IN_QB1: unit_in[u][16*p +: 16] = row_qb[2*u + 1][16*p +: 16];
          default: unit_in[u][16*p +: 16] = row_ra[2*u + 1][16*p +: 16];
        endcase
      end
  end

  // j to {q's low bit, r's extra}
  function automatic logic [2:0] split_of(input logic [2:0] code);
    case (code)
      3'b000: return 3'b000;
      3'b001: return 3'b001;
      3'b011: return 3'b010;
      3'b110: return 3'b110;
      default: return 3'b101;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    if (step_go[GO_CONTROL])
      unit_x1 <= unit_in;
    for (int u = 0; u < 2; u++)
      for (int p = 0; p < 5; p++)
        if (step_go[GO_UNIT + 5 * u + p]) begin
          logic [31:0] v;
          logic [63:0] first;
          logic [63:0] second;
          logic [63:0] third;
          logic [63:0] fourth;
          logic [63:0] fifth;
          logic [63:0] sixth;
          logic [63:0] last;
          logic [31:0] sum;
          logic [31:0] carry;
          logic [31:0] low;
          logic [16:0] upper;
          logic [2:0]  split;
          v = 32'(unit_x1[u][16*p +: 16]);
          first = carry_save(v << 15, v << 14, v << 11);
          second = carry_save(v << 10, v << 7, v << 6);
          third = carry_save(v << 3, v << 2, v);
          fourth = carry_save(first[31:0], first[63:32], second[31:0]);
          fifth = carry_save(second[63:32], third[31:0], third[63:32]);
          sixth = carry_save(fourth[31:0], fourth[63:32], fifth[31:0]);
          last = carry_save(sixth[31:0], sixth[63:32], fifth[63:32]);
          unit_rows_sum[u][p] <= last[31:0];
          unit_rows_carry[u][p] <= last[63:32];
          sum = unit_rows_sum[u][p];
          carry = unit_rows_carry[u][p];
          unit_upper[u][p] <= 17'(prefix_sum({14'd0, sum[31:15], 1'b0}, {14'd0, carry[31:15], 1'b0}) >> 1);
          unit_upper_carry[u][p] <= 17'(prefix_sum({14'd0, sum[31:15], 1'b1}, {14'd0, carry[31:15], 1'b1}) >> 1);
          low = prefix_sum(32'(sum[14:0]), 32'(carry[14:0]));
          unit_carry[u][p] <= low[15];
          upper = unit_carry[u][p] ? unit_upper_carry[u][p] : unit_upper[u][p];
          split = split_of(upper[2:0]);
          unit_fifth[u][p] <= upper[16:3];
          unit_high[u][p] <= split[2];
          unit_extra[u][p] <= split[1:0];
          unit_r4[u][16*p +: 16] <= 16'(prefix_sum(32'(unit_fifth[u][p]), 32'(unit_extra[u][p])));
          unit_q4[u][16*p +: 16] <= {1'b0, unit_fifth[u][p], unit_high[u][p]};
          unit_q[u][16*p +: 16] <= unit_q4[u][16*p +: 16];
          unit_r[u][16*p +: 16] <= unit_r4[u][16*p +: 16];
          if (u == 1)
            unit_rs[16*p +: 16] <= 16'(prefix_sum(32'(unit_r4[0][16*p +: 16]), 32'(unit_r4[1][16*p +: 16])));
        end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++)
      if (step_go[GO_ROWS + r] && row_write[r]) begin
        row_qa[r] <= unit_q[0];
        row_qb[r] <= unit_q[1];
        row_ra[r] <= row_sum[r] ? unit_rs : unit_r[0];
        row_rb[r] <= unit_r[1];
      end
  end

  // middle pixels of the gap rows, summed ahead of their steps: a row is written at
  // least one step before its sum is shown, and not again until the slot is done
  logic [1:0][79:0] mid_a;
  logic [1:0][79:0] mid_b;

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      mid_a[h] <= plane_add(row_ra[h], row_ra[h + 2]);
      mid_b[h] <= plane_add(row_rb[h], row_rb[h + 2]);
    end
  end

  // stream pixels
  // Each lane lists only the sources that the programs give it.

  logic [3:0][79:0] lane;

  always_comb begin
    for (int p = 0; p < 5; p++) begin
      case (lane_code[0][p])
        SRC_V2: lane[0][16*p +: 16] = chip[2][16*p +: 16];
        SRC_U0: lane[0][16*p +: 16] = unit_q[0][16*p +: 16];
        SRC_QA0: lane[0][16*p +: 16] = row_qa[0][16*p +: 16];
        SRC_QB0: lane[0][16*p +: 16] = row_qb[0][16*p +: 16];
        SRC_M0: lane[0][16*p +: 16] = row_ra[0][16*p +: 16];
        SRC_QA1: lane[0][16*p +: 16] = row_qa[1][16*p +: 16];
        SRC_QB1: lane[0][16*p +: 16] = row_qb[1][16*p +: 16];
        SRC_RS: lane[0][16*p +: 16] = unit_rs[16*p +: 16];
        SRC_MID: lane[0][16*p +: 16] = mid_a[lane_high[0][p]][16*p +: 16];
        default: lane[0][16*p +: 16] = chip[0][16*p +: 16];
      endcase
      case (lane_code[1][p])
        SRC_V3: lane[1][16*p +: 16] = chip[3][16*p +: 16];
        SRC_U0: lane[1][16*p +: 16] = unit_q[0][16*p +: 16];
        SRC_U1: lane[1][16*p +: 16] = unit_q[1][16*p +: 16];
        SRC_QB0: lane[1][16*p +: 16] = row_qb[0][16*p +: 16];
        SRC_QA1: lane[1][16*p +: 16] = row_qa[1][16*p +: 16];
        SRC_QB1: lane[1][16*p +: 16] = row_qb[1][16*p +: 16];
        SRC_M1: lane[1][16*p +: 16] = row_ra[1][16*p +: 16];
        SRC_MID: lane[1][16*p +: 16] = mid_b[lane_high[1][p]][16*p +: 16];
        default: lane[1][16*p +: 16] = chip[1][16*p +: 16];
      endcase
      case (lane_code[2][p])
        SRC_V2: lane[2][16*p +: 16] = chip[6][16*p +: 16];
        SRC_U0: lane[2][16*p +: 16] = unit_q[0][16*p +: 16];
        SRC_U1: lane[2][16*p +: 16] = unit_q[1][16*p +: 16];
        SRC_QA0: lane[2][16*p +: 16] = row_qa[2][16*p +: 16];
        SRC_QB0: lane[2][16*p +: 16] = row_qb[2][16*p +: 16];
        SRC_M0: lane[2][16*p +: 16] = row_ra[2][16*p +: 16];
        SRC_QA1: lane[2][16*p +: 16] = row_qa[3][16*p +: 16];
        SRC_QB1: lane[2][16*p +: 16] = row_qb[3][16*p +: 16];
        default: lane[2][16*p +: 16] = chip[4][16*p +: 16];
      endcase
      case (lane_code[3][p])
        SRC_V3: lane[3][16*p +: 16] = chip[7][16*p +: 16];
        SRC_U0: lane[3][16*p +: 16] = unit_q[0][16*p +: 16];
        SRC_U1: lane[3][16*p +: 16] = unit_q[1][16*p +: 16];
        SRC_QB0: lane[3][16*p +: 16] = row_qb[2][16*p +: 16];
        SRC_QA1: lane[3][16*p +: 16] = row_qa[3][16*p +: 16];
        SRC_QB1: lane[3][16*p +: 16] = row_qb[3][16*p +: 16];
        SRC_M1: lane[3][16*p +: 16] = row_ra[3][16*p +: 16];
        default: lane[3][16*p +: 16] = chip[5][16*p +: 16];
      endcase
    end
  end

  // stream outputs
  // Lanes 0 and 1 go to stream 0, 2 and 3 to stream 1. A step hands its pixels over
  // through a register, with no ready: the packer stands at the notch corner, so a
  // transfer spends one of the CREDITS that match its buffer, and the packer returns them
  // one by one as its buffer empties. Returned credits are registered here first. Whether
  // a step hands pixels over is known with its go, so it is registered too, in a copy
  // for the count and one for each half of the pixels.

  logic [1:0]          credit_in;
  logic [1:0][2:0]     credit;
  logic [1:0][2:0]     sending;
  logic [1:0]          send;
  logic [1:0][1:0]     send_count;
  logic [1:0][159:0]   send_pixels;
  logic [1:0]          send_last;
  logic [1:0]          send_sof;
  logic [1:0][1:0]     step_count;
  logic [1:0]          step_last;

  always_ff @(posedge clk) begin
    if (!rst_n)
      credit_in <= '0;
    else
      credit_in <= {s1_credit, s0_credit};
  end

  assign step_count = {step.s1_count, step.s0_count};
  assign step_last = {step.s1_last, step.s0_last};

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      send[q] = sending[q][0];
      credit_after[q] = credit[q] + 3'(credit_in[q]) - 3'(send[q]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= {2{3'(CREDITS)}};
      sending <= '0;
      send_count <= '0;
    end else begin
      credit <= credit_after;
      sending[0] <= {3{go_next & step_after.valid & step_after.s0_count != 2'd0}};
      sending[1] <= {3{go_next & step_after.valid & step_after.s1_count != 2'd0}};
      for (int q = 0; q < 2; q++)
        send_count[q] <= send[q] ? step_count[q] : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 2; q++) begin
      if (send[q]) begin
        send_last[q] <= step_last[q];
        send_sof[q] <= step.sof & step_row0;
      end
      for (int h = 0; h < 2; h++)
        if (sending[q][1 + h])
          send_pixels[q][80*h +: 80] <= lane[2*q + h];
    end
  end

  assign s0_count = send_count[0];
  assign {s0_pixel1, s0_pixel0} = send_pixels[0];
  assign s0_last = send_last[0];
  assign s0_sof = send_sof[0];
  assign s1_count = send_count[1];
  assign {s1_pixel1, s1_pixel0} = send_pixels[1];
  assign s1_last = send_last[1];
  assign s1_sof = send_sof[1];

  // checks

  // every chip's pixel bus runs in the same cycles
  assert property (@(posedge clk_frozen) disable iff (rst_n !== 1'b1) pix_valid == {8{pix_valid[0]}});

  // the freeze stops writes before the store fills
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                   !(push && level == LEVEL_W'(DEPTH)));

endmodule
