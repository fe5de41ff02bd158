module stream_pack (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_open,

  input  logic [1:0]   in_count,
  input  logic [79:0]  in_pixel0,
  input  logic [79:0]  in_pixel1,
  input  logic         in_last,
  input  logic         in_sof,
  output logic         in_ready,

  output logic [127:0] tdata,
  output logic         tvalid,
  input  logic         tready,
  output logic         tlast,
  output logic         tuser,

  output logic         sof_sent
);

  // input skid buffer
  // The accumulator takes pixels from registers, and in_ready comes from a register, so a
  // short refusal here does not stop the other stream.

  logic [1:0]   next_count;
  logic [79:0]  next_pixel0;
  logic [79:0]  next_pixel1;
  logic         next_last;
  logic         next_sof;
  logic [1:0]   skid_count;
  logic [79:0]  skid_pixel0;
  logic [79:0]  skid_pixel1;
  logic         skid_last;
  logic         skid_sof;
  logic         in_take;
  logic         next_free;

  assign in_ready = skid_count == 2'd0;
  assign in_take = in_ready & in_count != 2'd0;

  // Pixels collect in an accumulator counted in 16-bit units (5 a pixel, 8 a beat).
  // Pixels are taken only while at most 7 units are left after this cycle's beat, so the
  // accumulator never holds more than 17 units and the shifter has eight positions.

  logic [271:0] acc;
  logic [4:0]   fill;
  logic         flush;
  logic         sof_pending;

  logic         out_ready;
  logic         emit;
  logic         emit_last;
  logic [271:0] acc_left;
  logic [4:0]   fill_left;
  logic         flush_left;
  logic         room;
  logic         take;
  logic [159:0] incoming;
  logic [271:0] placed;

  assign emit = out_ready & (fill >= 5'd8 | (flush & fill != 5'd0));
  assign emit_last = flush & fill <= 5'd8;

  assign acc_left = emit ? {128'd0, acc[271:128]} : acc;
  assign fill_left = !emit ? fill : (fill >= 5'd8 ? fill - 5'd8 : 5'd0);
  assign flush_left = flush & ~(emit & emit_last);

  assign room = ~flush_left & fill_left <= 5'd7;
  assign take = room & next_count != 2'd0;
  assign next_free = next_count == 2'd0 | take;

  assign incoming = {next_count[1] ? next_pixel1 : 80'd0, next_pixel0};
  assign placed = {112'd0, incoming} << {fill_left[2:0], 4'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_count <= '0;
      skid_count <= '0;
      acc <= '0;
      fill <= '0;
      flush <= 1'b0;
      sof_pending <= 1'b0;
    end else begin
      if (next_free) begin
        next_count <= skid_count != 2'd0 ? skid_count : (in_take ? in_count : 2'd0);
        skid_count <= '0;
      end else if (in_take) begin
        skid_count <= in_count;
      end
      acc <= take ? acc_left | placed : acc_left;
      fill <= take ? fill_left + (next_count[1] ? 5'd10 : 5'd5) : fill_left;
      flush <= flush_left | (take & next_last);
      sof_pending <= (sof_pending & ~emit) | (take & next_sof);
    end
  end

  always_ff @(posedge clk) begin
    if (next_free) begin
      next_pixel0 <= skid_count != 2'd0 ? skid_pixel0 : in_pixel0;
      next_pixel1 <= skid_count != 2'd0 ? skid_pixel1 : in_pixel1;
      next_last <= skid_count != 2'd0 ? skid_last : in_last;
      next_sof <= skid_count != 2'd0 ? skid_sof : in_sof;
    end
    if (in_take & ~next_free) begin
      skid_pixel0 <= in_pixel0;
      skid_pixel1 <= in_pixel1;
      skid_last <= in_last;
      skid_sof <= in_sof;
    end
  end

  // output skid buffer, port signals straight from registers

  logic [129:0] beat;
  logic [1:0]   out_flags;
  logic [127:0] out_data;
  logic [129:0] skid_data;
  logic         out_valid;
  logic         skid_valid;
  logic         out_free;

  assign beat = {sof_pending, emit_last, acc[127:0]};
  assign out_free = ~out_valid | (tready & port_open);
  assign out_ready = ~skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      out_flags <= 2'b00;
    end else if (out_free) begin
      out_valid <= skid_valid | emit;
      skid_valid <= 1'b0;
      out_flags <= skid_valid ? skid_data[129:128] : beat[129:128];
    end else if (emit) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free)
      out_data <= skid_valid ? skid_data[127:0] : beat[127:0];
    if (emit & ~out_free)
      skid_data <= beat;
  end

  assign {tuser, tlast} = out_flags;
  assign tdata = out_data;
  assign tvalid = out_valid & port_open;
  assign sof_sent = tvalid & tready & tuser;

endmodule
