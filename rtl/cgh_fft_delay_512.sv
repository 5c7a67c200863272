// ----------------------------------------------------------------------------
// cgh_fft_delay_512.sv : 512-sample delay in a 128x64 register file
// ----------------------------------------------------------------------------
module cgh_fft_delay_512 (
  input  logic        clk,
  input  logic        rst,
  input  logic        en,
  input  logic [15:0] data_in,
  output logic [15:0] data_out
);

  logic              read_enable;
  logic [6:0]        read_address;
  logic [63:0]       read_data;
  logic              write_enable;
  logic [6:0]        write_address;
  logic [63:0]       write_data;

  cgh_sample_delay_ram #(
    .ADDR_W (7)
  ) u_schedule (
    .clk           (clk),
    .rst           (rst),
    .en            (en),
    .data_in       (data_in),
    .data_out      (data_out),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  cgh_regfile_128x64 u_mem (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    ({64{1'b1}})
  );

endmodule
