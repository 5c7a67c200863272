// ----------------------------------------------------------------------------
// tb_cgh_sample_delay.sv : sample delay against a queue model
// ----------------------------------------------------------------------------

// ----------------------------------------------------------------------------
// One depth
// ----------------------------------------------------------------------------
module delay_check #(
  parameter int DEPTH = 1,
  parameter int WIDTH = 20
) (
  input  logic clk,
  output logic done,
  output logic passed
);

  localparam int RANDOM_RUN = 40 * DEPTH + 4000;
  localparam int LONG_STALL = DEPTH + 16;
  localparam int SHOWN      = 5;

  typedef struct {
    logic             known;
    logic             after_jump;
    logic [WIDTH-1:0] data;
  } sample_t;

  logic             en      = 1'b0;
  logic [1:0]       phase   = 2'd0;
  logic [WIDTH-1:0] data_in = '0;
  logic [WIDTH-1:0] data_out;

  cgh_sample_delay #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) dut (
    .clk      (clk),
    .en       (en),
    .phase    (phase),
    .data_in  (data_in),
    .data_out (data_out)
  );

  typedef struct packed {
    logic       enable;
    logic [1:0] phase;
  } slot_t;

  sample_t    pipe [$];
  sample_t    expected;
  slot_t      plan [$];
  logic [1:0] plan_phase;
  logic [1:0] last_phase;

  int cycle;
  int enabled;
  int planned;
  int checks;
  int jump_checks;
  int errors;
  int jumps;
  int seed;
  int stalls [4][3];
  int restarts [4];

  // ----------------------------------------------------------------------------
  // Plan
  // ----------------------------------------------------------------------------
  // The whole en and phase schedule is laid out at time zero. The phase shown
  // while en is low is that of the next enabled cycle.
  function automatic void run(input int count);
    repeat (count) begin
      plan.push_back('{enable: 1'b1, phase: plan_phase});
      plan_phase++;
      planned++;
    end
  endfunction

  function automatic void stall(input int count);
    stalls[plan_phase][count == 1 ? 0 : count < LONG_STALL ? 1 : 2]++;
    repeat (count) plan.push_back('{enable: 1'b0, phase: plan_phase});
  endfunction

  function automatic void run_to(input logic [1:0] target);
    do run(1); while (plan_phase != target);
  endfunction

  function automatic void restart();
    if (plan_phase != 2'd0) restarts[plan_phase]++;
    plan_phase = 2'd0;
  endfunction

  function automatic void segment(input bit with_restarts);
    int pick;
    pick = $urandom_range(0, 99);
    if (pick < 35)
      run($urandom_range(1, 6));
    else if (pick < 55)
      run($urandom_range(DEPTH, 4 * DEPTH + 40));
    else if (pick < 72)
      stall(1);
    else if (pick < 84)
      stall($urandom_range(2, 6));
    else if (pick < 89)
      stall($urandom_range(LONG_STALL, 3 * DEPTH + 64));
    else if (pick < 96)
      repeat ($urandom_range(4, 40)) begin
        run(1);
        stall(1);
      end
    else if (with_restarts)
      restart();
    else
      run(1);
  endfunction

  initial begin
    int target;
    int lengths [3];

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed * 1009 + DEPTH));
    plan_phase = 2'd0;

    // stall before each phase
    lengths = '{1, 3, LONG_STALL + 5};
    run(DEPTH + 8);
    for (int p = 0; p < 4; p++) begin
      foreach (lengths[k]) begin
        run_to(2'(p));
        stall(lengths[k]);
        run($urandom_range(1, DEPTH + 4));
      end
    end

    // random, continuous phase
    while (planned < RANDOM_RUN) segment(1'b0);
    run(DEPTH);

    // restart from each phase
    for (int p = 1; p < 4; p++) begin
      run_to(2'(p));
      restart();
      run(DEPTH + $urandom_range(1, 9));
      run_to(2'(p));
      stall($urandom_range(1, 4));
      restart();
      run(DEPTH + $urandom_range(1, 9));
      run_to(2'(p));
      restart();
      stall($urandom_range(1, 4));
      run(DEPTH + $urandom_range(1, 9));
    end

    // restarts closer together than the delay
    repeat (12) begin
      run($urandom_range(1, 3));
      restart();
    end
    run(2 * DEPTH + 10);

    // random with restarts
    target = planned + RANDOM_RUN;
    while (planned < target) segment(1'b1);
    run(DEPTH + 1);
  end

  // ----------------------------------------------------------------------------
  // Model
  // ----------------------------------------------------------------------------
  // A phase 0 that does not follow phase 3 restarts the block, and the samples
  // still inside the delay then lose their guarantee.
  function automatic void accept(input logic [1:0] sample_phase, input logic [WIDTH-1:0] sample);
    if (enabled > 0 && sample_phase == 2'd0 && last_phase != 2'd3) begin
      jumps++;
      foreach (pipe[i]) pipe[i].known = 1'b0;
    end
    pipe.push_back('{known: 1'b1, after_jump: jumps > 0, data: sample});
    expected   = pipe.pop_front();
    last_phase = sample_phase;
    enabled++;
  endfunction

  initial begin
    done   = 1'b0;
    passed = 1'b0;
    repeat (DEPTH - 1) pipe.push_back('{known: 1'b0, after_jump: 1'b0, data: '0});
    expected = '{known: 1'b0, after_jump: 1'b0, data: '0};
  end

  // ----------------------------------------------------------------------------
  // Cycle
  // ----------------------------------------------------------------------------
  // The output is compared and the inputs change at the falling edge, and
  // data_in carries noise while en is low.
  always @(negedge clk) begin
    slot_t slot;

    if (!done) begin
      cycle++;
      if (expected.known) begin
        checks++;
        if (expected.after_jump) jump_checks++;
        if (data_out !== expected.data) begin
          errors++;
          if (errors <= SHOWN)
            $display("DEPTH %0d: mismatch at cycle %0d (enabled cycle %0d): expected %05h, got %05h",
                     DEPTH, cycle, enabled, expected.data, data_out);
        end
      end

      if (plan.size() > 0) begin
        slot    = plan.pop_front();
        en      = slot.enable;
        phase   = slot.phase;
        data_in = WIDTH'($urandom);
        if (slot.enable) accept(slot.phase, data_in);
      end else begin
        en = 1'b0;
        summary();
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Summary
  // ----------------------------------------------------------------------------
  function automatic void summary();
    bit covered;

    covered = jumps >= 3 && jump_checks > 0 && checks > RANDOM_RUN;
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 3; k++)
        if (stalls[p][k] == 0) covered = 1'b0;
    for (int p = 1; p < 4; p++)
      if (restarts[p] == 0) covered = 1'b0;

    passed = errors == 0 && covered;
    $display("DEPTH %0d: %0s, %0d cycles, %0d enabled, %0d checks (%0d after restarts), %0d restarts, %0d errors",
             DEPTH, passed ? "pass" : "FAIL", cycle, enabled, checks, jump_checks, jumps, errors);
    if (!covered) $display("DEPTH %0d: stimulus coverage short", DEPTH);
    done = 1'b1;
  endfunction

endmodule

// ----------------------------------------------------------------------------
// Top
// ----------------------------------------------------------------------------
module tb_cgh_sample_delay;

  localparam int WIDTH    = 20;
  localparam int COUNT    = 8;
  localparam int DEPTHS [COUNT] = '{128, 64, 32, 16, 8, 4, 2, 1};
  localparam int WATCHDOG = 1_000_000;

  logic             clk = 1'b0;
  logic [COUNT-1:0] done;
  logic [COUNT-1:0] passed;

  always #5 clk = ~clk;

  for (genvar i = 0; i < COUNT; i++) begin : g_depth
    delay_check #(
      .DEPTH (DEPTHS[i]),
      .WIDTH (WIDTH)
    ) u_check (
      .clk    (clk),
      .done   (done[i]),
      .passed (passed[i])
    );
  end

  initial begin
    wait (&done);
    $display("delay: %0d passed, %0d failed", $countones(passed), COUNT - $countones(passed));
    if (&passed) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1);
    end
  end

  initial begin
    repeat (WATCHDOG) @(posedge clk);
    $display("watchdog expired after %0d cycles", WATCHDOG);
    $display("BENCH FAIL");
    $fatal(1);
  end

endmodule
