// ----------------------------------------------------------------------------
// cgh_row_shift.sv : row output shift and symmetric saturation
// ----------------------------------------------------------------------------
module cgh_row_shift #(
  parameter int TAG_W = 19,
  parameter bit MARKS = 1'b1
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    in_first,
  input  logic [TAG_W-1:0]        in_tag,
  input  logic signed [9:0]       in_i,
  input  logic signed [9:0]       in_q,
  output logic                    out_first,
  output logic [TAG_W-1:0]        out_tag,
  output logic signed [7:0]       out_i,
  output logic signed [7:0]       out_q
);

  localparam logic signed [16:0] LIMIT = 17'sd127;

  function automatic logic signed [7:0] shift_saturate(input logic signed [9:0] value,
                                                       input logic [2:0]        shift);
    logic signed [16:0] wide;
    wide = {{7{value[9]}}, value};
    wide = wide <<< shift;
    if (wide > LIMIT) begin
      return 8'sd127;
    end
    if (wide < -LIMIT) begin
      return -8'sd127;
    end
    return wide[7:0];
  endfunction

  // ----------------------------------------------------------------------------
  // Block marks
  // ----------------------------------------------------------------------------
  if (MARKS) begin : g_marks
    always_ff @(posedge clk) begin
      if (rst) begin
        out_first <= 1'b0;
        out_tag   <= '0;
      end else begin
        out_first <= in_first;
        out_tag   <= in_tag;
      end
    end
  end else begin : g_no_marks
    assign out_first = 1'b0;
    assign out_tag   = '0;
  end

  // ----------------------------------------------------------------------------
  // Samples, ROW_SHIFT from the block's own tag
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    out_i <= shift_saturate(in_i, in_tag[12:10]);
    out_q <= shift_saturate(in_q, in_tag[12:10]);
  end

endmodule
