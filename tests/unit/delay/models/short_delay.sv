// ----------------------------------------------------------------------------
// short_delay.sv : sample delay one stage short, for the negative case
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

  localparam int STAGES = DEPTH - 1;

  if (STAGES == 0) begin : g_wire
    assign data_out = data_in;
  end else begin : g_shift
    logic [WIDTH-1:0] stage [STAGES];

    always_ff @(posedge clk) begin
      if (en) begin
        stage[0] <= data_in;
        for (int i = 1; i < STAGES; i++) stage[i] <= stage[i-1];
      end
    end

    assign data_out = stage[STAGES-1];
  end

endmodule
