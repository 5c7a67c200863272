// ----------------------------------------------------------------------------
// cgh_sample_delay_ram.sv : word schedule of a register-file delay
// ----------------------------------------------------------------------------
module cgh_sample_delay_ram #(
  parameter int ADDR_W = 7
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              en,
  input  logic [15:0]       data_in,
  output logic [15:0]       data_out,
  output logic              read_enable,
  output logic [ADDR_W-1:0] read_address,
  input  logic [63:0]       read_data,
  output logic              write_enable,
  output logic [ADDR_W-1:0] write_address,
  output logic [63:0]       write_data
);

  logic [1:0]  phase;
  logic        read_fresh;
  logic [15:0] gather [4];
  logic [63:0] captured;
  logic [63:0] scatter;

  // ----------------------------------------------------------------------------
  // Word schedule
  // ----------------------------------------------------------------------------
  // One word is written in phase 0 and one read in phase 1 of every four
  // enabled cycles. With the read address two words ahead of the write address
  // the delay is four cycles per word of the memory, gather to scatter.
  assign write_enable = en && (phase == 2'd0);
  assign read_enable  = en && (phase == 2'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      phase         <= 2'd0;
      write_address <= ADDR_W'(0);
      read_address  <= ADDR_W'(2);
      read_fresh    <= 1'b0;
    end else begin
      read_fresh <= read_enable;
      if (en) begin
        phase <= phase + 1'b1;
      end
      if (write_enable) begin
        write_address <= write_address + 1'b1;
      end
      if (read_enable) begin
        read_address <= read_address + 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Gather
  // ----------------------------------------------------------------------------
  // Slot p takes the sample of phase p, so the word is complete for the write
  // in phase 0 with its oldest sample in bits [15:0], as the scatter expects.
  for (genvar slot = 0; slot < 4; slot++) begin : g_gather
    always_ff @(posedge clk) begin
      if (en && phase == 2'(slot)) begin
        gather[slot] <= data_in;
      end
    end
  end

  assign write_data = {gather[3], gather[2], gather[1], gather[0]};

  // ----------------------------------------------------------------------------
  // Capture and scatter
  // ----------------------------------------------------------------------------
  // Capture the read word in the clock after the read, also during a stall,
  // because rdata_out is not guaranteed to hold while ren_in is low.
  always_ff @(posedge clk) begin
    if (read_fresh) begin
      captured <= read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      if (phase == 2'd3) begin
        scatter <= captured;
      end else begin
        scatter <= {16'b0, scatter[63:16]};
      end
    end
  end

  assign data_out = scatter[15:0];

endmodule
