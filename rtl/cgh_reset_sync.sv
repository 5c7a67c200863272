// ----------------------------------------------------------------------------
// cgh_reset_sync.sv : reset input synchronizer, synchronous active high
// ----------------------------------------------------------------------------
module cgh_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  // The pin is sampled as it is, so the first stage sees the foreign signal
  // alone, and the polarity is turned after the last stage.
  logic [1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[0], rst_n};
  end

  assign rst = ~stage[1];

endmodule
