// ----------------------------------------------------------------------------
// regfile_check.sv : one register file wrapper against a reference
// ----------------------------------------------------------------------------
module regfile_check #(
  parameter int DEPTH  = 64,
  parameter int CYCLES = 8000
) (
  input  logic clk,
  output logic done,
  output logic passed
);

  localparam int ADDRESS_WIDTH = $clog2(DEPTH);
  localparam int LONG_IDLE     = 32;
  localparam int SHOWN         = 5;
  localparam int READ          = 0;
  localparam int WRITE         = 1;

  typedef logic [ADDRESS_WIDTH-1:0] address_t;

  typedef enum int {
    EVERY_CYCLE,
    ONE_IN_FOUR,
    ALTERNATE,
    BURSTS,
    IDLE,
    DENSITIES
  } density_t;

  logic        read_enable   = 1'b0;
  address_t    read_address  = '0;
  logic [63:0] read_data;
  logic        write_enable  = 1'b0;
  address_t    write_address = '0;
  logic [63:0] write_data    = '0;
  logic [63:0] write_mask    = '0;

  // ----------------------------------------------------------------------------
  // Wrapper under test
  // ----------------------------------------------------------------------------
  if (DEPTH == 64) begin : g_wrapper
    cgh_regfile_64x64 dut (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data),
      .write_mask    (write_mask)
    );
  end else begin : g_wrapper
    cgh_regfile_128x64 dut (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data),
      .write_mask    (write_mask)
    );
  end

  // ----------------------------------------------------------------------------
  // Macro clock edges
  // ----------------------------------------------------------------------------
  int read_edges;
  int write_edges;

  always @(posedge g_wrapper.dut.u_macro.rclk) read_edges++;
  always @(posedge g_wrapper.dut.u_macro.wclk) write_edges++;

  // ----------------------------------------------------------------------------
  // State
  // ----------------------------------------------------------------------------
  logic [63:0] memory [DEPTH];

  density_t density [2];
  int       segment_left [2];
  logic     burst_level [2];
  int       burst_left [2];
  int       segments [2][DENSITIES];
  int       quiet_left;

  logic        applied [2];
  logic [63:0] expected;
  address_t    last_write;
  logic        last_write_valid;

  int cycle;
  int seed;
  int reads;
  int writes;
  int compares;
  int seen_read_edges;
  int seen_write_edges;
  int data_errors;
  int edge_errors;
  int full_writes;
  int partial_writes;
  int empty_writes;
  int both;
  int read_after_write;
  int idle_run;
  int long_gaps;

  // ----------------------------------------------------------------------------
  // Traffic
  // ----------------------------------------------------------------------------
  function automatic logic next_enable(input int port);
    if (segment_left[port] == 0) begin
      density[port]      = density_t'($urandom_range(0, DENSITIES - 1));
      segment_left[port] = $urandom_range(16, 200);
      burst_left[port]   = 0;
      segments[port][density[port]]++;
    end
    segment_left[port]--;

    case (density[port])
      EVERY_CYCLE: return 1'b1;
      ONE_IN_FOUR: return $urandom_range(0, 3) == 0;
      ALTERNATE:   return segment_left[port][0];
      BURSTS: begin
        if (burst_left[port] == 0) begin
          burst_level[port] = !burst_level[port];
          burst_left[port]  = burst_level[port] ? $urandom_range(2, 12) : $urandom_range(1, 24);
        end
        burst_left[port]--;
        return burst_level[port];
      end
      default: return 1'b0;
    endcase
  endfunction

  function automatic address_t pick_address();
    case ($urandom_range(0, 9))
      0:       return '0;
      1:       return address_t'(DEPTH - 1);
      default: return address_t'($urandom_range(0, DEPTH - 1));
    endcase
  endfunction

  function automatic logic [63:0] pick_mask();
    logic [63:0] mask;
    case ($urandom_range(0, 9))
      0, 1, 2: mask = '1;
      3:       mask = '0;
      4, 5:    mask = {$urandom, $urandom};
      6, 7:    for (int b = 0; b < 8; b++) mask[8*b +: 8] = {8{1'($urandom)}};
      8:       mask = 64'd1 << $urandom_range(0, 63);
      default: mask = ~(64'd1 << $urandom_range(0, 63));
    endcase
    return mask;
  endfunction

  // ----------------------------------------------------------------------------
  // Drive one cycle
  // ----------------------------------------------------------------------------
  // Every word is written with a full mask in the first DEPTH cycles, and
  // reads in that stretch only pick words already written. Idle ports carry
  // random addresses, data and masks.
  task automatic drive();
    logic next_read;
    logic next_write;

    if (cycle < DEPTH) begin
      next_write = 1'b1;
      next_read  = cycle > 0 && $urandom_range(0, 3) == 0;
    end else if (cycle < CYCLES) begin
      next_read  = next_enable(READ);
      next_write = next_enable(WRITE);
      if (quiet_left == 0 && $urandom_range(0, 399) == 0) quiet_left = $urandom_range(LONG_IDLE, 300);
      if (quiet_left > 0) begin
        next_read  = 1'b0;
        next_write = 1'b0;
        quiet_left--;
      end
    end else begin
      next_read  = 1'b0;
      next_write = 1'b0;
    end

    write_enable  = next_write;
    write_data    = {$urandom, $urandom};
    write_mask    = {$urandom, $urandom};
    write_address = address_t'($urandom);
    if (next_write) begin
      write_address = cycle < DEPTH ? address_t'(cycle) : pick_address();
      write_mask    = cycle < DEPTH ? '1 : pick_mask();
    end

    // A read and a write of one address in one cycle is left undefined, so
    // the read address is drawn again until the two differ.
    read_enable  = next_read;
    read_address = address_t'($urandom);
    if (next_read) begin
      if (cycle < DEPTH)
        read_address = address_t'($urandom_range(0, cycle - 1));
      else if (last_write_valid && $urandom_range(0, 3) == 0)
        read_address = last_write;
      else
        read_address = pick_address();
      while (next_write && read_address == write_address) read_address = pick_address();
    end

    // reference and statistics
    if (next_read) begin
      expected = memory[read_address];
      reads++;
      if (last_write_valid && read_address == last_write) read_after_write++;
    end
    if (next_write) begin
      memory[write_address] = (memory[write_address] & ~write_mask) | (write_data & write_mask);
      writes++;
      if (write_mask == '1)
        full_writes++;
      else if (write_mask == '0)
        empty_writes++;
      else
        partial_writes++;
    end
    if (next_read && next_write) both++;

    last_write_valid = next_write;
    last_write       = write_address;

    if (!next_read && !next_write) begin
      idle_run++;
    end else begin
      if (idle_run >= LONG_IDLE) long_gaps++;
      idle_run = 0;
    end

    applied[READ]  = next_read;
    applied[WRITE] = next_write;
  endtask

  // ----------------------------------------------------------------------------
  // Check the cycle just sampled
  // ----------------------------------------------------------------------------
  // This runs 1 unit after the rising edge, so the window since the last
  // check holds exactly one clock edge and any glitch the new inputs cause.
  task automatic check();
    int read_delta;
    int write_delta;

    read_delta       = read_edges - seen_read_edges;
    write_delta      = write_edges - seen_write_edges;
    seen_read_edges  = read_edges;
    seen_write_edges = write_edges;

    if (read_delta != int'(applied[READ]) || write_delta != int'(applied[WRITE])) begin
      edge_errors++;
      if (edge_errors <= SHOWN)
        $display("DEPTH %0d: cycle %0d: read_enable %0d gave %0d rclk edges, write_enable %0d gave %0d wclk edges",
                 DEPTH, cycle - 1, applied[READ], read_delta, applied[WRITE], write_delta);
    end

    if (applied[READ]) begin
      compares++;
      if (read_data !== expected) begin
        data_errors++;
        if (data_errors <= SHOWN)
          $display("DEPTH %0d: cycle %0d: read expected %016h, got %016h", DEPTH, cycle - 1, expected, read_data);
      end
    end
  endtask

  // ----------------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------------
  initial begin
    done   = 1'b0;
    passed = 1'b0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed * 1009 + DEPTH));
    applied = '{1'b0, 1'b0};
    last_write_valid = 1'b0;

    for (cycle = 0; cycle < CYCLES + 2; cycle++) begin
      @(posedge clk);
      #1;
      check();
      drive();
    end
    summary();
  end

  // ----------------------------------------------------------------------------
  // Summary
  // ----------------------------------------------------------------------------
  function automatic void summary();
    bit covered;

    covered = compares > CYCLES / 5 && full_writes > 0 && partial_writes > 0 && empty_writes > 0
              && both > 0 && read_after_write > 0 && long_gaps > 0;
    for (int p = 0; p < 2; p++)
      for (int d = 0; d < DENSITIES; d++)
        if (segments[p][d] == 0) covered = 1'b0;

    passed = data_errors == 0 && edge_errors == 0 && covered;
    $display("DEPTH %0d: %0s, %0d cycles, %0d reads, %0d writes, %0d compares, %0d rclk edges, %0d wclk edges, %0d data errors, %0d edge errors",
             DEPTH, passed ? "pass" : "FAIL", cycle, reads, writes, compares, read_edges, write_edges, data_errors, edge_errors);
    if (!covered)
      $display("DEPTH %0d: stimulus coverage short", DEPTH);
    done = 1'b1;
  endfunction

endmodule
