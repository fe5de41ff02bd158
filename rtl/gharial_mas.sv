module gharial_mas (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_axil_n,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         frame_sync,
  output logic         div_phase,

  input  logic [31:0]  link0_tdata,
  input  logic         link0_tvalid,
  output logic         link0_tready,
  input  logic         link0_tlast,
  input  logic         link0_tuser,

  input  logic [31:0]  link1_tdata,
  input  logic         link1_tvalid,
  output logic         link1_tready,
  input  logic         link1_tlast,
  input  logic         link1_tuser,

  input  logic [31:0]  link2_tdata,
  input  logic         link2_tvalid,
  output logic         link2_tready,
  input  logic         link2_tlast,
  input  logic         link2_tuser,

  input  logic [31:0]  link3_tdata,
  input  logic         link3_tvalid,
  output logic         link3_tready,
  input  logic         link3_tlast,
  input  logic         link3_tuser,

  input  logic [31:0]  link4_tdata,
  input  logic         link4_tvalid,
  output logic         link4_tready,
  input  logic         link4_tlast,
  input  logic         link4_tuser,

  input  logic [31:0]  link5_tdata,
  input  logic         link5_tvalid,
  output logic         link5_tready,
  input  logic         link5_tlast,
  input  logic         link5_tuser,

  input  logic [31:0]  link6_tdata,
  input  logic         link6_tvalid,
  output logic         link6_tready,
  input  logic         link6_tlast,
  input  logic         link6_tuser,

  input  logic [31:0]  link7_tdata,
  input  logic         link7_tvalid,
  output logic         link7_tready,
  input  logic         link7_tlast,
  input  logic         link7_tuser,

  output logic [127:0] strm0_tdata,
  output logic         strm0_tvalid,
  input  logic         strm0_tready,
  output logic         strm0_tlast,
  output logic         strm0_tuser,

  output logic [127:0] strm1_tdata,
  output logic         strm1_tvalid,
  input  logic         strm1_tready,
  output logic         strm1_tlast,
  output logic         strm1_tuser,

  input  logic [13:0]  axil_awaddr,
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  output logic [1:0]   axil_bresp,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  input  logic [13:0]  axil_araddr,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,
  output logic         axil_rvalid,
  input  logic         axil_rready
);

  // The partition sets LANES itself; these copies size the pixel buses and must match.
  localparam int LANES = 15;
  localparam int P = (45 + LANES - 1) / LANES;
  localparam int PIX_W = (80 + P - 1) / P;

  // chains are stitched in layout
  assign scan_out = '0;

  // clocks and resets
  // The top's logic takes its reset from copies of one register, a copy for each link
  // (0 to 7) and for each unit, since they stand all over the die.

  localparam int RESET_LOCKSTEP = 8;
  localparam int RESET_SPLIT = 9;
  localparam int RESET_PACK = 10;
  localparam int RESET_SLAVE = 12;
  localparam int RESETS = 13;

  logic              axil_clk;
  logic [7:0]        rst_part_n;
  logic [RESETS-1:0] rst_core_n;
  logic              core_ready;
  logic              rst_axil_sync_n;
  logic              core_open;
  logic              axil_open;

  clk_rst #(
    .CORE_COPIES (RESETS)
  ) u_clk_rst (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_axil_n      (rst_axil_n),
    .test_mode       (test_mode),
    .axil_clk        (axil_clk),
    .div_phase       (div_phase),
    .rst_part_n      (rst_part_n),
    .rst_core_n      (rst_core_n),
    .core_ready      (core_ready),
    .rst_axil_sync_n (rst_axil_sync_n)
  );

  // Port readies and valids drop as soon as a reset input falls, before the synchronized
  // reset reaches the logic behind them.
  assign core_open = rst_n;
  assign axil_open = rst_n & rst_axil_n;

  // lockstep

  logic [7:0]  part_stall;
  logic [7:0]  part_freeze;
  logic [7:0]  row0_ready;
  logic [7:0][14:0] row0_step;
  logic [7:0]  part_fill;
  logic [14:0] part_step;
  logic        link_run;
  logic        top_stall;
  logic [3:0]  top_advance;
  logic        stall_clear;
  logic [15:0] frame_sync_count;
  logic [15:0] stall_count;
  logic        clk_frozen;

  lockstep u_lockstep (
    .clk              (clk),
    .rst_n            (rst_core_n[RESET_LOCKSTEP]),
    .part_stall       (part_stall),
    .top_stall        (top_stall),
    .part_freeze      (part_freeze),
    .top_advance      (top_advance),
    .row0_ready       (row0_ready),
    .row0_step        (row0_step),
    .part_fill        (part_fill),
    .part_step        (part_step),
    .frame_sync       (frame_sync),
    .link_run         (link_run),
    .stall_clear      (stall_clear),
    .frame_sync_count (frame_sync_count),
    .stall_count      (stall_count)
  );

  clock_gate u_gate_frozen (
    .clk       (clk),
    .enable    (top_advance[0]),
    .test_mode (test_mode),
    .clk_gated (clk_frozen)
  );

  // links
  // Links of the partitions that do not touch the south or west edge (B0, B1, B2) run
  // through the channels and get a second stage. B0's comes from the south past A0 to
  // its pins on the far side, about 250 um, and gets a third.

  logic [7:0][31:0] port_tdata;
  logic [7:0]       port_tvalid;
  logic [7:0]       port_tready;
  logic [7:0]       port_tlast;
  logic [7:0]       port_tuser;
  logic [7:0][31:0] part_link_tdata;
  logic [7:0]       part_link_tvalid;
  logic [7:0]       part_link_tready;
  logic [7:0]       part_link_tlast;
  logic [7:0]       part_link_tuser;
  logic [7:0]       part_link_run;

  assign port_tdata[0] = link0_tdata;
  assign port_tvalid[0] = link0_tvalid;
  assign port_tlast[0] = link0_tlast;
  assign port_tuser[0] = link0_tuser;
  assign link0_tready = port_tready[0];

  assign port_tdata[1] = link1_tdata;
  assign port_tvalid[1] = link1_tvalid;
  assign port_tlast[1] = link1_tlast;
  assign port_tuser[1] = link1_tuser;
  assign link1_tready = port_tready[1];

  assign port_tdata[2] = link2_tdata;
  assign port_tvalid[2] = link2_tvalid;
  assign port_tlast[2] = link2_tlast;
  assign port_tuser[2] = link2_tuser;
  assign link2_tready = port_tready[2];

  assign port_tdata[3] = link3_tdata;
  assign port_tvalid[3] = link3_tvalid;
  assign port_tlast[3] = link3_tlast;
  assign port_tuser[3] = link3_tuser;
  assign link3_tready = port_tready[3];

  assign port_tdata[4] = link4_tdata;
  assign port_tvalid[4] = link4_tvalid;
  assign port_tlast[4] = link4_tlast;
  assign port_tuser[4] = link4_tuser;
  assign link4_tready = port_tready[4];

  assign port_tdata[5] = link5_tdata;
  assign port_tvalid[5] = link5_tvalid;
  assign port_tlast[5] = link5_tlast;
  assign port_tuser[5] = link5_tuser;
  assign link5_tready = port_tready[5];

  assign port_tdata[6] = link6_tdata;
  assign port_tvalid[6] = link6_tvalid;
  assign port_tlast[6] = link6_tlast;
  assign port_tuser[6] = link6_tuser;
  assign link6_tready = port_tready[6];

  assign port_tdata[7] = link7_tdata;
  assign port_tvalid[7] = link7_tvalid;
  assign port_tlast[7] = link7_tlast;
  assign port_tuser[7] = link7_tuser;
  assign link7_tready = port_tready[7];

  for (genvar k = 0; k < 8; k++) begin : g_link
    link_pipe #(
      .STAGES (k == 4 ? 3 : k == 5 || k == 6 ? 2 : 1)
    ) u_link_pipe (
      .clk       (clk),
      .rst_n     (rst_core_n[k]),
      .port_open (core_open),
      .s_tdata   (port_tdata[k]),
      .s_tvalid  (port_tvalid[k]),
      .s_tready  (port_tready[k]),
      .s_tlast   (port_tlast[k]),
      .s_tuser   (port_tuser[k]),
      .s_run     (link_run),
      .m_tdata   (part_link_tdata[k]),
      .m_tvalid  (part_link_tvalid[k]),
      .m_tready  (part_link_tready[k]),
      .m_tlast   (part_link_tlast[k]),
      .m_tuser   (part_link_tuser[k]),
      .m_run     (part_link_run[k])
    );
  end

  // partitions, chips A0 to A3 and B0 to B3

  logic [7:0][63:0]      seam_first_in;
  logic [7:0][63:0]      seam_first_out;
  logic [7:0][63:0]      seam_last_in;
  logic [7:0][63:0]      seam_last_out;
  logic [7:0][63:0]      seam_vert_in;
  logic [7:0][63:0]      seam_vert_out;
  logic [7:0][PIX_W-1:0] pix_data;
  logic [7:0]            pix_valid;
  logic [7:0]            cfg_sel;
  logic [1:0]            cfg_we;
  logic                  cfg_re;
  logic [6:0]            cfg_addr;
  logic [31:0]           cfg_wdata;
  logic [7:0][31:0]      cfg_rdata;
  logic [7:0]            part_sel;
  logic [7:0][1:0]       part_we;
  logic [7:0]            part_re;
  logic [7:0][6:0]       part_addr;
  logic [7:0][31:0]      part_wdata;
  logic [7:0][31:0]      part_rdata;

  gharial_part u_part_a0 (
    .clk                (clk),
    .rst_n              (rst_part_n[0]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (16'd0),
    .scan_out           (),
    .link_tdata         (part_link_tdata[0]),
    .link_tvalid        (part_link_tvalid[0]),
    .link_tready        (part_link_tready[0]),
    .link_tlast         (part_link_tlast[0]),
    .link_tuser         (part_link_tuser[0]),
    .seam_first_i       (seam_first_in[0]),
    .seam_first_o       (seam_first_out[0]),
    .seam_last_i        (seam_last_in[0]),
    .seam_last_o        (seam_last_out[0]),
    .seam_vert_i        (seam_vert_in[0]),
    .seam_vert_o        (seam_vert_out[0]),
    .pix_data_o         (pix_data[0]),
    .pix_valid_o        (pix_valid[0]),
    .lock_stall_o       (part_stall[0]),
    .lock_freeze_i      (part_freeze[0]),
    .lock_row0_ready_o  (row0_ready[0]),
    .lock_row0_step_o   (row0_step[0]),
    .lock_fill_i        (part_fill[0]),
    .lock_step_i        (part_step),
    .lock_run_i         (part_link_run[0]),
    .cfg_sel_i          (part_sel[0]),
    .cfg_we_i           (part_we[0]),
    .cfg_re_i           (part_re[0]),
    .cfg_addr_i         (part_addr[0]),
    .cfg_wdata_i        (part_wdata[0]),
    .cfg_rdata_o        (part_rdata[0]),
    .strap_first_seam_i (1'b0),
    .strap_last_seam_i  (1'b1)
  );

  gharial_part u_part_a1 (
    .clk                (clk),
    .rst_n              (rst_part_n[1]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (16'd0),
    .scan_out           (),
    .link_tdata         (part_link_tdata[1]),
    .link_tvalid        (part_link_tvalid[1]),
    .link_tready        (part_link_tready[1]),
    .link_tlast         (part_link_tlast[1]),
    .link_tuser         (part_link_tuser[1]),
    .seam_first_i       (seam_first_in[1]),
    .seam_first_o       (seam_first_out[1]),
    .seam_last_i        (seam_last_in[1]),
    .seam_last_o        (seam_last_out[1]),
    .seam_vert_i        (seam_vert_in[1]),
    .seam_vert_o        (seam_vert_out[1]),
    .pix_data_o         (pix_data[1]),
    .pix_valid_o        (pix_valid[1]),
    .lock_stall_o       (part_stall[1]),
    .lock_freeze_i      (part_freeze[1]),
    .lock_row0_ready_o  (row0_ready[1]),
    .lock_row0_step_o   (row0_step[1]),
    .lock_fill_i        (part_fill[1]),
    .lock_step_i        (part_step),
    .lock_run_i         (part_link_run[1]),
    .cfg_sel_i          (part_sel[1]),
    .cfg_we_i           (part_we[1]),
    .cfg_re_i           (part_re[1]),
    .cfg_addr_i         (part_addr[1]),
    .cfg_wdata_i        (part_wdata[1]),
    .cfg_rdata_o        (part_rdata[1]),
    .strap_first_seam_i (1'b1),
    .strap_last_seam_i  (1'b1)
  );

  gharial_part u_part_a2 (
    .clk                (clk),
    .rst_n              (rst_part_n[2]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (16'd0),
    .scan_out           (),
    .link_tdata         (part_link_tdata[2]),
    .link_tvalid        (part_link_tvalid[2]),
    .link_tready        (part_link_tready[2]),
    .link_tlast         (part_link_tlast[2]),
    .link_tuser         (part_link_tuser[2]),
    .seam_first_i       (seam_first_in[2]),
    .seam_first_o       (seam_first_out[2]),
    .seam_last_i        (seam_last_in[2]),
    .seam_last_o        (seam_last_out[2]),
    .seam_vert_i        (seam_vert_in[2]),
    .seam_vert_o        (seam_vert_out[2]),
    .pix_data_o         (pix_data[2]),
    .pix_valid_o        (pix_valid[2]),
    .lock_stall_o       (part_stall[2]),
    .lock_freeze_i      (part_freeze[2]),
    .lock_row0_ready_o  (row0_ready[2]),
    .lock_row0_step_o   (row0_step[2]),
    .lock_fill_i        (part_fill[2]),
    .lock_step_i        (part_step),
    .lock_run_i         (part_link_run[2]),
    .cfg_sel_i          (part_sel[2]),
    .cfg_we_i           (part_we[2]),
    .cfg_re_i           (part_re[2]),
    .cfg_addr_i         (part_addr[2]),
    .cfg_wdata_i        (part_wdata[2]),
    .cfg_rdata_o        (part_rdata[2]),
    .strap_first_seam_i (1'b1),
    .strap_last_seam_i  (1'b1)
  );

  gharial_part u_part_a3 (
    .clk                (clk),
    .rst_n              (rst_part_n[3]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (16'd0),
    .scan_out           (),
    .link_tdata         (part_link_tdata[3]),
    .link_tvalid        (part_link_tvalid[3]),
    .link_tready        (part_link_tready[3]),
    .link_tlast         (part_link_tlast[3]),
    .link_tuser         (part_link_tuser[3]),
    .seam_first_i       (seam_first_in[3]),
    .seam_first_o       (seam_first_out[3]),
    .seam_last_i        (seam_last_in[3]),
    .seam_last_o        (seam_last_out[3]),
    .seam_vert_i        (seam_vert_in[3]),
    .seam_vert_o        (seam_vert_out[3]),
    .pix_data_o         (pix_data[3]),
    .pix_valid_o        (pix_valid[3]),
    .lock_stall_o       (part_stall[3]),
    .lock_freeze_i      (part_freeze[3]),
    .lock_row0_ready_o  (row0_ready[3]),
    .lock_row0_step_o   (row0_step[3]),
    .lock_fill_i        (part_fill[3]),
    .lock_step_i        (part_step),
    .lock_run_i         (part_link_run[3]),
    .cfg_sel_i          (part_sel[3]),
    .cfg_we_i           (part_we[3]),
    .cfg_re_i           (part_re[3]),
    .cfg_addr_i         (part_addr[3]),
    .cfg_wdata_i        (part_wdata[3]),
    .cfg_rdata_o        (part_rdata[3]),
    .strap_first_seam_i (1'b0),
    .strap_last_seam_i  (1'b1)
  );

  gharial_part u_part_b0 (
    .clk                (clk),
    .rst_n              (rst_part_n[4]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (16'd0),
    .scan_out           (),
    .link_tdata         (part_link_tdata[4]),
    .link_tvalid        (part_link_tvalid[4]),
    .link_tready        (part_link_tready[4]),
    .link_tlast         (part_link_tlast[4]),
    .link_tuser         (part_link_tuser[4]),
    .seam_first_i       (seam_first_in[4]),
    .seam_first_o       (seam_first_out[4]),
    .seam_last_i        (seam_last_in[4]),
    .seam_last_o        (seam_last_out[4]),
    .seam_vert_i        (seam_vert_in[4]),
    .seam_vert_o        (seam_vert_out[4]),
    .pix_data_o         (pix_data[4]),
    .pix_valid_o        (pix_valid[4]),
    .lock_stall_o       (part_stall[4]),
    .lock_freeze_i      (part_freeze[4]),
    .lock_row0_ready_o  (row0_ready[4]),
    .lock_row0_step_o   (row0_step[4]),
    .lock_fill_i        (part_fill[4]),
    .lock_step_i        (part_step),
    .lock_run_i         (part_link_run[4]),
    .cfg_sel_i          (part_sel[4]),
    .cfg_we_i           (part_we[4]),
    .cfg_re_i           (part_re[4]),
    .cfg_addr_i         (part_addr[4]),
    .cfg_wdata_i        (part_wdata[4]),
    .cfg_rdata_o        (part_rdata[4]),
    .strap_first_seam_i (1'b0),
    .strap_last_seam_i  (1'b1)
  );

  gharial_part u_part_b1 (
    .clk                (clk),
    .rst_n              (rst_part_n[5]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (16'd0),
    .scan_out           (),
    .link_tdata         (part_link_tdata[5]),
    .link_tvalid        (part_link_tvalid[5]),
    .link_tready        (part_link_tready[5]),
    .link_tlast         (part_link_tlast[5]),
    .link_tuser         (part_link_tuser[5]),
    .seam_first_i       (seam_first_in[5]),
    .seam_first_o       (seam_first_out[5]),
    .seam_last_i        (seam_last_in[5]),
    .seam_last_o        (seam_last_out[5]),
    .seam_vert_i        (seam_vert_in[5]),
    .seam_vert_o        (seam_vert_out[5]),
    .pix_data_o         (pix_data[5]),
    .pix_valid_o        (pix_valid[5]),
    .lock_stall_o       (part_stall[5]),
    .lock_freeze_i      (part_freeze[5]),
    .lock_row0_ready_o  (row0_ready[5]),
    .lock_row0_step_o   (row0_step[5]),
    .lock_fill_i        (part_fill[5]),
    .lock_step_i        (part_step),
    .lock_run_i         (part_link_run[5]),
    .cfg_sel_i          (part_sel[5]),
    .cfg_we_i           (part_we[5]),
    .cfg_re_i           (part_re[5]),
    .cfg_addr_i         (part_addr[5]),
    .cfg_wdata_i        (part_wdata[5]),
    .cfg_rdata_o        (part_rdata[5]),
    .strap_first_seam_i (1'b1),
    .strap_last_seam_i  (1'b1)
  );

  gharial_part u_part_b2 (
    .clk                (clk),
    .rst_n              (rst_part_n[6]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (16'd0),
    .scan_out           (),
    .link_tdata         (part_link_tdata[6]),
    .link_tvalid        (part_link_tvalid[6]),
    .link_tready        (part_link_tready[6]),
    .link_tlast         (part_link_tlast[6]),
    .link_tuser         (part_link_tuser[6]),
    .seam_first_i       (seam_first_in[6]),
    .seam_first_o       (seam_first_out[6]),
    .seam_last_i        (seam_last_in[6]),
    .seam_last_o        (seam_last_out[6]),
    .seam_vert_i        (seam_vert_in[6]),
    .seam_vert_o        (seam_vert_out[6]),
    .pix_data_o         (pix_data[6]),
    .pix_valid_o        (pix_valid[6]),
    .lock_stall_o       (part_stall[6]),
    .lock_freeze_i      (part_freeze[6]),
    .lock_row0_ready_o  (row0_ready[6]),
    .lock_row0_step_o   (row0_step[6]),
    .lock_fill_i        (part_fill[6]),
    .lock_step_i        (part_step),
    .lock_run_i         (part_link_run[6]),
    .cfg_sel_i          (part_sel[6]),
    .cfg_we_i           (part_we[6]),
    .cfg_re_i           (part_re[6]),
    .cfg_addr_i         (part_addr[6]),
    .cfg_wdata_i        (part_wdata[6]),
    .cfg_rdata_o        (part_rdata[6]),
    .strap_first_seam_i (1'b1),
    .strap_last_seam_i  (1'b1)
  );

  gharial_part u_part_b3 (
    .clk                (clk),
    .rst_n              (rst_part_n[7]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (16'd0),
    .scan_out           (),
    .link_tdata         (part_link_tdata[7]),
    .link_tvalid        (part_link_tvalid[7]),
    .link_tready        (part_link_tready[7]),
    .link_tlast         (part_link_tlast[7]),
    .link_tuser         (part_link_tuser[7]),
    .seam_first_i       (seam_first_in[7]),
    .seam_first_o       (seam_first_out[7]),
    .seam_last_i        (seam_last_in[7]),
    .seam_last_o        (seam_last_out[7]),
    .seam_vert_i        (seam_vert_in[7]),
    .seam_vert_o        (seam_vert_out[7]),
    .pix_data_o         (pix_data[7]),
    .pix_valid_o        (pix_valid[7]),
    .lock_stall_o       (part_stall[7]),
    .lock_freeze_i      (part_freeze[7]),
    .lock_row0_ready_o  (row0_ready[7]),
    .lock_row0_step_o   (row0_step[7]),
    .lock_fill_i        (part_fill[7]),
    .lock_step_i        (part_step),
    .lock_run_i         (part_link_run[7]),
    .cfg_sel_i          (part_sel[7]),
    .cfg_we_i           (part_we[7]),
    .cfg_re_i           (part_re[7]),
    .cfg_addr_i         (part_addr[7]),
    .cfg_wdata_i        (part_wdata[7]),
    .cfg_rdata_o        (part_rdata[7]),
    .strap_first_seam_i (1'b0),
    .strap_last_seam_i  (1'b1)
  );

  // seams

  seam_route u_seam_route (
    .clk_frozen (clk_frozen),
    .first_out  (seam_first_out),
    .last_out   (seam_last_out),
    .vert_out   (seam_vert_out),
    .first_in   (seam_first_in),
    .last_in    (seam_last_in),
    .vert_in    (seam_vert_in)
  );

  // gap split and streams

  logic [1:0]  s0_count;
  logic [79:0] s0_pixel0;
  logic [79:0] s0_pixel1;
  logic        s0_last;
  logic        s0_sof;
  logic        s0_credit;
  logic [1:0]  s1_count;
  logic [79:0] s1_pixel0;
  logic [79:0] s1_pixel1;
  logic        s1_last;
  logic        s1_sof;
  logic        s1_credit;
  logic        sof_sent;

  gap_split #(
    .P     (P),
    .PIX_W (PIX_W)
  ) u_gap_split (
    .clk        (clk),
    .clk_frozen (clk_frozen),
    .rst_n      (rst_core_n[RESET_SPLIT]),
    .advance    (top_advance[3:1]),
    .pix_data   (pix_data),
    .pix_valid  (pix_valid),
    .stall      (top_stall),
    .s0_count   (s0_count),
    .s0_pixel0  (s0_pixel0),
    .s0_pixel1  (s0_pixel1),
    .s0_last    (s0_last),
    .s0_sof     (s0_sof),
    .s0_credit  (s0_credit),
    .s1_count   (s1_count),
    .s1_pixel0  (s1_pixel0),
    .s1_pixel1  (s1_pixel1),
    .s1_last    (s1_last),
    .s1_sof     (s1_sof),
    .s1_credit  (s1_credit)
  );

  stream_pack u_stream_pack0 (
    .clk       (clk),
    .rst_n     (rst_core_n[RESET_PACK]),
    .port_open (core_open),
    .in_count  (s0_count),
    .in_pixel0 (s0_pixel0),
    .in_pixel1 (s0_pixel1),
    .in_last   (s0_last),
    .in_sof    (s0_sof),
    .in_credit (s0_credit),
    .tdata     (strm0_tdata),
    .tvalid    (strm0_tvalid),
    .tready    (strm0_tready),
    .tlast     (strm0_tlast),
    .tuser     (strm0_tuser),
    .sof_sent  (sof_sent)
  );

  stream_pack u_stream_pack1 (
    .clk       (clk),
    .rst_n     (rst_core_n[RESET_PACK + 1]),
    .port_open (core_open),
    .in_count  (s1_count),
    .in_pixel0 (s1_pixel0),
    .in_pixel1 (s1_pixel1),
    .in_last   (s1_last),
    .in_sof    (s1_sof),
    .in_credit (s1_credit),
    .tdata     (strm1_tdata),
    .tvalid    (strm1_tvalid),
    .tready    (strm1_tready),
    .tlast     (strm1_tlast),
    .tuser     (strm1_tuser),
    .sof_sent  ()
  );

  // configuration bus
  // The slave stands by the north edge, up to 550 um from a partition's pins, so the bus
  // passes two register stages: one for each row of the floorplan (A0 to A2, A3 with B0
  // and B1, B2 with B3) and one for each partition, which stands by its pins. Read data
  // comes back through a register for each partition, which holds the word of the
  // partition that was read last and zero for the others, then through one for each row.
  // The ORed word is already the one that was read, so the slave gets it in place of
  // every partition's.

  function automatic int row_of(input int chip);
    return chip < 3 ? 0 : chip < 6 ? 1 : 2;
  endfunction

  logic [2:0][7:0]  bus_sel;
  logic [2:0][1:0]  bus_we;
  logic [2:0]       bus_re;
  logic [2:0][6:0]  bus_addr;
  logic [2:0][31:0] bus_wdata;
  logic [7:0]       read_owner;
  logic [7:0][31:0] owned_rdata;
  logic [2:0][31:0] row_rdata;
  logic [31:0]      read_word;

  // The stages have no reset: the slave holds its strobes low in reset, and every
  // partition is in reset from the same edge as the slave, so a strobe still on its way
  // meets a partition in reset and the stages carry only zeros before any leaves it.
  always_ff @(posedge clk) begin
    bus_sel <= {3{cfg_sel}};
    bus_we <= {3{cfg_we}};
    bus_re <= {3{cfg_re}};
    for (int k = 0; k < 8; k++) begin
      part_sel[k] <= bus_sel[row_of(k)][k];
      part_we[k] <= bus_we[row_of(k)];
      part_re[k] <= bus_re[row_of(k)];
      if (bus_re[row_of(k)])
        read_owner[k] <= bus_sel[row_of(k)][k];
    end
  end

  always_ff @(posedge clk) begin
    bus_addr <= {3{cfg_addr}};
    bus_wdata <= {3{cfg_wdata}};
    for (int k = 0; k < 8; k++) begin
      part_addr[k] <= bus_addr[row_of(k)];
      part_wdata[k] <= bus_wdata[row_of(k)];
      owned_rdata[k] <= {32{read_owner[k]}} & part_rdata[k];
    end
    row_rdata[0] <= owned_rdata[0] | owned_rdata[1] | owned_rdata[2];
    row_rdata[1] <= owned_rdata[3] | owned_rdata[4] | owned_rdata[5];
    row_rdata[2] <= owned_rdata[6] | owned_rdata[7];
  end

  assign read_word = row_rdata[0] | row_rdata[1] | row_rdata[2];
  assign cfg_rdata = {8{read_word}};

  // register access

  axil_slave #(
    .BUS_STAGES    (2),
    .RETURN_STAGES (2)
  ) u_axil_slave (
    .clk              (clk),
    .axil_clk         (axil_clk),
    .rst_n            (rst_core_n[RESET_SLAVE]),
    .rst_axil_n       (rst_axil_sync_n),
    .port_open        (axil_open),
    .core_ready       (core_ready),
    .div_phase        (div_phase),
    .axil_awaddr      (axil_awaddr),
    .axil_awvalid     (axil_awvalid),
    .axil_awready     (axil_awready),
    .axil_wdata       (axil_wdata),
    .axil_wstrb       (axil_wstrb),
    .axil_wvalid      (axil_wvalid),
    .axil_wready      (axil_wready),
    .axil_bresp       (axil_bresp),
    .axil_bvalid      (axil_bvalid),
    .axil_bready      (axil_bready),
    .axil_araddr      (axil_araddr),
    .axil_arvalid     (axil_arvalid),
    .axil_arready     (axil_arready),
    .axil_rdata       (axil_rdata),
    .axil_rresp       (axil_rresp),
    .axil_rvalid      (axil_rvalid),
    .axil_rready      (axil_rready),
    .cfg_sel          (cfg_sel),
    .cfg_we           (cfg_we),
    .cfg_re           (cfg_re),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (cfg_rdata),
    .frame_sync_count (frame_sync_count),
    .stall_count      (stall_count),
    .sof_sent         (sof_sent),
    .stall_clear      (stall_clear)
  );

  // partitions in lockstep
  // A waiting partition drops its stall request in beats 2 and 3 of its own count, which is
  // safe only while every partition's front and count agree.
  partitions_in_step : assert property (@(posedge clk) disable iff (rst_part_n !== 8'hFF)
    {u_part_a1.u_ctrl.pass, u_part_a1.u_ctrl.slot, u_part_a1.u_ctrl.phase, u_part_a1.u_ctrl.beat}
       == {u_part_a0.u_ctrl.pass, u_part_a0.u_ctrl.slot, u_part_a0.u_ctrl.phase, u_part_a0.u_ctrl.beat}
    && {u_part_a2.u_ctrl.pass, u_part_a2.u_ctrl.slot, u_part_a2.u_ctrl.phase, u_part_a2.u_ctrl.beat}
       == {u_part_a0.u_ctrl.pass, u_part_a0.u_ctrl.slot, u_part_a0.u_ctrl.phase, u_part_a0.u_ctrl.beat}
    && {u_part_a3.u_ctrl.pass, u_part_a3.u_ctrl.slot, u_part_a3.u_ctrl.phase, u_part_a3.u_ctrl.beat}
       == {u_part_a0.u_ctrl.pass, u_part_a0.u_ctrl.slot, u_part_a0.u_ctrl.phase, u_part_a0.u_ctrl.beat}
    && {u_part_b0.u_ctrl.pass, u_part_b0.u_ctrl.slot, u_part_b0.u_ctrl.phase, u_part_b0.u_ctrl.beat}
       == {u_part_a0.u_ctrl.pass, u_part_a0.u_ctrl.slot, u_part_a0.u_ctrl.phase, u_part_a0.u_ctrl.beat}
    && {u_part_b1.u_ctrl.pass, u_part_b1.u_ctrl.slot, u_part_b1.u_ctrl.phase, u_part_b1.u_ctrl.beat}
       == {u_part_a0.u_ctrl.pass, u_part_a0.u_ctrl.slot, u_part_a0.u_ctrl.phase, u_part_a0.u_ctrl.beat}
    && {u_part_b2.u_ctrl.pass, u_part_b2.u_ctrl.slot, u_part_b2.u_ctrl.phase, u_part_b2.u_ctrl.beat}
       == {u_part_a0.u_ctrl.pass, u_part_a0.u_ctrl.slot, u_part_a0.u_ctrl.phase, u_part_a0.u_ctrl.beat}
    && {u_part_b3.u_ctrl.pass, u_part_b3.u_ctrl.slot, u_part_b3.u_ctrl.phase, u_part_b3.u_ctrl.beat}
       == {u_part_a0.u_ctrl.pass, u_part_a0.u_ctrl.slot, u_part_a0.u_ctrl.phase, u_part_a0.u_ctrl.beat});

endmodule
