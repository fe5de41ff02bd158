module link_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lock_run,

  input  logic [31:0] link_tdata,
  input  logic        link_tvalid,
  output logic        link_tready,
  input  logic        link_tlast,
  input  logic        link_tuser,

  input  logic [1:0]  buffer_free,
  output logic        alloc,
  output logic        alloc_buffer,
  output logic [15:0] alloc_frame,
  output logic [5:0]  alloc_row,
  output logic        discard,
  output logic        discard_buffer,

  output logic        wr_en,
  output logic        wr_buffer,
  output logic [5:0]  wr_pair,
  output logic [4:0]  wr_field,
  output logic [11:0] wr_even,
  output logic [11:0] wr_odd,
  output logic        commit,
  output logic        commit_buffer,

  output logic        cnt_crc,
  output logic        cnt_framing
);

  typedef enum logic [1:0] {
    IDLE,
    OPEN,
    DROP,
    SKIP
  } mode_t;

  typedef struct packed {
    logic        commit;
    logic        buffer;
    logic [2:0]  plane;
    logic [3:0]  group;
    logic [1:0]  position;
    logic [31:0] data;
  } entry_t;

  // port register and throttle

  logic        tready_q;
  logic        accept;
  logic [1:0]  accept_history;
  logic        word_valid;
  logic [31:0] word_data;
  logic        word_last;
  logic        word_user;
  logic        word_run;

  assign link_tready = tready_q & rst_n;
  assign accept = link_tvalid & link_tready;

  // the run tag travels with each word from the top's port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_history <= '0;
      word_valid <= 1'b0;
      word_run <= 1'b0;
    end else begin
      accept_history <= {accept_history[0], accept};
      word_valid <= accept;
      if (accept) begin
        word_run <= lock_run;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      word_data <= link_tdata;
      word_last <= link_tlast;
      word_user <= link_tuser;
    end
  end

  // word classification

  mode_t       mode;
  mode_t       mode_next;
  logic        fill_buffer;
  logic [1:0]  position;
  logic [3:0]  group;
  logic [2:0]  plane;
  logic [2:0]  plane_next;

  logic header;
  logic header_good;
  logic cut_short;
  logic start_packet;
  logic bad_header;
  logic in_packet;
  logic expect_crc;
  logic payload;
  logic early_last;
  logic crc_word;
  logic missing_last;
  logic free_pick;

  assign header = word_valid & word_user;
  assign header_good = (word_data[31:22] == '0) & ~word_last;
  assign cut_short = header & (mode == OPEN);
  assign start_packet = header & word_run & header_good;
  assign bad_header = header & word_run & ~header_good;

  assign in_packet = word_valid & ~word_user & (mode == OPEN);
  assign expect_crc = (plane == 3'd5);
  assign payload = in_packet & ~expect_crc & ~word_last;
  assign early_last = in_packet & ~expect_crc & word_last;
  assign crc_word = in_packet & expect_crc & word_last;
  assign missing_last = in_packet & expect_crc & ~word_last;

  // CRC

  // the CRC is linear, so the data term of each word is registered a cycle
  // ahead and the loop through the CRC register holds only the state term.
  // the register is preset at the header, a cycle before the header's own
  // step, and the CRC word is checked one cycle after it is decoded
  logic [31:0] crc;
  logic [31:0] data_term;
  logic [31:0] data_term_q;
  logic [31:0] state_term;
  logic        crc_step;
  logic        check;
  logic [31:0] check_word;
  logic        crc_good;
  logic        crc_bad;

  crc32_word data_part (
    .crc_in  (32'h0),
    .data    (word_data),
    .crc_out (data_term)
  );

  crc32_word state_part (
    .crc_in  (crc),
    .data    (32'h0),
    .crc_out (state_term)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_step <= 1'b0;
      check <= 1'b0;
    end else begin
      crc_step <= start_packet | payload;
      check <= crc_word;
    end
  end

  always_ff @(posedge clk) begin
    if (start_packet | payload) begin
      data_term_q <= data_term;
    end
    if (crc_word) begin
      check_word <= word_data;
    end
    if (start_packet) begin
      crc <= 32'hFFFF_FFFF;
    end else if (crc_step) begin
      crc <= state_term ^ data_term_q;
    end
  end

  assign crc_good = check & (check_word == ~crc);
  assign crc_bad = check & (check_word != ~crc);

  // buffer hand-off to the reorder

  // a packet cut short by a new header hands its buffer to that header. a
  // header decoded during the CRC check changes fill_buffer only at the end of
  // that cycle, so the check still finds its own buffer there
  assign free_pick = ~buffer_free[0];
  assign alloc = start_packet;
  assign alloc_buffer = cut_short ? fill_buffer : free_pick;
  assign alloc_frame = word_data[15:0];
  assign alloc_row = word_data[21:16];
  assign discard = (cut_short & ~start_packet) | early_last | missing_last | crc_bad;
  assign discard_buffer = fill_buffer;

  always_comb begin
    mode_next = mode;
    if (header) begin
      if (start_packet) begin
        mode_next = OPEN;
      end else if (word_run) begin
        mode_next = DROP;
      end else begin
        mode_next = SKIP;
      end
    end else if (early_last | missing_last) begin
      mode_next = DROP;
    end else if (crc_word) begin
      mode_next = IDLE;
    end
  end

  always_comb begin
    plane_next = plane;
    if (start_packet) begin
      plane_next = 3'd0;
    end else if (payload & (position == 2'd2) & (group == 4'd15)) begin
      plane_next = plane + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= IDLE;
      fill_buffer <= 1'b0;
      position <= '0;
      group <= '0;
      plane <= '0;
    end else begin
      mode <= mode_next;
      plane <= plane_next;
      if (start_packet) begin
        fill_buffer <= alloc_buffer;
        position <= '0;
        group <= '0;
      end else if (payload) begin
        position <= (position == 2'd2) ? 2'd0 : position + 2'd1;
        group <= (position == 2'd2) ? group + 4'd1 : group;
      end
    end
  end

  // next cycle's tready

  // a header needs a free buffer unless it restarts the open packet. the word
  // taken in this cycle is not decoded yet, so a possible CRC word counts as
  // the end of the packet
  logic       room;
  logic       throttle;

  assign room = (|buffer_free) | ((mode_next == OPEN) & ~((plane_next == 3'd5) & accept));
  assign throttle = accept_history[1] & accept_history[0] & accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tready_q <= 1'b0;
    end else begin
      tready_q <= room & ~throttle;
    end
  end

  // word queue

  // two entries cover the worst case, since the throttle lets in at most three
  // words in four cycles and each group of three words takes four write cycles
  entry_t     entries [2];
  logic       write_pointer;
  logic       read_pointer;
  logic [1:0] count;
  logic       push;
  logic       pop;
  entry_t     incoming;
  entry_t     head;

  assign push = payload | crc_good;
  assign head = entries[read_pointer];

  always_comb begin
    incoming.commit = crc_good;
    incoming.buffer = fill_buffer;
    incoming.plane = plane;
    incoming.group = group;
    incoming.position = position;
    incoming.data = word_data;
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
      count <= count + {1'b0, push} - {1'b0, pop};
    end
  end

  // counter pairs

  logic        second_half;
  logic [7:0]  carry_bits;
  logic [11:0] carry_counter;
  logic [3:0]  carry_nibble;
  logic [1:0]  pair_step;
  logic [11:0] even_gray;
  logic [11:0] odd_gray;
  logic [11:0] even_binary;
  logic [11:0] odd_binary;
  logic        busy;

  assign busy = (count != '0);
  assign pop = busy & (head.commit | (head.position != 2'd2) | second_half);

  always_comb begin
    case (head.position)
      2'd0: begin
        pair_step = 2'd0;
        even_gray = head.data[11:0];
        odd_gray = head.data[23:12];
      end
      2'd1: begin
        pair_step = 2'd1;
        even_gray = {head.data[3:0], carry_bits};
        odd_gray = head.data[15:4];
      end
      default: begin
        if (second_half) begin
          pair_step = 2'd3;
          even_gray = head.data[19:8];
          odd_gray = head.data[31:20];
        end else begin
          pair_step = 2'd2;
          even_gray = carry_counter;
          odd_gray = {head.data[7:0], carry_nibble};
        end
      end
    endcase
  end

  gray_decode #(.WIDTH(12)) decode_even (
    .gray   (even_gray),
    .binary (even_binary)
  );

  gray_decode #(.WIDTH(12)) decode_odd (
    .gray   (odd_gray),
    .binary (odd_binary)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_half <= 1'b0;
      wr_en <= 1'b0;
      commit <= 1'b0;
    end else begin
      second_half <= busy & ~head.commit & (head.position == 2'd2) & ~second_half;
      wr_en <= busy & ~head.commit;
      commit <= busy & head.commit;
    end
  end

  always_ff @(posedge clk) begin
    if (busy) begin
      commit_buffer <= head.buffer;
    end
    if (busy & ~head.commit) begin
      wr_buffer <= head.buffer;
      wr_pair <= {head.group, pair_step};
      wr_field <= 5'b00001 << head.plane;
      wr_even <= even_binary;
      wr_odd <= odd_binary;
    end
    if (busy & ~head.commit & (head.position == 2'd0)) begin
      carry_bits <= head.data[31:24];
    end
    if (busy & ~head.commit & (head.position == 2'd1)) begin
      carry_counter <= head.data[27:16];
      carry_nibble <= head.data[31:28];
    end
  end

  // error pulses

  // a header that cuts a packet short and is bad itself makes two framing
  // errors in one cycle, so the second pulse waits in a small backlog
  logic [1:0] framing_now;
  logic [2:0] framing_total;
  logic [1:0] framing_backlog;

  assign framing_now = {1'b0, cut_short} + {1'b0, bad_header} + {1'b0, early_last | missing_last};
  assign framing_total = {1'b0, framing_backlog} + {1'b0, framing_now};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_crc <= 1'b0;
      cnt_framing <= 1'b0;
      framing_backlog <= '0;
    end else begin
      cnt_crc <= crc_bad;
      cnt_framing <= (framing_total != '0);
      framing_backlog <= (framing_total != '0) ? 2'(framing_total - 3'd1) : 2'd0;
    end
  end

  // checks

  one_push : assert property (@(posedge clk) disable iff (!rst_n) !(payload & crc_good));
  one_discard : assert property (@(posedge clk) disable iff (!rst_n) !(crc_bad & (cut_short | early_last | missing_last)));
  queue_room : assert property (@(posedge clk) disable iff (!rst_n) !(push & ~pop & (count == 2'd2)));
  buffer_ready : assert property (@(posedge clk) disable iff (!rst_n) !(alloc & ~cut_short & (buffer_free == 2'b00)));
  backlog_room : assert property (@(posedge clk) disable iff (!rst_n) framing_total < 3'd4);

endmodule
