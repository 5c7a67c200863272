// ----------------------------------------------------------------------------
// fakeregfile_64x64.sv : behavioral model of the 64x64 register file
// ----------------------------------------------------------------------------
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [64];

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read data is valid only in the cycle after a read, as in the kit's model
  // of its register files, so an idle cycle leaves the output unknown.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end else begin
      rdata_out <= 'x;
    end
  end

endmodule
