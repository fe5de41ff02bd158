`timescale 1ns/1ps
module link_source #(
  parameter int INDEX = -1,
  parameter int DEPTH = 1 << 17
) (
  input  logic        clk,
  input  logic        load,
  input  logic        restart,
  input  logic        run,
  input  logic        noise,
  input  int unsigned size,
  input  int unsigned gap_permille,
  input  int unsigned gap_max,
  input  int unsigned late_pause,
  input  logic        hold,
  input  int unsigned hold_row,
  input  logic [59:0] toggle,
  input  int          damaged_row,
  input  int          repeated_row,
  input  int          early_row,
  input  int unsigned sends,
  input  logic        arrange,
  input  int unsigned segment,
  output logic [31:0] tdata,
  output logic        tvalid,
  input  logic        tready,
  output logic        tlast,
  output logic        tuser,
  output logic        done,
  output int unsigned words_sent,
  output int unsigned queued
);
  import gharial_tb_pkg::*;

  localparam int SEND_DEPTH = 1024;

  logic [35:0] entries [DEPTH];
  int unsigned count;
  logic [35:0] pool [DEPTH];
  int unsigned pool_count;
  logic [39:0] send_table [SEND_DEPTH];
  int unsigned position;
  int unsigned idle_left;
  logic [31:0] last_header;
  bit header_sent;
  int unsigned paused_at;

  initial begin
    tdata = 0;
    tvalid = 0;
    tlast = 0;
    tuser = 0;
    count = 0;
    position = 0;
    idle_left = 0;
    words_sent = 0;
    pool_count = 0;
    header_sent = 0;
    paused_at = DEPTH;
  end

  // case edits
  // Every edit keeps the expected output known: a counter is changed only where the bench knows
  // its effect, and an added packet must be rejected or dropped, and counted.

  function automatic bit whole_packet(int unsigned first);
    if (first + PACKET_WORDS > count || entries[first][35] || !entries[first][33] || entries[first][31:22] != 0)
      return 0;
    for (int unsigned i = 1; i < PACKET_WORDS; i++)
      if (entries[first + i][35] || entries[first + i][33] || entries[first + i][32] != (i == PACKET_WORDS - 1))
        return 0;
    return 1;
  endfunction

  function automatic logic [31:0] packet_crc(int unsigned first);
    logic [31:0] crc = 32'hFFFF_FFFF;
    for (int unsigned i = 0; i < PACKET_WORDS - 1; i++)
      crc = crc32_word(crc, entries[first + i][31:0]);
    return ~crc;
  endfunction

  // the toggle bits of every counter in rows 0 to 62 and columns 1 to 126 are inverted, which
  // inverts toggle ^ (toggle >> 1) of its Gray code, and the CRC word is made again
  function automatic void toggle_counters(string path);
    int unsigned edited = 0;
    for (int unsigned first = 0; first < count; first++) begin
      if (!whole_packet(first) || entries[first][21:16] > 62)
        continue;
      if (packet_crc(first) != entries[first + PACKET_WORDS - 1][31:0])
        fail($sformatf("%s: entry %0d, the bench's CRC disagrees with the case", path, first));
      for (int unsigned plane = 0; plane < 5; plane++) begin
        logic [11:0] gray;
        gray = toggle[12 * plane +: 12] ^ (toggle[12 * plane +: 12] >> 1);
        for (int unsigned column = 1; column < COLUMNS - 1; column++)
          for (int unsigned k = 0; k < 12; k++)
            if (gray[k]) begin
              int unsigned position;
              position = 12 * column + k;
              entries[first + 1 + 48 * plane + position / 32][position % 32] ^= 1'b1;
            end
      end
      entries[first + PACKET_WORDS - 1][31:0] = packet_crc(first);
      edited++;
      first += PACKET_WORDS - 1;
    end
    if (edited == 0)
      fail($sformatf("%s: no packet to edit", path));
  endfunction

  // the first whole packet of the row, copied to just before itself with one payload bit inverted
  // (a CRC error), or to just after itself (a late packet)
  function automatic void copy_packet(string path, int unsigned row, bit damaged);
    logic [35:0] packet [PACKET_WORDS];
    int unsigned first = 0;
    int unsigned at;
    while (first < count && !(whole_packet(first) && entries[first][21:16] == row))
      first++;
    if (first == count || count + PACKET_WORDS > DEPTH) begin
      fail($sformatf("%s: no room or no whole packet of row %0d to copy", path, row));
      return;
    end
    for (int unsigned i = 0; i < PACKET_WORDS; i++)
      packet[i] = entries[first + i];
    if (damaged)
      packet[100][11] ^= 1'b1;
    at = damaged ? first : first + PACKET_WORDS;
    for (int unsigned i = count; i > at; i--)
      entries[i - 1 + PACKET_WORDS] = entries[i - 1];
    for (int unsigned i = 0; i < PACKET_WORDS; i++)
      entries[at + i] = packet[i];
    count += PACKET_WORDS;
  endfunction

  // the first whole packet of the row, copied to the front and followed by an idle gap, so that
  // the bench can send it before the link opens
  function automatic void lead_with_packet(string path, int unsigned row, int unsigned gap);
    logic [35:0] packet [PACKET_WORDS];
    int unsigned first = 0;
    while (first < count && !(whole_packet(first) && entries[first][21:16] == row))
      first++;
    if (first == count || count + PACKET_WORDS + 1 > DEPTH) begin
      fail($sformatf("%s: no room or no whole packet of row %0d to send first", path, row));
      return;
    end
    for (int unsigned i = 0; i < PACKET_WORDS; i++)
      packet[i] = entries[first + i];
    for (int unsigned i = count; i > 0; i--)
      entries[i - 1 + PACKET_WORDS + 1] = entries[i - 1];
    for (int unsigned i = 0; i < PACKET_WORDS; i++)
      entries[i] = packet[i];
    entries[PACKET_WORDS] = {4'h8, 32'(gap)};
    count += PACKET_WORDS + 1;
  endfunction

  // The CRC is linear in the packet's bits, so changing the header by `change` changes the CRC
  // word by the CRC register of that change followed by 240 zero words, started from zero.
  function automatic logic [31:0] header_crc_change(logic [31:0] change);
    logic [31:0] crc;
    crc = crc32_word(32'h0, change);
    for (int unsigned i = 1; i < PACKET_WORDS - 1; i++)
      crc = crc32_word(crc, 32'h0);
    return crc;
  endfunction

  // a segment's sends on this link: rows first_row to 63 of a pool frame, renumbered
  function automatic void arrange_sends(string path);
    count = 0;
    for (int unsigned i = 0; i < sends; i++) begin
      logic [39:0] send;
      int unsigned pool_frame;
      int unsigned sent;
      logic [31:0] crc_change;
      send = send_table[i];
      if (send[39:32] != segment || send[31:28] != 4'(INDEX))
        continue;
      pool_frame = send[27:24];
      sent = count;
      crc_change = header_crc_change({16'h0, send[15:0] ^ 16'(pool_frame)});
      for (int unsigned row = send[23:16]; row < CHIP_ROWS; row++) begin
        int unsigned first;
        first = (pool_frame * CHIP_ROWS + row) * PACKET_WORDS;
        if (first + PACKET_WORDS > pool_count || count + PACKET_WORDS > DEPTH) begin
          fail($sformatf("%s: no room for row %0d of pool frame %0d in segment %0d", path, row, pool_frame,
                         segment));
          return;
        end
        if (pool[first][35:0] !== {4'h2, 10'h0, 6'(row), 16'(pool_frame)})
          fail($sformatf("%s: entry %0d is no header of row %0d of pool frame %0d", path, first, row, pool_frame));
        for (int unsigned word = 0; word < PACKET_WORDS; word++)
          entries[count + word] = pool[first + word];
        entries[count][15:0] = send[15:0];
        entries[count + PACKET_WORDS - 1][31:0] ^= crc_change;
        count += PACKET_WORDS;
      end
      if (count == sent || packet_crc(sent) != entries[sent + PACKET_WORDS - 1][31:0])
        fail($sformatf("%s: send %0d of segment %0d gives no packet with a good CRC", path, i, segment));
    end
    if (count == 0)
      fail($sformatf("%s: nothing to send in segment %0d", path, segment));
  endfunction

  // a header older than the one before it
  function automatic bit older_header(logic [31:0] header, logic [31:0] previous);
    logic [15:0] distance;
    distance = previous[15:0] - header[15:0];
    if (distance == 0)
      return header[21:16] < previous[21:16];
    return !distance[15];
  endfunction

  // case file
  always @(posedge clk) begin
    if (load) begin
      string path;
      if (INDEX < 0)
        path = {case_dir, "/link.mem"};
      else
        path = $sformatf("%s/link%0d.mem", case_dir, INDEX);
      if (size > DEPTH || sends > SEND_DEPTH) begin
        fail($sformatf("%s has %0d entries and %0d sends, the bench holds %0d and %0d", path, size, sends, DEPTH,
                       SEND_DEPTH));
        count = 0;
      end else if (sends > 0) begin
        // a case with sends holds pool frames, and each segment arranges its own packets
        if (size > 0)
          $readmemh(path, pool, 0, size - 1);
        pool_count = size;
        $readmemh({case_dir, "/sends.mem"}, send_table, 0, sends - 1);
        count = 0;
      end else begin
        if (size > 0)
          $readmemh(path, entries, 0, size - 1);
        count = size;
        if (toggle != 0)
          toggle_counters(path);
        if (damaged_row >= 0)
          copy_packet(path, damaged_row, 1);
        if (repeated_row >= 0)
          copy_packet(path, repeated_row, 0);
        if (early_row >= 0)
          lead_with_packet(path, early_row, 64);
      end
    end else if (arrange) begin
      arrange_sends($sformatf("%s/link%0d.mem", case_dir, INDEX));
    end
  end

  // word sequencing
  always @(posedge clk) begin
    int unsigned next;
    int unsigned idle;
    if (restart || load || arrange) begin
      position <= 0;
      idle_left <= 0;
      tvalid <= 0;
      words_sent <= 0;
      header_sent = 0;
      paused_at = DEPTH;
    end else if (noise) begin
      if (!(tvalid && !tready)) begin
        tvalid <= chance(600);
        tuser <= chance(30);
        tlast <= chance(30);
        tdata <= random32();
      end
    end else if (!(tvalid && !tready)) begin
      next = position;
      idle = idle_left;
      if (tvalid) begin
        next++;
        words_sent <= words_sent + 1;
      end
      while (next < count && entries[next][35]) begin
        idle += entries[next][31:0];
        next++;
      end
      // a late packet waits, so that the block is already waiting for a row when it arrives
      if (run && idle == 0 && next < count && late_pause > 0 && next != paused_at && entries[next][33]
          && header_sent && older_header(entries[next][31:0], last_header)) begin
        idle = late_pause;
        paused_at = next;
      end
      if (run && idle == 0 && next < count && gap_permille > 0 && chance(gap_permille))
        idle = random_range(1, gap_max);
      // hold keeps the packets of one row back from the first word on
      if (run && idle == 0 && next < count && !(hold && entries[next][33] && entries[next][21:16] == hold_row)) begin
        if (entries[next][33]) begin
          last_header = entries[next][31:0];
          header_sent = 1;
        end
        tvalid <= 1;
        tuser <= entries[next][33];
        tlast <= entries[next][32];
        tdata <= entries[next][31:0];
      end else begin
        tvalid <= 0;
        if (run && idle > 0)
          idle--;
      end
      position <= next;
      idle_left <= idle;
    end
  end

  assign done = position >= count && !tvalid;
  assign queued = count;

endmodule
