// ----------------------------------------------------------------------------
// cgh_fft_twiddle.sv : pipelined twiddle multiplier after a stage
// ----------------------------------------------------------------------------
module cgh_fft_twiddle #(
  parameter int TAG_W     = 17,
  parameter int IN_WIDTH  = 10,
  parameter int STAGE     = 1,
  parameter int SHIFT     = 9,
  parameter int RESET_POS = 0,
  parameter bit TAGS      = 1'b1
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       en,
  input  logic signed [IN_WIDTH-1:0] in_re,
  input  logic signed [IN_WIDTH-1:0] in_im,
  input  logic [9:0]                 in_pos,
  input  logic                       in_restart,
  input  logic [TAG_W-1:0]           in_tag,
  output logic signed [9:0]          out_re,
  output logic signed [9:0]          out_im,
  output logic [9:0]                 out_pos,
  output logic                       out_restart,
  output logic [TAG_W-1:0]           out_tag
);

  import cgh_tables_pkg::TWIDDLE_COS;

  localparam int LATENCY      = 6;
  localparam int INDEX_W      = 8 - 2 * STAGE;
  localparam int HIGH_W       = IN_WIDTH + 6;
  localparam int LOW_W        = IN_WIDTH + 5;
  localparam int SUM_W        = IN_WIDTH + 11;
  localparam int RESULT_W     = SUM_W - SHIFT;
  localparam int RESULT_LIMIT = 511;

  logic [INDEX_W-1:0]         inner;
  logic [1:0]                 multiple;
  logic [INDEX_W+1:0]         exponent;
  logic [9:0]                 angle;
  logic [8:0]                 cos_index;
  logic [8:0]                 sin_index;
  logic [8:0]                 index_re;
  logic [8:0]                 index_im;
  logic                       negate_re;
  logic                       negate_im;
  logic signed [IN_WIDTH-1:0] data_re [2];
  logic signed [IN_WIDTH-1:0] data_im [2];
  logic [8:0]                 magnitude_re;
  logic [8:0]                 magnitude_im;
  logic signed [IN_WIDTH-1:0] operand_rr;
  logic signed [IN_WIDTH-1:0] operand_ii;
  logic signed [IN_WIDTH-1:0] operand_ri;
  logic signed [IN_WIDTH-1:0] operand_ir;
  logic signed [HIGH_W-1:0]   high_rr;
  logic signed [HIGH_W-1:0]   high_ii;
  logic signed [HIGH_W-1:0]   high_ri;
  logic signed [HIGH_W-1:0]   high_ir;
  logic signed [LOW_W-1:0]    low_rr;
  logic signed [LOW_W-1:0]    low_ii;
  logic signed [LOW_W-1:0]    low_ri;
  logic signed [LOW_W-1:0]    low_ir;
  logic signed [SUM_W-1:0]    sum_re;
  logic signed [SUM_W-1:0]    sum_im;
  logic signed [RESULT_W-1:0] round_re;
  logic signed [RESULT_W-1:0] round_im;

  // ----------------------------------------------------------------------------
  // Angle index
  // ----------------------------------------------------------------------------
  // The exponent n3 * (n1 + 2 n2) is scaled to the 1024-point circle, where it
  // stays below 768, so three quadrants of the quarter-wave table are used.
  assign inner    = in_pos[INDEX_W-1:0];
  assign multiple = {in_pos[INDEX_W], in_pos[INDEX_W+1]};

  always_comb begin
    case (multiple)
      2'd0:    exponent = '0;
      2'd1:    exponent = (INDEX_W+2)'(inner);
      2'd2:    exponent = (INDEX_W+2)'({inner, 1'b0});
      default: exponent = (INDEX_W+2)'(inner) + (INDEX_W+2)'({inner, 1'b0});
    endcase
  end

  always_ff @(posedge clk) begin
    if (en) begin
      angle      <= 10'(exponent) << (2 * STAGE);
      data_re[0] <= in_re;
      data_im[0] <= in_im;
    end
  end

  // ----------------------------------------------------------------------------
  // Quadrant folding
  // ----------------------------------------------------------------------------
  assign cos_index = {1'b0, angle[7:0]};
  assign sin_index = 9'd256 - {1'b0, angle[7:0]};

  always_ff @(posedge clk) begin
    if (en) begin
      index_re   <= angle[8] ? sin_index : cos_index;
      index_im   <= angle[8] ? cos_index : sin_index;
      negate_re  <= angle[8] ^ angle[9];
      negate_im  <= angle[9];
      data_re[1] <= data_re[0];
      data_im[1] <= data_im[0];
    end
  end

  // ----------------------------------------------------------------------------
  // Table lookup and signs
  // ----------------------------------------------------------------------------
  // The table gives magnitudes. The weight signs are moved onto the data here,
  // which keeps the negation out of the product stage.
  function automatic logic [8:0] magnitude(input logic [8:0] index);
    // Index 256 is the only one with bit 8 set
    return index[8] ? TWIDDLE_COS[256] : TWIDDLE_COS[{1'b0, index[7:0]}];
  endfunction

  always_ff @(posedge clk) begin
    if (en) begin
      magnitude_re <= magnitude(index_re);
      magnitude_im <= magnitude(index_im);
      operand_rr   <= negate_re ? -data_re[1] : data_re[1];
      operand_ii   <= negate_im ? -data_im[1] : data_im[1];
      operand_ri   <= negate_im ? -data_re[1] : data_re[1];
      operand_ir   <= negate_re ? -data_im[1] : data_im[1];
    end
  end

  // ----------------------------------------------------------------------------
  // Partial products
  // ----------------------------------------------------------------------------
  // Each product is split at bit 4 of the magnitude, so a stage reduces at
  // most six partial-product rows.
  always_ff @(posedge clk) begin
    if (en) begin
      high_rr <= operand_rr * $signed({1'b0, magnitude_re[8:4]});
      high_ii <= operand_ii * $signed({1'b0, magnitude_im[8:4]});
      high_ri <= operand_ri * $signed({1'b0, magnitude_im[8:4]});
      high_ir <= operand_ir * $signed({1'b0, magnitude_re[8:4]});
      low_rr  <= operand_rr * $signed({1'b0, magnitude_re[3:0]});
      low_ii  <= operand_ii * $signed({1'b0, magnitude_im[3:0]});
      low_ri  <= operand_ri * $signed({1'b0, magnitude_im[3:0]});
      low_ir  <= operand_ir * $signed({1'b0, magnitude_re[3:0]});
    end
  end

  // ----------------------------------------------------------------------------
  // Sum and round
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (en) begin
      sum_re <= (SUM_W'(high_rr) <<< 4) + SUM_W'(low_rr) - (SUM_W'(high_ii) <<< 4) - SUM_W'(low_ii)
              + SUM_W'(1 << (SHIFT - 1));
      sum_im <= (SUM_W'(high_ri) <<< 4) + SUM_W'(low_ri) + (SUM_W'(high_ir) <<< 4) + SUM_W'(low_ir)
              + SUM_W'(1 << (SHIFT - 1));
    end
  end

  // ----------------------------------------------------------------------------
  // Saturate
  // ----------------------------------------------------------------------------
  assign round_re = RESULT_W'(sum_re >>> SHIFT);
  assign round_im = RESULT_W'(sum_im >>> SHIFT);

  always_ff @(posedge clk) begin
    if (en) begin
      if (round_re > RESULT_W'(RESULT_LIMIT)) begin
        out_re <= 10'(RESULT_LIMIT);
      end else if (round_re < -RESULT_W'(RESULT_LIMIT)) begin
        out_re <= -10'(RESULT_LIMIT);
      end else begin
        out_re <= 10'(round_re);
      end
      if (round_im > RESULT_W'(RESULT_LIMIT)) begin
        out_im <= 10'(RESULT_LIMIT);
      end else if (round_im < -RESULT_W'(RESULT_LIMIT)) begin
        out_im <= -10'(RESULT_LIMIT);
      end else begin
        out_im <= 10'(round_im);
      end
    end
  end

  cgh_fft_track #(
    .TAG_W     (TAG_W),
    .LATENCY   (LATENCY),
    .RESET_POS (RESET_POS),
    .TAGS      (TAGS)
  ) u_track (
    .clk         (clk),
    .rst         (rst),
    .en          (en),
    .restart_in  (in_restart),
    .tag_in      (in_tag),
    .restart_out (out_restart),
    .tag_out     (out_tag),
    .pos_out     (out_pos)
  );

endmodule
