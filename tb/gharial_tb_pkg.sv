`timescale 1ns/1ps
package gharial_tb_pkg;

  localparam int ROW_BEATS = 326;
  localparam int GAP_BEATS_LOWER = 977;
  localparam int GAP_BEATS_UPPER = 652;
  localparam int ROWS_PER_PACKET_FRAME = 63;
  localparam int COLUMNS = 128;
  localparam int CHIP_ROWS = 64;
  localparam int PACKET_WORDS = 242;

  string case_dir = "tests/cases/identity";
  // what each expected frame of a run stands for, for the scoreboard's messages
  string frame_labels [256];
  int unsigned error_count;
  int unsigned error_limit = 20;
  longint unsigned random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic void fail(string message);
    error_count++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic bit too_many_errors();
    return error_count >= error_limit;
  endfunction

  // xorshift64, so that a seed gives the same run in every simulator
  function automatic void seed_random(longint unsigned seed);
    random_state = seed * 64'h2545_f491_4f6c_dd1d + 64'h9e37_79b9_7f4a_7c15;
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic longint unsigned random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    if (limit == 0)
      return 0;
    return int'(random64() % longint'(limit));
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int unsigned permille);
    return random_below(1000) < permille;
  endfunction

  function automatic logic [31:0] random32();
    return random64() >> 16;
  endfunction

  // CRC-32 of the link, reflected, so a word's bits enter from bit 0 up
  function automatic logic [31:0] crc32_word(logic [31:0] crc, logic [31:0] word);
    for (int i = 0; i < 32; i++)
      crc = (crc >> 1) ^ ((crc[0] ^ word[i]) ? 32'hEDB8_8320 : 32'h0);
    return crc;
  endfunction

endpackage
