// ----------------------------------------------------------------------------
// tap_tb.sv : stream rules, tags and phase randomizers against a model
// ----------------------------------------------------------------------------
`timescale 1ps / 1ps

module tap_tb #(
  parameter int LANES = 2
);

  localparam int TAG_W  = 19;
  localparam int BEATS  = 1048576 / LANES;
  localparam int GAP    = 1152;
  localparam int PERIOD = 690;
  localparam int RANDOM_LATENCY = 5;

  // ----------------------------------------------------------------------------
  // Device under test
  // ----------------------------------------------------------------------------
  logic                  clk = 1'b0;
  logic                  rst = 1'b1;
  logic                  in_valid = 1'b0;
  logic                  in_frame = 1'b0;
  logic                  in_row = 1'b0;
  logic [47:0]           in_amp = '0;
  logic                  out_valid;
  logic                  out_frame;
  logic                  out_row;
  logic [47:0]           out_amp;
  logic                  config_ready = 1'b0;
  logic [1:0]            config_color = '0;
  logic [2:0]            config_row_shift = 3'd3;
  logic [63:0]           config_seed = 64'h0123456789ABCDEF;
  logic                  beat_first;
  logic [TAG_W-1:0]      beat_tag;
  logic                  beat_reseed;
  logic [63:0]           beat_seed;
  logic [15:0]           beat_count;
  logic [LANES-1:0][7:0] beat_amp;
  logic                  sf_start;
  logic [3:0]            sf_start_id;
  logic                  sf_start_page;
  logic                  sf_done;
  logic [3:0]            sf_done_id;
  logic                  sf_discard;
  logic [3:0]            sf_discard_id;
  logic                  stream_error;
  logic                  random_first [LANES];
  logic [TAG_W-1:0]      random_tag   [LANES];
  logic signed [7:0]     random_i     [LANES];
  logic signed [7:0]     random_q     [LANES];

  always #(PERIOD / 2) clk = !clk;

  cgh_tap #(
    .LANES (LANES),
    .TAG_W (TAG_W)
  ) dut (
    .clk              (clk),
    .rst              (rst),
    .tgt_in_valid     (in_valid),
    .tgt_in_frame     (in_frame),
    .tgt_in_row       (in_row),
    .tgt_in_amp       (in_amp),
    .tgt_out_valid    (out_valid),
    .tgt_out_frame    (out_frame),
    .tgt_out_row      (out_row),
    .tgt_out_amp      (out_amp),
    .config_ready     (config_ready),
    .config_color     (config_color),
    .config_row_shift (config_row_shift),
    .config_seed      (config_seed),
    .beat_first       (beat_first),
    .beat_tag         (beat_tag),
    .beat_reseed      (beat_reseed),
    .beat_seed        (beat_seed),
    .beat_count       (beat_count),
    .beat_amp         (beat_amp),
    .sf_start         (sf_start),
    .sf_start_id      (sf_start_id),
    .sf_start_page    (sf_start_page),
    .sf_done          (sf_done),
    .sf_done_id       (sf_done_id),
    .sf_discard       (sf_discard),
    .sf_discard_id    (sf_discard_id),
    .stream_error     (stream_error)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    cgh_phase_randomizer #(
      .LANE  (l),
      .TAG_W (TAG_W)
    ) u_random (
      .clk        (clk),
      .rst        (rst),
      .in_first   (beat_first),
      .in_tag     (beat_tag),
      .in_reseed  (beat_reseed),
      .in_seed    (beat_seed),
      .in_count   (beat_count),
      .in_amp     (beat_amp[l]),
      .out_first  (random_first[l]),
      .out_tag    (random_tag[l]),
      .out_i      (random_i[l]),
      .out_q      (random_q[l])
    );
  end

  // ----------------------------------------------------------------------------
  // Reference model
  // ----------------------------------------------------------------------------
  typedef struct {
    bit          first;
    logic [18:0] tag;
    bit          start;
    int          start_id;
    bit          start_page;
    bit          done;
    int          done_id;
    bit          discard;
    int          discard_id;
    bit          error;
    bit          sample;
    int          sample_i [LANES];
    int          sample_q [LANES];
  } expect_t;

  int          cos_table [64];
  int          sin_table [64];
  bit          model_active;
  int          model_index;
  int          model_gap;
  bit          model_completed;
  bit          model_fresh;
  int          model_count;
  bit          model_page;
  int          sf_number;
  bit          sf_page;
  int          sf_color;
  int          sf_shift;
  logic [63:0] lane_state [LANES];

  bit          pins_valid;
  bit          pins_frame;
  bit          pins_row;
  logic [47:0] pins_amp;

  int          errors = 0;
  int          model_gap_limit = GAP;
  longint      cycle = 0;
  int          accepted = 0;
  int          completed = 0;
  int          discarded = 0;
  int          blocks = 0;
  int          samples_checked = 0;

  expect_t     history [longint];
  logic [50:0] pin_history [longint];

  function automatic logic [63:0] xorshift(input logic [63:0] value);
    logic [63:0] x;
    x = value;
    x ^= x << 13;
    x ^= x >> 7;
    x ^= x << 17;
    return x;
  endfunction

  function automatic int rhu8(input int value);
    return (value + 128) >>> 8;
  endfunction

  function automatic void model_sample(ref expect_t e, input logic [47:0] amp, input int color);
    int c;
    int a;
    int phi;
    c = (color == 3) ? 2 : color;
    e.sample = 1'b1;
    for (int l = 0; l < LANES; l++) begin
      lane_state[l] = xorshift(lane_state[l]);
      phi = int'(lane_state[l][63:58]);
      a = int'(amp[16*c + 8*l +: 8]);
      e.sample_i[l] = rhu8(a * cos_table[phi]);
      e.sample_q[l] = rhu8(a * sin_table[phi]);
    end
  endfunction

  function automatic expect_t model_step();
    expect_t e;
    bit      completed_now;
    e = nothing();
    completed_now = 1'b0;

    if (model_active) begin
      if (!pins_valid || pins_frame || (pins_row != ((model_index % 1024) == 0))) begin
        model_active = 1'b0;
        e.discard    = 1'b1;
        e.discard_id = sf_number;
        e.error      = 1'b1;
        discarded++;
      end else begin
        if ((model_index % 1024) == 0) begin
          e.first = 1'b1;
          e.tag   = {1'b1, 4'(sf_number), sf_page, 3'(sf_shift), 10'((model_index / 1024) * LANES)};
          blocks++;
        end
        model_sample(e, pins_amp, sf_color);
        if (model_index == BEATS - 1) begin
          e.done        = 1'b1;
          e.done_id     = sf_number;
          model_active  = 1'b0;
          model_page    = !model_page;
          completed_now = 1'b1;
          completed++;
        end
        model_index++;
      end
    end else if (pins_valid) begin
      // The reset leaves the pipelines empty, so the first start after it
      // needs no gap. Frame marks refused before it keep the exemption.
      if (pins_frame && pins_row && config_ready
          && (model_gap >= model_gap_limit || model_completed || model_fresh)) begin
        sf_number    = 4 * (discarded % 4) + completed % 4;
        sf_page      = model_page;
        sf_color     = int'(config_color);
        sf_shift     = int'(config_row_shift);
        for (int l = 0; l < LANES; l++) begin
          lane_state[l] = config_seed ^ (64'(model_count & 16'hFFFF) << 48) ^ 64'(l);
          if (lane_state[l] == 64'd0) begin
            lane_state[l] = 64'h9E3779B97F4A7C15;
          end
        end
        e.start      = 1'b1;
        e.start_id   = sf_number;
        e.start_page = sf_page;
        e.first      = 1'b1;
        e.tag        = {1'b1, 4'(sf_number), sf_page, 3'(sf_shift), 10'd0};
        model_sample(e, pins_amp, sf_color);
        model_count++;
        model_fresh  = 1'b0;
        model_active = 1'b1;
        model_index  = 1;
        blocks++;
        accepted++;
      end else begin
        e.error = 1'b1;
      end
    end

    if (pins_valid) begin
      model_gap = 0;
    end else begin
      model_gap++;
    end
    model_completed = completed_now;
    return e;
  endfunction

  function automatic void model_reset();
    model_active    = 1'b0;
    model_index     = 0;
    model_gap       = 0;
    model_completed = 1'b0;
    model_fresh     = 1'b1;
    model_count     = 0;
    model_page      = 1'b0;
    accepted        = 0;
    completed       = 0;
    discarded       = 0;
  endfunction

  function automatic expect_t nothing();
    expect_t e;
    e.first      = 1'b0;
    e.tag        = '0;
    e.start      = 1'b0;
    e.start_id   = 0;
    e.start_page = 1'b0;
    e.done       = 1'b0;
    e.done_id    = 0;
    e.discard    = 1'b0;
    e.discard_id = 0;
    e.error      = 1'b0;
    e.sample     = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      e.sample_i[l] = 0;
      e.sample_q[l] = 0;
    end
    return e;
  endfunction

  // ----------------------------------------------------------------------------
  // Checks at every edge
  // ----------------------------------------------------------------------------
  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("tap_tb: cycle %0d: %s", cycle, what);
    end
  endtask

  always @(posedge clk) begin
    expect_t e;
    expect_t r;
    cycle++;

    // feedthrough, 3 cycles in every state
    pin_history[cycle] = {in_valid, in_frame, in_row, in_amp};
    if (pin_history.exists(cycle - 3)) begin
      if ({out_valid, out_frame, out_row, out_amp} !== pin_history[cycle - 3]) begin
        fail("feedthrough differs from the pins 3 cycles earlier");
      end
      pin_history.delete(cycle - 3);
    end

    // event outputs, registered at the previous edge
    if (history.exists(cycle - 1)) begin
      e = history[cycle - 1];
      if (beat_first !== e.first) fail($sformatf("beat_first %b, expected %b", beat_first, e.first));
      if (e.first && beat_tag !== e.tag) fail($sformatf("beat_tag %h, expected %h", beat_tag, e.tag));
      if (sf_start !== e.start) fail($sformatf("sf_start %b, expected %b", sf_start, e.start));
      if (e.start && (sf_start_id !== 4'(e.start_id) || sf_start_page !== e.start_page)) fail("sf_start id or page");
      if (sf_done !== e.done) fail($sformatf("sf_done %b, expected %b", sf_done, e.done));
      if (e.done && sf_done_id !== 4'(e.done_id)) fail("sf_done_id");
      if (sf_discard !== e.discard) fail($sformatf("sf_discard %b, expected %b", sf_discard, e.discard));
      if (e.discard && sf_discard_id !== 4'(e.discard_id)) fail("sf_discard_id");
      if (stream_error !== e.error) fail($sformatf("stream_error %b, expected %b", stream_error, e.error));
    end

    // randomizer outputs
    if (history.exists(cycle - 1 - RANDOM_LATENCY)) begin
      r = history[cycle - 1 - RANDOM_LATENCY];
      for (int l = 0; l < LANES; l++) begin
        if (random_first[l] !== r.first) fail($sformatf("lane %0d first %b, expected %b", l, random_first[l], r.first));
        if (r.first && random_tag[l] !== r.tag) fail($sformatf("lane %0d tag", l));
        if (r.sample && (int'(random_i[l]) != r.sample_i[l] || int'(random_q[l]) != r.sample_q[l])) begin
          fail($sformatf("lane %0d sample (%0d, %0d), expected (%0d, %0d)", l,
                         random_i[l], random_q[l], r.sample_i[l], r.sample_q[l]));
        end
        if (r.sample) samples_checked++;
      end
      history.delete(cycle - 1 - RANDOM_LATENCY);
    end

    // model of this edge
    // the generator steps of the last beats before a reset are lost with it
    if (rst) begin
      model_reset();
      e = nothing();
      for (longint k = cycle - 1 - RANDOM_LATENCY; k < cycle; k++) begin
        if (history.exists(k)) begin
          history[k].first  = 1'b0;
          history[k].sample = 1'b0;
        end
      end
    end else begin
      e = model_step();
    end
    history[cycle] = e;

    pins_valid = in_valid;
    pins_frame = in_frame;
    pins_row   = in_row;
    pins_amp   = in_amp;
  end

  // ----------------------------------------------------------------------------
  // Stream source
  // ----------------------------------------------------------------------------
  localparam int FAULT_NONE        = 0;
  localparam int FAULT_MISSING_ROW = 1;
  localparam int FAULT_EXTRA_ROW   = 2;
  localparam int FAULT_EARLY_FRAME = 3;
  localparam int FAULT_GAP         = 4;
  localparam int FAULT_NO_FIRST_ROW = 5;

  task automatic drive(input bit valid, input bit frame, input bit row);
    @(posedge clk);
    #1;
    in_valid = valid;
    in_frame = frame;
    in_row   = row;
    in_amp   = {$urandom, $urandom};
  endtask

  task automatic idle(input int cycles);
    for (int c = 0; c < cycles; c++) begin
      drive(1'b0, $urandom_range(0, 1) == 1, $urandom_range(0, 1) == 1);
    end
  endtask

  task automatic subframe(input int beats, input int fault, input int position);
    bit frame;
    bit row;
    for (int b = 0; b < beats; b++) begin
      frame = (b == 0);
      row   = (b % 1024) == 0;
      if (b == position) begin
        case (fault)
          FAULT_MISSING_ROW:  row   = 1'b0;
          FAULT_EXTRA_ROW:    row   = 1'b1;
          FAULT_EARLY_FRAME:  frame = 1'b1;
          FAULT_GAP:          idle(1);
          FAULT_NO_FIRST_ROW: row   = 1'b0;
          default:            ;
        endcase
      end
      drive(1'b1, frame, row);
    end
  endtask

  task automatic stray(input int beats);
    for (int b = 0; b < beats; b++) begin
      drive(1'b1, $urandom_range(0, 7) == 0, $urandom_range(0, 3) == 0);
    end
  endtask

  task automatic check_counts(input int a, input int c, input int d, input string where);
    if (accepted != a || completed != c || discarded != d) begin
      fail($sformatf("%s: accepted %0d completed %0d discarded %0d, expected %0d %0d %0d",
                     where, accepted, completed, discarded, a, c, d));
    end
  endtask

  task automatic expect_counts(input int a, input int c, input int d, input string where);
    idle(10);
    check_counts(a, c, d, where);
  endtask

  task automatic reset_pulse(input int cycles, input bit keep_config);
    rst = 1'b1;
    if (!keep_config) begin
      config_ready = 1'b0;
    end
    repeat (cycles) @(posedge clk);
    #2;
    rst = 1'b0;
  endtask

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------
  initial begin
    if ($test$plusargs("break")) begin
      model_gap_limit = GAP - 1;
    end
    for (int p = 0; p < 64; p++) begin
      cos_table[p] = int'($floor(127.0 * $cos(2.0 * 3.14159265358979 * p / 64.0) + 0.5));
      sin_table[p] = int'($floor(127.0 * $sin(2.0 * 3.14159265358979 * p / 64.0) + 0.5));
    end

    // reset with a live stream, and no configuration yet
    rst = 1'b1;
    stray(40);
    rst = 1'b0;
    stray(300);
    idle(GAP + 10);
    fork
      subframe(2000, FAULT_NONE, -1);
      begin
        repeat (1000) @(posedge clk);
        #2;
        config_ready     = 1'b1;
        config_color     = 2'd1;
        config_row_shift = 3'd4;
        config_seed      = 64'h5A17C3E90B6D2F48;
      end
    join
    check_counts(0, 0, 0, "before configuration");

    // configured, next frame mark with no gap
    subframe(3000, FAULT_NONE, -1);

    // subframe started since the reset, so a short gap is refused
    idle(GAP - 1);
    subframe(3000, FAULT_NONE, -1);
    expect_counts(1, 0, 1, "short gap after the first subframe");

    // good subframe, then two back to back with settings changed in flight
    idle(GAP);
    fork
      subframe(BEATS, FAULT_NONE, -1);
      begin
        repeat (200000) @(posedge clk);
        #2;
        config_color     = 2'd3;
        config_row_shift = 3'd2;
        config_seed      = 64'hE4C2A08664422000;
      end
    join
    subframe(BEATS, FAULT_NONE, -1);
    config_color = 2'd0;
    subframe(BEATS, FAULT_MISSING_ROW, 100 * 1024);
    expect_counts(4, 2, 2, "back to back, then a missing row mark");

    // faults after legal gaps
    stray(5000);
    idle(GAP - 1);
    subframe(4000, FAULT_NONE, -1);
    idle(GAP);
    subframe(20000, FAULT_EARLY_FRAME, 5000);
    idle(GAP);
    subframe(80000, FAULT_GAP, 70001);
    idle(GAP + 500);
    subframe(10000, FAULT_EXTRA_ROW, 1500);
    idle(GAP);
    subframe(3000, FAULT_NO_FIRST_ROW, 0);
    expect_counts(7, 2, 5, "faults");

    // late frame mark after a complete subframe
    idle(GAP);
    config_color = 2'd2;
    subframe(BEATS + 10, FAULT_NONE, -1);
    subframe(2000, FAULT_NONE, -1);
    expect_counts(8, 3, 5, "late frame mark");

    // reset released at the end of a subframe, configuration held
    fork
      subframe(3000, FAULT_NONE, -1);
      reset_pulse(3000, 1'b1);
    join
    subframe(3000, FAULT_NONE, -1);
    expect_counts(1, 0, 1, "frame mark right after a reset");

    // frame mark without a row mark after a reset, then one with it
    fork
      subframe(3000, FAULT_NONE, -1);
      reset_pulse(1000, 1'b1);
    join
    subframe(3000, FAULT_NO_FIRST_ROW, 0);
    subframe(3000, FAULT_NONE, -1);
    expect_counts(1, 0, 1, "row mark missing right after a reset");

    // reset inside a back-to-back stream, configuration resent with a zero seed
    idle(GAP);
    fork
      begin
        subframe(BEATS, FAULT_NONE, -1);
        subframe(BEATS, FAULT_NONE, -1);
      end
      begin
        repeat (BEATS + 30000) @(posedge clk);
        #2;
        reset_pulse(5, 1'b0);
        repeat (100) @(posedge clk);
        #2;
        config_ready = 1'b1;
        config_seed  = 64'd0;
      end
    join
    subframe(BEATS, FAULT_NONE, -1);
    subframe(BEATS, FAULT_NONE, -1);
    idle(GAP - 1);
    check_counts(2, 2, 0, "next frame mark of the stream after a reset");

    // gap rule back after the first subframe
    subframe(3000, FAULT_NONE, -1);
    expect_counts(2, 2, 0, "short gap after a complete subframe");
    idle(GAP);
    subframe(BEATS, FAULT_NONE, -1);
    idle(20);

    $display("tap_tb: %0d cycles, %0d frame marks accepted after the last reset, %0d blocks, %0d samples checked",
             cycle, accepted, blocks, samples_checked);
    check_counts(3, 3, 0, "counts after the last reset");
    if (errors == 0) begin
      $display("tap_tb: 1 passed, 0 failed");
    end else begin
      $display("tap_tb: 0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

endmodule
