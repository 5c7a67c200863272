// ----------------------------------------------------------------------------
// cgh_clock_gate.sv : clock gate of a macro clock pin
// ----------------------------------------------------------------------------
module cgh_clock_gate (
  input  logic clk,
  input  logic enable,
  output logic gated_clk
);

  // The kit's cell is instantiated so that simulation latches the enable as
  // the netlist does. It drives one macro clock pin of 25 fF within the
  // clock slew limit. The test pin is tied here and joins scan enable when
  // the chains are stitched.
  ICGx8DC_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (1'b0),
    .GCLK (gated_clk)
  );

endmodule
