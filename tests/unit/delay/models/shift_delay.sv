// ----------------------------------------------------------------------------
// shift_delay.sv : plain shift-register stand-in for the sample delay
// ----------------------------------------------------------------------------
module cgh_sample_delay #(
  parameter int WIDTH = 20,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic             en,
  input  logic [1:0]       phase,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage [DEPTH];

  always_ff @(posedge clk) begin
    if (en) begin
      stage[0] <= data_in;
      for (int i = 1; i < DEPTH; i++) stage[i] <= stage[i-1];
    end
  end

  assign data_out = stage[DEPTH-1];

endmodule
