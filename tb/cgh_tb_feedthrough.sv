// ----------------------------------------------------------------------------
// cgh_tb_feedthrough.sv : check of the 3-cycle target stream feedthrough
// ----------------------------------------------------------------------------
module cgh_tb_feedthrough
  import cgh_tb_pkg::*;
(
  input  logic        clk,
  input  logic        in_valid,
  input  logic        in_frame,
  input  logic        in_row,
  input  logic [47:0] in_amp,
  input  logic        out_valid,
  input  logic        out_frame,
  input  logic        out_row,
  input  logic [47:0] out_amp
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int DEPTH = 3;

  logic [50:0]     history [DEPTH];
  int              filled   = 0;
  int              delay    = DEPTH;
  longint unsigned compared = 0;

  // Wrong delay for +inject
  initial begin
    for (int i = 0; i < DEPTH; i++) history[i] = '0;
    if (injected("feedthrough")) delay = DEPTH - 1;
  end

  // The feedthrough registers have no reset, so the check runs from the
  // third edge on, through every reset.
  always @(posedge clk) begin
    logic [50:0] seen;
    logic [50:0] sent;
    seen = {out_valid, out_frame, out_row, out_amp};
    sent = history[delay - 1];
    if (filled >= DEPTH) begin
      compared++;
      if (seen !== sent)
        fail($sformatf("tgt_out %h differs from tgt_in %0d cycles earlier %h", seen, delay, sent));
    end else begin
      filled++;
    end
    for (int i = DEPTH - 1; i > 0; i--) history[i] = history[i - 1];
    history[0] = {in_valid, in_frame, in_row, in_amp};
  end

endmodule
