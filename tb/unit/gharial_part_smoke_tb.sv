`timescale 1ns/1ps
module gharial_part_smoke_tb #(
  parameter int LANES = 15,
  parameter int COPIES = 1
);
  import gharial_tb_pkg::*;

  localparam int P = (45 + LANES - 1) / LANES;
  localparam int PIX_W = (80 + P - 1) / P;
  localparam int MAX_CFG = 256;
  localparam int MAX_PIXELS = 4 * 8192;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // case files

  string       case_name;
  string       cases_root;
  logic [31:0] sizes [6];
  logic [47:0] cfg_entries [MAX_CFG];
  logic [47:0] reg_entries [MAX_CFG];
  logic [79:0] pixels [MAX_PIXELS];
  int          pixel_count;
  int unsigned stall_permille;
  int unsigned link_gap_permille;
  bit          corrupt_parity;
  int unsigned row_timeout;
  logic        strap_first;
  logic        strap_last;

  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "part_identity";
    end
    if (!$value$plusargs("cases=%s", cases_root)) begin
      cases_root = "tests/cases";
    end
    if (!$value$plusargs("stall_permille=%d", stall_permille)) begin
      stall_permille = 0;
    end
    if (!$value$plusargs("link_gap_permille=%d", link_gap_permille)) begin
      link_gap_permille = 0;
    end
    corrupt_parity = $test$plusargs("corrupt_parity");
    if (!$value$plusargs("row_timeout=%d", row_timeout)) begin
      row_timeout = 0;
    end
    case_dir = {cases_root, "/", case_name};
    $readmemh({case_dir, "/sizes.mem"}, sizes);
    pixel_count = sizes[2];
    if (sizes[1] > 0) begin
      $readmemh({case_dir, "/cfg.mem"}, cfg_entries, 0, sizes[1] - 1);
    end
    if (sizes[3] > 0) begin
      $readmemh({case_dir, "/regs.mem"}, reg_entries, 0, sizes[3] - 1);
    end
    $readmemh({case_dir, "/pix.mem"}, pixels, 0, pixel_count - 1);
    strap_first = sizes[4][0];
    strap_last = sizes[5][0];
  end

  // +row_timeout=N sets ROW_TIMEOUT after the case's writes, for runs whose
  // link gaps would otherwise time rows out where the case expects none.

  // the top's side of the partitions
  // Stall OR and freeze broadcast are one register each, and the seam
  // registers are frozen with the pipeline. Each copy's seams go to the other
  // copy, or back to itself when it is alone, and a module-edge input is tied
  // to zero. With +corrupt_parity every looped word has parity bit 63 flipped,
  // which leaves the pixels as they are and counts each word that a side uses.

  logic [COPIES-1:0] lock_stall_o;
  logic [COPIES-1:0] lock_row0_ready_o;
  logic              lock_freeze_i;
  logic              lock_fill_i;
  logic              stall_or;
  logic              fill_and;
  logic              bench_stall;
  int                bench_stall_left;

  always @(posedge clk) begin
    if (!rst_n) begin
      stall_or <= 1'b0;
      lock_freeze_i <= 1'b0;
      fill_and <= 1'b0;
      lock_fill_i <= 1'b0;
      bench_stall <= 1'b0;
      bench_stall_left = 0;
    end else begin
      if (bench_stall_left > 0) begin
        bench_stall_left--;
      end else if (chance(stall_permille)) begin
        bench_stall_left = random_range(1, 12);
      end
      bench_stall <= bench_stall_left > 0;
      stall_or <= (|lock_stall_o) || bench_stall;
      lock_freeze_i <= stall_or;
      fill_and <= &lock_row0_ready_o;
      lock_fill_i <= fill_and;
    end
  end

  logic [63:0] seam_first_o [COPIES];
  logic [63:0] seam_last_o [COPIES];
  logic [63:0] seam_vert_o [COPIES];
  logic [63:0] first_route [COPIES];
  logic [63:0] last_route [COPIES];
  logic [63:0] vert_route [COPIES];

  for (genvar copy = 0; copy < COPIES; copy++) begin : route_g
    always @(posedge clk) begin
      if (!rst_n) begin
        first_route[copy] <= '0;
        last_route[copy] <= '0;
        vert_route[copy] <= '0;
      end else if (!lock_freeze_i) begin
        first_route[copy] <= seam_first_o[COPIES - 1 - copy] ^ {corrupt_parity, 63'b0};
        last_route[copy] <= seam_last_o[COPIES - 1 - copy] ^ {corrupt_parity, 63'b0};
        vert_route[copy] <= seam_vert_o[COPIES - 1 - copy] ^ {corrupt_parity, 63'b0};
      end
    end
  end

  // configuration bus, shared by the copies

  logic [COPIES-1:0] cfg_sel_i = '0;
  logic [1:0]        cfg_we_i = '0;
  logic              cfg_re_i = 1'b0;
  logic [6:0]        cfg_addr_i = '0;
  logic [31:0]       cfg_wdata_i = '0;
  logic [31:0]       cfg_rdata_o [COPIES];

  // link
  // The copies read the same packets, each with its own random gaps.

  logic              link_load = 1'b0;
  logic              link_run = 1'b0;
  int unsigned       words_sent [COPIES];
  int                received [COPIES];
  longint            frame_start [4];

  // partitions and their pixel checks

  for (genvar copy = 0; copy < COPIES; copy++) begin : copy_g
    logic [31:0]        link_tdata;
    logic               link_tvalid;
    logic               link_tready;
    logic               link_tlast;
    logic               link_tuser;
    logic               link_done;
    logic [PIX_W-1:0]   pix_data_o;
    logic               pix_valid_o;
    logic [15:0]        scan_out;
    int                 chunk = P;
    logic [PIX_W*P-1:0] gathered;

    gharial_part #(.LANES(LANES)) dut (
      .clk                (clk),
      .rst_n              (rst_n),
      .scan_en            (1'b0),
      .test_mode          (1'b0),
      .scan_in            (16'h0000),
      .scan_out           (scan_out),
      .link_tdata         (link_tdata),
      .link_tvalid        (link_tvalid),
      .link_tready        (link_tready),
      .link_tlast         (link_tlast),
      .link_tuser         (link_tuser),
      .seam_first_i       (strap_first ? first_route[copy] : 64'h0),
      .seam_first_o       (seam_first_o[copy]),
      .seam_last_i        (strap_last ? last_route[copy] : 64'h0),
      .seam_last_o        (seam_last_o[copy]),
      .seam_vert_i        (vert_route[copy]),
      .seam_vert_o        (seam_vert_o[copy]),
      .pix_data_o         (pix_data_o),
      .pix_valid_o        (pix_valid_o),
      .lock_stall_o       (lock_stall_o[copy]),
      .lock_freeze_i      (lock_freeze_i),
      .lock_row0_ready_o  (lock_row0_ready_o[copy]),
      .lock_fill_i        (lock_fill_i),
      .lock_run_i         (1'b1),
      .cfg_sel_i          (cfg_sel_i[copy]),
      .cfg_we_i           (cfg_we_i),
      .cfg_re_i           (cfg_re_i),
      .cfg_addr_i         (cfg_addr_i),
      .cfg_wdata_i        (cfg_wdata_i),
      .cfg_rdata_o        (cfg_rdata_o[copy]),
      .strap_first_seam_i (strap_first),
      .strap_last_seam_i  (strap_last)
    );

    link_source source (
      .clk          (clk),
      .load         (link_load),
      .restart      (1'b0),
      .run          (link_run),
      .size         (sizes[0]),
      .gap_permille (link_gap_permille),
      .gap_max      (400),
      .late_pause   (0),
      .toggle       (60'h0),
      .damaged_row  (-1),
      .repeated_row (-1),
      .tdata        (link_tdata),
      .tvalid       (link_tvalid),
      .tready       (link_tready),
      .tlast        (link_tlast),
      .tuser        (link_tuser),
      .done         (link_done),
      .words_sent   (words_sent[copy])
    );

    // Bus cycles are taken at advancing edges only, as the top's frozen
    // register takes them.

    initial begin
      received[copy] = 0;
    end

    task automatic check_pixel(input logic [PIX_W*P-1:0] value);
      int index;
      index = received[copy];
      if ((value >> 80) != '0) begin
        fail($sformatf("copy %0d pixel %0d has bits set past bit 79", copy, index));
      end
      if (index >= pixel_count) begin
        fail($sformatf("copy %0d pixel %0d is more than the case expects", copy, index));
      end else if (value[79:0] !== pixels[index]) begin
        fail($sformatf("copy %0d pixel %0d (row %0d column %0d of frame %0d): got %020x, expected %020x",
                       copy, index, (index / 128) % 64, index % 128, index / 8192, value[79:0],
                       pixels[index]));
      end
      received[copy] = index + 1;
    endtask

    always @(posedge clk) begin
      logic taken;
      taken = 1'b0;
      if (rst_n && !lock_freeze_i) begin
        if (pix_valid_o) begin
          if (chunk < P) begin
            fail($sformatf("copy %0d pixel %0d started before the last one ended", copy, received[copy]));
          end
          if (copy == 0 && received[copy] % 8192 == 0 && received[copy] / 8192 < 4) begin
            frame_start[received[copy] / 8192] = cycle;
          end
          gathered = '0;
          gathered[PIX_W-1:0] = pix_data_o;
          chunk = 1;
          taken = 1'b1;
        end else if (chunk < P) begin
          gathered[PIX_W*chunk +: PIX_W] = pix_data_o;
          chunk++;
          taken = 1'b1;
        end
        if (taken && chunk == P) begin
          check_pixel(gathered);
        end
      end
    end

    // no macro access while frozen
    always @(posedge clk) begin
      if (rst_n && lock_freeze_i) begin
        if (dut.u_line.mem0.macro.ce_in || dut.u_line.mem1.macro.ce_in) begin
          fail($sformatf("copy %0d: a line buffer macro was accessed while frozen", copy));
        end
        if (dut.u_reorder.bank_even.macro.ren_in || dut.u_reorder.bank_odd.macro.ren_in) begin
          fail($sformatf("copy %0d: a row buffer macro was read while frozen", copy));
        end
      end
    end
  end

  // freeze rule
  // A stall request held by the top's OR register after edge n leaves every
  // pipeline register of the first copy as it was from edge n+2 on.

  logic [2:0]    stall_history;
  int            pipe_edges = 0;
  int            lanes_edges = 0;
  int            pipe_edges_before = 0;
  int            lanes_edges_before = 0;
  logic [2047:0] state_now;
  logic [2047:0] state_before;
  int            frozen_edges = 0;

  always @(posedge copy_g[0].dut.clk_pipe) begin
    pipe_edges++;
  end

  always @(posedge copy_g[0].dut.clk_lanes) begin
    lanes_edges++;
  end

  function automatic logic [2047:0] pipeline_state();
    return {copy_g[0].dut.u_ctrl.slot, copy_g[0].dut.u_ctrl.phase, copy_g[0].dut.u_ctrl.left,
            copy_g[0].dut.u_ctrl.mode, copy_g[0].dut.u_ctrl.pass, copy_g[0].dut.u_ctrl.head_pop,
            copy_g[0].dut.u_ctrl.rd_en, copy_g[0].dut.u_ctrl.mem_enable,
            copy_g[0].dut.u_line.read_word0, copy_g[0].dut.u_line.read_word1,
            copy_g[0].dut.u_line.write_word, copy_g[0].dut.u_window.right[0],
            copy_g[0].dut.u_window.right[1], copy_g[0].dut.u_window.right[2],
            copy_g[0].dut.u_window.middle[1], copy_g[0].dut.u_window.left[0],
            copy_g[0].dut.u_window.left[2], copy_g[0].dut.seam_first_o, copy_g[0].dut.seam_last_o,
            copy_g[0].dut.seam_vert_o, copy_g[0].dut.u_seam.vertical_in, copy_g[0].dut.u_seam.pending,
            copy_g[0].dut.rd_pixel, copy_g[0].dut.op_valid, copy_g[0].dut.op_edge,
            copy_g[0].dut.res_valid, copy_g[0].dut.res_pixel, copy_g[0].dut.pix_valid_o,
            copy_g[0].dut.pix_data_o, copy_g[0].dut.pix_rest};
  endfunction

  always @(negedge clk) begin
    if (!rst_n) begin
      stall_history <= '0;
    end else begin
      state_now = pipeline_state();
      if (stall_history[1]) begin
        frozen_edges++;
        if (state_now !== state_before) begin
          fail("a pipeline register changed although the stall request was high two edges before");
        end
        if (pipe_edges != pipe_edges_before || lanes_edges != lanes_edges_before) begin
          fail("a pipeline clock pulsed although the stall request was high two edges before");
        end
      end
      state_before = state_now;
      stall_history <= {stall_history[1:0], stall_or};
    end
    pipe_edges_before = pipe_edges;
    lanes_edges_before = lanes_edges;
  end

  // configuration bus

  task automatic cfg_write(input logic [6:0] word, input logic [31:0] data);
    @(posedge clk);
    cfg_sel_i <= '1;
    cfg_we_i <= 2'b11;
    cfg_addr_i <= word;
    cfg_wdata_i <= data;
    @(posedge clk);
    cfg_sel_i <= '0;
    cfg_we_i <= 2'b00;
  endtask

  task automatic cfg_read(input int copy, input logic [6:0] word, output logic [31:0] data);
    @(posedge clk);
    cfg_sel_i <= COPIES'(1) << copy;
    cfg_re_i <= 1'b1;
    cfg_addr_i <= word;
    @(posedge clk);
    cfg_sel_i <= '0;
    cfg_re_i <= 1'b0;
    @(posedge clk);
    #0.1;
    data = cfg_rdata_o[copy];
  endtask

  // run

  function automatic bit all_received();
    for (int copy = 0; copy < COPIES; copy++) begin
      if (received[copy] < pixel_count) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    logic [31:0] data;
    logic [31:0] expected;
    longint      limit;
    int unsigned seed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    seed_random(seed);
    repeat (12) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    for (int index = 0; index < sizes[1]; index++) begin
      cfg_write(cfg_entries[index][38:32], cfg_entries[index][31:0]);
    end
    if (row_timeout != 0) begin
      cfg_write(7'd100, row_timeout);
    end

    @(posedge clk);
    link_load <= 1'b1;
    @(posedge clk);
    link_load <= 1'b0;
    link_run <= 1'b1;

    limit = cycle + 400000 * (pixel_count / 8192 + 1);
    while (!all_received() && cycle < limit && !too_many_errors()) begin
      @(posedge clk);
    end
    for (int copy = 0; copy < COPIES; copy++) begin
      if (received[copy] < pixel_count) begin
        fail($sformatf("copy %0d: %0d of %0d pixels after %0d cycles", copy, received[copy], pixel_count,
                       cycle));
      end
    end

    repeat (2000) @(posedge clk);
    for (int copy = 0; copy < COPIES; copy++) begin
      for (int index = 0; index < sizes[3]; index++) begin
        expected = reg_entries[index][31:0];
        if (corrupt_parity && reg_entries[index][38:32] == 7'd99) begin
          expected = (pixel_count / 8192) * (128 + 3 * 64 * (int'(strap_first) + int'(strap_last)));
        end
        if (row_timeout != 0 && reg_entries[index][38:32] == 7'd100) begin
          expected = row_timeout;
        end
        cfg_read(copy, reg_entries[index][38:32], data);
        if (data !== expected) begin
          fail($sformatf("copy %0d register word %0d reads %08x, expected %08x", copy,
                         reg_entries[index][38:32], data, expected));
        end
      end
    end

    if (pixel_count >= 16384) begin
      $display("FIGURE part_frame_cycles %0d", frame_start[1] - frame_start[0]);
    end
    $display("case %s, %0d copies: %0d pixels each, %0d frozen edges checked", case_name, COPIES,
             received[0], frozen_edges);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
