`timescale 1ns/1ps
module stream_sink #(
  parameter int INDEX = 0,
  parameter int DEPTH = 1 << 18,
  parameter int GAP_BEATS = 977
) (
  input  logic            clk,
  input  logic            load,
  input  logic            restart,
  input  logic            check,
  input  int unsigned     size,
  input  int unsigned     frame_lines,
  input  logic            arrange,
  input  int unsigned     segment,
  input  logic [59:0]     toggle,
  input  int unsigned     ready_permille,
  input  logic            hold,
  input  longint unsigned cycle,
  input  logic [127:0]    tdata,
  input  logic            tvalid,
  output logic            tready,
  input  logic            tlast,
  input  logic            tuser,
  output int unsigned     beats,
  output logic            complete,
  output logic            in_gap_packet,
  output int unsigned     sof_count
);
  import gharial_tb_pkg::*;

  localparam int FRAME_BEATS = ROWS_PER_PACKET_FRAME * ROW_BEATS + GAP_BEATS;
  localparam int MAX_FRAMES = 256;

  logic [129:0] expected [DEPTH];
  logic [129:0] file_beats [DEPTH];
  logic [35:0] frame_table [MAX_FRAMES];
  int unsigned count;
  longint unsigned sof_cycles [MAX_FRAMES];

  initial begin
    tready = 0;
    beats = 0;
    count = 0;
    sof_count = 0;
  end

  // pixels of a slot: 7 at column 0, 4 inside, 10 at column 127, each sent copies times
  function automatic int unsigned slot_of_pixel(int unsigned pixel, int unsigned copies);
    int unsigned first = 0;
    for (int unsigned x = 0; x < COLUMNS; x++) begin
      int unsigned width = copies * ((x == 0) ? 7 : (x == COLUMNS - 1) ? 10 : 4);
      if (pixel < first + width)
        return x;
      first += width;
    end
    return COLUMNS;
  endfunction

  // links whose chips make a pixel of a row packet: slot 0 sends A0, q(A1) twice, r(A1) + r(A2),
  // q(A2) twice and A3, slot 127 the split pixels of all four, and the others one pixel a chip
  function automatic string pixel_links(int unsigned pixel);
    logic [6:0][3:0] first_slot = {4'b1000, 4'b0100, 4'b0100, 4'b0110, 4'b0010, 4'b0010, 4'b0001};
    logic [9:0][3:0] last_slot = {4'b1000, 4'b1000, 4'b1100, 4'b0100, 4'b0100, 4'b0010, 4'b0010, 4'b0011,
                                  4'b0001, 4'b0001};
    logic [3:0] chips;
    string text;
    if (pixel < 7)
      chips = first_slot[pixel];
    else if (pixel < 7 + 4 * (COLUMNS - 2))
      chips = 4'b0001 << ((pixel - 7) % 4);
    else
      chips = last_slot[pixel - 7 - 4 * (COLUMNS - 2)];
    text = $countones(chips) > 1 ? "links" : "link";
    for (int unsigned chip = 0; chip < 4; chip++)
      if (chips[chip])
        text = {text, $sformatf(" %0d", 4 * INDEX + chip)};
    return text;
  endfunction

  function automatic string describe(int unsigned beat, logic [127:0] difference);
    int unsigned frame = beat / FRAME_BEATS;
    int unsigned offset = beat % FRAME_BEATS;
    int unsigned packet = offset / ROW_BEATS;
    int unsigned packet_beat = offset % ROW_BEATS;
    int unsigned copies = 1;
    int unsigned bit_index = 0;
    string text;
    if (packet >= ROWS_PER_PACKET_FRAME) begin
      packet = ROWS_PER_PACKET_FRAME;
      packet_beat = offset - ROWS_PER_PACKET_FRAME * ROW_BEATS;
      copies = (INDEX == 0) ? 3 : 2;
    end
    text = $sformatf("frame %0d", frame);
    if (frame < MAX_FRAMES && frame_labels[frame] != "")
      text = {text, " (", frame_labels[frame], ")"};
    if (packet < ROWS_PER_PACKET_FRAME)
      text = {text, $sformatf(" row %0d beat %0d", packet, packet_beat)};
    else
      text = {text, $sformatf(" gap packet beat %0d", packet_beat)};
    if (difference != 0) begin
      while (!difference[bit_index])
        bit_index++;
      bit_index += 128 * packet_beat;
      text = {text, $sformatf(", first wrong bit in pixel %0d (slot %0d", bit_index / 80,
                              slot_of_pixel(bit_index / 80, copies))};
      if (copies == 1)
        text = {text, ", ", pixel_links(bit_index / 80)};
      text = {text, $sformatf(") plane %0d", (bit_index % 80) / 16)};
    end
    return text;
  endfunction

  // the links invert the toggle bits of every counter in rows 0 to 62 and columns 1 to 126, which
  // are the pixels 7 to 510 of a row packet; with the reset coefficients the same bits invert there
  function automatic void toggle_pixels();
    logic [ROW_BEATS*128-1:0] pattern;
    logic [79:0] pixel;
    pattern = '0;
    pixel = '0;
    for (int unsigned plane = 0; plane < 5; plane++)
      pixel[16 * plane +: 12] = toggle[12 * plane +: 12];
    for (int unsigned n = 7; n < 7 + 4 * (COLUMNS - 2); n++)
      pattern[80 * n +: 80] = pixel;
    for (int unsigned beat = 0; beat < count; beat++) begin
      int unsigned offset;
      offset = beat % FRAME_BEATS;
      if (offset < ROWS_PER_PACKET_FRAME * ROW_BEATS)
        expected[beat][127:0] ^= pattern[128 * (offset % ROW_BEATS) +: 128];
    end
  endfunction

  // a segment's frames, each a block of FRAME_BEATS beats of the file
  function automatic void arrange_frames(string path);
    count = 0;
    for (int unsigned line = 0; line < frame_lines; line++) begin
      int unsigned block;
      if (frame_table[line][35:28] != segment)
        continue;
      block = frame_table[line][23:16];
      if ((block + 1) * FRAME_BEATS > size || count + FRAME_BEATS > DEPTH) begin
        fail($sformatf("%s: no room for block %0d in segment %0d", path, block, segment));
        return;
      end
      for (int unsigned beat = 0; beat < FRAME_BEATS; beat++)
        expected[count + beat] = file_beats[block * FRAME_BEATS + beat];
      count += FRAME_BEATS;
    end
    if (count == 0)
      fail($sformatf("%s: no frame in segment %0d", path, segment));
  endfunction

  always @(posedge clk) begin
    if (load) begin
      string path;
      path = $sformatf("%s/strm%0d.mem", case_dir, INDEX);
      if (size > DEPTH || frame_lines > MAX_FRAMES) begin
        fail($sformatf("%s has %0d entries and %0d frames, the bench holds %0d and %0d", path, size, frame_lines,
                       DEPTH, MAX_FRAMES));
        count = 0;
      end else if (frame_lines > 0) begin
        // a case with segments holds blocks, and each segment arranges its own frames
        if (size > 0)
          $readmemh(path, file_beats, 0, size - 1);
        $readmemh({case_dir, "/frames.mem"}, frame_table, 0, frame_lines - 1);
        count = 0;
      end else begin
        if (size > 0)
          $readmemh(path, expected, 0, size - 1);
        count = size;
        if (toggle != 0)
          toggle_pixels();
      end
    end else if (arrange) begin
      arrange_frames($sformatf("%s/strm%0d.mem", case_dir, INDEX));
    end
  end

  // beat check
  always @(posedge clk) begin
    if (load || restart || arrange) begin
      beats <= 0;
      sof_count <= 0;
    end else if (tvalid && tready && check) begin
      if (beats >= count) begin
        fail($sformatf("strm%0d: beat %0d beyond the %0d expected (tuser %0b tlast %0b tdata %h)",
                       INDEX, beats, count, tuser, tlast, tdata));
      end else if ({tuser, tlast, tdata} !== expected[beats]) begin
        fail($sformatf("strm%0d beat %0d (%s): expected tuser %0b tlast %0b tdata %h, got tuser %0b tlast %0b tdata %h",
                       INDEX, beats, describe(beats, tdata ^ expected[beats][127:0]),
                       expected[beats][129], expected[beats][128], expected[beats][127:0], tuser, tlast, tdata));
      end
      if (tuser) begin
        if (sof_count < MAX_FRAMES)
          sof_cycles[sof_count] <= cycle;
        sof_count <= sof_count + 1;
      end
      beats <= beats + 1;
    end
  end

  always @(posedge clk) begin
    if (hold)
      tready <= 0;
    else
      tready <= ready_permille >= 1000 || chance(ready_permille);
  end

  assign complete = count > 0 && beats >= count;
  assign in_gap_packet = (beats % FRAME_BEATS) >= ROWS_PER_PACKET_FRAME * ROW_BEATS;

endmodule
