module stream_pack #(
  parameter int DEPTH = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_open,

  input  logic [1:0]   in_count,
  input  logic [79:0]  in_pixel0,
  input  logic [79:0]  in_pixel1,
  input  logic         in_last,
  input  logic         in_sof,
  output logic         in_credit,

  output logic [127:0] tdata,
  output logic         tvalid,
  input  logic         tready,
  output logic         tlast,
  output logic         tuser,

  output logic         sof_sent
);

  // input buffer
  // The sender stands far away, so the input has no ready. It holds one credit for each
  // of the DEPTH entries, spends one with each transfer (in_count not zero), and gets one
  // back from in_credit, a register that pulses for each entry that the accumulator
  // takes. A transfer lands in a register of its own before it is written to an entry,
  // so that each input bit has one load and the sender's register can stay by its
  // logic. Six entries cover the six edges from a transfer to the credit's next use when
  // the sender registers the credit again.

  localparam int PTR_W = $clog2(DEPTH);

  logic [1:0]  land_count;
  logic [79:0] land_pixel0;
  logic [79:0] land_pixel1;
  logic        land_last;
  logic        land_sof;

  always_ff @(posedge clk) begin
    if (!rst_n)
      land_count <= '0;
    else
      land_count <= in_count;
  end

  always_ff @(posedge clk) begin
    land_pixel0 <= in_pixel0;
    land_pixel1 <= in_pixel1;
    land_last <= in_last;
    land_sof <= in_sof;
  end

  logic [DEPTH-1:0][1:0]  entry_count;
  logic [DEPTH-1:0][79:0] entry_pixel0;
  logic [DEPTH-1:0][79:0] entry_pixel1;
  logic [DEPTH-1:0]       entry_last;
  logic [DEPTH-1:0]       entry_sof;
  logic [PTR_W-1:0]       write_ptr;
  logic [PTR_W:0]         stored;
  logic [PTR_W:0]         stored_after;
  logic                   in_take;

  assign in_take = land_count != 2'd0;

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++)
      if (in_take && write_ptr == PTR_W'(e)) begin
        entry_count[e] <= land_count;
        entry_pixel0[e] <= land_pixel0;
        entry_pixel1[e] <= land_pixel1;
        entry_last[e] <= land_last;
        entry_sof[e] <= land_sof;
      end
  end

  // The oldest entry is held in a register of its own, loaded with the entry that will
  // be oldest after the edge, or with the landed transfer itself when the buffer is
  // empty, so that the accumulator's shifter starts from a register. The entries are
  // read through a one-hot select, a copy for each 40 bits of the pixels.

  logic [4:0][DEPTH-1:0] read_select;
  logic [4:0][DEPTH-1:0] read_after;
  logic [1:0]            next_count;
  logic [79:0]           next_pixel0;
  logic [79:0]           next_pixel1;
  logic                  next_last;
  logic                  next_sof;
  logic                  head_from_input;

  always_ff @(posedge clk) begin
    if (!rst_n || stored_after == '0) begin
      next_count <= '0;
    end else if (head_from_input) begin
      next_count <= land_count;
      next_pixel0 <= land_pixel0;
      next_pixel1 <= land_pixel1;
      next_last <= land_last;
      next_sof <= land_sof;
    end else begin
      next_count <= '0;
      next_last <= 1'b0;
      next_sof <= 1'b0;
      for (int e = 0; e < DEPTH; e++) begin
        if (read_after[0][e]) begin
          next_count <= entry_count[e];
          next_last <= entry_last[e];
          next_sof <= entry_sof[e];
        end
      end
      for (int h = 0; h < 2; h++) begin
        logic [39:0] low;
        logic [39:0] high;
        low = '0;
        high = '0;
        for (int e = 0; e < DEPTH; e++) begin
          low = low | ({40{read_after[1 + h][e]}} & entry_pixel0[e][40*h +: 40]);
          high = high | ({40{read_after[3 + h][e]}} & entry_pixel1[e][40*h +: 40]);
        end
        next_pixel0[40*h +: 40] <= low;
        next_pixel1[40*h +: 40] <= high;
      end
    end
  end

  // Pixels collect in an accumulator counted in 16-bit units (5 a pixel, 8 a beat).
  // Pixels are taken only while at most 7 units are left after this cycle's beat, so the
  // accumulator never holds more than 17 units and the shifter has eight positions.
  // A beat takes 8 units and leaves the count's low bits alone, and a pixel is taken
  // during a flush only when the flush ends with nothing left, so the shift comes
  // straight from the registers.
  // Whether a beat leaves and whether an entry is taken depend on registers alone, so
  // both are worked out a cycle early, from the state after the edge, and held in
  // copies: one for the narrow state and one for each quarter of the accumulator.

  logic [271:0]   acc;
  logic [4:0]     fill;
  logic           flush;
  logic           sof_pending;
  logic [4:0]     emit;
  logic [4:0]     take;
  logic           skid_valid;

  logic           emit_last;
  logic [271:0]   acc_left;
  logic [4:0]     fill_left;
  logic           flush_left;
  logic [2:0]     shift;
  logic [159:0]   incoming;
  logic [271:0]   placed;

  logic [4:0]     fill_after;
  logic           flush_after;
  logic           skid_after;
  logic           emit_after;
  logic           take_after;

  function automatic logic [4:0] fill_of(input logic [4:0] units, input logic beat);
    return !beat ? units : (units >= 5'd8 ? units - 5'd8 : 5'd0);
  endfunction

  assign emit_last = flush & fill <= 5'd8;

  assign fill_left = fill_of(fill, emit[0]);
  assign flush_left = flush & ~(emit[0] & emit_last);

  assign shift = flush ? 3'd0 : fill[2:0];
  assign incoming = {next_count[1] ? next_pixel1 : 80'd0, next_pixel0};
  assign placed = {112'd0, incoming} << {shift, 4'd0};

  always_comb begin
    logic [271:0] moved;
    moved = {128'd0, acc[271:128]};
    for (int c = 0; c < 4; c++) begin
      logic [67:0] kept;
      kept = emit[1 + c] ? moved[68*c +: 68] : acc[68*c +: 68];
      acc_left[68*c +: 68] = take[1 + c] ? kept | placed[68*c +: 68] : kept;
    end
  end

  // the state after this edge, and the beat and take that it allows
  always_comb begin
    logic [4:0] units;
    logic       flushing;
    for (int g = 0; g < 5; g++)
      read_after[g] = take[0] ? {read_select[g][DEPTH-2:0], read_select[g][DEPTH-1]} : read_select[g];
    fill_after = take[0] ? fill_left + (next_count[1] ? 5'd10 : 5'd5) : fill_left;
    flush_after = flush_left | (take[0] & next_last);
    stored_after = stored + (PTR_W + 1)'(in_take) - (PTR_W + 1)'(take[0]);
    head_from_input = in_take && stored_after == (PTR_W + 1)'(1);
    emit_after = ~skid_after & (fill_after >= 5'd8 | (flush_after & fill_after != 5'd0));
    units = fill_of(fill_after, emit_after);
    flushing = flush_after & ~(emit_after & flush_after & fill_after <= 5'd8);
    take_after = ~flushing & units <= 5'd7 & stored_after != '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_select <= {5{DEPTH'(1)}};
      stored <= '0;
      in_credit <= 1'b0;
      acc <= '0;
      fill <= '0;
      flush <= 1'b0;
      sof_pending <= 1'b0;
      emit <= '0;
      take <= '0;
    end else begin
      if (in_take)
        write_ptr <= write_ptr == PTR_W'(DEPTH - 1) ? '0 : write_ptr + 1'b1;
      read_select <= read_after;
      stored <= stored_after;
      in_credit <= take[0];
      acc <= acc_left;
      fill <= fill_after;
      flush <= flush_after;
      sof_pending <= (sof_pending & ~emit[0]) | (take[0] & next_sof);
      emit <= {5{emit_after}};
      take <= {5{take_after}};
    end
  end

  // output skid buffer, port signals straight from registers

  logic [129:0] beat;
  logic [1:0]   out_flags;
  logic [127:0] out_data;
  logic [129:0] skid_data;
  logic         out_valid;
  logic         out_free;

  assign beat = {sof_pending, emit_last, acc[127:0]};
  // the reset input closes the port only at its outputs, so that no register
  // takes the asynchronous reset; the synchronized reset clears what moves meanwhile
  assign out_free = ~out_valid | tready;
  assign skid_after = !out_free & (skid_valid | emit[0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      out_flags <= 2'b00;
    end else begin
      skid_valid <= skid_after;
      if (out_free) begin
        out_valid <= skid_valid | emit[0];
        out_flags <= skid_valid ? skid_data[129:128] : beat[129:128];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_free)
      out_data <= skid_valid ? skid_data[127:0] : beat[127:0];
    if (emit[0] & ~out_free)
      skid_data <= beat;
  end

  assign {tuser, tlast} = out_flags;
  assign tdata = out_data;
  assign tvalid = out_valid & port_open;
  assign sof_sent = out_valid & tready & tuser;

  // a transfer never finds the buffer full
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(in_take && stored == (PTR_W + 1)'(DEPTH)));

  // the early decisions match the state they act on
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                   emit[0] == (~skid_valid & (fill >= 5'd8 | (flush & fill != 5'd0)))
                   && take[0] == (~flush_left & fill_left <= 5'd7 & stored != '0));

endmodule
