// ----------------------------------------------------------------------------
// fakeregfile_64x64.sv : register file model with undefined idle output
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

  // Random data stands in for X while ren_in is low
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end else begin
      rdata_out <= {$urandom, $urandom};
    end
  end

endmodule
