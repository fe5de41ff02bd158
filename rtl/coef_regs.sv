module coef_regs (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          cfg_sel_i,
  input  logic [1:0]    cfg_we_i,
  input  logic          cfg_re_i,
  input  logic [6:0]    cfg_addr_i,
  input  logic [31:0]   cfg_wdata_i,
  output logic [31:0]   cfg_rdata_o,
  output logic [2879:0] coef,
  output logic [15:0]   row_timeout,
  input  logic          cnt_crc,
  input  logic          cnt_framing,
  input  logic          cnt_missing,
  input  logic          cnt_late,
  input  logic          cnt_timeout,
  input  logic          cnt_saturated,
  input  logic          cnt_seam
);

  localparam int COEF_WORDS = 90;
  localparam int ERR_WORD = 96;
  localparam int TIMEOUT_WORD = 100;
  localparam int COUNTERS = 7;

  // identity Kc for every class
  function automatic logic [2879:0] coef_reset();
    logic [2879:0] value;
    value = '0;
    for (int cls = 0; cls < 4; cls++)
      for (int i = 0; i < 5; i++)
        value[16 * (45 * cls + i * (i + 1) / 2 + i) +: 16] = 16'h4000;
    return value;
  endfunction

  localparam logic [2879:0] COEF_RESET = coef_reset();

  // writes are registered before the decode, since the bus arrives from the far side of the
  // top and fans out to every coefficient bit
  logic [1:0]  write;
  logic [6:0]  write_addr;
  logic [31:0] write_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      write <= 2'b00;
    else
      write <= cfg_sel_i ? cfg_we_i : 2'b00;
  end

  always_ff @(posedge clk) begin
    if (cfg_sel_i && cfg_we_i != 2'b00) begin
      write_addr <= cfg_addr_i;
      write_data <= cfg_wdata_i;
    end
  end

  // coefficients, word w holds coefficients 2w and 2w + 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef <= COEF_RESET;
    end else begin
      for (int w = 0; w < COEF_WORDS; w++)
        for (int h = 0; h < 2; h++)
          if (write[h] && write_addr == 7'(w))
            coef[32*w + 16*h +: 16] <= write_data[16*h +: 16];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      row_timeout <= 16'd4095;
    else if (write[0] && write_addr == 7'(TIMEOUT_WORD))
      row_timeout <= write_data[15:0];
  end

  // error counters, in register order: ERR_LINK, ERR_ROW, ERR_PIPE, ERR_SEAM
  // A write to a counter's half clears it and wins over a count in the same cycle.
  logic [COUNTERS-1:0] count;
  logic [15:0]         counter [COUNTERS];

  assign count = {cnt_seam, cnt_saturated, cnt_timeout, cnt_late, cnt_missing, cnt_framing, cnt_crc};

  for (genvar c = 0; c < COUNTERS; c++) begin : counter_g
    logic clear;

    assign clear = write[c % 2] && write_addr == 7'(ERR_WORD + c / 2);

    always_ff @(posedge clk) begin
      if (!rst_n || clear)
        counter[c] <= '0;
      else if (count[c] && counter[c] != 16'hFFFF)
        counter[c] <= counter[c] + 1'b1;
    end
  end

  // read data as words
  logic [31:0] word [128];

  for (genvar w = 0; w < 128; w++) begin : word_g
    if (w < COEF_WORDS) begin : coef_g
      assign word[w] = coef[32*w +: 32];
    end else if (w >= ERR_WORD && w < ERR_WORD + 3) begin : error_g
      assign word[w] = {counter[2*(w-ERR_WORD)+1], counter[2*(w-ERR_WORD)]};
    end else if (w == ERR_WORD + 3) begin : seam_g
      assign word[w] = {16'h0000, counter[6]};
    end else if (w == TIMEOUT_WORD) begin : timeout_g
      assign word[w] = {16'h0000, row_timeout};
    end else begin : empty_g
      assign word[w] = '0;
    end
  end

  // read: the address is registered, then a choice of eight words by its low bits and one of
  // sixteen groups by its high bits, so the data is on the port two cycles after the strobe
  logic        read_q;
  logic [6:0]  addr_q;
  logic [31:0] group_word [16];

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_q <= 1'b0;
    else
      read_q <= cfg_sel_i && cfg_re_i;
  end

  always_ff @(posedge clk) begin
    if (cfg_sel_i && cfg_re_i)
      addr_q <= cfg_addr_i;
  end

  for (genvar g = 0; g < 16; g++) begin : group_g
    assign group_word[g] = word[8*g + addr_q[2:0]];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      cfg_rdata_o <= '0;
    else if (read_q)
      cfg_rdata_o <= group_word[addr_q[6:3]];
  end

endmodule
