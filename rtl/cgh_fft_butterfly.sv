// ----------------------------------------------------------------------------
// cgh_fft_butterfly.sv : single-delay-feedback radix-2 butterfly
// ----------------------------------------------------------------------------
module cgh_fft_butterfly #(
  parameter int TAG_W     = 17,
  parameter int WIDTH     = 10,
  parameter int DELAY     = 1,
  parameter bit ROTATE    = 1'b0,
  parameter int RESET_POS = 0,
  parameter bit TAGS      = 1'b1
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    en,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  input  logic [9:0]              in_pos,
  input  logic                    in_restart,
  input  logic [TAG_W-1:0]        in_tag,
  output logic [2*WIDTH-1:0]      delay_write,
  input  logic [2*WIDTH-1:0]      delay_read,
  output logic signed [WIDTH-1:0] out_re,
  output logic signed [WIDTH-1:0] out_im,
  output logic [9:0]              out_pos,
  output logic                    out_restart,
  output logic [TAG_W-1:0]        out_tag
);

  localparam int HALF_BIT = $clog2(DELAY);

  logic                    second_half;
  logic                    rotate;
  logic signed [WIDTH-1:0] early_re;
  logic signed [WIDTH-1:0] early_im;
  logic signed [WIDTH-1:0] late_re;
  logic signed [WIDTH-1:0] late_im;
  logic [WIDTH:0]          sum_re;
  logic [WIDTH:0]          sum_im;
  logic [WIDTH:0]          diff_re;
  logic [WIDTH:0]          diff_im;
  logic signed [WIDTH-1:0] top_re;
  logic signed [WIDTH-1:0] top_im;
  logic signed [WIDTH-1:0] bottom_re;
  logic signed [WIDTH-1:0] bottom_im;
  logic signed [WIDTH-1:0] result_re;
  logic signed [WIDTH-1:0] result_im;

  // ----------------------------------------------------------------------------
  // Control
  // ----------------------------------------------------------------------------
  // With ROTATE set, a late sample with n1 = n2 = 1 takes its +j factor here.
  // Its real and imaginary parts are exchanged and the real sum and difference
  // trade places, so no negation is needed.
  assign second_half = in_pos[HALF_BIT];

  if (ROTATE) begin : g_rotate
    assign rotate = second_half && in_pos[HALF_BIT+1];
  end else begin : g_plain
    assign rotate = 1'b0;
  end

  // ----------------------------------------------------------------------------
  // Butterfly
  // ----------------------------------------------------------------------------
  assign early_re = delay_read[2*WIDTH-1:WIDTH];
  assign early_im = delay_read[WIDTH-1:0];
  assign late_re  = rotate ? in_im : in_re;
  assign late_im  = rotate ? in_re : in_im;

  // The carry-in of 1 rounds half up when bit 0 is dropped. Operands never
  // reach -2^(WIDTH-1), so the halved results fit WIDTH bits.
  assign sum_re  = (WIDTH+1)'(early_re) + (WIDTH+1)'(late_re) + 1'b1;
  assign sum_im  = (WIDTH+1)'(early_im) + (WIDTH+1)'(late_im) + 1'b1;
  assign diff_re = (WIDTH+1)'(early_re) - (WIDTH+1)'(late_re) + 1'b1;
  assign diff_im = (WIDTH+1)'(early_im) - (WIDTH+1)'(late_im) + 1'b1;

  assign top_re    = rotate ? diff_re[WIDTH:1] : sum_re[WIDTH:1];
  assign bottom_re = rotate ? sum_re[WIDTH:1] : diff_re[WIDTH:1];
  assign top_im    = sum_im[WIDTH:1];
  assign bottom_im = diff_im[WIDTH:1];

  // ----------------------------------------------------------------------------
  // Feedback and output
  // ----------------------------------------------------------------------------
  assign result_re   = second_half ? top_re : early_re;
  assign result_im   = second_half ? top_im : early_im;
  assign delay_write = second_half ? {bottom_re, bottom_im} : {in_re, in_im};

  always_ff @(posedge clk) begin
    if (en) begin
      out_re <= result_re;
      out_im <= result_im;
    end
  end

  cgh_fft_track #(
    .TAG_W     (TAG_W),
    .LATENCY   (DELAY + 1),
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
