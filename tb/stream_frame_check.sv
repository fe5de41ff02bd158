`timescale 1ns/1ps
module stream_frame_check #(
  parameter string NAME = "strm0",
  parameter int GAP_BEATS = 977
) (
  input logic clk,
  input logic rst_n,
  input logic tvalid,
  input logic tready,
  input logic tlast,
  input logic tuser
);
  import gharial_tb_pkg::*;

  int unsigned beat = 0;
  int unsigned packet = 0;
  int unsigned reset_falls = 0;
  int unsigned reset_falls_seen = 0;

  always @(negedge rst_n)
    reset_falls++;

  // 63 row packets and one gap packet a frame, tuser only on the frame's first beat
  always @(posedge clk) begin
    int unsigned length;
    length = (packet < ROWS_PER_PACKET_FRAME) ? ROW_BEATS : GAP_BEATS;
    if (!rst_n || reset_falls != reset_falls_seen) begin
      beat <= 0;
      packet <= 0;
    end else if (tvalid && tready) begin
      if (tuser != (packet == 0 && beat == 0))
        fail($sformatf("%s: tuser %0b on beat %0d of packet %0d of the frame", NAME, tuser, beat, packet));
      if (tlast) begin
        if (beat != length - 1)
          fail($sformatf("%s: packet %0d of the frame has %0d beats, expected %0d", NAME, packet, beat + 1, length));
        beat <= 0;
        packet <= (packet == ROWS_PER_PACKET_FRAME) ? 0 : packet + 1;
      end else begin
        if (beat == length - 1)
          fail($sformatf("%s: no tlast on beat %0d of packet %0d of the frame", NAME, beat, packet));
        beat <= beat + 1;
      end
    end
    reset_falls_seen = reset_falls;
  end

endmodule
