// ----------------------------------------------------------------------------
// cgh_regfile_64x64.sv : wrapper of the 64x64 register file macro
// ----------------------------------------------------------------------------
module cgh_regfile_64x64 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rdata_out (read_data)
  );

endmodule
