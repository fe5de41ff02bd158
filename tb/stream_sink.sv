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
    if (packet < ROWS_PER_PACKET_FRAME)
      text = $sformatf("frame %0d row %0d beat %0d", frame, packet, packet_beat);
    else
      text = $sformatf("frame %0d gap packet beat %0d", frame, packet_beat);
    if (difference != 0) begin
      while (!difference[bit_index])
        bit_index++;
      bit_index += 128 * packet_beat;
      text = {text, $sformatf(", first wrong bit in pixel %0d (slot %0d) plane %0d",
                              bit_index / 80, slot_of_pixel(bit_index / 80, copies), (bit_index % 80) / 16)};
    end
    return text;
  endfunction

  always @(posedge clk) begin
    if (load) begin
      string path;
      path = $sformatf("%s/strm%0d.mem", case_dir, INDEX);
      if (size > DEPTH) begin
        fail($sformatf("%s has %0d entries, the bench holds %0d", path, size, DEPTH));
        count = 0;
      end else begin
        if (size > 0)
          $readmemh(path, expected, 0, size - 1);
        count = size;
      end
    end
  end

  // beat check
  always @(posedge clk) begin
    if (load || restart) begin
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
