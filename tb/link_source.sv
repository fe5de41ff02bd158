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
  input  logic [59:0] toggle,
  input  int          damaged_row,
  input  int          repeated_row,
  output logic [31:0] tdata,
  output logic        tvalid,
  input  logic        tready,
  output logic        tlast,
  output logic        tuser,
  output logic        done,
  output int unsigned words_sent
);
  import gharial_tb_pkg::*;

  logic [35:0] entries [DEPTH];
  int unsigned count;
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
      if (size > DEPTH) begin
        fail($sformatf("%s has %0d entries, the bench holds %0d", path, size, DEPTH));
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
      end
    end
  end

  // word sequencing
  always @(posedge clk) begin
    int unsigned next;
    int unsigned idle;
    if (restart || load) begin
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
      // hold keeps a packet of row 0 back from its first word on
      if (run && idle == 0 && next < count && !(hold && entries[next][33] && entries[next][21:16] == 0)) begin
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

endmodule
