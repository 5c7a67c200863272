// ----------------------------------------------------------------------------
// ICGx8DC_ASAP7_75t_L.sv : behavioral model of the kit's clock gate cell
// ----------------------------------------------------------------------------
// The kit's own model clocks its latch through signals that only its specify
// block drives, so the unit benches and the four-state check take this one.
module ICGx8DC_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open_q;

  always_latch begin
    if (!CLK) begin
      open_q = ENA | SE;
    end
  end

  assign GCLK = CLK & open_q;

endmodule
