// ----------------------------------------------------------------------------
// cgh_sample_delay.sv : flip-flop sample delay line
// ----------------------------------------------------------------------------
module cgh_sample_delay #(
  parameter int WIDTH = 20,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic             en,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage [DEPTH];

  always_ff @(posedge clk) begin
    if (en) begin
      stage[0] <= data_in;
      for (int i = 1; i < DEPTH; i++) begin
        stage[i] <= stage[i-1];
      end
    end
  end

  assign data_out = stage[DEPTH-1];

endmodule
