module gap_split #(
  parameter int P = 3,
  parameter int PIX_W = 27,
  parameter int DEPTH = 4,
  parameter int STALL_AT = 4
) (
  input  logic                  clk,
  input  logic                  clk_frozen,
  input  logic                  rst_n,
  input  logic                  advance,

  input  logic [7:0][PIX_W-1:0] pix_data,
  input  logic [7:0]            pix_valid,

  output logic                  stall,

  output logic [1:0]            s0_count,
  output logic [79:0]           s0_pixel0,
  output logic [79:0]           s0_pixel1,
  output logic                  s0_last,
  output logic                  s0_sof,
  input  logic                  s0_ready,

  output logic [1:0]            s1_count,
  output logic [79:0]           s1_pixel0,
  output logic [79:0]           s1_pixel1,
  output logic                  s1_last,
  output logic                  s1_sof,
  input  logic                  s1_ready
);

  localparam int ACC_W = P * PIX_W;
  localparam int PTR_W = $clog2(DEPTH);

  // frozen side: pixel registers, deserializer, slot counters and slot store writes

  logic [7:0][PIX_W-1:0] pix_q;
  logic                  pix_start;
  logic [7:0][ACC_W-1:0] acc;
  logic [3:0]            chunks;
  logic                  complete;
  logic [6:0]            column;
  logic [5:0]            row;
  logic [PTR_W-1:0]      wr_ptr;

  always_ff @(posedge clk_frozen) begin
    pix_q <= pix_data;
    for (int k = 0; k < 8; k++)
      acc[k] <= {pix_q[k], acc[k][ACC_W-1:PIX_W]};
  end

  always_ff @(posedge clk_frozen) begin
    if (!rst_n) begin
      pix_start <= 1'b0;
      chunks <= '0;
      column <= '0;
      row <= '0;
      wr_ptr <= '0;
    end else begin
      pix_start <= pix_valid[0];
      if (pix_start)
        chunks <= 4'd1;
      else if (chunks != 4'd0 && chunks != 4'(P))
        chunks <= chunks + 4'd1;
      else
        chunks <= 4'd0;
      if (complete) begin
        column <= column + 7'd1;
        if (column == 7'd127)
          row <= row + 6'd1;
        wr_ptr <= wr_ptr == PTR_W'(DEPTH - 1) ? '0 : wr_ptr + 1'b1;
      end
    end
  end

  assign complete = chunks == 4'(P);

  // A slot holds the eight chips' pixels (A0 to A3, B0 to B3) and its tags:
  // {row 0, gap row, first column, last column}.

  logic [DEPTH-1:0][7:0][79:0] slot_pixels;
  logic [DEPTH-1:0][3:0]       slot_tags;

  always_ff @(posedge clk_frozen) begin
    for (int e = 0; e < DEPTH; e++)
      if (complete && wr_ptr == PTR_W'(e)) begin
        for (int k = 0; k < 8; k++)
          slot_pixels[e][k] <= acc[k][79:0];
        slot_tags[e] <= {row == 6'd0, row == 6'd63, column == 7'd0, column == 7'd127};
      end
  end

  // slot count on the free side and the stall request
  // A write lands only at an enabled edge of the frozen clock, which is what advance
  // gives. The request is raised from the count after this edge and the freeze lands
  // three edges later. With P of 3 or more no pixel completes in between, so the store
  // can fill up to DEPTH before it asks to stall.

  logic [PTR_W:0]   level;
  logic [PTR_W:0]   level_next;
  logic [PTR_W-1:0] rd_ptr;
  logic             pop;

  assign level_next = level + (PTR_W + 1)'(complete & advance) - (PTR_W + 1)'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level <= '0;
      rd_ptr <= '0;
      stall <= 1'b0;
    end else begin
      level <= level_next;
      if (pop)
        rd_ptr <= rd_ptr == PTR_W'(DEPTH - 1) ? '0 : rd_ptr + 1'b1;
      stall <= level_next >= (PTR_W + 1)'(STALL_AT);
    end
  end

  // free side: the splitter
  // Each slot runs a fixed program of steps. A step can issue two values to the two
  // quotient units, write their results into one row of the store, and hand up to two
  // pixels to each stream. Results appear three steps after the issue.
  // The last two steps of every program issue nothing and write no row, and the first two
  // steps of the last-column and gap programs only issue, from chips A0 to A3. Those first
  // steps of the next slot run inside the tail of the current one when the slot is there.

  typedef enum logic [2:0] {
    ROW_MIDDLE, ROW_FIRST, ROW_LAST, GAP_MIDDLE, GAP_FIRST, GAP_LAST
  } kind_t;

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

  function automatic step_t slot_step(input kind_t kind, input logic [5:0] t, input logic row0);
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
          6'd0: begin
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

      ROW_FIRST: begin
        case (t)
          6'd0: begin
            s = with_issue(s, IN_V1, IN_V2);
            s = with_s0(s, 2'd1, SRC_V0, SRC_V0, 1'b0);
            s = with_s1(s, 2'd1, SRC_V0, SRC_V0, 1'b0);
            s.sof = row0;
          end
          6'd1: s = with_issue(s, IN_V5, IN_V6);
          6'd3: begin
            s = with_row(s, 2'd0, 1'b1);
            s = with_s0(s, 2'd2, SRC_U0, SRC_U0, 1'b0);
          end
          6'd4: begin
            s = with_row(s, 2'd2, 1'b1);
            s = with_s0(s, 2'd2, SRC_M0, SRC_QB0, 1'b0);
            s = with_s1(s, 2'd2, SRC_U0, SRC_U0, 1'b0);
          end
          6'd5: begin
            s = with_s0(s, 2'd2, SRC_QB0, SRC_V3, 1'b0);
            s = with_s1(s, 2'd2, SRC_M0, SRC_QB0, 1'b0);
          end
          6'd6: begin
            s = with_s1(s, 2'd2, SRC_QB0, SRC_V3, 1'b0);
            s.pop = 1'b1;
          end
          default: ;
        endcase
      end

      ROW_LAST: begin
        case (t)
          6'd0: s = with_issue(s, IN_V0, IN_V1);
          6'd1: s = with_issue(s, IN_V2, IN_V3);
          6'd2: s = with_issue(s, IN_V4, IN_V5);
          6'd3: begin
            s = with_issue(s, IN_V6, IN_V7);
            s = with_row(s, 2'd0, 1'b1);
            s = with_s0(s, 2'd2, SRC_U0, SRC_U0, 1'b0);
          end
          6'd4: begin
            s = with_row(s, 2'd1, 1'b1);
            s = with_s0(s, 2'd2, SRC_M0, SRC_QB0, 1'b0);
          end
          6'd5: begin
            s = with_row(s, 2'd2, 1'b1);
            s = with_s0(s, 2'd2, SRC_QB0, SRC_QA1, 1'b0);
            s = with_s1(s, 2'd2, SRC_U0, SRC_U0, 1'b0);
          end
          6'd6: begin
            s = with_row(s, 2'd3, 1'b1);
            s = with_s0(s, 2'd2, SRC_QA1, SRC_M1, 1'b0);
            s = with_s1(s, 2'd2, SRC_M0, SRC_QB0, 1'b0);
          end
          6'd7: begin
            s = with_s0(s, 2'd2, SRC_QB1, SRC_QB1, 1'b1);
            s = with_s1(s, 2'd2, SRC_QB0, SRC_QA1, 1'b0);
          end
          6'd8: s = with_s1(s, 2'd2, SRC_QA1, SRC_M1, 1'b0);
          default: begin
            s = with_s1(s, 2'd2, SRC_QB1, SRC_QB1, 1'b1);
            s.pop = 1'b1;
          end
        endcase
      end

      GAP_MIDDLE: begin
        case (t)
          6'd0: s = with_issue(s, IN_V0, IN_V1);
          6'd1: s = with_issue(s, IN_V2, IN_V3);
          6'd2: s = with_issue(s, IN_V4, IN_V5);
          6'd3: begin
            s = with_issue(s, IN_V6, IN_V7);
            s = with_row(s, 2'd0, 1'b0);
            s = with_s0(s, 2'd2, SRC_U0, SRC_U1, 1'b0);
          end
          6'd4: begin
            s = with_row(s, 2'd1, 1'b0);
            s = with_s0(s, 2'd2, SRC_U0, SRC_U1, 1'b0);
          end
          6'd5: begin
            s = with_row(s, 2'd2, 1'b0);
            s = with_s0(s, 2'd2, SRC_QA0, SRC_QB0, 1'b0);
            s = with_s1(s, 2'd2, SRC_U0, SRC_U1, 1'b0);
          end
          6'd6: begin
            s = with_row(s, 2'd3, 1'b0);
            s = with_s0(s, 2'd2, SRC_QA1, SRC_QB1, 1'b0);
            s = with_s1(s, 2'd2, SRC_U0, SRC_U1, 1'b0);
          end
          6'd7: begin
            s = with_s0(s, 2'd2, SRC_MID, SRC_MID, 1'b0);
            s = with_s1(s, 2'd2, SRC_QA0, SRC_QB0, 1'b0);
          end
          default: begin
            s = with_s0(s, 2'd2, SRC_MID, SRC_MID, 1'b0);
            s = with_s1(s, 2'd2, SRC_QA1, SRC_QB1, 1'b0);
            s.mid_high = 1'b1;
            s.pop = 1'b1;
          end
        endcase
      end

      default: begin
        // gap row, first or last column: split in x into the store, then each position
        // of the list goes through the units three times (q twice for both streams, then
        // the middle row for stream 0)
        if (kind == GAP_FIRST) begin
          start = 6;
          length = 7;
          case (t)
            6'd0: s = with_issue(s, IN_V1, IN_V2);
            6'd2: s = with_issue(s, IN_V5, IN_V6);
            6'd3: s = with_row(s, 2'd0, 1'b1);
            6'd5: s = with_row(s, 2'd2, 1'b1);
            default: ;
          endcase
        end else begin
          start = 7;
          length = 10;
          case (t)
            6'd0: s = with_issue(s, IN_V0, IN_V1);
            6'd1: s = with_issue(s, IN_V2, IN_V3);
            6'd2: s = with_issue(s, IN_V4, IN_V5);
            6'd3: begin
              s = with_issue(s, IN_V6, IN_V7);
              s = with_row(s, 2'd0, 1'b1);
            end
            6'd4: s = with_row(s, 2'd1, 1'b1);
            6'd5: s = with_row(s, 2'd2, 1'b1);
            6'd6: s = with_row(s, 2'd3, 1'b1);
            default: ;
          endcase
        end
        issued = int'(t) - start;
        shown = issued - 3;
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

  function automatic logic [5:0] program_length(input kind_t kind);
    case (kind)
      ROW_MIDDLE: return 6'd2;
      ROW_FIRST: return 6'd7;
      ROW_LAST: return 6'd10;
      GAP_MIDDLE: return 6'd9;
      GAP_FIRST: return 6'd30;
      default: return 6'd40;
    endcase
  endfunction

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

  // The programs become a table at elaboration, so the sequencer only looks a step up.
  // Entry 64 k + t is step t of kind k.
  typedef logic [383:0][$bits(step_t)-1:0] program_t;

  function automatic program_t build_programs();
    program_t steps;
    for (int n = 0; n < 384; n++)
      steps[n] = slot_step(kind_t'(n / 64), 6'(n % 64), 1'b1);
    return steps;
  endfunction

  localparam program_t PROGRAMS = build_programs();

  step_t            step;
  logic [5:0]       step_index;
  kind_t            step_kind;
  logic [1:0]       ahead;
  logic             gen_advance;
  logic [PTR_W-1:0] ahead_ptr;
  logic             ahead_there;
  logic [3:0]       ahead_tags;
  kind_t            ahead_kind;
  logic             ahead_fits;
  logic [5:0]       next_index;
  step_t            next_step;
  step_t            early;
  step_t            merged;
  step_t            first_step;
  kind_t            first_kind;
  logic             first_row0;

  assign gen_advance = ~step.valid
                       | ((step.s0_count == 2'd0 | s0_ready) & (step.s1_count == 2'd0 | s1_ready));
  assign pop = gen_advance & step.valid & step.pop;

  // the slot after the current one
  assign ahead_ptr = rd_ptr == PTR_W'(DEPTH - 1) ? '0 : rd_ptr + 1'b1;
  assign ahead_there = level >= (PTR_W + 1)'(2);
  assign ahead_tags = slot_tags[ahead_ptr];
  assign ahead_kind = kind_of(ahead_tags[2:0]);
  assign ahead_fits = ahead_kind != ROW_MIDDLE && ahead_kind != ROW_FIRST;

  assign next_index = step_index + 6'd1;

  always_comb begin
    next_step = step_t'(PROGRAMS[{step_kind, next_index}]);
    early = step_t'(PROGRAMS[{ahead_kind, 4'd0, ahead}]);
    merged = next_step;
    merged.in_next = 1'b1;
    merged.in0 = early.in0;
    merged.in1 = early.in1;
  end

  // a slot that started in the tail goes on from where it got to
  assign first_kind = step.valid ? ahead_kind : kind_of(slot_tags[rd_ptr][2:0]);
  assign first_row0 = step.valid ? ahead_tags[3] : slot_tags[rd_ptr][3];

  always_comb begin
    first_step = step_t'(PROGRAMS[{first_kind, 4'd0, ahead}]);
    first_step.sof = first_step.sof & first_row0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= step_idle();
      step_index <= '0;
      step_kind <= ROW_MIDDLE;
      ahead <= '0;
    end else if (gen_advance) begin
      if (step.valid && !step.pop) begin
        step_index <= next_index;
        if (next_index + 6'd2 >= program_length(step_kind) && ahead != 2'd2 && ahead_there
            && ahead_fits) begin
          step <= merged;
          ahead <= ahead + 2'd1;
        end else begin
          step <= next_step;
        end
      end else if (step.valid ? ahead_there : level != '0) begin
        step <= first_step;
        step_index <= 6'(ahead);
        step_kind <= first_kind;
        ahead <= '0;
      end else begin
        step <= step_idle();
      end
    end
  end

  // datapath

  logic [7:0][79:0] chip;
  logic [7:0][79:0] unit_chip;

  assign chip = slot_pixels[rd_ptr];
  assign unit_chip[3:0] = step.in_next ? slot_pixels[ahead_ptr][3:0] : chip[3:0];
  assign unit_chip[7:4] = chip[7:4];

  function automatic logic [79:0] plane_add(input logic [79:0] a, input logic [79:0] b);
    logic [79:0] sum;
    for (int p = 0; p < 5; p++)
      sum[16*p +: 16] = a[16*p +: 16] + b[16*p +: 16];
    return sum;
  endfunction

  // store rows: 0 and 1 on side A, 2 and 3 on side B
  // A row takes the results of one issued pair: both quotients, and either both remainders
  // or their sum in place of the first (the middle pixel of a seam).
  logic [3:0][79:0] row_qa;
  logic [3:0][79:0] row_qb;
  logic [3:0][79:0] row_ra;
  logic [3:0][79:0] row_rb;

  function automatic logic [79:0] unit_input(input in_t code, input logic side_b,
                                             input logic [7:0][79:0] v,
                                             input logic [3:0][79:0] qa, input logic [3:0][79:0] qb,
                                             input logic [3:0][79:0] ra);
    logic [1:0] base;
    base = side_b ? 2'd2 : 2'd0;
    case (code)
      IN_V0: return v[0];
      IN_V1: return v[1];
      IN_V2: return v[2];
      IN_V3: return v[3];
      IN_V4: return v[4];
      IN_V5: return v[5];
      IN_V6: return v[6];
      IN_V7: return v[7];
      IN_QA0: return qa[base];
      IN_QB0: return qb[base];
      IN_M0: return ra[base];
      IN_QA1: return qa[base + 2'd1];
      IN_QB1: return qb[base + 2'd1];
      default: return ra[base + 2'd1];
    endcase
  endfunction

  // quotient units
  // With v = 5k + j, q(v) = floor(2v/5) = 2k + (j >= 3) and r(v) = k + (0, 1, 2, 1, 2 for
  // j = 0 to 4). The product p = 52429 v is formed as (51v << 10) + (51v << 2) + v over two
  // stages after the input register: k = p >> 18 exactly for 16-bit v, and bits 17:15 of
  // p tell j, since p / 2^18 exceeds v / 5 by less than 0.05.

  logic [1:0][79:0]      unit_in;
  logic [1:0][79:0]      unit_x1;
  logic [1:0][79:0]      unit_x2;
  logic [1:0][4:0][21:0] unit_times51;
  logic [1:0][79:0]      unit_q;
  logic [1:0][79:0]      unit_r;
  logic [79:0]           unit_rs;

  assign unit_in[0] = unit_input(step.in0, 1'b0, unit_chip, row_qa, row_qb, row_ra);
  assign unit_in[1] = unit_input(step.in1, 1'b1, unit_chip, row_qa, row_qb, row_ra);

  always_ff @(posedge clk) begin
    if (gen_advance)
      for (int u = 0; u < 2; u++) begin
        unit_x1[u] <= unit_in[u];
        unit_x2[u] <= unit_x1[u];
        for (int p = 0; p < 5; p++) begin
          logic [31:0] product;
          logic [13:0] fifth;
          logic        high;
          logic [1:0]  extra;
          unit_times51[u][p] <= 22'(unit_x1[u][16*p +: 16]) * 22'd51;
          product = {unit_times51[u][p], 10'd0} + {8'd0, unit_times51[u][p], 2'd0}
                    + 32'(unit_x2[u][16*p +: 16]);
          fifth = product[31:18];
          case (product[17:15])
            3'b000: {high, extra} = 3'b000;
            3'b001: {high, extra} = 3'b001;
            3'b011: {high, extra} = 3'b010;
            3'b110: {high, extra} = 3'b110;
            default: {high, extra} = 3'b101;
          endcase
          unit_q[u][16*p +: 16] <= {1'b0, fifth, high};
          unit_r[u][16*p +: 16] <= 16'(fifth) + 16'(extra);
        end
      end
  end

  assign unit_rs = plane_add(unit_r[0], unit_r[1]);

  always_ff @(posedge clk) begin
    if (gen_advance && step.valid && step.row_write) begin
      row_qa[step.row] <= unit_q[0];
      row_qb[step.row] <= unit_q[1];
      row_ra[step.row] <= step.row_sum ? unit_rs : unit_r[0];
      row_rb[step.row] <= unit_r[1];
    end
  end

  // stream pixels

  logic [79:0] mid_ra;
  logic [79:0] mid_rb;

  assign mid_ra = plane_add(row_ra[{1'b0, step.mid_high}], row_ra[{1'b1, step.mid_high}]);
  assign mid_rb = plane_add(row_rb[{1'b0, step.mid_high}], row_rb[{1'b1, step.mid_high}]);

  // Each lane lists only the sources that the programs give it.

  always_comb begin
    case (step.s0_src0)
      SRC_V2: s0_pixel0 = chip[2];
      SRC_U0: s0_pixel0 = unit_q[0];
      SRC_QA0: s0_pixel0 = row_qa[0];
      SRC_QB0: s0_pixel0 = row_qb[0];
      SRC_M0: s0_pixel0 = row_ra[0];
      SRC_QA1: s0_pixel0 = row_qa[1];
      SRC_QB1: s0_pixel0 = row_qb[1];
      SRC_RS: s0_pixel0 = unit_rs;
      SRC_MID: s0_pixel0 = mid_ra;
      default: s0_pixel0 = chip[0];
    endcase
  end

  always_comb begin
    case (step.s0_src1)
      SRC_V3: s0_pixel1 = chip[3];
      SRC_U0: s0_pixel1 = unit_q[0];
      SRC_U1: s0_pixel1 = unit_q[1];
      SRC_QB0: s0_pixel1 = row_qb[0];
      SRC_QA1: s0_pixel1 = row_qa[1];
      SRC_QB1: s0_pixel1 = row_qb[1];
      SRC_M1: s0_pixel1 = row_ra[1];
      SRC_MID: s0_pixel1 = mid_rb;
      default: s0_pixel1 = chip[1];
    endcase
  end

  always_comb begin
    case (step.s1_src0)
      SRC_V2: s1_pixel0 = chip[6];
      SRC_U0: s1_pixel0 = unit_q[0];
      SRC_U1: s1_pixel0 = unit_q[1];
      SRC_QA0: s1_pixel0 = row_qa[2];
      SRC_QB0: s1_pixel0 = row_qb[2];
      SRC_M0: s1_pixel0 = row_ra[2];
      SRC_QA1: s1_pixel0 = row_qa[3];
      SRC_QB1: s1_pixel0 = row_qb[3];
      default: s1_pixel0 = chip[4];
    endcase
  end

  always_comb begin
    case (step.s1_src1)
      SRC_V3: s1_pixel1 = chip[7];
      SRC_U0: s1_pixel1 = unit_q[0];
      SRC_U1: s1_pixel1 = unit_q[1];
      SRC_QB0: s1_pixel1 = row_qb[2];
      SRC_QA1: s1_pixel1 = row_qa[3];
      SRC_QB1: s1_pixel1 = row_qb[3];
      SRC_M1: s1_pixel1 = row_ra[3];
      default: s1_pixel1 = chip[5];
    endcase
  end

  // a stream sees the step only when the step goes ahead, so a waiting stream takes nothing twice
  assign s0_count = gen_advance & step.valid ? step.s0_count : 2'd0;
  assign s1_count = gen_advance & step.valid ? step.s1_count : 2'd0;
  assign s0_last = step.s0_last;
  assign s1_last = step.s1_last;
  assign s0_sof = step.sof;
  assign s1_sof = step.sof;

  // checks

  // every chip's pixel bus runs in the same cycles
  assert property (@(posedge clk_frozen) disable iff (rst_n !== 1'b1) pix_valid == {8{pix_valid[0]}});

  // the freeze stops writes before the store fills
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                   !(complete && advance && level == (PTR_W + 1)'(DEPTH)));

endmodule
