// ----------------------------------------------------------------------------
// cgh_regfile_128x64.sv : wrapper of the 128x64 register file macro
// ----------------------------------------------------------------------------
module cgh_regfile_128x64 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic read_clk;
  logic write_clk;

  // ----------------------------------------------------------------------------
  // Clocks gated by access
  // ----------------------------------------------------------------------------
  // The macro's model charges its clock-pin energy at every edge, read or
  // not, so each clock pin sees only the edges of its own accesses.
  cgh_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_enable),
    .gated_clk (read_clk)
  );

  cgh_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_enable),
    .gated_clk (write_clk)
  );

  // ----------------------------------------------------------------------------
  // Macro
  // ----------------------------------------------------------------------------
  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rdata_out (read_data)
  );

endmodule
