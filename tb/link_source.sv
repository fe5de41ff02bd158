`timescale 1ns/1ps
module link_source #(
  parameter int INDEX = -1,
  parameter int DEPTH = 1 << 17
) (
  input  logic        clk,
  input  logic        load,
  input  logic        restart,
  input  logic        run,
  input  logic        noise,
  input  int unsigned size,
  input  int unsigned gap_permille,
  input  int unsigned gap_max,
  output logic [31:0] tdata,
  output logic        tvalid,
  input  logic        tready,
  output logic        tlast,
  output logic        tuser,
  output logic        done,
  output int unsigned words_sent
);
  import gharial_tb_pkg::*;

  logic [35:0] entries [DEPTH];
  int unsigned count;
  int unsigned position;
  int unsigned idle_left;

  initial begin
    tdata = 0;
    tvalid = 0;
    tlast = 0;
    tuser = 0;
    count = 0;
    position = 0;
    idle_left = 0;
    words_sent = 0;
  end

  // case file
  always @(posedge clk) begin
    if (load) begin
      string path;
      if (INDEX < 0)
        path = {case_dir, "/link.mem"};
      else
        path = $sformatf("%s/link%0d.mem", case_dir, INDEX);
      if (size > DEPTH) begin
        fail($sformatf("%s has %0d entries, the bench holds %0d", path, size, DEPTH));
        count = 0;
      end else begin
        if (size > 0)
          $readmemh(path, entries, 0, size - 1);
        count = size;
      end
    end
  end

  // word sequencing
  always @(posedge clk) begin
    int unsigned next;
    int unsigned idle;
    if (restart || load) begin
      position <= 0;
      idle_left <= 0;
      tvalid <= 0;
      words_sent <= 0;
    end else if (noise) begin
      if (!(tvalid && !tready)) begin
        tvalid <= chance(600);
        tuser <= chance(30);
        tlast <= chance(30);
        tdata <= random32();
      end
    end else if (!(tvalid && !tready)) begin
      next = position;
      idle = idle_left;
      if (tvalid) begin
        next++;
        words_sent <= words_sent + 1;
      end
      while (next < count && entries[next][35]) begin
        idle += entries[next][31:0];
        next++;
      end
      if (run && idle == 0 && next < count && gap_permille > 0 && chance(gap_permille))
        idle = random_range(1, gap_max);
      if (run && idle == 0 && next < count) begin
        tvalid <= 1;
        tuser <= entries[next][33];
        tlast <= entries[next][32];
        tdata <= entries[next][31:0];
      end else begin
        tvalid <= 0;
        if (run && idle > 0)
          idle--;
      end
      position <= next;
      idle_left <= idle;
    end
  end

  assign done = position >= count && !tvalid;

endmodule
