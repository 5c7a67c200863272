// ----------------------------------------------------------------------------
// tb_cgh_regfile_gate.sv : both register file wrappers under random traffic
// ----------------------------------------------------------------------------
module tb_cgh_regfile_gate;

  localparam int CYCLES   = 8000;
  localparam int WATCHDOG = 100_000;

  logic       clk = 1'b0;
  logic [1:0] done;
  logic [1:0] passed;

  always #5 clk = ~clk;

  regfile_check #(
    .DEPTH  (64),
    .CYCLES (CYCLES)
  ) u_check_64 (
    .clk    (clk),
    .done   (done[0]),
    .passed (passed[0])
  );

  regfile_check #(
    .DEPTH  (128),
    .CYCLES (CYCLES)
  ) u_check_128 (
    .clk    (clk),
    .done   (done[1]),
    .passed (passed[1])
  );

  initial begin
    wait (&done);
    $display("gate: %0d passed, %0d failed", $countones(passed), 2 - $countones(passed));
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
