// ----------------------------------------------------------------------------
// cgh_pair_tb.sv : self-checking testbench of two abutted engines
// ----------------------------------------------------------------------------
module cgh_pair_tb;
  import cgh_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Clocks, resets and shared ports
  // --------------------------------------------------------------------------
  logic         clk           = 1'b0;
  logic         cfg_clk       = 1'b0;
  logic         rst_n         = 1'b0;
  logic         cfg_rst_n     = 1'b0;
  logic         checks_on     = 1'b0;
  logic         lockstep_on   = 1'b0;
  logic         scan_en       = 1'b0;

  logic         tgt_in_valid;
  logic         tgt_in_frame;
  logic         tgt_in_row;
  logic [47:0]  tgt_in_amp;
  logic         tgt_out_valid;
  logic         tgt_out_frame;
  logic         tgt_out_row;
  logic [47:0]  tgt_out_amp;

  // --------------------------------------------------------------------------
  // Ports of each copy
  // --------------------------------------------------------------------------
  logic         c0_ctw_valid,     c1_ctw_valid;
  logic         c0_ctw_ready,     c1_ctw_ready;
  logic [16:0]  c0_ctw_addr,      c1_ctw_addr;
  logic [255:0] c0_ctw_data,      c1_ctw_data;
  logic         c0_ctr_req_valid, c1_ctr_req_valid;
  logic         c0_ctr_req_ready, c1_ctr_req_ready;
  logic [16:0]  c0_ctr_req_addr,  c1_ctr_req_addr;
  logic         c0_ctr_rsp_valid, c1_ctr_rsp_valid;
  logic [255:0] c0_ctr_rsp_data,  c1_ctr_rsp_data;

  logic         c0_holo_valid,    c1_holo_valid;
  logic         c0_holo_frame,    c1_holo_frame;
  logic [13:0]  c0_holo_addr,     c1_holo_addr;
  logic [63:0]  c0_holo_data,     c1_holo_data;

  logic         c0_cfg_req,       c1_cfg_req;
  logic         c0_cfg_we,        c1_cfg_we;
  logic [7:0]   c0_cfg_addr,      c1_cfg_addr;
  logic [31:0]  c0_cfg_wdata,     c1_cfg_wdata;
  logic         c0_cfg_ack,       c1_cfg_ack;
  logic [31:0]  c0_cfg_rdata,     c1_cfg_rdata;

  logic [16:0]  c0_scan_in        = '0;
  logic [16:0]  c1_scan_in        = '0;
  logic [16:0]  c0_scan_out,      c1_scan_out;

  // --------------------------------------------------------------------------
  // Pair
  // --------------------------------------------------------------------------
  cgh_pair dut (
    .clk              (clk),
    .cfg_clk          (cfg_clk),
    .rst_n            (rst_n),
    .cfg_rst_n        (cfg_rst_n),
    .scan_en          (scan_en),
    .tgt_in_valid     (tgt_in_valid),
    .tgt_in_frame     (tgt_in_frame),
    .tgt_in_row       (tgt_in_row),
    .tgt_in_amp       (tgt_in_amp),
    .tgt_out_valid    (tgt_out_valid),
    .tgt_out_frame    (tgt_out_frame),
    .tgt_out_row      (tgt_out_row),
    .tgt_out_amp      (tgt_out_amp),
    .c0_ctw_valid     (c0_ctw_valid),
    .c0_ctw_ready     (c0_ctw_ready),
    .c0_ctw_addr      (c0_ctw_addr),
    .c0_ctw_data      (c0_ctw_data),
    .c0_ctr_req_valid (c0_ctr_req_valid),
    .c0_ctr_req_ready (c0_ctr_req_ready),
    .c0_ctr_req_addr  (c0_ctr_req_addr),
    .c0_ctr_rsp_valid (c0_ctr_rsp_valid),
    .c0_ctr_rsp_data  (c0_ctr_rsp_data),
    .c0_holo_valid    (c0_holo_valid),
    .c0_holo_frame    (c0_holo_frame),
    .c0_holo_addr     (c0_holo_addr),
    .c0_holo_data     (c0_holo_data),
    .c0_cfg_req       (c0_cfg_req),
    .c0_cfg_we        (c0_cfg_we),
    .c0_cfg_addr      (c0_cfg_addr),
    .c0_cfg_wdata     (c0_cfg_wdata),
    .c0_cfg_ack       (c0_cfg_ack),
    .c0_cfg_rdata     (c0_cfg_rdata),
    .c0_scan_in       (c0_scan_in),
    .c0_scan_out      (c0_scan_out),
    .c1_ctw_valid     (c1_ctw_valid),
    .c1_ctw_ready     (c1_ctw_ready),
    .c1_ctw_addr      (c1_ctw_addr),
    .c1_ctw_data      (c1_ctw_data),
    .c1_ctr_req_valid (c1_ctr_req_valid),
    .c1_ctr_req_ready (c1_ctr_req_ready),
    .c1_ctr_req_addr  (c1_ctr_req_addr),
    .c1_ctr_rsp_valid (c1_ctr_rsp_valid),
    .c1_ctr_rsp_data  (c1_ctr_rsp_data),
    .c1_holo_valid    (c1_holo_valid),
    .c1_holo_frame    (c1_holo_frame),
    .c1_holo_addr     (c1_holo_addr),
    .c1_holo_data     (c1_holo_data),
    .c1_cfg_req       (c1_cfg_req),
    .c1_cfg_we        (c1_cfg_we),
    .c1_cfg_addr      (c1_cfg_addr),
    .c1_cfg_wdata     (c1_cfg_wdata),
    .c1_cfg_ack       (c1_cfg_ack),
    .c1_cfg_rdata     (c1_cfg_rdata),
    .c1_scan_in       (c1_scan_in),
    .c1_scan_out      (c1_scan_out)
  );

  // --------------------------------------------------------------------------
  // Stream source and joint checks
  // --------------------------------------------------------------------------
  cgh_tb_stream u_stream (
    .clk       (clk),
    .tgt_valid (tgt_in_valid),
    .tgt_frame (tgt_in_frame),
    .tgt_row   (tgt_in_row),
    .tgt_amp   (tgt_in_amp)
  );

  cgh_pair_tb_joint u_joint (
    .clk              (clk),
    .cfg_clk          (cfg_clk),
    .checks_on        (checks_on),
    .lockstep_on      (lockstep_on),
    .in_valid         (tgt_in_valid),
    .in_frame         (tgt_in_frame),
    .in_row           (tgt_in_row),
    .in_amp           (tgt_in_amp),
    .out_valid        (tgt_out_valid),
    .out_frame        (tgt_out_frame),
    .out_row          (tgt_out_row),
    .out_amp          (tgt_out_amp),
    .c0_ctw_valid     (c0_ctw_valid),
    .c0_ctw_addr      (c0_ctw_addr),
    .c0_ctr_req_valid (c0_ctr_req_valid),
    .c0_ctr_req_addr  (c0_ctr_req_addr),
    .c0_holo_valid    (c0_holo_valid),
    .c0_holo_frame    (c0_holo_frame),
    .c0_holo_addr     (c0_holo_addr),
    .c0_cfg_ack       (c0_cfg_ack),
    .c1_ctw_valid     (c1_ctw_valid),
    .c1_ctw_addr      (c1_ctw_addr),
    .c1_ctr_req_valid (c1_ctr_req_valid),
    .c1_ctr_req_addr  (c1_ctr_req_addr),
    .c1_holo_valid    (c1_holo_valid),
    .c1_holo_frame    (c1_holo_frame),
    .c1_holo_addr     (c1_holo_addr),
    .c1_cfg_ack       (c1_cfg_ack)
  );

  // --------------------------------------------------------------------------
  // Copy 0 units
  // --------------------------------------------------------------------------
  cgh_tb_memory u_memory0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .checks_on     (checks_on),
    .ctw_valid     (c0_ctw_valid),
    .ctw_ready     (c0_ctw_ready),
    .ctw_addr      (c0_ctw_addr),
    .ctw_data      (c0_ctw_data),
    .ctr_req_valid (c0_ctr_req_valid),
    .ctr_req_ready (c0_ctr_req_ready),
    .ctr_req_addr  (c0_ctr_req_addr),
    .ctr_rsp_valid (c0_ctr_rsp_valid),
    .ctr_rsp_data  (c0_ctr_rsp_data)
  );

  cgh_tb_cfg u_cfg0 (
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .rst_n     (rst_n),
    .checks_on (checks_on),
    .cfg_req   (c0_cfg_req),
    .cfg_we    (c0_cfg_we),
    .cfg_addr  (c0_cfg_addr),
    .cfg_wdata (c0_cfg_wdata),
    .cfg_ack   (c0_cfg_ack),
    .cfg_rdata (c0_cfg_rdata)
  );

  cgh_tb_holo u_holo0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .checks_on  (checks_on),
    .holo_valid (c0_holo_valid),
    .holo_frame (c0_holo_frame),
    .holo_addr  (c0_holo_addr),
    .holo_data  (c0_holo_data)
  );

  // --------------------------------------------------------------------------
  // Copy 1 units
  // --------------------------------------------------------------------------
  cgh_tb_memory u_memory1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .checks_on     (checks_on),
    .ctw_valid     (c1_ctw_valid),
    .ctw_ready     (c1_ctw_ready),
    .ctw_addr      (c1_ctw_addr),
    .ctw_data      (c1_ctw_data),
    .ctr_req_valid (c1_ctr_req_valid),
    .ctr_req_ready (c1_ctr_req_ready),
    .ctr_req_addr  (c1_ctr_req_addr),
    .ctr_rsp_valid (c1_ctr_rsp_valid),
    .ctr_rsp_data  (c1_ctr_rsp_data)
  );

  cgh_tb_cfg u_cfg1 (
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .rst_n     (rst_n),
    .checks_on (checks_on),
    .cfg_req   (c1_cfg_req),
    .cfg_we    (c1_cfg_we),
    .cfg_addr  (c1_cfg_addr),
    .cfg_wdata (c1_cfg_wdata),
    .cfg_ack   (c1_cfg_ack),
    .cfg_rdata (c1_cfg_rdata)
  );

  cgh_tb_holo u_holo1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .checks_on  (checks_on),
    .holo_valid (c1_holo_valid),
    .holo_frame (c1_holo_frame),
    .holo_addr  (c1_holo_addr),
    .holo_data  (c1_holo_data)
  );

  // --------------------------------------------------------------------------
  // Run settings
  // --------------------------------------------------------------------------
  string       test_name   = "pair";
  longint      seed        = 1;
  real         clk_period  = 0.6896;
  real         cfg_period  = 5.0;
  real         cfg_phase   = 1.0;
  longint      watchdog    = 1200000;
  longint      released_at = 0;

  // cfg_clk drifts by up to 0.4% between runs and each half period jitters
  // by up to 8 ps, so the two clocks never keep one phase.
  initial begin
    int unsigned limit;
    if (!$value$plusargs("test=%s", test_name)) test_name = "pair";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 0.6896;
    if ($value$plusargs("max_errors=%d", limit)) error_limit = limit;
    random_seed(longint'(seed) * 64'h100000001B3 + 64'(test_name.len()));
    cfg_period = 5.0 * (1.0 + real'(random_range(-40, 40)) * 1.0e-4);
    cfg_phase  = real'(random_range(100, 4900)) * 0.001;
  end

  initial begin
    #0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #0;
    #(cfg_phase);
    forever #(cfg_period / 2.0 + real'(random_range(-8, 8)) * 0.001) cfg_clk = ~cfg_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge cfg_clk) cfg_cycle <= cfg_cycle + 1;

  always @(posedge clk)
    if (cycle == watchdog) begin
      error_limit = error_count + 1;
      fail($sformatf("watchdog at %0d cycles", watchdog));
    end

  // --------------------------------------------------------------------------
  // Register models
  // --------------------------------------------------------------------------
  logic [31:0] model_color   [2];
  logic [31:0] model_shift   [2];
  logic [31:0] model_seed_lo [2];
  logic [31:0] model_seed_hi [2];

  function automatic void model_defaults();
    for (int copy = 0; copy < 2; copy++) begin
      model_color[copy]   = 0;
      model_shift[copy]   = SHIFT_DEFAULT;
      model_seed_lo[copy] = SEED_DEFAULT[31:0];
      model_seed_hi[copy] = SEED_DEFAULT[63:32];
    end
  endfunction

  function automatic logic [31:0] model_value(int copy, logic [7:0] address);
    case (address)
      REG_ID:        return ID_VALUE;
      REG_COLOR:     return model_color[copy];
      REG_ROW_SHIFT: return model_shift[copy];
      REG_SEED_LO:   return model_seed_lo[copy];
      REG_SEED_HI:   return model_seed_hi[copy];
      default:       return 0;
    endcase
  endfunction

  function automatic void model_write(int copy, logic [7:0] address, logic [31:0] data);
    case (address)
      REG_COLOR:     model_color[copy]   = {30'd0, data[1:0]};
      REG_ROW_SHIFT: model_shift[copy]   = {29'd0, data[2:0]};
      REG_SEED_LO:   model_seed_lo[copy] = data;
      REG_SEED_HI:   model_seed_hi[copy] = data;
      default:       ;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Register transfers on both copies
  // --------------------------------------------------------------------------
  // Both requests are posted in one time step, so the two ports start them
  // at the same cfg_clk edge and the copies see one configuration timing.
  task automatic transfer_both(input bit write, input logic [7:0] address,
                               input logic [31:0] data0, input logic [31:0] data1,
                               output logic [31:0] result [2], output bit done [2]);
    int id [2];
    id[0] = u_cfg0.post(write, address, data0);
    id[1] = u_cfg1.post(write, address, data1);
    u_cfg0.collect(id[0], result[0], done[0]);
    u_cfg1.collect(id[1], result[1], done[1]);
  endtask

  task automatic write_both(input logic [7:0] address, input logic [31:0] data0,
                            input logic [31:0] data1);
    logic [31:0] result [2];
    bit          done   [2];
    transfer_both(1'b1, address, data0, data1, result, done);
    if (done[0]) model_write(0, address, data0);
    if (done[1]) model_write(1, address, data1);
  endtask

  task automatic check_both(input logic [7:0] address, input string when);
    logic [31:0] result [2];
    bit          done   [2];
    transfer_both(1'b0, address, '0, '0, result, done);
    for (int copy = 0; copy < 2; copy++)
      if (result[copy] !== model_value(copy, address))
        fail($sformatf("copy %0d register %h reads %h, expected %h %s", copy, address,
                       result[copy], model_value(copy, address), when));
  endtask

  task automatic check_registers(input string when);
    check_both(REG_ID, when);
    check_both(REG_COLOR, when);
    check_both(REG_ROW_SHIFT, when);
    check_both(REG_SEED_LO, when);
    check_both(REG_SEED_HI, when);
  endtask

  task automatic program_both(input int color0, input int shift0, input logic [63:0] seed0,
                              input int color1, input int shift1, input logic [63:0] seed1);
    write_both(REG_COLOR, color0, color1);
    write_both(REG_ROW_SHIFT, shift0, shift1);
    write_both(REG_SEED_LO, seed0[31:0], seed1[31:0]);
    write_both(REG_SEED_HI, seed0[63:32], seed1[63:32]);
    check_registers("after programming");
  endtask

  task automatic status_expect(input logic [31:0] expected0, input logic [31:0] expected1,
                               input string when);
    logic [31:0] result [2];
    bit          done   [2];
    transfer_both(1'b0, REG_STATUS, '0, '0, result, done);
    if (result[0] !== expected0)
      fail($sformatf("copy 0 STATUS %h %s, expected %h", result[0], when, expected0));
    if (result[1] !== expected1)
      fail($sformatf("copy 1 STATUS %h %s, expected %h", result[1], when, expected1));
  endtask

  task automatic status_clear();
    write_both(REG_STATUS, ALL_STATUS, ALL_STATUS);
  endtask

  // --------------------------------------------------------------------------
  // Waiting
  // --------------------------------------------------------------------------
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
    #0.02;
  endtask

  task automatic wait_until(input longint target);
    while (longint'(cycle) < target) @(posedge clk);
    #0.02;
  endtask

  task automatic wait_stream(input int tag);
    while (!u_stream.end_cycle.exists(tag)) @(posedge clk);
    #0.02;
  endtask

  task automatic wait_start(input int tag);
    while (!u_stream.start_cycle.exists(tag)) @(posedge clk);
    #0.02;
  endtask

  // Words of one expected subframe at both copies
  function automatic int words_of(int copy, int entry);
    return copy == 0 ? u_holo0.words[entry] : u_holo1.words[entry];
  endfunction

  task automatic wait_words(input int entry, input int count, input longint deadline);
    for (int copy = 0; copy < 2; copy++)
      while (words_of(copy, entry) < count) begin
        if (longint'(cycle) > deadline) begin
          fail($sformatf("copy %0d has %0d of %0d words of subframe %0d by cycle %0d", copy,
                         words_of(copy, entry), count, entry, deadline));
          return;
        end
        @(posedge clk);
      end
    #0.02;
  endtask

  // A frame mark needs a gap of L after rst_n and after the last beat
  function automatic longint first_mark_cycle();
    longint earliest;
    earliest = longint'(cycle) + 100;
    if (released_at + GAP_MIN + 200 > earliest) earliest = released_at + GAP_MIN + 200;
    if (u_stream.last_beat + GAP_MIN + 200 > earliest)
      earliest = u_stream.last_beat + GAP_MIN + 200;
    return earliest;
  endfunction

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  // Power-on reset of both copies
  task automatic start_run();
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    model_defaults();
    while (cycle < 48 || cfg_cycle < 6) @(posedge clk);
    checks_on = 1'b1;
    while (cycle < 96 || cfg_cycle < 10) @(posedge clk);
    #0.05;
    if (random32() % 2 == 0) begin
      cfg_rst_n = 1'b1;
      wait_cycles(random_range(0, 20));
      rst_n = 1'b1;
    end else begin
      rst_n = 1'b1;
      wait_cycles(random_range(0, 20));
      cfg_rst_n = 1'b1;
    end
    released_at = longint'(cycle);
    check_both(REG_ID, "after the first reset");
    status_expect(0, 0, "after the first reset");
  endtask

  // A reset starts anywhere in a clk cycle, lasts at least twice its minimum
  // and ends just after a clk edge
  task automatic pulse_reset(input bit core, input bit block);
    longint clk_start;
    longint cfg_start;
    #(real'(random_range(30, 640)) * 0.001);
    clk_start = longint'(cycle);
    cfg_start = longint'(cfg_cycle);
    if (core) rst_n = 1'b0;
    if (block) cfg_rst_n = 1'b0;
    while (longint'(cycle) - clk_start < 64 || longint'(cfg_cycle) - cfg_start < 8)
      @(posedge clk);
    #0.02;
    if (core) begin
      rst_n = 1'b1;
      released_at = longint'(cycle);
    end
    if (block) begin
      cfg_rst_n = 1'b1;
      model_defaults();
    end
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    for (int copy = 0; copy < 2; copy++)
      $display("copy %0d: writes %0d reads %0d holo words %0d peak reads %0d", copy,
               copy == 0 ? u_memory0.writes : u_memory1.writes,
               copy == 0 ? u_memory0.reads : u_memory1.reads,
               copy == 0 ? u_holo0.total_words : u_holo1.total_words,
               copy == 0 ? u_memory0.outstanding_peak : u_memory1.outstanding_peak);
    $display("joint: %0d cycles of tgt_out compared (%0d beats)", u_joint.stream_compared,
             u_joint.beats_compared);
    $display("lockstep: %0d busy cycles of copy 1, cfg_ack in %0d cfg_clk cycles",
             u_joint.lockstep_busy, u_joint.cfg_compared);
    $display("cycles %0d", cycle);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL after %0d errors", error_count);
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Run 1: both copies on their own colors
  // --------------------------------------------------------------------------
  // Copy 0 runs the workload case on COLOR 1 and copy 1 the pair case on
  // COLOR 2 with another SEED, then another SEED and ROW_SHIFT each. Both
  // memory models keep their timing fixed by their own requests, and copy
  // 1's ctw_ready stall follows copy 0's by 3 cycles, for the lockstep check.
  task automatic run_pair();
    string  file  [2][2];
    int     entry [2][2];
    int     tag   [2];
    longint mark;
    longint stall_at;
    longint interval [2];
    longint lag;

    watchdog = 1120000;
    lockstep_on = 1'b1;
    if (!$value$plusargs("expect0=%s", file[0][0])) file[0][0] = "tests/cases/workload.0.hex";
    if (!$value$plusargs("expect1=%s", file[1][0])) file[1][0] = "tests/cases/pair.0.hex";
    file[0][1] = "tests/cases/workload.1.hex";
    file[1][1] = "tests/cases/pair.1.hex";
    start_run();
    u_memory0.read_mode  = READ_WORST;
    u_memory1.read_mode  = READ_WORST;
    u_memory0.write_mode = WRITE_ALWAYS;
    u_memory1.write_mode = WRITE_ALWAYS;

    // Separate register ports
    program_both(3, 7, 64'hFEDC_BA98_7654_3210, 0, 1, 64'h0F1E_2D3C_4B5A_6978);
    program_both(1, 3, SEED_DEFAULT, 2, 3, 64'h5A17C3E9_0B6D2F48);

    for (int subframe = 0; subframe < 2; subframe++) begin
      u_holo0.expect_subframe({"copy 0 ", file[0][subframe]}, file[0][subframe], "", 0, 1,
                              entry[0][subframe]);
      u_holo1.expect_subframe({"copy 1 ", file[1][subframe]}, file[1][subframe], "", 0, 1,
                              entry[1][subframe]);
    end

    void'(u_stream.push_wait(first_mark_cycle()));
    for (int i = 0; i < 2; i++) tag[i] = u_stream.push_subframe(i);
    wait_start(tag[0]);
    mark = start_of(tag[0]);

    // One ctw_ready stall at the contract's limit, a few cycles into a row
    // pair
    wait_until(mark + 100000);
    stall_at = u_memory0.pair_start_at + 2 * ROW_BEATS + 8;
    u_memory0.block_from  = stall_at;
    u_memory0.block_until = stall_at + 32;
    u_memory1.block_from  = stall_at + 3;
    u_memory1.block_until = stall_at + 35;

    // Settings of subframe 1
    wait_until(mark + 150000 + random_range(0, 50000));
    write_both(REG_ROW_SHIFT, 4, 5);
    write_both(REG_SEED_LO, 32'h0B6D2F48, 32'h327B23C6);
    write_both(REG_SEED_HI, 32'h5A17C3E9, 32'h6B8B4567);
    check_registers("during subframe 0");
    status_expect(0, 0, "during subframe 0");

    // Holograms, interval and lag
    wait_words(entry[0][0], HOLO_WORDS, mark + 2 * SUBFRAME_BEATS + 20000);
    wait_words(entry[0][1], 32, mark + 2 * SUBFRAME_BEATS + 30000);
    interval[0] = u_holo0.first_at[entry[0][1]] - u_holo0.first_at[entry[0][0]];
    interval[1] = u_holo1.first_at[entry[1][1]] - u_holo1.first_at[entry[1][0]];
    lag = u_holo1.first_at[entry[1][0]] - u_holo0.first_at[entry[0][0]];
    note($sformatf("first field write at cycle %0d in copy 0 and %0d in copy 1",
                   u_joint.first_write[0], u_joint.first_write[1]));
    note($sformatf("first hologram word %0d cycles after the frame mark in copy 0, %0d in copy 1",
                   u_holo0.first_at[entry[0][0]] - mark, u_holo1.first_at[entry[1][0]] - mark));
    if (lag != 3) fail($sformatf("copy 1 hologram starts %0d cycles after copy 0's", lag));
    $display("FIGURE subframe_cycles %0d", interval[0]);
    for (int copy = 0; copy < 2; copy++)
      if (interval[copy] != SUBFRAME_BEATS)
        fail($sformatf("copy %0d starts subframe 1 %0d cycles after subframe 0", copy,
                       interval[copy]));
    status_expect(0, 0, "at the end");
  endtask

  // --------------------------------------------------------------------------
  // Run 2: resets with the stream flowing
  // --------------------------------------------------------------------------
  // The stream check runs on through each reset. After each core reset a
  // frame mark must start field writes in both copies.
  task automatic frame_after_reset(input string when);
    longint writes [2];
    int     tag;
    writes[0] = u_memory0.writes;
    writes[1] = u_memory1.writes;
    void'(u_stream.push_wait(first_mark_cycle()));
    tag = u_stream.push_beats(random_range(0, 3), 0, 2 * ROW_BEATS, 1);
    void'(u_stream.push_idle(GAP_MIN + 200));
    wait_stream(tag);
    wait_cycles(GAP_MIN);
    if (u_memory0.writes == writes[0]) fail($sformatf("no field word in copy 0 %s", when));
    if (u_memory1.writes == writes[1]) fail($sformatf("no field word in copy 1 %s", when));
    status_expect(STREAM, STREAM, $sformatf("after a short subframe %s", when));
    status_clear();
  endtask

  task automatic run_resets();
    int tag;

    watchdog = 80000;
    start_run();
    u_memory0.read_mode  = READ_RANDOM;
    u_memory1.read_mode  = READ_RANDOM;
    u_memory0.write_mode = WRITE_RANDOM;
    u_memory1.write_mode = WRITE_RANDOM;
    program_both(0, 6, 64'h3C5A96F00FA5C3E1, 3, 2, 64'h0003_0000_0000_0000);
    frame_after_reset("after the first reset");

    // rst_n in the row pass
    void'(u_stream.push_wait(first_mark_cycle()));
    tag = u_stream.push_beats(1, 0, 8 * ROW_BEATS, 1);
    wait_start(tag);
    wait_cycles(3000 + random_range(0, 1000));
    pulse_reset(1, 0);
    wait_stream(tag);
    check_registers("after rst_n");
    status_expect(STREAM, STREAM, "after the beats that followed rst_n");
    status_clear();
    frame_after_reset("after rst_n");

    // cfg_rst_n in the row pass
    void'(u_stream.push_wait(first_mark_cycle()));
    tag = u_stream.push_beats(2, 0, 8 * ROW_BEATS, 1);
    wait_start(tag);
    wait_cycles(3000 + random_range(0, 1000));
    pulse_reset(0, 1);
    wait_stream(tag);
    wait_cycles(100);
    check_registers("after cfg_rst_n");
    status_expect(STREAM, STREAM, "after cfg_rst_n");
    status_clear();

    // Both together, with idle noise on the stream
    wait_cycles(500);
    pulse_reset(1, 1);
    wait_cycles(100);
    check_registers("after both resets");
    status_expect(0, 0, "after both resets");
    frame_after_reset("after both resets");
  endtask

  // --------------------------------------------------------------------------
  // Run 3: late read responses and the page overwrite guard
  // --------------------------------------------------------------------------
  // Subframes A and B are whole and C is cut short. The response to row 0 of
  // stripes 1 to 3 of A is held past the row's need, so the column pipelines
  // of both copies stall with samples in flight. Behind the first hold 64
  // rows come 4 cycles apart, which gives stalls of odd length. Behind the
  // other two, row 1 comes alone 8 and 16 cycles late and the rest in a
  // burst, so a stripe starts with its second row missing. The holds delay
  // A's pass by far more than the guard needs, and C's first field word ends
  // it. B's pass then starts, and rst_n cuts it.
  // Row 0 of a stripe is needed 8,704 cycles after its fill starts
  localparam int HELD_STRIPES = 3;
  localparam int HELD_FOR     = 8 * ROW_BEATS + 512 + 3000;
  localparam int PACED_ROWS [HELD_STRIPES] = '{64, 1, 1};
  localparam int PACE_GAP   [HELD_STRIPES] = '{4, 8, 16};

  function automatic void hold_row(input logic [16:0] address, input int paced, input int gap);
    u_memory0.hold_addr  = address;
    u_memory0.hold_for   = HELD_FOR;
    u_memory0.paced_rows = paced;
    u_memory0.pace_gap   = gap;
    u_memory0.hold_armed = 1;
    u_memory1.hold_addr  = address;
    u_memory1.hold_for   = HELD_FOR;
    u_memory1.paced_rows = paced;
    u_memory1.pace_gap   = gap;
    u_memory1.hold_armed = 1;
  endfunction

  task automatic run_guard();
    int          entry [2][2];
    int          tag   [3];
    int          late;
    longint      mark;
    logic        page;
    logic [31:0] guard_bit;

    watchdog = 1150000;
    lockstep_on = 1'b1;
    start_run();
    u_memory0.read_mode  = READ_WORST;
    u_memory1.read_mode  = READ_WORST;
    u_memory0.write_mode = WRITE_ALWAYS;
    u_memory1.write_mode = WRITE_ALWAYS;
    program_both(2, 3, 64'h5A17C3E9_0B6D2F48, 1, 3, SEED_DEFAULT);

    u_holo0.expect_subframe("copy 0 pair.0", "tests/cases/pair.0.hex", "", 1, 0, entry[0][0]);
    u_holo1.expect_subframe("copy 1 workload.0", "tests/cases/workload.0.hex", "", 1, 0,
                            entry[1][0]);
    u_holo0.expect_subframe("copy 0 pair.1", "tests/cases/pair.1.hex", "", 0, 1, entry[0][1]);
    u_holo1.expect_subframe("copy 1 workload.1", "tests/cases/workload.1.hex", "", 0, 1,
                            entry[1][1]);

    // A and B, extra beats with a late frame mark, then C cut short
    void'(u_stream.push_wait(first_mark_cycle()));
    tag[0] = u_stream.push_subframe(0);
    tag[1] = u_stream.push_subframe(1);
    late   = u_stream.push_beats(1, SUBFRAME_BEATS, 3300, 0, -1, -1, SUBFRAME_BEATS + 3072);
    void'(u_stream.push_idle(GAP_MIN + 250));
    tag[2] = u_stream.push_beats(2, 0, 4 * ROW_BEATS, 1);
    void'(u_stream.push_idle(GAP_MIN + 250));
    wait_start(tag[0]);
    mark = start_of(tag[0]);

    wait_until(mark + 2000);
    page = u_memory0.write_page;
    hold_row({page, 10'd0, 6'd1}, PACED_ROWS[0], PACE_GAP[0]);

    // Settings of B
    wait_until(mark + 100000 + random_range(0, 50000));
    write_both(REG_ROW_SHIFT, 5, 4);
    write_both(REG_SEED_LO, 32'h327B23C6, 32'h0B6D2F48);
    write_both(REG_SEED_HI, 32'h6B8B4567, 32'h5A17C3E9);
    check_registers("during A");
    wait_until(mark + SUBFRAME_BEATS - 2000);
    status_expect(0, 0, "at the end of A");

    // Held rows of the next stripes. The pacing settings are shared by all
    // responses, so a hold is armed only after the paced rows of the last.
    for (int stripe = 1; stripe <= HELD_STRIPES; stripe++) begin
      while (u_memory0.hold_armed || u_memory1.hold_armed) @(posedge clk);
      wait_until(u_memory1.hold_accept + HELD_FOR + PACED_ROWS[stripe - 1] * PACE_GAP[stripe - 1]
                 + 8);
      if (stripe < HELD_STRIPES)
        hold_row({page, 10'd0, 6'(stripe + 1)}, PACED_ROWS[stripe], PACE_GAP[stripe]);
    end
    note($sformatf("last held row of A taken at cycle %0d, %0d words of A out by then",
                   u_memory0.hold_accept, u_holo0.words[entry[0][0]]));

    wait_stream(late);
    wait_cycles(80);
    status_expect(STREAM, STREAM, "after extra beats with a late frame mark");
    status_clear();

    // Guard at C's first field word
    wait_stream(tag[2]);
    wait_cycles(GAP_MIN);
    guard_bit = injected("guard") ? 0 : COL_DISCARD;
    status_expect(STREAM | guard_bit, STREAM | guard_bit, "after C cut short");
    write_both(REG_STATUS, COL_DISCARD, STREAM);
    status_expect(STREAM, COL_DISCARD, "after clearing one bit in each copy");
    write_both(REG_STATUS, STREAM, COL_DISCARD);
    status_expect(0, 0, "after clearing the other bit");
    for (int copy = 0; copy < 2; copy++)
      if (words_of(copy, entry[copy][0]) >= HOLO_WORDS || words_of(copy, entry[copy][0]) < 1024)
        fail($sformatf("copy %0d left %0d words of A, expected an early end", copy,
                       words_of(copy, entry[copy][0])));
    note($sformatf("A left %0d of %0d words", u_holo0.words[entry[0][0]], HOLO_WORDS));

    // B's first stripe, then rst_n in its pass
    wait_words(entry[0][1], 256, longint'(cycle) + 40000);
    lockstep_on = 1'b0;
    pulse_reset(1, 0);
    check_registers("after rst_n in a column pass");
    status_expect(0, 0, "after rst_n in a column pass");
    frame_after_reset("after rst_n in a column pass");
  endtask

  // --------------------------------------------------------------------------
  // Run 4: error events and STATUS in each copy
  // --------------------------------------------------------------------------
  // The copies get different events and clears, so that a bit set in one
  // copy is read clear in the other. A discarded subframe still writes every
  // row pair that it began, all on page 0.
  task automatic discarded(input int tag, input int pairs, input longint writes [2],
                           input string what);
    longint written;
    wait_stream(tag);
    for (int copy = 0; copy < 2; copy++) begin
      written = (copy == 0 ? u_memory0.writes : u_memory1.writes) - writes[copy];
      if (written != 2 * 64 * pairs)
        fail($sformatf("copy %0d wrote %0d field words %s, expected %0d", copy, written, what,
                       2 * 64 * pairs));
      if ((copy == 0 ? u_memory0.write_page : u_memory1.write_page) != 1'b0)
        fail($sformatf("copy %0d wrote on page 1 %s", copy, what));
    end
    status_expect(STREAM, STREAM, what);
    status_clear();
  endtask

  task automatic run_errors();
    int     tag;
    int     idle;
    longint mark;
    longint stall_at;
    longint writes [2];
    longint lost;

    watchdog = 120000;
    start_run();
    u_memory0.read_mode  = READ_WORST;
    u_memory1.read_mode  = READ_WORST;
    u_memory0.write_mode = WRITE_ALWAYS;
    u_memory1.write_mode = WRITE_ALWAYS;
    u_memory0.allow_gaps = 1;
    program_both(0, 6, 64'h3C5A96F0_0FA5C3E1, 3, 2, 64'h0003_0000_0000_0000);

    // Stray read response
    u_memory1.stray_at = longint'(cycle) + 20;
    wait_cycles(60);
    status_expect(0, RSP_ERR, "after a stray read response at copy 1");

    // Write-one-to-clear
    u_memory0.stray_at = longint'(cycle) + 20;
    void'(u_stream.push_beats(0, 100, 8, 0));
    wait_cycles(100);
    status_expect(STREAM | RSP_ERR, STREAM | RSP_ERR, "after stray beats");
    write_both(REG_STATUS, 0, 0);
    status_expect(STREAM | RSP_ERR, STREAM | RSP_ERR, "after writing 0");
    write_both(REG_STATUS, CTW_DROP | COL_DISCARD, 32'hFFFF_FFF6);
    status_expect(STREAM | RSP_ERR, STREAM | RSP_ERR, "after writing ones to other bits");
    write_both(REG_STATUS, STREAM, RSP_ERR);
    status_expect(RSP_ERR, STREAM, "after clearing one bit in each copy");
    write_both(REG_STATUS, RSP_ERR, STREAM);
    status_expect(0, 0, "after clearing the other bit");

    // ctw_ready low for 200 cycles at copy 0, at the 32-cycle limit at copy 1
    writes = '{u_memory0.writes, u_memory1.writes};
    void'(u_stream.push_wait(first_mark_cycle()));
    tag  = u_stream.push_beats(1, 0, 6 * ROW_BEATS, 1);
    idle = u_stream.push_idle(GAP_MIN + 250);
    wait_start(tag);
    mark = start_of(tag);
    wait_until(mark + 2000);
    stall_at = u_memory0.pair_start_at + 2 * ROW_BEATS + 8;
    u_memory0.block_from  = stall_at;
    u_memory0.block_until = stall_at + 200;
    u_memory1.block_from  = stall_at;
    u_memory1.block_until = stall_at + 32;
    if (injected("drop")) begin
      u_memory1.allow_gaps  = 1;
      u_memory1.block_until = stall_at + 200;
    end
    wait_stream(idle);
    lost = 6 * 2 * 64 - (u_memory0.writes - writes[0]);
    note($sformatf("copy 0 lost %0d field words in the stall", lost));
    if (lost < 1 || lost > 25)
      fail($sformatf("copy 0 lost %0d field words in a 200-cycle stall", lost));
    if (u_memory1.writes - writes[1] != 6 * 2 * 64)
      fail($sformatf("copy 1 wrote %0d field words with ctw_ready at its limit, expected %0d",
                     u_memory1.writes - writes[1], 6 * 2 * 64));
    status_expect(STREAM | CTW_DROP, STREAM, "after ctw_ready stalls");
    write_both(REG_STATUS, CTW_DROP, 0);
    status_expect(STREAM, STREAM, "after clearing CTW_DROP");
    status_clear();

    // Malformed streams, each after a legal gap
    writes = '{u_memory0.writes, u_memory1.writes};
    void'(u_stream.push_beats(0, 0, 3500, 1, 3072));
    tag = u_stream.push_idle(GAP_MIN + 250);
    discarded(tag, 3, writes, "after a missing row mark");

    writes = '{u_memory0.writes, u_memory1.writes};
    void'(u_stream.push_beats(1, 0, 4500, 1, -1, -1, 4000));
    tag = u_stream.push_idle(GAP_MIN + 250);
    discarded(tag, 4, writes, "after an early frame mark");

    writes = '{u_memory0.writes, u_memory1.writes};
    void'(u_stream.push_beats(2, 0, 5500, 1, -1, 5000));
    void'(u_stream.push_idle(600));
    void'(u_stream.push_beats(0, 0, 1500, 1));
    tag = u_stream.push_idle(GAP_MIN + 250);
    discarded(tag, 5, writes, "after a misplaced row mark and a short gap");

    writes = '{u_memory0.writes, u_memory1.writes};
    void'(u_stream.push_beats(3, 0, 2 * ROW_BEATS, 1, 0));
    tag = u_stream.push_idle(GAP_MIN + 250);
    discarded(tag, 0, writes, "after a frame mark without a row mark");

    writes = '{u_memory0.writes, u_memory1.writes};
    void'(u_stream.push_beats(3, 0, 2500, 1));
    void'(u_stream.push_idle(3));
    void'(u_stream.push_beats(3, 2503, 600, 0));
    tag = u_stream.push_idle(GAP_MIN + 250);
    discarded(tag, 3, writes, "after a gap inside a subframe");

    writes = '{u_memory0.writes, u_memory1.writes};
    void'(u_stream.push_beats(2, 0, 2 * ROW_BEATS, 1));
    tag = u_stream.push_idle(GAP_MIN + 250);
    discarded(tag, 2, writes, "after two row pairs");
    status_expect(0, 0, "at the end");
  endtask

  // --------------------------------------------------------------------------
  // Sequencing
  // --------------------------------------------------------------------------
  function automatic longint start_of(int tag);
    return u_stream.start_cycle.exists(tag) ? u_stream.start_cycle[tag] : -1;
  endfunction

  initial begin
    #0;
    u_cfg0.write_limit = 4 + int'($floor(8.0 * clk_period / cfg_period));
    u_cfg1.write_limit = u_cfg0.write_limit;
    note($sformatf("test %s seed %0d clk %0.4f ns cfg_clk %0.4f ns", test_name, seed, clk_period,
                   cfg_period));
    case (test_name)
      "pair":        run_pair();
      "pair_resets": run_resets();
      "pair_guard":  run_guard();
      "pair_errors": run_errors();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
