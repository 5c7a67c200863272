// ----------------------------------------------------------------------------
// fakeram7_256x256.sv : behavioral model of the 256x256 SRAM macro
// ----------------------------------------------------------------------------
module fakeram7_256x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [256];

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  // Read data is valid only in the cycle after a read. A write or an idle
  // cycle leaves the output unknown, as in the kit's model.
  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
