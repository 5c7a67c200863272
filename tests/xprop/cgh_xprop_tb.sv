// ----------------------------------------------------------------------------
// cgh_xprop_tb.sv : four-state check of control outputs after reset
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module cgh_xprop_tb;

  // ----------------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------------
  logic clk     = 1'b0;
  logic cfg_clk = 1'b0;

  always #0.3448 clk     = !clk;
  always #2.5    cfg_clk = !cfg_clk;

  // ----------------------------------------------------------------------------
  // Engine with every input known
  // ----------------------------------------------------------------------------
  logic         rst_n         = 1'b0;
  logic         cfg_rst_n     = 1'b0;
  logic         tgt_in_valid  = 1'b0;
  logic         tgt_in_frame  = 1'b0;
  logic         tgt_in_row    = 1'b0;
  logic [47:0]  tgt_in_amp    = '0;
  logic         ctw_ready     = 1'b1;
  logic         ctr_req_ready = 1'b1;
  logic         ctr_rsp_valid = 1'b0;
  logic [255:0] ctr_rsp_data  = '0;
  logic         cfg_req       = 1'b0;
  logic         cfg_we        = 1'b0;
  logic [7:0]   cfg_addr      = '0;
  logic [31:0]  cfg_wdata     = '0;
  logic         scan_en       = 1'b0;
  logic [16:0]  scan_in       = '0;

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

  // ----------------------------------------------------------------------------
  // Control outputs
  // ----------------------------------------------------------------------------
  logic [8:0] control;
  assign control = {tgt_out_valid, tgt_out_frame, tgt_out_row, ctw_valid, ctr_req_valid,
                    holo_valid, holo_frame, cfg_ack, |scan_out};

  int  errors   = 0;
  bit  checking = 1'b0;

  always @(posedge clk) begin
    if (checking && $isunknown(control)) begin
      errors++;
      if (errors <= 5) begin
        $display("XPROP unknown control output %b at %0t", control, $time);
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------
  // Both resets at their minimum length (32 clk and 4 cfg_clk cycles), then
  // a stream and a register read. +skip_reset leaves the engine unreset, so
  // the check is seen to fail.
  initial begin
    if ($test$plusargs("skip_reset")) begin
      rst_n     = 1'b1;
      cfg_rst_n = 1'b1;
    end
    repeat (33) @(posedge clk);
    rst_n     <= 1'b1;
    cfg_rst_n <= 1'b1;
    repeat (4) @(posedge clk);
    checking = 1'b1;

    repeat (200) @(posedge clk);
    tgt_in_valid <= 1'b1;
    tgt_in_frame <= 1'b1;
    tgt_in_row   <= 1'b1;
    @(posedge clk);
    tgt_in_frame <= 1'b0;
    tgt_in_row   <= 1'b0;
    for (int beat = 1; beat < 3000; beat++) begin
      tgt_in_amp <= {6{beat[7:0]}};
      tgt_in_row <= (beat % 1024) == 0;
      @(posedge clk);
    end

    @(posedge cfg_clk);
    cfg_req  <= 1'b1;
    cfg_addr <= 8'h14;
    do @(posedge cfg_clk); while (cfg_ack !== 1'b1);
    cfg_req  <= 1'b0;
    if ($isunknown(cfg_rdata)) begin
      errors++;
      $display("XPROP unknown STATUS read %h", cfg_rdata);
    end
    repeat (100) @(posedge clk);

    if (errors == 0) begin
      $display("XPROP PASS");
    end else begin
      $error("XPROP FAIL: %0d cycles with an unknown control output", errors);
    end
    $finish;
  end

  initial begin
    #20000;
    $error("XPROP FAIL: watchdog");
    $finish;
  end

endmodule
