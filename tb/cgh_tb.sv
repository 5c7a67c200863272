// ----------------------------------------------------------------------------
// cgh_tb.sv : self-checking top-level testbench of the engine
// ----------------------------------------------------------------------------
module cgh_tb;
  import cgh_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Clocks, resets and ports
  // --------------------------------------------------------------------------
  logic         clk           = 1'b0;
  logic         cfg_clk       = 1'b0;
  logic         rst_n         = 1'b0;
  logic         cfg_rst_n     = 1'b0;
  logic         checks_on     = 1'b0;

  logic         tgt_in_valid;
  logic         tgt_in_frame;
  logic         tgt_in_row;
  logic [47:0]  tgt_in_amp;
  logic         tgt_out_valid;
  logic         tgt_out_frame;
  logic         tgt_out_row;
  logic [47:0]  tgt_out_amp;

  logic         ctw_valid;
  logic         ctw_ready;
  logic [16:0]  ctw_addr;
  logic [255:0] ctw_data;
  logic         ctr_req_valid;
  logic         ctr_req_ready;
  logic [16:0]  ctr_req_addr;
  logic         ctr_rsp_valid;
  logic [255:0] ctr_rsp_data;

  logic         holo_valid;
  logic         holo_frame;
  logic [13:0]  holo_addr;
  logic [63:0]  holo_data;

  logic         cfg_req;
  logic         cfg_we;
  logic [7:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;

  logic         scan_en       = 1'b0;
  logic [16:0]  scan_in       = '0;
  logic [16:0]  scan_out;

  // --------------------------------------------------------------------------
  // Engine and bench units
  // --------------------------------------------------------------------------
  cgh dut (
    .clk           (clk),
    .cfg_clk       (cfg_clk),
    .rst_n         (rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .tgt_in_valid  (tgt_in_valid),
    .tgt_in_frame  (tgt_in_frame),
    .tgt_in_row    (tgt_in_row),
    .tgt_in_amp    (tgt_in_amp),
    .tgt_out_valid (tgt_out_valid),
    .tgt_out_frame (tgt_out_frame),
    .tgt_out_row   (tgt_out_row),
    .tgt_out_amp   (tgt_out_amp),
    .ctw_valid     (ctw_valid),
    .ctw_ready     (ctw_ready),
    .ctw_addr      (ctw_addr),
    .ctw_data      (ctw_data),
    .ctr_req_valid (ctr_req_valid),
    .ctr_req_ready (ctr_req_ready),
    .ctr_req_addr  (ctr_req_addr),
    .ctr_rsp_valid (ctr_rsp_valid),
    .ctr_rsp_data  (ctr_rsp_data),
    .holo_valid    (holo_valid),
    .holo_frame    (holo_frame),
    .holo_addr     (holo_addr),
    .holo_data     (holo_data),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  cgh_tb_stream u_stream (
    .clk       (clk),
    .tgt_valid (tgt_in_valid),
    .tgt_frame (tgt_in_frame),
    .tgt_row   (tgt_in_row),
    .tgt_amp   (tgt_in_amp)
  );

  cgh_tb_feedthrough u_feedthrough (
    .clk       (clk),
    .in_valid  (tgt_in_valid),
    .in_frame  (tgt_in_frame),
    .in_row    (tgt_in_row),
    .in_amp    (tgt_in_amp),
    .out_valid (tgt_out_valid),
    .out_frame (tgt_out_frame),
    .out_row   (tgt_out_row),
    .out_amp   (tgt_out_amp)
  );

  cgh_tb_memory u_memory (
    .clk           (clk),
    .rst_n         (rst_n),
    .checks_on     (checks_on),
    .ctw_valid     (ctw_valid),
    .ctw_ready     (ctw_ready),
    .ctw_addr      (ctw_addr),
    .ctw_data      (ctw_data),
    .ctr_req_valid (ctr_req_valid),
    .ctr_req_ready (ctr_req_ready),
    .ctr_req_addr  (ctr_req_addr),
    .ctr_rsp_valid (ctr_rsp_valid),
    .ctr_rsp_data  (ctr_rsp_data)
  );

  cgh_tb_cfg u_cfg (
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .rst_n     (rst_n),
    .checks_on (checks_on),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata)
  );

  cgh_tb_holo u_holo (
    .clk        (clk),
    .rst_n      (rst_n),
    .checks_on  (checks_on),
    .holo_valid (holo_valid),
    .holo_frame (holo_frame),
    .holo_addr  (holo_addr),
    .holo_data  (holo_data)
  );

  // --------------------------------------------------------------------------
  // Run settings
  // --------------------------------------------------------------------------
  string       test_name   = "workload";
  longint      seed        = 1;
  real         clk_period  = 0.6896;
  real         core_period = 0.0;
  real         cfg_period  = 5.0;
  real         cfg_phase   = 1.0;
  longint      watchdog    = 4000000;
  longint      released_at = 0;
  int          lanes       = 2;

  // cfg_clk drifts by up to 0.4% between runs and each half period jitters
  // by up to 8 ps, so the two clocks never keep one phase.
  initial begin
    int unsigned limit;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 0.6896;
    if ($value$plusargs("core_ns=%f", core_period)) clk_period = core_period;
    if ($value$plusargs("max_errors=%d", limit)) error_limit = limit;
    if (!$value$plusargs("lanes=%d", lanes)) lanes = 2;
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

  // Edge order of the two clocks. An edge is known by the counter value that
  // it reads, and each edge records how many edges of the other clock came
  // before it. Edges in the same time step each count the other as later.
  localparam int EDGES = 1024;

  longint cfg_before_clk [EDGES];
  longint clk_before_cfg [EDGES];

  always @(posedge clk) cfg_before_clk[cycle % EDGES] = longint'(cfg_cycle);
  always @(posedge cfg_clk) clk_before_cfg[cfg_cycle % EDGES] = longint'(cycle);

  function automatic bit same_step(longint clk_edge, longint cfg_edge);
    return cfg_before_clk[clk_edge % EDGES] == cfg_edge
        && clk_before_cfg[cfg_edge % EDGES] == clk_edge;
  endfunction

  always @(posedge clk)
    if (cycle == watchdog) begin
      error_limit = error_count + 1;
      fail($sformatf("watchdog at %0d cycles", watchdog));
    end

  // --------------------------------------------------------------------------
  // Register model
  // --------------------------------------------------------------------------
  logic [31:0] model_color;
  logic [31:0] model_shift;
  logic [31:0] model_seed_lo;
  logic [31:0] model_seed_hi;

  function automatic void model_defaults();
    model_color   = 0;
    model_shift   = SHIFT_DEFAULT;
    model_seed_lo = SEED_DEFAULT[31:0];
    model_seed_hi = SEED_DEFAULT[63:32];
  endfunction

  function automatic logic [31:0] model_value(logic [7:0] address);
    case (address)
      REG_ID:        return injected("id") ? ID_VALUE ^ 32'h1 : ID_VALUE;
      REG_COLOR:     return model_color;
      REG_ROW_SHIFT: return model_shift;
      REG_SEED_LO:   return model_seed_lo;
      REG_SEED_HI:   return model_seed_hi;
      default:       return 0;
    endcase
  endfunction

  function automatic void model_write(logic [7:0] address, logic [31:0] data);
    case (address)
      REG_COLOR:     model_color   = {30'd0, data[1:0]};
      REG_ROW_SHIFT: model_shift   = {29'd0, data[2:0]};
      REG_SEED_LO:   model_seed_lo = data;
      REG_SEED_HI:   model_seed_hi = data;
      default:       ;
    endcase
  endfunction

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] result;
    bit          done;
    u_cfg.transfer(1'b1, address, data, result, done);
    if (done) model_write(address, data);
  endtask

  task automatic reg_check(input logic [7:0] address, input string when);
    u_cfg.check(address, model_value(address), when);
  endtask

  task automatic check_registers(input string when);
    reg_check(REG_ID, when);
    reg_check(REG_COLOR, when);
    reg_check(REG_ROW_SHIFT, when);
    reg_check(REG_SEED_LO, when);
    reg_check(REG_SEED_HI, when);
  endtask

  task automatic set_registers(input int color, input int shift, input logic [63:0] value);
    reg_write(REG_COLOR, color);
    reg_write(REG_ROW_SHIFT, shift);
    reg_write(REG_SEED_LO, value[31:0]);
    reg_write(REG_SEED_HI, value[63:32]);
    check_registers("after programming");
  endtask

  task automatic status_expect(input logic [31:0] expected, input string when);
    u_cfg.check(REG_STATUS, expected, when);
  endtask

  task automatic status_clear(input logic [31:0] bits);
    reg_write(REG_STATUS, bits);
  endtask

  // STATUS check and clear
  task automatic status_take(input logic [31:0] mask, input logic [31:0] expected,
                             input string when);
    logic [31:0] data;
    u_cfg.read(REG_STATUS, data);
    if ((data & mask) != expected)
      fail($sformatf("STATUS %h %s, expected %h in bits %h", data, when, expected, mask));
    if (data != 0) status_clear(data);
    u_cfg.read(REG_STATUS, data);
    if ((data & mask) != 0)
      fail($sformatf("STATUS %h after clearing %s", data, when));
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

  task automatic wait_words(input int entry, input int count, input longint deadline);
    while (u_holo.words[entry] < count) begin
      if (u_holo.closed[entry]) begin
        fail($sformatf("hologram %s closed after %0d of %0d words", u_holo.name[entry],
                       u_holo.words[entry], count));
        return;
      end
      if (longint'(cycle) > deadline) begin
        fail($sformatf("hologram %s has %0d of %0d words by cycle %0d", u_holo.name[entry],
                       u_holo.words[entry], count, deadline));
        return;
      end
      @(posedge clk);
    end
    #0.02;
  endtask

  task automatic wait_stream(input int tag);
    while (!u_stream.end_cycle.exists(tag)) @(posedge clk);
    #0.02;
  endtask

  function automatic longint start_of(int tag);
    return u_stream.start_cycle.exists(tag) ? u_stream.start_cycle[tag] : -1;
  endfunction

  task automatic wait_start(input int tag);
    while (!u_stream.start_cycle.exists(tag)) @(posedge clk);
    #0.02;
  endtask

  task automatic expect_subframe(input string label, input string file, input string other = "",
                                 input bit may_end_early = 0, input bit exact_timing = 0,
                                 output int entry);
    u_holo.expect_subframe(label, file, other, may_end_early, exact_timing, entry);
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  // A reset starts anywhere in a clk cycle and ends just after a clk edge.
  // With first_access the first cycle after rst_n carries a frame mark, a
  // stray read response and a register transfer, and the first cycle after
  // cfg_rst_n a register transfer. The frame mark and the response are queued
  // one edge ahead, because the stream and memory models drive on clk edges.
  logic [31:0] first_value;
  bit          first_done;
  bit          first_acked;
  bit          background_stop = 0;
  logic [7:0]  first_address = REG_ID;
  bit          first_write   = 0;
  logic [31:0] first_data    = '0;

  task automatic first_transfer();
    first_done = 0;
    fork
      begin
        u_cfg.transfer(first_write, first_address, first_data, first_value, first_acked, 1);
        if (first_write && first_acked) model_write(first_address, first_data);
        first_done = 1;
      end
    join_none
  endtask

  task automatic pulse_reset(input bit core, input bit block, input bit minimum,
                             input bit first_access = 0);
    longint clk_start;
    longint cfg_start;
    int     core_clk;
    int     core_cfg;
    int     block_clk;
    int     block_cfg;
    bit     core_done;
    bit     block_done;
    core_clk  = minimum ? 32 : 64 + random_range(0, 64);
    core_cfg  = minimum ? 4 : 8;
    block_clk = minimum ? 8 : 16;
    block_cfg = minimum ? 4 : 8 + random_range(0, 4);

    #(real'(random_range(30, 640)) * 0.001);
    clk_start = longint'(cycle);
    cfg_start = longint'(cfg_cycle);
    if (core) rst_n = 1'b0;
    if (block) cfg_rst_n = 1'b0;
    background_stop = 1;
    core_done  = !core;
    block_done = !block;

    while (!core_done || !block_done) begin
      @(posedge clk);
      #0.02;
      if (core && longint'(cycle) - clk_start == 6) u_holo.abandon();
      if (!block_done && longint'(cycle) - clk_start >= block_clk &&
          longint'(cfg_cycle) - cfg_start >= block_cfg) begin
        cfg_rst_n  = 1'b1;
        block_done = 1;
        model_defaults();
        if (first_access && core_done) first_transfer();
      end
      if (!core_done && longint'(cycle) + 1 - clk_start >= core_clk &&
          longint'(cfg_cycle) - cfg_start >= core_cfg) begin
        if (first_access) begin
          u_stream.flush();
          void'(u_stream.push_beats(3, 0, 64, 1));
          u_memory.stray_at = longint'(cycle) + 1;
        end
        @(posedge clk);
        #0.02;
        rst_n       = 1'b1;
        core_done   = 1;
        released_at = longint'(cycle);
        if (first_access && block_done) first_transfer();
      end
    end
  endtask

  // Power-on reset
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
    reg_check(REG_ID, "after the first reset");
    status_expect(0, "after the first reset");
  endtask

  // A frame mark needs a gap of L after rst_n and after the last beat
  function automatic longint first_mark_cycle();
    longint earliest;
    earliest = longint'(cycle) + 100;
    if (released_at + GAP_MIN + 200 > earliest) earliest = released_at + GAP_MIN + 200;
    if (u_stream.last_beat + GAP_MIN + 200 > earliest) earliest = u_stream.last_beat + GAP_MIN + 200;
    return earliest;
  endfunction

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    $display("cycles %0d writes %0d reads %0d holo words %0d peak reads %0d", cycle,
             u_memory.writes, u_memory.reads, u_holo.total_words, u_memory.outstanding_peak);
    $display("cfg acks %0d, longest read %0d and write %0d cfg_clk cycles", u_cfg.acks,
             u_cfg.longest_read, u_cfg.longest_write);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL after %0d errors", error_count);
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Run 1: workload
  // --------------------------------------------------------------------------
  // With both memory ports at the worst case of their contract the subframe
  // interval is exactly 524,288 cycles.
  task automatic run_workload();
    int     entry [3];
    int     tag   [3];
    longint mark  [3];
    longint interval;
    longint expected;

    watchdog = 1700000;
    start_run();
    u_memory.read_mode  = READ_WORST;
    u_memory.write_mode = WRITE_WORST;
    set_registers(1, 3, 64'h0123456789ABCDEF);

    expect_subframe("workload.0", "tests/cases/workload.0.hex", "", 0, 1, entry[0]);
    expect_subframe("workload.1", "tests/cases/workload.1.hex", "", 0, 1, entry[1]);
    expect_subframe("workload.2", "tests/cases/workload.2.hex", "", 0, 1, entry[2]);

    void'(u_stream.push_wait(first_mark_cycle()));
    for (int i = 0; i < 3; i++) tag[i] = u_stream.push_subframe(i);
    wait_start(tag[0]);
    mark[0] = start_of(tag[0]);
    for (int i = 1; i < 3; i++) mark[i] = mark[0] + i * SUBFRAME_BEATS;

    // Settings of the next subframe
    wait_until(mark[0] + 100000 + random_range(0, 50000));
    reg_write(REG_ROW_SHIFT, 4);
    reg_write(REG_SEED_LO, 32'h0B6D2F48);
    reg_write(REG_SEED_HI, 32'h5A17C3E9);
    check_registers("during subframe 0");

    wait_until(mark[1] + 100000 + random_range(0, 50000));
    reg_write(REG_ROW_SHIFT, 2);
    reg_write(REG_SEED_LO, 32'h64422000);
    reg_write(REG_SEED_HI, 32'hE4C2A086);
    check_registers("during subframe 1");
    status_expect(0, "during subframe 1");

    // Holograms and interval
    wait_words(entry[0], HOLO_WORDS, mark[0] + 2 * SUBFRAME_BEATS + 20000);
    wait_words(entry[1], HOLO_WORDS, mark[1] + 2 * SUBFRAME_BEATS + 20000);
    interval = u_holo.last_at[entry[1]] - u_holo.last_at[entry[0]];
    $display("FIGURE subframe_cycles %0d", interval);
    expected = injected("figure") ? SUBFRAME_BEATS + 1 : SUBFRAME_BEATS;
    if (interval != expected)
      fail($sformatf("subframe_cycles %0d, expected %0d", interval, expected));
    wait_words(entry[2], 256, mark[2] + SUBFRAME_BEATS + 40000);
    status_expect(0, "at the end");
  endtask

  // --------------------------------------------------------------------------
  // Run 2: each reset alone in mid-traffic
  // --------------------------------------------------------------------------
  task automatic background_reads();
    background_stop = 0;
    fork
      begin
        logic [31:0] data;
        while (!background_stop) begin
          u_cfg.read(8'(4 * random_range(0, 6)), data);
        end
      end
    join_none
  endtask

  task automatic run_resets();
    int          entry [3];
    int          tag   [5];
    longint      mark;
    longint      second;
    logic [63:0] value;

    watchdog = 1900000;
    value    = 64'h3C5A96F00FA5C3E1;
    start_run();
    u_memory.read_mode  = READ_RANDOM;
    u_memory.write_mode = WRITE_RANDOM;

    // COLOR 3 selects color 2, and ROW_SHIFT 7 saturates the row outputs
    set_registers(3, 7, value);
    if (model_color != 3) fail("COLOR does not keep the value 3");

    // Stray response
    u_memory.stray_at = longint'(cycle) + 20;
    wait_cycles(60);
    status_take(ALL_STATUS, RSP_ERR, "after a stray read response");

    // rst_n in the column pass of subframe 0
    expect_subframe("resets.0", "tests/cases/resets.0.hex", "", 0, 0, entry[0]);
    void'(u_stream.push_wait(first_mark_cycle()));
    tag[0] = u_stream.push_subframe(0);
    tag[1] = u_stream.push_subframe(1);
    wait_start(tag[0]);
    mark = start_of(tag[0]);
    wait_until(mark + SUBFRAME_BEATS + 20000 + random_range(0, 4000));
    if (u_holo.words[entry[0]] < 64)
      fail($sformatf("only %0d hologram words before rst_n", u_holo.words[entry[0]]));
    note($sformatf("rst_n after %0d words of resets.0", u_holo.words[entry[0]]));

    // ROW_SHIFT goes to 5 before rst_n and back to 7 by a write in the first
    // cycle after it. The core gets 5 from the resend, so resets.1 shows
    // whether the write reached it.
    reg_write(REG_ROW_SHIFT, 5);
    first_address = REG_ROW_SHIFT;
    first_write   = 1;
    first_data    = 7;
    pulse_reset(1, 0, 0, 1);
    while (!first_done) @(posedge clk);
    #0.02;
    first_write = 0;
    if (!first_acked) fail("ROW_SHIFT write in the first cycle after rst_n not acknowledged");
    check_registers("after rst_n");

    // Events in the first cycles after rst_n may or may not count, so STATUS
    // is cleared and STREAM set again by stray beats for cfg_rst_n to keep.
    wait_cycles(200);
    status_clear(ALL_STATUS);
    status_expect(0, "after clearing");
    tag[2] = u_stream.push_beats(0, 5000, 16, 0);
    void'(u_stream.push_idle(GAP_MIN + 300));
    wait_stream(tag[2]);
    wait_cycles(60);
    status_expect(STREAM, "after stray beats");

    // cfg_rst_n in the row pass of subframe 2
    expect_subframe("resets.1", "tests/cases/resets.1.hex", "", 0, 0, entry[1]);
    expect_subframe("resets_default.0", "tests/cases/resets_default.0.hex", "", 0, 0, entry[2]);
    tag[3] = u_stream.push_subframe(2);
    tag[4] = u_stream.push_subframe(0);
    wait_start(tag[3]);
    second = start_of(tag[3]);
    wait_until(second + 100000 + random_range(0, 20000));
    background_reads();
    wait_cycles(random_range(20, 200));
    first_address = REG_COLOR;
    pulse_reset(0, 1, 0, 1);
    while (!first_done) @(posedge clk);
    #0.02;
    if (first_value != 0)
      fail($sformatf("COLOR read in the first cycle after cfg_rst_n is %h, expected 0", first_value));
    check_registers("after cfg_rst_n");
    status_take(ALL_STATUS, STREAM, "after cfg_rst_n");

    // Preserved registers in subframe 2, defaults in subframe 3
    wait_words(entry[1], HOLO_WORDS, second + 2 * SUBFRAME_BEATS + 30000);
    wait_words(entry[2], 256, second + 2 * SUBFRAME_BEATS + 60000);
  endtask

  // --------------------------------------------------------------------------
  // Run 3: resets at their minimum length
  // --------------------------------------------------------------------------
  logic [31:0] status_model;

  // Registers and STATUS after a reset
  task automatic after_reset(input bit core, input string when);
    if (core) status_model = 0;
    check_registers(when);
    status_expect(status_model, when);
  endtask

  // The reads of after_reset are acknowledged only after the configuration
  // has been resent, so a frame mark must then be accepted with no register
  // write since rst_n, and its rows must reach the field memory.
  task automatic frame_after_reset(input string when);
    longint writes;
    int     tag;
    writes = u_memory.writes;
    void'(u_stream.push_wait(first_mark_cycle()));
    tag = u_stream.push_beats(random_range(0, 3), 0, 2 * ROW_BEATS, 1);
    void'(u_stream.push_idle(GAP_MIN + 200));
    wait_stream(tag);
    wait_cycles(GAP_MIN);
    if (u_memory.writes == writes)
      fail($sformatf("no field word written for a frame mark %s", when));
  endtask

  task automatic random_register_traffic(input int count);
    logic [7:0]  address;
    for (int i = 0; i < count; i++) begin
      address = 8'(4 * random_range(0, 9));
      if (random32() % 8 == 0) address = 8'(random32());
      if (address == REG_STATUS) address = REG_ID;
      if (random32() % 2 == 0) reg_write(address, random32());
      else reg_check(address, "in random traffic");
    end
  endtask

  // --------------------------------------------------------------------------
  // STATUS clear against events, and the age of STATUS reads
  // --------------------------------------------------------------------------
  // A clear acts on events sampled before the first clk edge after the
  // cfg_clk edge that takes the write. Each trial sets RSP_ERR and STREAM,
  // plans a stray response and a stray beat near that clk edge and clears
  // both bits. The plan can miss by a cycle, so the offsets are taken from
  // the edge counts afterwards, and trials go on until each bit has met the
  // clear one cycle early, in the collision cycle and one cycle late.
  //
  // The first five trials sweep the plans from -2 to +2, the two bits in
  // opposite directions. The clock phase can repeat with the sweep, so that
  // a plan of 0 lands on -1 in every round. Later trials therefore aim each
  // bit at an offset it has not met, corrected by the error that bit showed
  // in the last counted trial.
  task automatic status_collision();
    logic [31:0] bits    [2];
    int          offset  [2];
    int          met     [2][3];
    int          plan    [2];
    int          error   [2];
    int          aim     [2];
    int          ahead;
    int          tag;
    int          id;
    int          trials;
    int          skipped;
    bit          covered;
    bit          done;
    longint      clear_edge;
    longint      planned;
    longint      taken;
    longint      first_clk;
    logic [31:0] expected;
    logic [31:0] data;

    bits    = '{RSP_ERR, STREAM};
    for (int b = 0; b < 2; b++)
      for (int o = 0; o < 3; o++) met[b][o] = 0;
    error   = '{0, 0};
    aim     = '{2, 2};
    ahead   = int'($ceil(4.0 * clk_period / cfg_period));
    if (ahead < 1) ahead = 1;
    trials  = 0;
    skipped = 0;
    covered = 0;
    status_clear(ALL_STATUS);
    status_expect(0, "before the clear trials");

    while (trials < 5 || !covered) begin
      if (trials == 25) begin
        fail($sformatf("%s (RSP_ERR at -1/0/+1 met %0d/%0d/%0d times, STREAM %0d/%0d/%0d times)",
                       "STATUS clears did not meet events at offsets -1, 0 and +1 of both bits",
                       met[0][0], met[0][1], met[0][2], met[1][0], met[1][1], met[1][2]));
        return;
      end

      // Sweep, then steer each bit
      if (trials < 5) begin
        plan[0] = trials - 2;
        plan[1] = 2 - trials;
      end else begin
        for (int b = 0; b < 2; b++) begin
          aim[b] = (aim[b] + 1) % 3;
          for (int step = 0; step < 3; step++)
            if (met[b][aim[b]] != 0) aim[b] = (aim[b] + 1) % 3;
          plan[b] = aim[b] - 1 - error[b];
          if (plan[b] < -2) plan[b] = -2;
          if (plan[b] > 2) plan[b] = 2;
        end
      end
      trials++;

      // Both bits set well ahead of the clear
      u_memory.stray_at = longint'(cycle) + 3;
      void'(u_stream.push_beats(0, 7000, 1, 0));
      wait_cycles(24);
      status_expect(STREAM | RSP_ERR, "before a clear");

      // Events near the planned collision, then the clear
      @(posedge cfg_clk);
      #0.05;
      clear_edge = longint'(cfg_cycle) + ahead - 1;
      planned    = longint'(cycle) + longint'($floor(real'(ahead) * cfg_period / clk_period));
      u_memory.stray_at = planned + plan[0];
      void'(u_stream.push_wait(planned + plan[1]));
      tag = u_stream.push_beats(0, 7000, 1, 0);
      while (longint'(cfg_cycle) < clear_edge) begin
        @(posedge cfg_clk);
        #0.05;
      end
      id = u_cfg.post(1'b1, REG_STATUS, STREAM | RSP_ERR, 1);
      u_cfg.collect(id, data, done);

      // Read back once both events have had time to set their bits, which
      // at a slow clk is after the acknowledge
      wait_start(tag);
      wait_until((planned + plan[0] > start_of(tag) ? planned + plan[0] : start_of(tag)) + 3);
      u_cfg.read(REG_STATUS, data);

      taken     = u_cfg.started_at(id);
      first_clk = clk_before_cfg[taken % EDGES];
      offset[0] = int'(planned + plan[0] - first_clk);
      offset[1] = int'(u_stream.start_cycle[tag] - first_clk);
      if (same_step(first_clk, taken)) begin
        skipped++;
      end else begin
        expected = 0;
        foreach (bits[b]) begin
          if (offset[b] > 0 || (offset[b] == 0 && !injected("collision"))) expected |= bits[b];
          if (offset[b] >= -1 && offset[b] <= 1) met[b][offset[b] + 1]++;
          error[b] = offset[b] - plan[b];
        end
        if ((data & (STREAM | RSP_ERR)) != expected)
          fail($sformatf("STATUS %h after a clear met RSP_ERR at %0d and STREAM at %0d, %s %h",
                         data, offset[0], offset[1], "expected", expected));
      end
      status_clear(ALL_STATUS);
      status_expect(0, "after a clear trial");

      covered = 1;
      for (int b = 0; b < 2; b++)
        for (int o = 0; o < 3; o++) if (met[b][o] == 0) covered = 0;
    end
    note($sformatf("STATUS clear trials %0d, %0d on a shared edge", trials, skipped));
    note($sformatf("clears met RSP_ERR at -1/0/+1 %0d/%0d/%0d times, STREAM %0d/%0d/%0d times",
                   met[0][0], met[0][1], met[0][2], met[1][0], met[1][1], met[1][2]));
  endtask

  // A read returns STATUS as sampled at the cfg_clk edge two before the one
  // that takes it, and an event sets its bit at the second clk edge after it
  // is sampled. Each trial raises RSP_ERR in one of eight clk phases and
  // reads STATUS back to back from the next cfg_clk edge or the one after,
  // so that together the trials read at every edge after the event.
  task automatic status_age();
    int          reads;
    int          id     [$];
    int          total  [17];
    int          shown  [17];
    int          age;
    longint      event_edge;
    longint      first_cfg;
    longint      taken;
    bit          done;
    bit          seen;
    bit          due;
    logic [31:0] data;
    string       figure;

    reads = 2 + int'($ceil((11.0 * clk_period + 3.0 * cfg_period) / (2.0 * cfg_period)));
    for (int k = 0; k < 17; k++) begin
      total[k] = 0;
      shown[k] = 0;
    end
    status_clear(ALL_STATUS);
    status_expect(0, "before the age trials");

    for (int trial = 0; trial < 16; trial++) begin
      @(posedge cfg_clk);
      #0.05;
      event_edge = longint'(cycle) + 2 + trial / 2;
      u_memory.stray_at = event_edge;
      if (trial % 2 == 1) begin
        @(posedge cfg_clk);
        #0.05;
      end
      id.delete();
      id.push_back(u_cfg.post(1'b0, REG_STATUS, '0, 1));
      for (int i = 1; i < reads; i++) id.push_back(u_cfg.post(1'b0, REG_STATUS, '0));

      foreach (id[i]) begin
        u_cfg.collect(id[i], data, done);
        taken = u_cfg.started_at(id[i]);
        seen  = (data & RSP_ERR) != 0;
        due   = clk_before_cfg[(taken - (injected("age") ? 1 : 2)) % EDGES] >= event_edge + 3;
        if (!same_step(event_edge + 2, taken - 2) && seen != due)
          fail($sformatf("STATUS read at cfg_clk edge %0d shows RSP_ERR %b, expected %b %s %0d",
                         taken, seen, due, "for the event at clk edge", event_edge));
        first_cfg = cfg_before_clk[event_edge % EDGES];
        age       = int'(taken - first_cfg) + 1;
        if (!same_step(event_edge, first_cfg) && age >= 1 && age <= 16) begin
          total[age]++;
          if (seen) shown[age]++;
          if (2.0 * clk_period <= cfg_period && ((age >= 4 && !seen) || (age <= 2 && seen)))
            fail($sformatf("STATUS read at cfg_clk edge %0d after an event shows RSP_ERR %b", age,
                           seen));
        end
      end
      status_clear(RSP_ERR);
      status_expect(0, "after an age trial");
    end

    figure = "";
    for (int k = 1; k <= 16; k++)
      if (total[k] > 0) figure = {figure, $sformatf(" %0d:%0d/%0d", k, shown[k], total[k])};
    note($sformatf("STATUS reads showing an event, by cfg_clk edge after it:%s", figure));
    if (total[3] == 0 || total[4] == 0)
      fail("no STATUS read at the third or fourth cfg_clk edge after an event");
  endtask

  task automatic run_reset_sweep();
    int          span;
    longint      begin_at;
    int          kind;
    int          order [3];

    watchdog = 400000;
    start_run();
    u_memory.read_mode  = READ_RANDOM;
    u_memory.write_mode = WRITE_RANDOM;
    status_model = 0;

    // Resets from random traffic
    order = '{0, 1, 2};
    for (int i = 2; i > 0; i--) begin
      int pick;
      int keep;
      pick = random_range(0, i);
      keep = order[i];
      order[i] = order[pick];
      order[pick] = keep;
    end
    foreach (order[i]) begin
      int tag;
      int count;
      kind  = order[i];
      count = random_range(3000, 20000);
      void'(u_stream.push_wait(first_mark_cycle()));
      tag = u_stream.push_beats(random_range(0, 3), 0, count, 1);
      void'(u_stream.push_idle(random_range(0, 40)));
      void'(u_stream.push_beats(0, random_range(0, 9000), random_range(1, 300), random32() % 2));
      random_register_traffic(random_range(4, 12));
      wait_start(tag);
      wait_cycles(random_range(500, count + 400));
      u_stream.flush();
      u_memory.write_mode = write_mode_t'(random_range(0, 2));
      u_memory.read_mode  = read_mode_t'(random_range(0, 2));
      if (kind != 0) status_model = STREAM;
      pulse_reset(kind != 1, kind != 0, 1);
      wait_cycles(100);
      after_reset(kind != 1, $sformatf("after reset kind %0d from traffic", kind));
      if (kind != 1) frame_after_reset($sformatf("after reset kind %0d", kind));
      status_clear(ALL_STATUS);
      status_model = 0;
    end
    u_memory.read_mode  = READ_RANDOM;
    u_memory.write_mode = WRITE_RANDOM;

    // Resets swept over a ROW_SHIFT write
    reg_write(REG_COLOR, 2);
    reg_write(REG_SEED_LO, 32'h1234_5678);
    reg_write(REG_SEED_HI, 32'h9ABC_DEF0);
    reg_write(REG_ROW_SHIFT, 6);
    begin_at = longint'(cycle);
    reg_write(REG_ROW_SHIFT, 1);
    span = int'(longint'(cycle) - begin_at) + 8;
    note($sformatf("sweeping resets over %0d clk cycles of a write", span));
    for (kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < span; offset++) begin
        logic [31:0] value;
        value = 32'(1 + (offset % 7));
        if (value == SHIFT_DEFAULT) value = 7;
        fork
          reg_write(REG_ROW_SHIFT, value);
          begin
            while (!cfg_req) @(posedge clk);
            repeat (offset) @(posedge clk);
            pulse_reset(kind != 1, kind != 0, 1);
          end
        join
        wait_cycles(20);
        if (kind == 0) begin
          model_shift = value;
          after_reset(1, $sformatf("after rst_n at offset %0d", offset));
        end else begin
          after_reset(kind == 2, $sformatf("after reset kind %0d at offset %0d", kind, offset));
          reg_write(REG_COLOR, 2);
          reg_write(REG_SEED_LO, 32'h1234_5678);
          reg_write(REG_SEED_HI, 32'h9ABC_DEF0);
        end
        reg_write(REG_ROW_SHIFT, 6);
        reg_check(REG_ROW_SHIFT, "after the reset sweep step");
      end
    end

    // Resets with every enable low
    u_stream.noise = 0;
    wait_cycles(200);
    for (kind = 0; kind < 3; kind++) begin
      pulse_reset(kind != 1, kind != 0, 1);
      wait_cycles(50);
      after_reset(kind != 1, $sformatf("after idle reset kind %0d", kind));
      reg_write(REG_ROW_SHIFT, 5);
      reg_check(REG_ROW_SHIFT, "after an idle reset");
    end

    // A read raised a few cfg_clk cycles into a long rst_n stays on the port
    // through the rest of it and through the resend
    fork
      pulse_reset(1, 0, 0);
      begin
        logic [31:0] data;
        wait_cycles(24);
        u_cfg.read(REG_ROW_SHIFT, data, 1);
        if (data != model_shift)
          fail($sformatf("ROW_SHIFT read held through rst_n is %h, expected %h", data,
                         model_shift));
      end
    join
    wait_cycles(50);
    after_reset(1, "after a read held through rst_n");

    status_collision();
    status_age();
  endtask

  // --------------------------------------------------------------------------
  // Run 4: write stalls and the page overwrite guard
  // --------------------------------------------------------------------------
  // Subframe A loses words in a 200-cycle ctw_ready stall, and slow reads
  // hold its column pass back until subframe C overwrites its page. B runs
  // with ctw_ready 32 cycles low and 8 high throughout.

  // Words of the cut subframe that leave after the cycle in which the first
  // field word of the overwriting subframe is offered, up to the next frame
  bit          cut_armed = 0;
  bit          cut_open  = 0;
  logic [16:0] cut_addr  = '0;
  longint      cut_offer = -1;
  int          cut_words = 0;

  always @(posedge clk) begin
    if (cut_open && holo_valid) begin
      if (holo_frame) cut_open = 0;
      else cut_words++;
    end
    if (cut_armed && ctw_valid && ctw_addr == cut_addr) begin
      cut_armed = 0;
      cut_open  = 1;
      cut_offer = longint'(cycle);
    end
  end

  task automatic run_ctw_guard();
    int          entry [2];
    int          tag   [3];
    longint      mark  [3];
    logic        page_a;
    logic [63:0] stale;
    int          cut_least;
    int          cut_most;

    watchdog = 1800000;
    start_run();
    u_memory.read_mode  = READ_RANDOM;
    u_memory.write_mode = WRITE_RANDOM;
    u_memory.allow_gaps = 1;
    set_registers(1, 3, SEED_DEFAULT);

    expect_subframe("workload.0 with drops", "tests/cases/workload.0.hex", "", 1, 0, entry[0]);
    expect_subframe("workload.1", "tests/cases/workload.1.hex", "", 0, 0, entry[1]);
    void'(u_stream.push_wait(first_mark_cycle()));
    for (int i = 0; i < 3; i++) tag[i] = u_stream.push_subframe(i);
    wait_start(tag[0]);
    mark[0] = start_of(tag[0]);
    for (int i = 1; i < 3; i++) mark[i] = mark[0] + i * SUBFRAME_BEATS;

    // Row pairs start 1,024 cycles apart, so the stall is placed a few cycles
    // after the first word of a row pair and drops words of its low stripes
    wait_until(mark[0] + 100000);
    page_a = u_memory.write_page;
    cut_addr  = {page_a, 16'd0};
    cut_armed = 1;
    u_memory.block_from  = u_memory.pair_start_at + 2 * ROW_BEATS + 8;
    u_memory.block_until = u_memory.block_from + 200;
    wait_until(mark[0] + 110000);
    status_take(ALL_STATUS, CTW_DROP, "after a 200-cycle ctw_ready stall");

    // Settings of subframe B
    reg_write(REG_ROW_SHIFT, 4);
    reg_write(REG_SEED_LO, 32'h0B6D2F48);
    reg_write(REG_SEED_HI, 32'h5A17C3E9);

    // Worst-case writes and slow reads
    wait_until(mark[1] - 20);
    u_memory.write_mode = WRITE_WORST;
    u_memory.read_mode  = READ_SLOW;

    // Stale stripes of A, known before its first hologram word
    wait_until(mark[1] + 1300);
    if (u_memory.last_word_count[page_a] != 1)
      fail("the last field word of subframe A was not written by L after its end");
    stale = u_memory.stale_stripes(page_a);
    u_holo.skip_stripes(entry[0], stale);
    note($sformatf("stripes with lost words in subframe A: %h", stale));
    if (stale == 0) fail("the 200-cycle stall lost no field word");

    // Page overwrite guard
    wait_until(mark[2] + 3000);
    if (u_memory.stale_stripes(!page_a) != 0)
      fail($sformatf("subframe B lost field words, stripes %h", u_memory.stale_stripes(!page_a)));
    u_memory.read_mode  = READ_RANDOM;
    u_memory.write_mode = WRITE_RANDOM;
    wait_cycles(20000);
    status_take(ALL_STATUS, COL_DISCARD, "after the page overwrite guard");

    wait_words(entry[1], HOLO_WORDS, mark[2] + SUBFRAME_BEATS + 60000);
    if (u_holo.words[entry[0]] >= HOLO_WORDS || u_holo.words[entry[0]] < 256)
      fail($sformatf("subframe A left %0d words, expected an early end", u_holo.words[entry[0]]));
    note($sformatf("subframe A left %0d of %0d words, %0d compared", u_holo.words[entry[0]],
                   HOLO_WORDS, u_holo.compared[entry[0]]));

    // The two or three columns already read whole leave after the guard
    cut_least = injected("cut") ? 0 : 32;
    cut_most  = injected("cut") ? 16 : 48;
    if (cut_offer < 0) begin
      fail("the first field word of subframe C was never offered");
    end else begin
      note($sformatf("subframe A left %0d words after C's first field word at cycle %0d", cut_words,
                     cut_offer));
      if (cut_words < cut_least || cut_words > cut_most)
        fail($sformatf("subframe A left %0d words after the guard, expected %0d to %0d", cut_words,
                       cut_least, cut_most));
    end
  endtask

  // --------------------------------------------------------------------------
  // Run 5: malformed streams
  // --------------------------------------------------------------------------
  // Accepted frame marks: the missing row mark (f 0), the early frame mark
  // (f 1), the misplaced row mark (f 2), G0 (f 3) and the truncated subframe
  // (f 4), so G2 has f 5. SEED is {3, 47'b0, 0}, which makes the lane-0 seed
  // of G0 zero and brings in the fixed constant.
  task automatic malformed_case(input int tag, input string what);
    wait_stream(tag);
    wait_cycles(80);
    status_take(ALL_STATUS, STREAM, what);
  endtask

  task automatic run_malformed();
    int     entry [2];
    int     tag;
    int     good  [2];
    longint mark  [2];
    longint slow_at;

    watchdog = 2000000;
    start_run();
    u_memory.read_mode  = READ_RANDOM;
    u_memory.write_mode = WRITE_RANDOM;
    set_registers(0, 6, 64'h0003_0000_0000_0000);

    // Missing row mark, early frame mark, misplaced row mark, short gap
    void'(u_stream.push_wait(first_mark_cycle()));
    tag = u_stream.push_beats(0, 0, 3500, 1, 3072);
    void'(u_stream.push_idle(GAP_MIN + 250));
    malformed_case(tag, "after a missing row mark");

    tag = u_stream.push_beats(1, 0, 4500, 1, -1, -1, 4000);
    void'(u_stream.push_idle(GAP_MIN + 250));
    malformed_case(tag, "after an early frame mark");

    tag = u_stream.push_beats(2, 0, 5500, 1, -1, 5000);
    void'(u_stream.push_idle(600));
    tag = u_stream.push_beats(0, 0, 1500, 1);
    void'(u_stream.push_idle(GAP_MIN + 250));
    malformed_case(tag, "after a misplaced row mark and a short gap");

    // Good subframe G0, then a late frame mark
    expect_subframe("malformed.0", "tests/cases/malformed.0.hex", "", 0, 0, entry[0]);
    good[0] = u_stream.push_subframe(1);
    tag = u_stream.push_beats(1, SUBFRAME_BEATS, 3300, 0, -1, -1, SUBFRAME_BEATS + 3072);
    void'(u_stream.push_idle(GAP_MIN + 250));
    wait_start(good[0]);
    mark[0] = start_of(good[0]);

    // The first row of stripe 1 is held and the next 200 are paced, so the
    // column pipelines stall in the cycle after most enabled ones while the
    // last column of stripe 0 leaves lane 0's transform.
    wait_until(mark[0] + 2000);
    u_memory.hold_addr  = {u_memory.write_page, 10'd0, 6'd1};
    u_memory.hold_for   = 8 * ROW_BEATS + 2500;
    u_memory.paced_rows = 200;
    u_memory.hold_armed = 1;
    wait_until(mark[0] + SUBFRAME_BEATS - 2000);
    status_expect(0, "at the end of a good subframe");
    malformed_case(tag, "after a late frame mark");

    // Truncated subframe during the column pass of G0, with slow reads
    tag = u_stream.push_beats(3, 0, 100000, 1);
    void'(u_stream.push_idle(GAP_MIN + 250));
    slow_at = mark[0] + SUBFRAME_BEATS + 20000;
    wait_until(slow_at);
    u_memory.read_mode = READ_SLOW;
    malformed_case(tag, "after a subframe truncated at 100,000 beats");

    // Good subframe G2 after a legal gap
    expect_subframe("malformed.1", "tests/cases/malformed.1.hex", "", 0, 0, entry[1]);
    good[1] = u_stream.push_subframe(2);
    wait_until(slow_at + 100000);
    u_memory.read_mode = READ_RANDOM;
    wait_start(good[1]);
    mark[1] = start_of(good[1]);
    wait_until(mark[1] + SUBFRAME_BEATS - 2000);
    status_expect(0, "at the end of the last good subframe");

    wait_words(entry[0], HOLO_WORDS, mark[0] + 2 * SUBFRAME_BEATS + 120000);
    wait_words(entry[1], HOLO_WORDS, mark[1] + 2 * SUBFRAME_BEATS + 30000);
    if (u_memory.hold_accept < 0) fail("the first row of stripe 1 of G0 was not held");
  endtask

  // --------------------------------------------------------------------------
  // Run 6: SEED across a frame mark, the register port, late stripe 0
  // --------------------------------------------------------------------------
  task automatic register_port_checks();
    logic [31:0] data;
    logic [7:0]  unmapped [10];

    check_registers("at reset");
    status_expect(0, "at reset");

    // Read-only, field widths, full seed words
    reg_write(REG_ID, 32'h0);
    reg_check(REG_ID, "after a write to ID");
    reg_write(REG_COLOR, 32'hFFFF_FFFF);
    reg_check(REG_COLOR, "after writing all ones");
    reg_write(REG_ROW_SHIFT, 32'hFFFF_FFFF);
    reg_check(REG_ROW_SHIFT, "after writing all ones");
    reg_write(REG_SEED_LO, 32'hA5A5_5A5A);
    reg_write(REG_SEED_HI, 32'h5A5A_A5A5);
    check_registers("after seed writes");

    // Unmapped addresses
    unmapped = '{8'h18, 8'h1C, 8'h20, 8'h40, 8'h80, 8'hFC, 8'h01, 8'h05, 8'h0E, 8'h13};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_check(unmapped[i], "at an unmapped address");
    end
    check_registers("after unmapped writes");

    // Back-to-back transfers
    begin
      int          id [4];
      bit          done;
      id[0] = u_cfg.post(1'b1, REG_ROW_SHIFT, 6);
      id[1] = u_cfg.post(1'b0, REG_ROW_SHIFT, 0);
      id[2] = u_cfg.post(1'b1, REG_ROW_SHIFT, 2);
      id[3] = u_cfg.post(1'b0, REG_ROW_SHIFT, 0);
      u_cfg.collect(id[1], data, done);
      if (data != 6) fail($sformatf("ROW_SHIFT read back to back after a write is %h", data));
      u_cfg.collect(id[3], data, done);
      if (data != 2) fail($sformatf("ROW_SHIFT read back to back after a write is %h", data));
      model_shift = 2;
    end

    // STATUS write-one-to-clear
    u_memory.stray_at = longint'(cycle) + 20;
    void'(u_stream.push_beats(0, 100, 8, 0));
    wait_cycles(100);
    status_expect(STREAM | RSP_ERR, "after a stray response and stray beats");
    status_clear(32'h0);
    status_expect(STREAM | RSP_ERR, "after writing 0");
    status_clear(~(STREAM | RSP_ERR));
    status_expect(STREAM | RSP_ERR, "after writing ones to other bits");
    status_clear(STREAM);
    status_expect(RSP_ERR, "after clearing STREAM");
    status_clear(RSP_ERR);
    status_expect(0, "after clearing RSP_ERR");

    reg_write(REG_SEED_LO, SEED_DEFAULT[31:0]);
    reg_write(REG_SEED_HI, SEED_DEFAULT[63:32]);
  endtask

  task automatic run_seed_race();
    int          entry [2];
    int          tag   [2];
    longint      mark  [2];
    longint      request_at;
    longint      word_offset;
    logic        page_0;
    longint      interval;
    longint      growth;
    int          lateness;

    watchdog = 1700000;
    start_run();
    u_memory.read_mode  = READ_RANDOM;
    u_memory.write_mode = WRITE_ALWAYS;
    register_port_checks();

    // SEED_LO alone
    set_registers(1, 3, SEED_DEFAULT);
    reg_write(REG_SEED_LO, 32'h0B6D2F48);
    reg_check(REG_SEED_LO, "after SEED_LO alone");

    expect_subframe("seed race", "tests/cases/workload.0.hex", "tests/cases/seed_race.0.hex", 0, 0,
                    entry[0]);
    expect_subframe("workload.1 after stripe 0 late", "tests/cases/workload.1.hex", "", 0, 1,
                    entry[1]);
    mark[0] = first_mark_cycle() + 200;
    mark[1] = mark[0] + SUBFRAME_BEATS;
    void'(u_stream.push_wait(mark[0]));
    tag[0] = u_stream.push_subframe(0);
    tag[1] = u_stream.push_subframe(1);

    // SEED_HI racing the frame mark
    request_at = mark[0] - random_range(-2, 50);
    wait_until(request_at);
    reg_write(REG_SEED_HI, 32'h5A17C3E9);
    note($sformatf("SEED_HI requested %0d cycles before the frame mark, acknowledged %0d after",
                   mark[0] - request_at, longint'(cycle) - mark[0]));
    if (start_of(tag[0]) != mark[0]) fail("frame mark of the race not at the planned cycle");

    // SEED_LO alone again, settings of subframe 1
    wait_until(mark[0] + 10000);
    reg_write(REG_SEED_LO, 32'hDEAD_BEEF);
    reg_write(REG_ROW_SHIFT, 4);
    check_registers("after SEED_LO alone");

    // Stripe 0 of subframe 1 is made late by holding the response for its
    // last row until 60 cycles after the row pass ends. A ctw_ready stall
    // would delay the row pass itself and cost an idle block instead.
    lateness = 60;
    wait_until(mark[1] + 2000);
    page_0 = u_memory.last_word_at[0] > u_memory.last_word_at[1] ? 1'b0 : 1'b1;
    word_offset = u_memory.last_word_at[page_0] - mark[0];
    note($sformatf("last field word of subframe 0 written %0d cycles after its frame mark",
                   word_offset));
    u_memory.hold_addr   = {!page_0, 10'd1023, 6'd0};
    u_memory.hold_until  = mark[1] + word_offset + lateness;
    u_memory.hold_armed  = 1;
    u_memory.block_from  = mark[1] + word_offset - 300;
    u_memory.block_until = mark[1] + word_offset - 268;

    // Holograms and start offset
    wait_words(entry[0], HOLO_WORDS, mark[0] + 2 * SUBFRAME_BEATS + 20000);
    wait_words(entry[1], HOLO_WORDS, mark[1] + 2 * SUBFRAME_BEATS + 20000);
    if (u_memory.hold_accept < 0 || u_memory.hold_accept > mark[1] + word_offset)
      fail("the last stripe-0 read of subframe 1 was not held");
    note($sformatf("hologram follows %s", u_holo.match_a[entry[0]] ? "the old seed" : "the new seed"));
    interval = u_holo.last_at[entry[1]] - u_holo.last_at[entry[0]];
    growth   = u_holo.first_at[entry[1]] - u_holo.first_at[entry[0]] - SUBFRAME_BEATS;
    note($sformatf("subframe_cycles %0d, start of subframe 1 late by %0d", interval, growth));
    if (growth < lateness / 2 || growth > lateness + 64)
      fail($sformatf("stripe 0 late by about %0d cycles moves the pass by %0d", lateness, growth));
    if (interval < SUBFRAME_BEATS || interval > SUBFRAME_BEATS + growth)
      fail($sformatf("subframe_cycles %0d with stripe 0 late by %0d", interval, growth));
    status_expect(0, "at the end");
  endtask

  // --------------------------------------------------------------------------
  // Run 7: register port with a core clock slower than cfg_clk
  // --------------------------------------------------------------------------
  // The core then needs several cfg_clk cycles to capture a write, so the
  // acknowledge must wait for it. The read right after a STATUS clear shows
  // whether it did.
  task automatic run_slow_core();
    logic [31:0] expected;

    watchdog = 12000;
    start_run();
    u_memory.read_mode  = READ_RANDOM;
    u_memory.write_mode = WRITE_RANDOM;
    set_registers(2, 5, 64'h5EED_0F5C_A1AB_0007);
    status_model = 0;

    // STATUS clears, each read back at once
    for (int i = 0; i < 6; i++) begin
      expected = 0;
      if (i % 3 != 1) begin
        u_memory.stray_at = longint'(cycle) + 5;
        expected |= RSP_ERR;
      end
      if (i % 3 != 2) begin
        void'(u_stream.push_beats(0, 64 * i, 4, 0));
        expected |= STREAM;
      end
      wait_cycles(30);
      status_take(ALL_STATUS, expected, $sformatf("after stray traffic %0d", i));
    end

    status_collision();
    status_age();

    // Resets at their minimum length in both clocks
    pulse_reset(1, 0, 1);
    wait_cycles(20);
    after_reset(1, "after rst_n at the slow core clock");
    pulse_reset(0, 1, 1);
    wait_cycles(20);
    after_reset(0, "after cfg_rst_n at the slow core clock");
  endtask

  // --------------------------------------------------------------------------
  // Run 8: rst_n alone inside a back-to-back stream
  // --------------------------------------------------------------------------
  // A minimum-length rst_n cuts subframe 0 in its row pass while the stream
  // runs on, so the frame marks of subframes 1 and 2 follow the stray beats
  // of subframe 0 with no gap. No register is written after programming.
  // Subframe 2 is checked over its first stripes only, to keep the run near
  // the length of the others, and whole with +whole. With +lanes=1 the run
  // takes the one-lane case and needs an engine built at one lane.
  localparam int RESET_BEAT = 275611;
  localparam int LAST_WORDS = 2048;

  task automatic run_reset_stream();
    int          entry [2];
    int          tag   [3];
    longint      mark  [3];
    longint      frame;
    longint      writes;
    longint      reads;
    longint      words;
    int          last_words;
    string       name;

    frame      = u_stream.subframe_beats();
    last_words = $test$plusargs("whole") ? HOLO_WORDS : LAST_WORDS;
    name       = lanes == 1 ? "reset_stream_one_lane" : "reset_stream";
    watchdog   = 3 * frame + frame * last_words / HOLO_WORDS + 60000;
    start_run();
    u_memory.read_mode  = READ_FAST;
    u_memory.write_mode = WRITE_ALWAYS;
    set_registers(2, 4, 64'hC3A51F0E6B29D487);

    // Three subframes back to back
    mark[0] = first_mark_cycle() + 200;
    for (int i = 1; i < 3; i++) mark[i] = mark[0] + i * frame;
    void'(u_stream.push_wait(mark[0]));
    for (int i = 0; i < 3; i++) tag[i] = u_stream.push_subframe(i);
    wait_start(tag[0]);
    if (start_of(tag[0]) != mark[0]) fail("frame mark of subframe 0 not at the planned cycle");

    // rst_n in the row pass of subframe 0
    wait_until(mark[0] + RESET_BEAT);
    pulse_reset(1, 0, 1);
    writes = u_memory.writes;
    reads  = u_memory.reads;
    words  = u_holo.total_words;
    note($sformatf("rst_n low from beat %0d to beat %0d of subframe 0", RESET_BEAT,
                   released_at - mark[0]));

    // Subframe 1 counts F from 0 again, on the programmed configuration
    expect_subframe($sformatf("%s.0", name), $sformatf("tests/cases/%s.0.hex", name), "", 0,
                    lanes == 2, entry[0]);
    expect_subframe($sformatf("%s.1", name), $sformatf("tests/cases/%s.1.hex", name), "", 0,
                    lanes == 2, entry[1]);

    // Resend, then STREAM from the stray beats
    check_registers("after rst_n");
    wait_cycles(2 * GAP_MIN);
    status_expect(STREAM, "after the stray beats of subframe 0");

    // The cut subframe leaves no field access and no hologram
    wait_until(mark[1]);
    if (u_memory.writes != writes || u_memory.reads != reads)
      fail($sformatf("%0d field writes and %0d reads between rst_n and subframe 1",
                     u_memory.writes - writes, u_memory.reads - reads));
    wait_until(mark[1] + 4 * ROW_BEATS + GAP_MIN);
    if (u_memory.writes == writes)
      fail($sformatf("no field word in the %0d cycles after the frame mark of subframe 1, %s",
                     4 * ROW_BEATS + GAP_MIN, "which follows the stray beats with no gap"));
    if (u_memory.write_page != 0)
      fail("subframe 1 writes page 1, where the first subframe after rst_n writes page 0");
    wait_until(mark[2]);
    if (u_holo.total_words != words)
      fail($sformatf("%0d hologram words between rst_n and the end of subframe 1",
                     u_holo.total_words - words));
    wait_until(mark[2] + 4 * ROW_BEATS + GAP_MIN);
    if (u_memory.write_page != 1)
      fail("subframe 2 writes page 0, where the page toggles after the complete subframe 1");

    // Holograms of subframes 1 and 2
    wait_words(entry[0], HOLO_WORDS, mark[2] + frame + 30000);
    wait_words(entry[1], last_words, mark[2] + frame + frame * last_words / HOLO_WORDS + 30000);
    note($sformatf("holograms of subframes 1 and 2 start %0d cycles apart, %0d words of %s checked",
                   u_holo.first_at[entry[1]] - u_holo.first_at[entry[0]], last_words,
                   u_holo.name[entry[1]]));
    status_expect(STREAM, "at the end");
  endtask

  // --------------------------------------------------------------------------
  // Run 9: late row passes in a back-to-back stream
  // --------------------------------------------------------------------------
  // Three subframes back to back with both memory ports at the worst case of
  // their contract. The write pattern is high in the cycles c with
  // (c - mark + phase) mod 40 at 32 or more, where mark is the frame mark of
  // subframe 0, and moves by 8 cycles a subframe. At phases 34 to 41 the last
  // field word of subframe 1 meets a low stretch and is accepted 28 cycles
  // later after its last beat than that of subframe 0, just after a block
  // boundary of the column pipelines. The column pass of subframe 1 may then
  // start later by that lateness only. The stall for it also holds back the
  // last columns of subframe 0, so the spacing between column pairs is left
  // free. PASS_PHASE is the middle of that window, and +phase=N sets another
  // phase.
  localparam int PASS_PHASE = 37;

  // Last field word of each row pass
  longint row_end [$];

  always @(posedge clk)
    if (rst_n && ctw_valid && ctw_ready && ctw_addr[15:0] == {10'd1023, 6'd63})
      row_end.push_back(longint'(cycle));

  task automatic run_pass_phase();
    int     entry    [3];
    int     tag      [3];
    longint mark     [3];
    longint ended    [3];
    longint loaded   [3];
    longint interval [2];
    longint bound    [2];
    int     phase;

    watchdog = 1700000;
    if (!$value$plusargs("phase=%d", phase)) phase = PASS_PHASE;
    start_run();
    u_memory.read_mode  = READ_WORST;
    u_memory.write_mode = WRITE_WORST;
    set_registers(0, 5, 64'h2F8E61D4A90B735C);

    for (int i = 0; i < 3; i++) begin
      expect_subframe($sformatf("pass_phase.%0d", i), $sformatf("tests/cases/pass_phase.%0d.hex", i),
                      "", 0, 1, entry[i]);
      u_holo.free_pair_spacing(entry[i]);
    end

    mark[0] = first_mark_cycle() + 200;
    for (int i = 1; i < 3; i++) mark[i] = mark[0] + i * SUBFRAME_BEATS;
    u_memory.ready_phase = int'(((longint'(phase) - mark[0]) % 40 + 40) % 40);
    row_end.delete();
    u_memory.stripe_loaded.delete();
    void'(u_stream.push_wait(mark[0]));
    for (int i = 0; i < 3; i++) tag[i] = u_stream.push_subframe(i);
    wait_start(tag[0]);
    if (start_of(tag[0]) != mark[0]) fail("frame mark of subframe 0 not at the planned cycle");

    wait_words(entry[0], HOLO_WORDS, mark[0] + 2 * SUBFRAME_BEATS + 20000);
    wait_words(entry[1], HOLO_WORDS, mark[1] + 2 * SUBFRAME_BEATS + 20000);
    wait_words(entry[2], 256, mark[2] + SUBFRAME_BEATS + 40000);
    if (row_end.size() != 3 || u_memory.stripe_loaded.size() != 3) begin
      fail($sformatf("%0d row passes ended and %0d stripes 0 loaded, expected 3 each",
                     row_end.size(), u_memory.stripe_loaded.size()));
      return;
    end

    // Row pass ends and column pass intervals, from the last beats
    for (int i = 0; i < 3; i++) begin
      ended[i]  = row_end[i] - (mark[i] + SUBFRAME_BEATS - 1);
      loaded[i] = u_memory.stripe_loaded[i] - (mark[i] + SUBFRAME_BEATS - 1);
      note($sformatf("subframe %0d at phase %0d: row pass ended %0d, stripe 0 loaded %0d, %s %0d",
                     i, phase, ended[i], loaded[i], "first hologram word",
                     u_holo.first_at[entry[i]] - (mark[i] + SUBFRAME_BEATS - 1)));
    end
    for (int i = 0; i < 2; i++) begin
      interval[i] = u_holo.first_at[entry[i + 1]] - u_holo.first_at[entry[i]];
      bound[i]    = SUBFRAME_BEATS + (ended[i + 1] > ended[i] ? ended[i + 1] - ended[i] : 0);
      note($sformatf("first hologram words of subframes %0d and %0d %0d cycles apart, at most %0d",
                     i, i + 1, interval[i], bound[i]));
    end
    note($sformatf("last hologram words of subframes 0 and 1 %0d cycles apart",
                   u_holo.last_at[entry[1]] - u_holo.last_at[entry[0]]));

    // A change of the row pipeline's latency can move the window away from
    // PASS_PHASE, and the run would then no longer reach its case
    if (phase == PASS_PHASE && ended[1] <= ended[0])
      fail($sformatf("row pass of subframe 1 ended %0d cycles after its last beat, %s %0d",
                     ended[1], "no later than that of subframe 0 at", ended[0]));
    for (int i = 0; i < 2; i++)
      if (interval[i] > bound[i])
        fail($sformatf("column passes of subframes %0d and %0d start %0d cycles apart, %s %0d (%s)",
                       i, i + 1, interval[i], "over", bound[i],
                       "524,288 and the cycles by which the later row pass ended later"));
    status_expect(0, "at the end");
  endtask

  // --------------------------------------------------------------------------
  // Run 10: page guard after two discarded subframes
  // --------------------------------------------------------------------------
  // Reads are taken once in 24 cycles and answered 100 to 300 cycles later,
  // so the column pass of subframe A runs at about a third of its rate. B
  // (an early frame mark) and C (a missing beat) are discarded, D reuses
  // their page 1, and the first field word of E meets the pass of A near
  // stripe 22. Reads return to the contract once the cut pass has stopped.
  localparam int GUARD_READS  = 4;
  localparam int GUARD_WINDOW = 4000;
  localparam int HOLO_WINDOW  = 32768;
  localparam int CUT_LEAST    = 32;
  localparam int CUT_MOST     = 48;

  // First field word of each row pass
  longint row_start      [$];
  logic   row_start_page [$];

  always @(posedge clk)
    if (rst_n && ctw_valid && ctw_ready && ctw_addr[15:0] == 16'd0) begin
      row_start.push_back(longint'(cycle));
      row_start_page.push_back(ctw_addr[16]);
    end

  // Requests on the cut page after the transfer of the first word that
  // reuses it, until the reader moves to the other page
  bit     reuse_armed = 0;
  longint reuse_at    = -1;
  int     reuse_order = -1;
  bit     late_open   = 0;
  int     late_reads  = 0;

  always @(posedge clk) begin
    if (late_open && ctr_req_valid && ctr_req_ready) begin
      if (ctr_req_addr[16] == cut_addr[16]) late_reads++;
      else late_open = 0;
    end
    if (reuse_armed && ctw_valid && ctw_ready && ctw_addr == cut_addr) begin
      reuse_armed = 0;
      reuse_at    = longint'(cycle);
      reuse_order = u_memory.read_page == cut_addr[16] ? u_memory.read_order : -1;
      late_open   = 1;
    end
  end

  function automatic string page_list();
    string list;
    list = "";
    foreach (row_start_page[i]) list = {list, $sformatf(" %0d", row_start_page[i])};
    return list;
  endfunction

  task automatic run_page_guard();
    int     entry [3];
    int     tag   [5];
    int     stray;
    longint mark  [5];
    int     cut_least;
    int     cut_most;

    watchdog = 2250000;
    start_run();
    u_memory.read_mode  = READ_SPACED;
    u_memory.write_mode = WRITE_ALWAYS;
    set_registers(2, 4, 64'h6A09E667F3BCC908);

    expect_subframe("page_guard.0 cut by the guard", "tests/cases/page_guard.0.hex", "", 1, 0,
                    entry[0]);
    expect_subframe("page_guard.1", "tests/cases/page_guard.1.hex", "", 0, 0, entry[1]);
    expect_subframe("page_guard.2", "tests/cases/page_guard.2.hex", "", 0, 0, entry[2]);

    // A, B with a second frame mark at beat 74, C with beat 1,050 missing, D, E
    row_start.delete();
    row_start_page.delete();
    void'(u_stream.push_wait(first_mark_cycle()));
    tag[0] = u_stream.push_subframe(0);
    void'(u_stream.push_idle(GAP_MIN + 70));
    tag[1] = u_stream.push_beats(1, 0, 400, 1, -1, 74, 74);
    void'(u_stream.push_idle(GAP_MIN + 50));
    tag[2] = u_stream.push_beats(2, 0, 1050, 1);
    void'(u_stream.push_idle(1));
    stray  = u_stream.push_beats(2, 1051, 200, 0);
    void'(u_stream.push_idle(GAP_MIN + 60));
    tag[3] = u_stream.push_subframe(3);
    void'(u_stream.push_idle(GAP_MIN + 350));
    tag[4] = u_stream.push_subframe(4);

    // Discarded subframes
    wait_start(tag[0]);
    mark[0] = start_of(tag[0]);
    wait_stream(tag[1]);
    mark[1] = start_of(tag[1]);
    wait_cycles(80);
    status_take(ALL_STATUS, STREAM, "after a second frame mark at beat 74 of B");
    wait_stream(stray);
    mark[2] = start_of(tag[2]);
    wait_cycles(80);
    status_take(ALL_STATUS, STREAM, "after a missing beat at beat 1,050 of C");

    // Pages of A to D. B and C write the row blocks already in the row
    // pipeline, and each successor of a discarded subframe reuses its page.
    wait_start(tag[3]);
    mark[3] = start_of(tag[3]);
    wait_until(mark[3] + 4 * ROW_BEATS + GAP_MIN);
    if (row_start.size() != 4 || row_start_page[0] != 0 || row_start_page[1] != 1 ||
        row_start_page[2] != 1 || row_start_page[3] != 1)
      fail($sformatf("row passes of A to D started on pages%s, expected 0 1 1 1", page_list()));
    cut_addr    = {row_start_page[0], 16'd0};
    cut_armed   = 1;
    reuse_armed = 1;
    wait_until(mark[3] + SUBFRAME_BEATS - 2000);
    status_expect(0, "at the end of D");

    // First field word of E
    wait_start(tag[4]);
    mark[4] = start_of(tag[4]);
    note($sformatf("frame marks of A to E at cycles %0d %0d %0d %0d %0d", mark[0], mark[1],
                   mark[2], mark[3], mark[4]));
    while (reuse_at < 0 && longint'(cycle) < mark[4] + 2 * GAP_MIN) @(posedge clk);
    #0.02;
    if (reuse_at < 0) begin
      fail($sformatf("no field word of E on page %0d by %0d cycles after its frame mark",
                     cut_addr[16], 2 * GAP_MIN));
      return;
    end
    if (row_start.size() != 5 || row_start_page[4] != cut_addr[16])
      fail($sformatf("row passes of A to E started on pages%s, expected 0 1 1 1 0", page_list()));

    // The case needs A still reading its page
    if (reuse_order < 0 || reuse_order >= 65535) begin
      fail($sformatf("the reader was not in the pass of A at the first field word of E (%s %0d)",
                     "last request index", reuse_order));
      return;
    end
    note($sformatf("first field word of E at cycle %0d, pass of A at stripe %0d with %0d %s",
                   reuse_at, reuse_order / 1024, reuse_order + 1,
                   "of its 65,536 read requests made"));

    // Only the requests already queued still go out
    while (late_open && late_reads <= GUARD_READS && longint'(cycle) < reuse_at + GUARD_WINDOW)
      @(posedge clk);
    #0.02;
    note($sformatf("%0d read requests of page %0d after the first field word of E", late_reads,
                   cut_addr[16]));
    if (late_reads > GUARD_READS)
      fail($sformatf("%0d read requests of page %0d after the first field word of E, at most %0d",
                     late_reads, cut_addr[16], GUARD_READS));
    else if (late_open)
      fail($sformatf("no read request of page %0d within %0d cycles of the first field word of E",
                     !cut_addr[16], GUARD_WINDOW));
    u_memory.read_mode = READ_RANDOM;
    status_take(ALL_STATUS, COL_DISCARD, "after the first field word of E");

    // Columns of A already read whole, up to the first word of D
    cut_least = injected("cut") ? 0 : CUT_LEAST;
    cut_most  = injected("cut") ? 16 : CUT_MOST;
    while (cut_open && cut_words <= cut_most && longint'(cycle) < reuse_at + HOLO_WINDOW)
      @(posedge clk);
    #0.02;
    note($sformatf("hologram of A has %0d words, %0d of them after the first field word of E",
                   u_holo.words[entry[0]], cut_words));
    if (cut_words > cut_most)
      fail($sformatf("%0d words of A already after the first field word of E, expected %0d to %0d",
                     cut_words, cut_least, cut_most));
    else if (cut_open)
      fail($sformatf("no hologram of D within %0d cycles of the first field word of E",
                     HOLO_WINDOW));
    else if (cut_words < cut_least)
      fail($sformatf("%0d words of A after the first field word of E, expected %0d to %0d",
                     cut_words, cut_least, cut_most));
    else if (u_holo.words[entry[0]] >= HOLO_WORDS)
      fail("hologram of A not ended early");

    // Holograms of D and E whole
    wait_words(entry[1], HOLO_WORDS, reuse_at + SUBFRAME_BEATS + 40000);
    wait_words(entry[2], HOLO_WORDS, mark[4] + 2 * SUBFRAME_BEATS + 40000);
    status_expect(0, "at the end");
  endtask

  // --------------------------------------------------------------------------
  // Sequencing
  // --------------------------------------------------------------------------
  initial begin
    #0;
    u_cfg.write_limit = 4 + int'($floor(8.0 * clk_period / cfg_period));
    u_cfg.core_ack_limit = 3 + int'($ceil((2.0 * clk_period + 0.05) / cfg_period));
    if (injected("latency")) u_cfg.read_limit = 0;
    u_stream.lanes = lanes;
    u_memory.lanes = lanes;
    note($sformatf("test %s seed %0d clk %0.4f ns cfg_clk %0.4f ns", test_name, seed, clk_period,
                   cfg_period));
    case (test_name)
      "workload":     run_workload();
      "resets":       run_resets();
      "reset_sweep":  run_reset_sweep();
      "ctw_guard":    run_ctw_guard();
      "malformed":    run_malformed();
      "seed_race":    run_seed_race();
      "slow_core":    run_slow_core();
      "reset_stream": run_reset_stream();
      "pass_phase":   run_pass_phase();
      "page_guard":   run_page_guard();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
