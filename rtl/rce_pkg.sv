package rce_pkg;

  // sizes
  parameter int W = 16;
  parameter int HALF = W / 2;
  parameter int S = W + 4;
  parameter int SLOT_W = $clog2(S);
  parameter int INDEX_W = 9;
  parameter int COUNT_W = 10;
  parameter int MAX_POINTS = 512;
  parameter int KEY_W = 33;
  parameter int COLOR_W = 24;
  parameter int DIST_W = 12;
  parameter int SUM_W = 17;
  parameter int DSUM_W = 21;
  parameter int RESULT_W = 103;

  // word widths
  parameter int ORIG_WORD_W = 64;
  parameter int ORIG_USED_W = 57;
  parameter int RECON_WORD_W = 34;
  parameter int RECON_USED_W = 33;
  parameter int RESULT_WORD_W = 128;

  // search pipeline depths in unfrozen cycles
  // a query presented in cycle t has its result_valid in cycle t + SEARCH_LATENCY; the lane
  // stages are the differences, the squares and the saturating sum
  parameter int SEARCH_BROADCAST_STAGES = 1;
  parameter int SEARCH_LANE_STAGES = 3;
  parameter int SEARCH_TREE_STAGES = 3;
  parameter int SEARCH_LATENCY = SEARCH_BROADCAST_STAGES + SEARCH_LANE_STAGES + SEARCH_TREE_STAGES;

  // a retire token leaves the step one cycle after the last backward result
  // that can reach its slot has been added
  parameter int RETIRE_DELAY = SEARCH_LATENCY + 1;

  // morton code of one point
  function automatic logic [KEY_W-1:0] morton(
    input logic [10:0] x,
    input logic [10:0] y,
    input logic [10:0] z
  );
    logic [KEY_W-1:0] key;
    for (int i = 0; i < 11; i++) begin
      key[3*i+2] = x[i];
      key[3*i+1] = y[i];
      key[3*i] = z[i];
    end
    return key;
  endfunction

  function automatic logic [10:0] morton_x(input logic [KEY_W-1:0] key);
    logic [10:0] x;
    for (int i = 0; i < 11; i++) begin
      x[i] = key[3*i+2];
    end
    return x;
  endfunction

  function automatic logic [10:0] morton_y(input logic [KEY_W-1:0] key);
    logic [10:0] y;
    for (int i = 0; i < 11; i++) begin
      y[i] = key[3*i+1];
    end
    return y;
  endfunction

  function automatic logic [10:0] morton_z(input logic [KEY_W-1:0] key);
    logic [10:0] z;
    for (int i = 0; i < 11; i++) begin
      z[i] = key[3*i];
    end
    return z;
  endfunction

  // the unpack functions take whole words and read only their own fields
  /* verilator lint_off UNUSEDSIGNAL */

  // originals word: x[10:0] y[21:11] z[32:22] r[40:33] g[48:41] b[56:49]
  function automatic logic [KEY_W-1:0] orig_key(input logic [ORIG_WORD_W-1:0] word);
    return morton(word[10:0], word[21:11], word[32:22]);
  endfunction

  function automatic logic [COLOR_W-1:0] orig_color(input logic [ORIG_WORD_W-1:0] word);
    return word[56:33];
  endfunction

  // reconstructed word: x[10:0] y[21:11] z[32:22]
  function automatic logic [KEY_W-1:0] recon_key(input logic [RECON_WORD_W-1:0] word);
    return morton(word[10:0], word[21:11], word[32:22]);
  endfunction

  // result word fields
  function automatic logic [RESULT_WORD_W-1:0] result_word(
    input logic [SUM_W-1:0] sum_r,
    input logic [SUM_W-1:0] sum_g,
    input logic [SUM_W-1:0] sum_b,
    input logic [COUNT_W-1:0] count,
    input logic [DSUM_W-1:0] dsum,
    input logic [INDEX_W-1:0] fidx,
    input logic [DIST_W-1:0] fdist
  );
    return {25'd0, fdist, fidx, dsum, count, sum_b, sum_g, sum_r};
  endfunction

  function automatic logic [SUM_W-1:0] result_sum_r(input logic [RESULT_WORD_W-1:0] word);
    return word[16:0];
  endfunction

  function automatic logic [SUM_W-1:0] result_sum_g(input logic [RESULT_WORD_W-1:0] word);
    return word[33:17];
  endfunction

  function automatic logic [SUM_W-1:0] result_sum_b(input logic [RESULT_WORD_W-1:0] word);
    return word[50:34];
  endfunction

  function automatic logic [COUNT_W-1:0] result_count(input logic [RESULT_WORD_W-1:0] word);
    return word[60:51];
  endfunction

  function automatic logic [DSUM_W-1:0] result_dsum(input logic [RESULT_WORD_W-1:0] word);
    return word[81:61];
  endfunction

  function automatic logic [INDEX_W-1:0] result_fidx(input logic [RESULT_WORD_W-1:0] word);
    return word[90:82];
  endfunction

  function automatic logic [DIST_W-1:0] result_fdist(input logic [RESULT_WORD_W-1:0] word);
    return word[102:91];
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */

endpackage
