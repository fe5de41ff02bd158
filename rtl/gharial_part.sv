module gharial_part #(
  parameter int LANES = 15,
  localparam int P = (45 + LANES - 1) / LANES,
  localparam int PIX_W = (80 + P - 1) / P
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             test_mode,
  input  logic [15:0]      scan_in,
  output logic [15:0]      scan_out,

  input  logic [31:0]      link_tdata,
  input  logic             link_tvalid,
  output logic             link_tready,
  input  logic             link_tlast,
  input  logic             link_tuser,

  input  logic [63:0]      seam_first_i,
  output logic [63:0]      seam_first_o,
  input  logic [63:0]      seam_last_i,
  output logic [63:0]      seam_last_o,
  input  logic [63:0]      seam_vert_i,
  output logic [63:0]      seam_vert_o,

  output logic [PIX_W-1:0] pix_data_o,
  output logic             pix_valid_o,

  output logic             lock_stall_o,
  input  logic             lock_freeze_i,
  output logic             lock_row0_ready_o,
  output logic [14:0]      lock_row0_step_o,
  input  logic             lock_fill_i,
  input  logic [14:0]      lock_step_i,
  input  logic             lock_run_i,

  input  logic             cfg_sel_i,
  input  logic [1:0]       cfg_we_i,
  input  logic             cfg_re_i,
  input  logic [6:0]       cfg_addr_i,
  input  logic [31:0]      cfg_wdata_i,
  output logic [31:0]      cfg_rdata_o,

  input  logic             strap_first_seam_i,
  input  logic             strap_last_seam_i
);

  // The chains are stitched in layout, which replaces these feedthroughs.
  assign scan_out = scan_in;

  // pipeline clocks
  // The lanes get a gate of their own because they hold most of the registers.

  logic clk_pipe;
  logic clk_lanes;

  clock_gate gate_pipe (
    .clk       (clk),
    .enable    (~lock_freeze_i),
    .test_mode (test_mode),
    .clk_gated (clk_pipe)
  );

  clock_gate gate_lanes (
    .clk       (clk),
    .enable    (~lock_freeze_i),
    .test_mode (test_mode),
    .clk_gated (clk_lanes)
  );

  // straps

  logic first_seam;
  logic last_seam;

  always_ff @(posedge clk) begin
    first_seam <= strap_first_seam_i;
    last_seam <= strap_last_seam_i;
  end

  // link and row buffers

  logic [1:0]  buffer_free;
  logic        alloc;
  logic        alloc_buffer;
  logic [15:0] alloc_frame;
  logic [5:0]  alloc_row;
  logic        discard;
  logic        discard_buffer;
  logic        wr_en;
  logic        wr_buffer;
  logic [5:0]  wr_pair;
  logic [4:0]  wr_field;
  logic [11:0] wr_even;
  logic [11:0] wr_odd;
  logic        commit;
  logic        commit_buffer;
  logic        cnt_crc;
  logic        cnt_framing;

  logic        head_valid;
  logic [15:0] head_frame;
  logic [5:0]  head_row;
  logic        next_valid;
  logic [15:0] next_frame;
  logic [5:0]  next_row;
  logic        head_pop;
  logic        rd_en;
  logic        rd_next;
  logic [6:0]  rd_col;
  logic [59:0] rd_pixel;

  link_rx u_link (
    .clk            (clk),
    .rst_n          (rst_n),
    .lock_run       (lock_run_i),
    .link_tdata     (link_tdata),
    .link_tvalid    (link_tvalid),
    .link_tready    (link_tready),
    .link_tlast     (link_tlast),
    .link_tuser     (link_tuser),
    .buffer_free    (buffer_free),
    .alloc          (alloc),
    .alloc_buffer   (alloc_buffer),
    .alloc_frame    (alloc_frame),
    .alloc_row      (alloc_row),
    .discard        (discard),
    .discard_buffer (discard_buffer),
    .wr_en          (wr_en),
    .wr_buffer      (wr_buffer),
    .wr_pair        (wr_pair),
    .wr_field       (wr_field),
    .wr_even        (wr_even),
    .wr_odd         (wr_odd),
    .commit         (commit),
    .commit_buffer  (commit_buffer),
    .cnt_crc        (cnt_crc),
    .cnt_framing    (cnt_framing)
  );

  reorder u_reorder (
    .clk            (clk),
    .clk_pipe       (clk_pipe),
    .rst_n          (rst_n),
    .freeze         (lock_freeze_i),
    .buffer_free    (buffer_free),
    .alloc          (alloc),
    .alloc_buffer   (alloc_buffer),
    .alloc_frame    (alloc_frame),
    .alloc_row      (alloc_row),
    .discard        (discard),
    .discard_buffer (discard_buffer),
    .wr_en          (wr_en),
    .wr_buffer      (wr_buffer),
    .wr_pair        (wr_pair),
    .wr_field       (wr_field),
    .wr_even        (wr_even),
    .wr_odd         (wr_odd),
    .commit         (commit),
    .commit_buffer  (commit_buffer),
    .head_valid     (head_valid),
    .head_frame     (head_frame),
    .head_row       (head_row),
    .next_valid     (next_valid),
    .next_frame     (next_frame),
    .next_row       (next_row),
    .head_pop       (head_pop),
    .rd_en          (rd_en),
    .rd_next        (rd_next),
    .rd_col         (rd_col),
    .rd_pixel       (rd_pixel)
  );

  // sequencer

  logic [15:0] row_timeout;
  logic [1:0]  mem_enable;
  logic [1:0]  mem_write;
  logic [6:0]  mem0_address;
  logic [6:0]  mem1_address;
  logic        data_load;
  logic        capture;
  logic        north_macro;
  logic        north_zero;
  logic        capture_early;
  logic        shift;
  logic        south_zero;
  logic        load_vertical;
  logic        compute;
  logic        column_first;
  logic        column_last;
  logic        column_near_first;
  logic        column_near_last;
  logic        row_near_gap;
  logic        row_gap;
  logic [2:0]  first_send;
  logic [2:0]  last_send;
  logic        vertical_send;
  logic        gap_pass;
  logic        cnt_missing;
  logic        cnt_late;
  logic        cnt_timeout;

  part_ctrl #(.P(P)) u_ctrl (
    .clk               (clk),
    .clk_pipe          (clk_pipe),
    .rst_n             (rst_n),
    .freeze            (lock_freeze_i),
    .lock_fill         (lock_fill_i),
    .lock_step         (lock_step_i),
    .lock_stall        (lock_stall_o),
    .lock_row0_ready   (lock_row0_ready_o),
    .lock_row0_step    (lock_row0_step_o),
    .row_timeout       (row_timeout),
    .head_valid        (head_valid),
    .head_frame        (head_frame),
    .head_row          (head_row),
    .head_pop          (head_pop),
    .rd_en             (rd_en),
    .rd_next           (rd_next),
    .rd_col            (rd_col),
    .mem_enable        (mem_enable),
    .mem_write         (mem_write),
    .mem0_address      (mem0_address),
    .mem1_address      (mem1_address),
    .data_load         (data_load),
    .capture           (capture),
    .north_macro       (north_macro),
    .north_zero        (north_zero),
    .capture_early     (capture_early),
    .shift             (shift),
    .south_zero        (south_zero),
    .load_vertical     (load_vertical),
    .compute           (compute),
    .column_first      (column_first),
    .column_last       (column_last),
    .column_near_first (column_near_first),
    .column_near_last  (column_near_last),
    .row_near_gap      (row_near_gap),
    .row_gap           (row_gap),
    .first_send        (first_send),
    .last_send         (last_send),
    .vertical_send     (vertical_send),
    .gap_pass          (gap_pass),
    .cnt_missing       (cnt_missing),
    .cnt_late          (cnt_late),
    .cnt_timeout       (cnt_timeout)
  );

  // line buffers

  logic [59:0] north_word;
  logic [59:0] center_word;

  line_buf u_line (
    .clk           (clk),
    .clk_pipe      (clk_pipe),
    .freeze        (lock_freeze_i),
    .mem_enable    (mem_enable),
    .mem_write     (mem_write),
    .mem0_address  (mem0_address),
    .mem1_address  (mem1_address),
    .data_load     (data_load),
    .data_zero     (south_zero),
    .link_pixel    (rd_pixel),
    .capture       (capture),
    .capture_early (capture_early),
    .north_macro   (north_macro),
    .north_zero    (north_zero),
    .north_word    (north_word),
    .center_word   (center_word)
  );

  // seams

  logic [59:0] first_word;
  logic [59:0] last_word;
  logic [59:0] vertical_word;
  logic [2:0]  first_capture;
  logic [2:0]  last_capture;
  logic [59:0] right_center;
  logic [59:0] right_south;
  logic        cnt_seam;

  seam_io #(.P(P)) u_seam (
    .clk           (clk),
    .clk_pipe      (clk_pipe),
    .rst_n         (rst_n),
    .freeze        (lock_freeze_i),
    .first_seam    (first_seam),
    .last_seam     (last_seam),
    .seam_first_i  (seam_first_i),
    .seam_last_i   (seam_last_i),
    .seam_vert_i   (seam_vert_i),
    .seam_first_o  (seam_first_o),
    .seam_last_o   (seam_last_o),
    .seam_vert_o   (seam_vert_o),
    .first_send    (first_send),
    .last_send     (last_send),
    .vertical_send (vertical_send),
    .gap_pass      (gap_pass),
    .load_vertical (load_vertical),
    .north_word    (north_word),
    .center_word   (center_word),
    .right_center  (right_center),
    .right_south   (right_south),
    .first_word    (first_word),
    .last_word     (last_word),
    .vertical_word (vertical_word),
    .first_capture (first_capture),
    .last_capture  (last_capture),
    .cnt_seam      (cnt_seam)
  );

  // window

  logic        op_valid;
  logic [1:0]  op_class;
  logic [59:0] op_center;
  logic [69:0] op_edge;
  logic [69:0] op_corner;

  window u_window (
    .clk_pipe          (clk_pipe),
    .rst_n             (rst_n),
    .first_seam        (first_seam),
    .last_seam         (last_seam),
    .shift             (shift),
    .gap_pass          (gap_pass),
    .south_zero        (south_zero),
    .load_vertical     (load_vertical),
    .compute           (compute),
    .column_first      (column_first),
    .column_last       (column_last),
    .column_near_first (column_near_first),
    .column_near_last  (column_near_last),
    .row_near_gap      (row_near_gap),
    .row_gap           (row_gap),
    .north_word        (north_word),
    .center_word       (center_word),
    .link_word         (rd_pixel),
    .vertical_word     (vertical_word),
    .first_capture     (first_capture),
    .last_capture      (last_capture),
    .first_word        (first_word),
    .last_word         (last_word),
    .op_valid          (op_valid),
    .op_class          (op_class),
    .op_center         (op_center),
    .op_edge           (op_edge),
    .op_corner         (op_corner),
    .right_center      (right_center),
    .right_south       (right_south)
  );

  // correction

  logic [2879:0] coef;
  logic          res_valid;
  logic [79:0]   res_pixel;
  logic          res_saturated;
  logic          cnt_saturated;

  corr_lanes #(.LANES(LANES)) u_lanes (
    .clk           (clk_lanes),
    .rst_n         (rst_n),
    .op_valid      (op_valid),
    .op_class      (op_class),
    .op_center     (op_center),
    .op_edge       (op_edge),
    .op_corner     (op_corner),
    .coef          (coef),
    .res_valid     (res_valid),
    .res_pixel     (res_pixel),
    .res_saturated (res_saturated)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_saturated <= 1'b0;
    end else begin
      cnt_saturated <= res_valid && res_saturated && !lock_freeze_i;
    end
  end

  coef_regs u_coef (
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
    .cnt_crc       (cnt_crc),
    .cnt_framing   (cnt_framing),
    .cnt_missing   (cnt_missing),
    .cnt_late      (cnt_late),
    .cnt_timeout   (cnt_timeout),
    .cnt_saturated (cnt_saturated),
    .cnt_seam      (cnt_seam)
  );

  // pixel bus
  // A pixel leaves over P cycles, PIX_W bits a cycle from bit 0, with zeros
  // past bit 79.

  logic [PIX_W*P-1:0] pix_rest;

  always_ff @(posedge clk_pipe) begin
    if (!rst_n) begin
      pix_valid_o <= 1'b0;
      pix_data_o <= '0;
      pix_rest <= '0;
    end else if (res_valid) begin
      pix_valid_o <= 1'b1;
      pix_data_o <= res_pixel[PIX_W-1:0];
      pix_rest <= (PIX_W*P)'(res_pixel) >> PIX_W;
    end else begin
      pix_valid_o <= 1'b0;
      pix_data_o <= pix_rest[PIX_W-1:0];
      pix_rest <= pix_rest >> PIX_W;
    end
  end

endmodule
