// ----------------------------------------------------------------------------
// cgh_scan_tb.sv : scan shift through every chain of the netlist
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module cgh_scan_tb;
  import cgh_scan_chains_pkg::*;

  localparam int CHECK_BITS     = 128;
  localparam int REGISTER_CHAIN = CHAINS - 1;

  // ----------------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------------
  // Both clocks rest low for 2 ns first, so the clock gates open on scan_en
  // before the first edge.
  logic clk;
  logic cfg_clk;

  initial begin
    clk = 1'b0;
    #2;
    forever #0.3448 clk = !clk;
  end

  initial begin
    cfg_clk = 1'b0;
    #2;
    forever #2.5 cfg_clk = !cfg_clk;
  end

  // ----------------------------------------------------------------------------
  // Engine in shift mode
  // ----------------------------------------------------------------------------
  logic         rst_n;
  logic         cfg_rst_n;
  logic         tgt_in_valid;
  logic         tgt_in_frame;
  logic         tgt_in_row;
  logic [47:0]  tgt_in_amp;
  logic         ctw_ready;
  logic         ctr_req_ready;
  logic         ctr_rsp_valid;
  logic [255:0] ctr_rsp_data;
  logic         cfg_req;
  logic         cfg_we;
  logic [7:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         scan_en;
  logic [16:0]  scan_in;

  logic         tgt_out_valid;
  logic         tgt_out_frame;
  logic         tgt_out_row;
  logic [47:0]  tgt_out_amp;
  logic         ctw_valid;
  logic [16:0]  ctw_addr;
  logic [255:0] ctw_data;
  logic         ctr_req_valid;
  logic [16:0]  ctr_req_addr;
  logic         holo_valid;
  logic         holo_frame;
  logic [13:0]  holo_addr;
  logic [63:0]  holo_data;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic [16:0]  scan_out;

  cgh dut (.*);

  initial begin
    rst_n         = 1'b0;
    cfg_rst_n     = 1'b0;
    tgt_in_valid  = 1'b0;
    tgt_in_frame  = 1'b0;
    tgt_in_row    = 1'b0;
    tgt_in_amp    = '0;
    ctw_ready     = 1'b1;
    ctr_req_ready = 1'b1;
    ctr_rsp_valid = 1'b0;
    ctr_rsp_data  = '0;
    cfg_req       = 1'b0;
    cfg_we        = 1'b0;
    cfg_addr      = '0;
    cfg_wdata     = '0;
    scan_en       = 1'b1;
    scan_in       = '0;
  end

  // ----------------------------------------------------------------------------
  // Chains
  // ----------------------------------------------------------------------------
  // Each chain gets its own bit sequence. scan_in changes and scan_out is
  // read at the falling edge, half a cycle away from the shift. The bit
  // driven before rising edge n leaves the chain after edge n + LENGTH - 1,
  // and until then the output stays unknown, because every flop starts at X.
  bit [CHAINS-1:0] done = '0;
  int checked [CHAINS];
  int wrong   [CHAINS];
  int unknown [CHAINS];
  int early   [CHAINS];

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire shift_clock = (chain == REGISTER_CHAIN) ? cfg_clk : clk;
    bit  history [$];

    initial begin
      static int unsigned state = 32'h9e3779b9 ^ (chain * 32'h01000193);
      bit expected;
      bit miss;
      #1;
      while (checked[chain] < CHECK_BITS) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        history.push_back(state[0]);
        scan_in[chain] = state[0];

        @(posedge shift_clock);
        @(negedge shift_clock);
        if (history.size() < LENGTH[chain]) begin
          early[chain] += !$isunknown(scan_out[chain]);
          continue;
        end
        expected = history[history.size() - LENGTH[chain]] ^ INVERTED[chain];
        miss = scan_out[chain] !== expected;
        if (miss && wrong[chain] + unknown[chain] == 0) begin
          $display("SCAN chain %0d first miss at %0.3f ns, bit %0d: out %b, expected %b",
                   chain, $realtime, checked[chain], scan_out[chain], expected);
        end
        unknown[chain] += $isunknown(scan_out[chain]);
        wrong[chain]   += miss && !$isunknown(scan_out[chain]);
        checked[chain]++;
      end
      done[chain] = 1'b1;
    end
  end

  // ----------------------------------------------------------------------------
  // Verdict
  // ----------------------------------------------------------------------------
  initial begin
    static int failed = 0;
    wait (&done);
    $display("SCAN chain length checked wrong unknown early result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic bit good = checked[chain] >= 64 && wrong[chain] == 0 && unknown[chain] == 0
                           && early[chain] == 0;
      failed += !good;
      $display("SCAN %5d %6d %7d %5d %7d %5d %s", chain, LENGTH[chain], checked[chain],
               wrong[chain], unknown[chain], early[chain], good ? "PASS" : "FAIL");
    end
    if (failed == 0) begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end else begin
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

  initial begin
    #20000;
    $error("SCAN FAIL: watchdog");
    $finish;
  end

endmodule
