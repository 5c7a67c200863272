// ----------------------------------------------------------------------------
// cgh_tb_pkg.sv : testbench constants, random numbers and reporting
// ----------------------------------------------------------------------------
package cgh_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int SUBFRAME_BEATS = 524288;
  localparam int ROW_BEATS      = 1024;
  localparam int GAP_MIN        = 1152;
  localparam int HOLO_WORDS     = 16384;
  localparam int FIELD_WORDS    = 131072;
  localparam int READS_MAX      = 64;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [7:0]  REG_ID        = 8'h00;
  localparam logic [7:0]  REG_COLOR     = 8'h04;
  localparam logic [7:0]  REG_ROW_SHIFT = 8'h08;
  localparam logic [7:0]  REG_SEED_LO   = 8'h0C;
  localparam logic [7:0]  REG_SEED_HI   = 8'h10;
  localparam logic [7:0]  REG_STATUS    = 8'h14;

  localparam logic [31:0] ID_VALUE      = 32'h43474801;
  localparam logic [63:0] SEED_DEFAULT  = 64'h0123456789ABCDEF;
  localparam logic [31:0] SHIFT_DEFAULT = 32'd3;

  localparam logic [31:0] STREAM      = 32'h1;
  localparam logic [31:0] CTW_DROP    = 32'h2;
  localparam logic [31:0] COL_DISCARD = 32'h4;
  localparam logic [31:0] RSP_ERR     = 32'h8;
  localparam logic [31:0] ALL_STATUS  = 32'hF;

  // --------------------------------------------------------------------------
  // Field memory behaviour
  // --------------------------------------------------------------------------
  typedef enum int {WRITE_ALWAYS, WRITE_RANDOM, WRITE_WORST} write_mode_t;
  typedef enum int {READ_FAST, READ_WORST, READ_RANDOM, READ_SLOW, READ_SPACED} read_mode_t;

  // --------------------------------------------------------------------------
  // Run state
  // --------------------------------------------------------------------------
  longint unsigned cycle       = 0;
  longint unsigned cfg_cycle   = 0;
  int unsigned     error_count = 0;
  int unsigned     error_limit = 1;

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------
  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (error_count >= error_limit) begin
      $display("cycles %0d", cycle);
      $display("BENCH FAIL after %0d errors", error_count);
      $finish;
    end
  endfunction

  // +inject=NAME makes one named check compare against a wrong value
  function automatic bit injected(string name);
    string value;
    if (!$value$plusargs("inject=%s", value)) return 0;
    return value == name;
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------
  // The bench keeps its own generator so that a run repeats exactly from
  // +seed, whatever the simulator does to $urandom.
  longint unsigned random_state = 64'h2545F4914F6CDD1D;

  function automatic void random_seed(longint unsigned value);
    random_state = value ^ 64'h9E3779B97F4A7C15;
    if (random_state == 0) random_state = 64'h9E3779B97F4A7C15;
    repeat (4) void'(random32());
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic logic [255:0] random256();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) value[32*i +: 32] = random32();
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // Test image and index helpers
  // --------------------------------------------------------------------------
  function automatic logic [7:0] amplitude(int pattern, int color, int row, int column);
    int value;
    value = 37 * row + 11 * column + ((row * column) >> 4) + 101 * pattern + 53 * color;
    return value[7:0];
  endfunction

  function automatic logic [9:0] bitrev10(logic [9:0] value);
    logic [9:0] result;
    for (int i = 0; i < 10; i++) result[i] = value[9 - i];
    return result;
  endfunction

  function automatic logic [3:0] bitrev4(logic [3:0] value);
    return {value[0], value[1], value[2], value[3]};
  endfunction

endpackage
