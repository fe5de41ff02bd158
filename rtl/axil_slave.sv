module axil_slave #(
  parameter int BUS_STAGES = 0,
  parameter int RETURN_STAGES = 0
) (
  input  logic            clk,
  input  logic            axil_clk,
  input  logic            rst_n,
  input  logic            rst_axil_n,
  input  logic            port_open,
  input  logic            core_ready,
  input  logic            div_phase,

  input  logic [13:0]     axil_awaddr,
  input  logic            axil_awvalid,
  output logic            axil_awready,
  input  logic [31:0]     axil_wdata,
  input  logic [3:0]      axil_wstrb,
  input  logic            axil_wvalid,
  output logic            axil_wready,
  output logic [1:0]      axil_bresp,
  output logic            axil_bvalid,
  input  logic            axil_bready,
  input  logic [13:0]     axil_araddr,
  input  logic            axil_arvalid,
  output logic            axil_arready,
  output logic [31:0]     axil_rdata,
  output logic [1:0]      axil_rresp,
  output logic            axil_rvalid,
  input  logic            axil_rready,

  output logic [7:0]      cfg_sel,
  output logic [1:0]      cfg_we,
  output logic            cfg_re,
  output logic [6:0]      cfg_addr,
  output logic [31:0]     cfg_wdata,
  input  logic [7:0][31:0] cfg_rdata,

  input  logic [15:0]     frame_sync_count,
  input  logic [15:0]     stall_count,
  input  logic            sof_sent,
  output logic            stall_clear
);

  localparam logic [31:0] ID_VALUE = 32'h47A5_0001;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  // core side state seen from the axil_clk domain
  logic        core_busy;
  logic        write_done;
  logic        read_done;
  logic [1:0]  core_resp;
  logic [31:0] core_rdata;

  // axil_clk domain

  logic        ready_seen;
  logic        aw_full;
  logic        w_full;
  logic        ar_full;
  logic [11:0] aw_word;
  logic [11:0] ar_word;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        write_go;
  logic        read_go;
  logic        write_wait;
  logic        read_wait;
  logic        bvalid;
  logic [1:0]  bresp;
  logic        rvalid;
  logic [1:0]  rresp;
  logic [31:0] rdata;
  logic        issue_write;
  logic        issue_read;
  logic        core_free;

  // A transfer goes to the core only when nothing is outstanding on either side, so a
  // core operation left running by a reset of rst_axil_n alone ends before the next one.
  assign core_free = ~write_wait & ~read_wait & ~write_go & ~read_go & ~core_busy;
  assign issue_write = core_free & aw_full & w_full & ~bvalid;
  assign issue_read = core_free & ar_full & ~rvalid & ~issue_write;

  always_ff @(posedge axil_clk) begin
    if (!rst_axil_n) begin
      ready_seen <= 1'b0;
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ar_full <= 1'b0;
      write_go <= 1'b0;
      read_go <= 1'b0;
      write_wait <= 1'b0;
      read_wait <= 1'b0;
      bvalid <= 1'b0;
      bresp <= OKAY;
      rvalid <= 1'b0;
      rresp <= OKAY;
      rdata <= '0;
    end else begin
      ready_seen <= core_ready;

      // write
      if (axil_awvalid & axil_awready)
        aw_full <= 1'b1;
      if (axil_wvalid & axil_wready)
        w_full <= 1'b1;
      write_go <= issue_write;
      if (issue_write)
        write_wait <= 1'b1;
      else if (write_wait & write_done) begin
        write_wait <= 1'b0;
        bvalid <= 1'b1;
        bresp <= core_resp;
      end else if (axil_bvalid & axil_bready) begin
        bvalid <= 1'b0;
        aw_full <= 1'b0;
        w_full <= 1'b0;
      end

      // read
      if (axil_arvalid & axil_arready)
        ar_full <= 1'b1;
      read_go <= issue_read;
      if (issue_read)
        read_wait <= 1'b1;
      else if (read_wait & read_done) begin
        read_wait <= 1'b0;
        rvalid <= 1'b1;
        rresp <= core_resp;
        rdata <= core_rdata;
      end else if (axil_rvalid & axil_rready) begin
        rvalid <= 1'b0;
        ar_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge axil_clk) begin
    if (axil_awvalid & ~aw_full)
      aw_word <= axil_awaddr[13:2];
    if (axil_wvalid & ~w_full) begin
      w_data <= axil_wdata;
      w_strb <= axil_wstrb;
    end
    if (axil_arvalid & ~ar_full)
      ar_word <= axil_araddr[13:2];
  end

  // Handshakes are taken from the port signals, which the reset inputs clear at once, so
  // the slave takes nothing that the master has not seen taken.
  assign axil_awready = ready_seen & ~aw_full & port_open;
  assign axil_wready = ready_seen & ~w_full & port_open;
  assign axil_arready = ready_seen & ~ar_full & port_open;
  assign axil_bvalid = bvalid & port_open;
  assign axil_bresp = bresp;
  assign axil_rvalid = rvalid & port_open;
  assign axil_rresp = rresp;
  assign axil_rdata = rdata;

  // address decode

  logic       write_partition;
  logic       write_broadcast;
  logic       write_top;
  logic       write_mapped;
  logic       read_partition;
  logic       read_broadcast;
  logic       read_top;
  logic       read_mapped;

  function automatic logic word_exists(input logic [7:0] offset);
    return offset < 8'd90 || (offset >= 8'd96 && offset <= 8'd100);
  endfunction

  assign write_partition = ~aw_word[11];
  assign write_broadcast = aw_word[11:8] == 4'b1000;
  assign write_top = aw_word[11:2] == 10'h300;
  assign write_mapped = write_top | ((write_partition | write_broadcast) & word_exists(aw_word[7:0]));

  assign read_partition = ~ar_word[11];
  assign read_broadcast = ar_word[11:8] == 4'b1000;
  assign read_top = ar_word[11:2] == 10'h300;
  assign read_mapped = read_top | ((read_partition | read_broadcast) & word_exists(ar_word[7:0]));

  // core side
  // Requests are taken at the clk edge inside an axil_clk cycle (div_phase low), once
  // each. A done flag is held until the next axil_clk edge so the slave sees it once.
  // BUS_STAGES registers stand between the strobes and the partitions and RETURN_STAGES
  // between their read data and this slave. A write is done once it has reached its
  // partition, and read data is taken when the answer, two cycles after the strobe
  // reaches the partition, has come back.

  localparam int WRITE_STEPS = 1 + BUS_STAGES;
  localparam int READ_STEPS = 3 + BUS_STAGES + RETURN_STAGES;

  logic                   take;
  logic                   write_take;
  logic                   read_take;
  logic [WRITE_STEPS-1:0] write_step;
  logic [READ_STEPS-1:0]  read_step;
  logic                   write_end;
  logic                   read_end;
  logic [2:0]             read_part;
  logic                   read_from_top;
  logic [1:0]             read_top_word;
  logic [15:0]            frames_out;

  assign take = ~div_phase & ~core_busy;
  assign write_take = take & write_go;
  assign read_take = take & read_go;
  assign write_end = write_step[WRITE_STEPS-1];
  assign read_end = read_step[READ_STEPS-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_busy <= 1'b0;
      write_done <= 1'b0;
      read_done <= 1'b0;
      write_step <= 1'b0;
      read_step <= '0;
      cfg_sel <= '0;
      cfg_we <= '0;
      cfg_re <= 1'b0;
      stall_clear <= 1'b0;
    end else begin
      write_step <= (write_step << 1) | WRITE_STEPS'(write_take);
      read_step <= (read_step << 1) | READ_STEPS'(read_take);
      write_done <= write_end | (write_done & ~div_phase);
      read_done <= read_end | (read_done & ~div_phase);
      if (write_take | read_take)
        core_busy <= 1'b1;
      else if (write_end | read_end)
        core_busy <= 1'b0;

      // strobes last one cycle
      if (write_take & write_mapped & ~write_top) begin
        cfg_sel <= write_broadcast ? 8'hFF : 8'd1 << aw_word[10:8];
        cfg_we <= {&w_strb[3:2], &w_strb[1:0]};
        cfg_re <= 1'b0;
      end else if (read_take & read_mapped & ~read_top) begin
        cfg_sel <= read_broadcast ? 8'h01 : 8'd1 << ar_word[10:8];
        cfg_we <= 2'b00;
        cfg_re <= 1'b1;
      end else begin
        cfg_sel <= '0;
        cfg_we <= 2'b00;
        cfg_re <= 1'b0;
      end
      stall_clear <= write_take & write_top & aw_word[1:0] == 2'd3 & &w_strb[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (write_take) begin
      cfg_addr <= aw_word[6:0];
      cfg_wdata <= w_data;
      core_resp <= write_mapped ? OKAY : SLVERR;
    end else if (read_take) begin
      cfg_addr <= ar_word[6:0];
      read_part <= read_broadcast ? 3'd0 : ar_word[10:8];
      read_from_top <= read_top;
      read_top_word <= ar_word[1:0];
      core_resp <= read_mapped ? OKAY : SLVERR;
    end
  end

  // read data, registered after the mux
  always_ff @(posedge clk) begin
    if (read_end) begin
      if (core_resp == SLVERR)
        core_rdata <= '0;
      else if (read_from_top)
        case (read_top_word)
          2'd0: core_rdata <= ID_VALUE;
          2'd1: core_rdata <= {16'd0, frame_sync_count};
          2'd2: core_rdata <= {16'd0, frames_out};
          default: core_rdata <= {16'd0, stall_count};
        endcase
      else
        core_rdata <= cfg_rdata[read_part];
    end
  end

  // The beat is counted a cycle late, from a register, because it comes from the
  // stream's port at the far corner.
  logic sof_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sof_seen <= 1'b0;
      frames_out <= '0;
    end else begin
      sof_seen <= sof_sent;
      frames_out <= frames_out + 16'(sof_seen);
    end
  end

endmodule
