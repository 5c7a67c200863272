// ----------------------------------------------------------------------------
// tb_cgh_fft.sv : testbench of the FFT pipeline against model vectors
// ----------------------------------------------------------------------------
module tb_cgh_fft;

  localparam int TAG_W       = 17;
  localparam int MAX_SAMPLES = 65536;
  localparam int WATCHDOG    = 200000;
  localparam int STALL_PCT   = 25;

  logic              clk = 1'b0;
  logic              rst = 1'b1;
  logic              en  = 1'b0;
  logic              in_first;
  logic [TAG_W-1:0]  in_tag;
  logic signed [7:0] in_i;
  logic signed [7:0] in_q;
  logic              out_first;
  logic [TAG_W-1:0]  out_tag;
  logic signed [9:0] out_i;
  logic signed [9:0] out_q;

  logic [34:0] stimulus [MAX_SAMPLES];
  logic [48:0] expected [MAX_SAMPLES];

  int latency;
  int samples;
  int enabled;
  int checked;
  int wanted;
  int errors;
  int cycles;

  always #1 clk = ~clk;

  cgh_fft #(
    .TAG_W (TAG_W)
  ) dut (
    .clk       (clk),
    .rst       (rst),
    .en        (en),
    .in_first  (in_first),
    .in_tag    (in_tag),
    .in_i      (in_i),
    .in_q      (in_q),
    .out_first (out_first),
    .out_tag   (out_tag),
    .out_i     (out_i),
    .out_q     (out_q)
  );

  // ----------------------------------------------------------------------------
  // Report
  // ----------------------------------------------------------------------------
  task automatic finish(input bit pass);
    $display("enabled cycles %0d, LATENCY %0d, data checks %0d of %0d, errors %0d",
             enabled, latency, checked, wanted, errors);
    if (pass) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic mismatch(input string what, input int index, input int position,
                          input longint got, input longint want);
    errors++;
    if (errors <= 20) begin
      $display("mismatch %s for input sample %0d, output position %0d: got %0d, expected %0d",
               what, index, position, got, want);
    end
  endtask

  // ----------------------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------------------
  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = ".";
    end
    $readmemh({path, "/stimulus.hex"}, stimulus);
    $readmemh({path, "/expected.hex"}, expected);
    latency = dut.LATENCY;
    samples = 0;
    while (samples < MAX_SAMPLES && !stimulus[samples][34]) begin
      samples++;
    end
    samples++;
    wanted = 0;
    for (int j = 0; j < samples; j++) begin
      wanted += int'(expected[j][48]);
    end

    // Reset with en toggling, then random stalls anywhere in a block
    repeat (6) begin
      @(negedge clk);
      en = 1'($urandom_range(0, 1));
    end
    @(negedge clk);
    rst = 1'b0;
    for (int j = 0; j < samples; j++) begin
      while ($urandom_range(0, 99) < STALL_PCT) begin
        en       = 1'b0;
        in_first = 1'($urandom);
        in_tag   = TAG_W'($urandom);
        in_i     = 8'($urandom);
        in_q     = 8'($urandom);
        @(negedge clk);
        if ($urandom_range(0, 199) == 0) begin
          repeat ($urandom_range(1, 40)) @(negedge clk);
        end
      end
      en       = 1'b1;
      in_first = stimulus[j][33];
      in_tag   = stimulus[j][32:16];
      in_i     = stimulus[j][15:8];
      in_q     = stimulus[j][7:0];
      @(negedge clk);
    end
    en = 1'b0;
    repeat (4) @(negedge clk);
    finish(errors == 0 && checked == wanted && wanted > 0);
  end

  // ----------------------------------------------------------------------------
  // Output check
  // ----------------------------------------------------------------------------
  // Output in enabled cycle c belongs to input sample c - LATENCY. Before that
  // the position runs on from reset with a zero tag.
  logic              held_first;
  logic [TAG_W-1:0]  held_tag;
  logic signed [9:0] held_i;
  logic signed [9:0] held_q;
  logic              was_stall = 1'b0;

  initial enabled = 0;
  initial errors  = 0;
  initial checked = 0;
  initial cycles  = 0;

  always @(posedge clk) begin
    cycles++;
    if (cycles > WATCHDOG) begin
      $display("watchdog expired");
      finish(1'b0);
    end
    if (!rst && was_stall) begin
      if (out_first !== held_first || out_tag !== held_tag || out_i !== held_i || out_q !== held_q) begin
        mismatch("hold during stall", enabled - latency, -1, 0, 0);
      end
    end
    held_first <= out_first;
    held_tag   <= out_tag;
    held_i     <= out_i;
    held_q     <= out_q;
    was_stall  <= !en && !rst;
    if (!rst && en) begin
      int          index;
      int          position;
      logic [48:0] want;
      index = enabled - latency;
      if (index >= 0) begin
        want = expected[index];
      end else begin
        position = ((index % 1024) + 1024) % 1024;
        want     = {1'b0, 1'(position == 0), 17'b0, 10'(position), 20'b0};
      end
      position = int'(want[29:20]);
      if (out_first !== want[47]) begin
        mismatch("out_first", index, position, longint'(out_first), longint'(want[47]));
      end
      if (out_tag !== want[46:30]) begin
        mismatch("out_tag", index, position, longint'(out_tag), longint'(want[46:30]));
      end
      if (want[48]) begin
        checked++;
        if (out_i !== want[19:10]) begin
          mismatch("out_i", index, position, longint'(out_i), longint'($signed(want[19:10])));
        end
        if (out_q !== want[9:0]) begin
          mismatch("out_q", index, position, longint'(out_q), longint'($signed(want[9:0])));
        end
      end
      enabled++;
    end
  end

endmodule
