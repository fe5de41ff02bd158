module coef_regs_tb;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          cfg_sel_i = 1'b0;
  logic [1:0]    cfg_we_i = '0;
  logic          cfg_re_i = 1'b0;
  logic [6:0]    cfg_addr_i = '0;
  logic [31:0]   cfg_wdata_i = '0;
  logic [31:0]   cfg_rdata_o;
  logic [2879:0] coef;
  logic [15:0]   row_timeout;
  logic [6:0]    count = '0;

  coef_regs dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_sel_i     (cfg_sel_i),
    .cfg_we_i      (cfg_we_i),
    .cfg_re_i      (cfg_re_i),
    .cfg_addr_i    (cfg_addr_i),
    .cfg_wdata_i   (cfg_wdata_i),
    .cfg_rdata_o   (cfg_rdata_o),
    .coef          (coef),
    .row_timeout   (row_timeout),
    .cnt_crc       (count[0]),
    .cnt_framing   (count[1]),
    .cnt_missing   (count[2]),
    .cnt_late      (count[3]),
    .cnt_timeout   (count[4]),
    .cnt_saturated (count[5]),
    .cnt_seam      (count[6])
  );

  always #1 clk = ~clk;

  int cycle = 0;
  int errors = 0;

  // register model, written from the interface specification
  logic [2879:0] model_coef;
  logic [15:0]   model_timeout;
  logic [15:0]   model_counter [7];
  logic [31:0]   model_rdata;
  logic          model_known = 1'b0;
  logic [1:0]    write_prev = 2'b00;
  logic [6:0]    address_prev;
  logic [31:0]   data_prev;
  logic          read_pending = 1'b0;
  logic [6:0]    read_address;

  // coverage of the stimulus
  int reads = 0;
  int unmapped_reads = 0;
  int unmapped_writes = 0;
  int unselected_writes = 0;
  int read_with_write = 0;
  int clear_with_count = 0;
  int saturated_counters = 0;
  logic [6:0] saturated_seen = '0;

  function automatic logic [2879:0] identity_set();
    logic [2879:0] set;
    set = '0;
    for (int cls = 0; cls < 4; cls++)
      for (int i = 0; i < 5; i++)
        set[16 * (45 * cls + i * (i + 1) / 2 + i) +: 16] = 16'd16384;
    return set;
  endfunction

  function automatic logic [31:0] model_word(input logic [6:0] address);
    int w;
    w = int'(address);
    if (w < 90)
      return model_coef[32*w +: 32];
    case (w)
      96: return {model_counter[1], model_counter[0]};
      97: return {model_counter[3], model_counter[2]};
      98: return {model_counter[5], model_counter[4]};
      99: return {16'h0000, model_counter[6]};
      100: return {16'h0000, model_timeout};
      default: return 32'h0000_0000;
    endcase
  endfunction

  task automatic fail(input string text);
    errors++;
    $display("ERROR: cycle %0d: %s", cycle, text);
    if (errors >= 20)
      finish_bench();
  endtask

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1);
    end
  endtask

  // Each rising edge first compares the outputs of the cycle that ends with the model, then
  // moves the model on by that cycle's inputs.
  always @(posedge clk) begin
    if (model_known) begin
      if (coef !== model_coef)
        fail("coefficients differ from the model");
      if (row_timeout !== model_timeout)
        fail($sformatf("row_timeout %h, expected %h", row_timeout, model_timeout));
      if (cfg_rdata_o !== model_rdata)
        fail($sformatf("cfg_rdata_o %h, expected %h", cfg_rdata_o, model_rdata));
    end

    if (!rst_n) begin
      write_prev = 2'b00;
      model_coef = identity_set();
      model_timeout = 16'd4095;
      foreach (model_counter[c])
        model_counter[c] = '0;
      model_rdata = '0;
      read_pending = 1'b0;
      model_known = 1'b1;
    end else if (model_known) begin
      logic [1:0] write;

      // a read returns the registers as they stand after the edge that ends its strobe cycle
      if (read_pending)
        model_rdata = model_word(read_address);
      read_pending = cfg_sel_i && cfg_re_i;
      read_address = cfg_addr_i;

      // writes are registered inside, so they act one edge after their strobe cycle
      write = write_prev;
      write_prev = cfg_sel_i ? cfg_we_i : 2'b00;
      if (!cfg_sel_i && cfg_we_i != 0)
        unselected_writes++;
      if (cfg_sel_i && cfg_re_i) begin
        reads++;
        if ((cfg_addr_i >= 90 && cfg_addr_i < 96) || cfg_addr_i > 100)
          unmapped_reads++;
        if (write_prev != 0)
          read_with_write++;
      end

      for (int c = 0; c < 7; c++) begin
        logic clear;
        clear = write[c % 2] && int'(address_prev) == 96 + c / 2;
        if (clear) begin
          if (count[c])
            clear_with_count++;
          model_counter[c] = '0;
        end else if (count[c] && model_counter[c] != 16'hFFFF) begin
          model_counter[c] = model_counter[c] + 1'b1;
        end
        if (model_counter[c] == 16'hFFFF && !saturated_seen[c]) begin
          saturated_seen[c] = 1'b1;
          saturated_counters++;
        end
      end

      for (int h = 0; h < 2; h++) begin
        if (write[h]) begin
          if (address_prev < 90)
            model_coef[32*int'(address_prev) + 16*h +: 16] = data_prev[16*h +: 16];
          else if (address_prev == 100 && h == 0)
            model_timeout = data_prev[15:0];
          else if (address_prev < 96 || address_prev > 100)
            unmapped_writes++;
        end
      end
      address_prev = cfg_addr_i;
      data_prev = cfg_wdata_i;
    end
    cycle <= cycle + 1;
  end

  // stimulus, driven at the falling edge
  task automatic bus_idle();
    cfg_sel_i = 1'($urandom);
    cfg_we_i = '0;
    cfg_re_i = 1'b0;
    cfg_addr_i = 7'($urandom);
    cfg_wdata_i = $urandom;
  endtask

  function automatic logic [6:0] random_address();
    int pick;
    pick = $urandom_range(0, 9);
    if (pick < 6) return 7'($urandom_range(0, 89));
    if (pick < 8) return 7'($urandom_range(96, 100));
    return 7'($urandom);
  endfunction

  task automatic random_cycle(input int count_percent);
    @(negedge clk);
    cfg_sel_i = $urandom_range(0, 9) != 0;
    cfg_we_i = 2'($urandom_range(0, 3) == 0 ? $urandom : 0);
    cfg_re_i = $urandom_range(0, 2) == 0;
    cfg_addr_i = random_address();
    cfg_wdata_i = $urandom;
    for (int c = 0; c < 7; c++)
      count[c] = $urandom_range(0, 99) < count_percent;
  endtask

  task automatic write_word(input logic [6:0] address, input logic [1:0] halves, input logic [31:0] data);
    @(negedge clk);
    bus_idle();
    cfg_sel_i = 1'b1;
    cfg_we_i = halves;
    cfg_addr_i = address;
    cfg_wdata_i = data;
  endtask

  task automatic read_word(input logic [6:0] address);
    @(negedge clk);
    bus_idle();
    cfg_sel_i = 1'b1;
    cfg_re_i = 1'b1;
    cfg_addr_i = address;
  endtask

  initial begin
    // reset, eight cycles, with bus traffic that must be ignored
    repeat (8) begin
      @(negedge clk);
      rst_n = 1'b0;
      cfg_sel_i = 1'b1;
      cfg_we_i = 2'b11;
      cfg_re_i = 1'b1;
      cfg_addr_i = 7'($urandom);
      cfg_wdata_i = $urandom;
      count = 7'($urandom);
    end

    // every word right after reset, the first read in the first cycle without reset
    @(negedge clk);
    rst_n = 1'b1;
    bus_idle();
    cfg_sel_i = 1'b1;
    cfg_re_i = 1'b1;
    cfg_addr_i = 7'd0;
    count = '0;
    for (int w = 1; w < 128; w++)
      read_word(7'(w));

    // every word written with both halves, then with one, then read back
    for (int w = 0; w < 128; w++)
      write_word(7'(w), 2'b11, $urandom);
    for (int w = 0; w < 128; w++)
      write_word(7'(w), 2'($urandom_range(1, 2)), $urandom);
    for (int w = 0; w < 128; w++)
      read_word(7'(w));

    // writes and reads of one word in the same cycle
    for (int n = 0; n < 40; n++) begin
      write_word(random_address(), 2'($urandom_range(1, 3)), $urandom);
      cfg_re_i = 1'b1;
    end

    // random traffic with sparse and dense counts
    for (int n = 0; n < 20000; n++)
      random_cycle(n < 10000 ? 5 : 60);

    // every counter to its limit and held there, then cleared while it counts
    @(negedge clk);
    bus_idle();
    count = '1;
    repeat (65540)
      @(negedge clk);
    for (int w = 96; w < 100; w++)
      read_word(7'(w));
    for (int w = 96; w < 100; w++) begin
      write_word(7'(w), 2'b01, $urandom);
      write_word(7'(w), 2'b10, $urandom);
    end
    count = '1;
    for (int w = 96; w < 100; w++)
      read_word(7'(w));

    // a reset in mid-traffic, then traffic right after it
    for (int n = 0; n < 200; n++)
      random_cycle(50);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (7)
      random_cycle(50);
    @(negedge clk);
    rst_n = 1'b1;
    cfg_sel_i = 1'b1;
    cfg_we_i = 2'b11;
    cfg_re_i = 1'b1;
    cfg_addr_i = 7'd1;
    cfg_wdata_i = $urandom;
    for (int n = 0; n < 2000; n++)
      random_cycle(20);

    repeat (4) begin
      @(negedge clk);
      bus_idle();
    end

    if (reads < 1000 || unmapped_reads < 20 || unmapped_writes < 20 || unselected_writes < 100 ||
        read_with_write < 20 || clear_with_count < 20 || saturated_counters != 7) begin
      errors++;
      $display("ERROR: thin stimulus: reads %0d, unmapped reads %0d, unmapped writes %0d, unselected writes %0d, read with write %0d, clear with count %0d, saturated counters %0d",
               reads, unmapped_reads, unmapped_writes, unselected_writes, read_with_write, clear_with_count,
               saturated_counters);
    end
    $display("coef_regs_tb: %0d cycles, %0d reads, %0d clears with a count, %0d counters saturated",
             cycle, reads, clear_with_count, saturated_counters);
    finish_bench();
  end

endmodule
