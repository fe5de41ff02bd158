module reorder (
  input  logic        clk,
  input  logic        clk_pipe,
  input  logic        rst_n,
  input  logic        freeze,

  output logic [1:0]  buffer_free,
  input  logic        alloc,
  input  logic        alloc_buffer,
  input  logic [15:0] alloc_frame,
  input  logic [5:0]  alloc_row,
  input  logic        discard,
  input  logic        discard_buffer,
  input  logic        wr_en,
  input  logic        wr_buffer,
  input  logic [5:0]  wr_pair,
  input  logic [4:0]  wr_field,
  input  logic [11:0] wr_even,
  input  logic [11:0] wr_odd,
  input  logic        commit,
  input  logic        commit_buffer,

  output logic        head_valid,
  output logic [15:0] head_frame,
  output logic [5:0]  head_row,
  output logic        next_valid,
  output logic [15:0] next_frame,
  output logic [5:0]  next_row,
  input  logic        head_pop,

  input  logic        rd_en,
  input  logic        rd_next,
  input  logic [6:0]  rd_col,
  output logic [59:0] rd_pixel
);

  // buffer states

  logic [1:0]  filling;
  logic [1:0]  valid;
  logic        head_sel;
  logic [15:0] tag_frame [2];
  logic [5:0]  tag_row [2];

  logic [1:0] alloc_mask;
  logic [1:0] discard_mask;
  logic [1:0] commit_mask;
  logic [1:0] pop_mask;
  logic [1:0] valid_kept;
  logic [1:0] valid_next;
  logic       head_sel_next;

  assign buffer_free = ~filling & ~valid;

  assign alloc_mask = {alloc & alloc_buffer, alloc & ~alloc_buffer};
  assign discard_mask = {discard & discard_buffer, discard & ~discard_buffer};
  assign commit_mask = {commit & commit_buffer, commit & ~commit_buffer};
  assign pop_mask = {head_pop & ~freeze & head_sel, head_pop & ~freeze & ~head_sel};

  assign valid_kept = valid & ~pop_mask;
  assign valid_next = valid_kept | commit_mask;

  always_comb begin
    if (valid_kept == 2'b11) begin
      head_sel_next = head_sel;
    end else if (valid_kept != 2'b00) begin
      head_sel_next = valid_kept[1];
    end else if (commit) begin
      head_sel_next = commit_buffer;
    end else begin
      head_sel_next = head_sel;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filling <= '0;
      valid <= '0;
      head_sel <= 1'b0;
    end else begin
      filling <= (filling | alloc_mask) & ~discard_mask & ~commit_mask;
      valid <= valid_next;
      head_sel <= head_sel_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_frame[0] <= '0;
      tag_frame[1] <= '0;
      tag_row[0] <= '0;
      tag_row[1] <= '0;
    end else if (alloc) begin
      tag_frame[alloc_buffer] <= alloc_frame;
      tag_row[alloc_buffer] <= alloc_row;
    end
  end

  // queue outputs

  // a tag changes only while its buffer is free or filling, so the tag
  // registers as they stand already hold the next head's and next's tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
      head_frame <= '0;
      head_row <= '0;
      next_frame <= '0;
      next_row <= '0;
    end else begin
      head_valid <= valid_next[head_sel_next];
      next_valid <= valid_next[~head_sel_next];
      head_frame <= tag_frame[head_sel_next];
      head_row <= tag_row[head_sel_next];
      next_frame <= tag_frame[~head_sel_next];
      next_row <= tag_row[~head_sel_next];
    end
  end

  // banks by column parity

  logic [63:0] write_mask;
  logic [6:0]  write_address;
  logic [6:0]  read_address;
  logic        read_go;
  logic [63:0] read_even;
  logic [63:0] read_odd;

  assign write_mask = {4'b0, {12{wr_field[4]}}, {12{wr_field[3]}}, {12{wr_field[2]}}, {12{wr_field[1]}}, {12{wr_field[0]}}};
  assign write_address = {wr_buffer, wr_pair};
  assign read_address = {head_sel ^ rd_next, rd_col[6:1]};
  assign read_go = rd_en & ~freeze;

  sram_regfile_128x64 bank_even (
    .clk   (clk),
    .wen   (wr_en),
    .waddr (write_address),
    .wdata ({4'b0, {5{wr_even}}}),
    .wmask (write_mask),
    .ren   (read_go & ~rd_col[0]),
    .raddr (read_address),
    .rdata (read_even)
  );

  sram_regfile_128x64 bank_odd (
    .clk   (clk),
    .wen   (wr_en),
    .waddr (write_address),
    .wdata ({4'b0, {5{wr_odd}}}),
    .wmask (write_mask),
    .ren   (read_go & rd_col[0]),
    .raddr (read_address),
    .rdata (read_odd)
  );

  // read data on the pipeline clock

  // rd_pixel follows the bank outputs at every advance. they change only at a
  // read, so the value two advances after rd_en stays until the next read
  logic read_parity;

  always_ff @(posedge clk_pipe) begin
    if (rd_en) begin
      read_parity <= rd_col[0];
    end
    rd_pixel <= read_parity ? read_odd[59:0] : read_even[59:0];
  end

  // checks

  fill_only_free : assert property (@(posedge clk) disable iff (!rst_n) !(alloc & valid[alloc_buffer]));
  commit_filling : assert property (@(posedge clk) disable iff (!rst_n) !(commit & ~filling[commit_buffer]));

endmodule
