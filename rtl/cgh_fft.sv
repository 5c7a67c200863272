// ----------------------------------------------------------------------------
// cgh_fft.sv : radix-2^2 single-delay-feedback inverse FFT
// ----------------------------------------------------------------------------
module cgh_fft #(
  parameter int TAG_W = 17,
  parameter bit MARKS = 1'b1
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    en,
  input  logic                    in_first,
  input  logic [TAG_W-1:0]        in_tag,
  input  logic signed [7:0]       in_i,
  input  logic signed [7:0]       in_q,
  output logic                    out_first,
  output logic [TAG_W-1:0]        out_tag,
  output logic signed [9:0]       out_i,
  output logic signed [9:0]       out_q
);

  // ----------------------------------------------------------------------------
  // Latency
  // ----------------------------------------------------------------------------
  // Equals the register stages of cgh_fft_twiddle
  localparam int TWIDDLE_LATENCY = 6;

  function automatic int stage_latency(input int stage);
    int size;
    size = 1024 >> (2 * stage);
    return (size / 2 + 1) + (size / 4 + 1) + ((stage < 4) ? TWIDDLE_LATENCY : 0);
  endfunction

  function automatic int stage_start(input int stage);
    int total;
    total = 1;
    for (int m = 0; m < stage; m++) begin
      total += stage_latency(m);
    end
    return total;
  endfunction

  // Reset position of a register the given number of enabled cycles behind the
  // input pins. All counters then agree with one that saw position 0 arrive
  // in the first enabled cycle after reset.
  function automatic int reset_pos(input int offset);
    return (((-offset) % 1024) + 1024) % 1024;
  endfunction

  localparam int LATENCY = stage_start(5) + 1;

  // ----------------------------------------------------------------------------
  // Stage links
  // ----------------------------------------------------------------------------
  logic signed [9:0]  link_re      [1:5];
  logic signed [9:0]  link_im      [1:5];
  logic [9:0]         link_pos     [1:5];
  logic               link_restart [1:5];
  logic [TAG_W-1:0]   link_tag     [1:5];

  // ----------------------------------------------------------------------------
  // Input register
  // ----------------------------------------------------------------------------
  logic signed [7:0]  input_re;
  logic signed [7:0]  input_im;
  logic [9:0]         input_pos;
  logic               input_restart;
  logic [TAG_W-1:0]   input_tag;

  always_ff @(posedge clk) begin
    if (en) begin
      input_re <= in_i;
      input_im <= in_q;
    end
  end

  cgh_fft_track #(
    .TAG_W     (TAG_W),
    .LATENCY   (1),
    .RESET_POS (reset_pos(1)),
    .TAGS      (MARKS)
  ) u_input_track (
    .clk         (clk),
    .rst         (rst),
    .en          (en),
    .restart_in  (in_first),
    .tag_in      (in_tag),
    .restart_out (input_restart),
    .tag_out     (input_tag),
    .pos_out     (input_pos)
  );

  // ----------------------------------------------------------------------------
  // Stage 0, 8-bit samples in register-file delays
  // ----------------------------------------------------------------------------
  logic signed [7:0]  stage0_half_re;
  logic signed [7:0]  stage0_half_im;
  logic [9:0]         stage0_half_pos;
  logic               stage0_half_restart;
  logic [TAG_W-1:0]   stage0_half_tag;
  logic [15:0]        stage0_half_write;
  logic [15:0]        stage0_half_read;
  logic signed [7:0]  stage0_quarter_re;
  logic signed [7:0]  stage0_quarter_im;
  logic [9:0]         stage0_quarter_pos;
  logic               stage0_quarter_restart;
  logic [TAG_W-1:0]   stage0_quarter_tag;
  logic [15:0]        stage0_quarter_write;
  logic [15:0]        stage0_quarter_read;

  cgh_fft_butterfly #(
    .TAG_W     (TAG_W),
    .WIDTH     (8),
    .DELAY     (512),
    .ROTATE    (1'b0),
    .RESET_POS (reset_pos(stage_start(0) + 512 + 1)),
    .TAGS      (MARKS)
  ) u_stage0_bf2i (
    .clk         (clk),
    .rst         (rst),
    .en          (en),
    .in_re       (input_re),
    .in_im       (input_im),
    .in_pos      (input_pos),
    .in_restart  (input_restart),
    .in_tag      (input_tag),
    .delay_write (stage0_half_write),
    .delay_read  (stage0_half_read),
    .out_re      (stage0_half_re),
    .out_im      (stage0_half_im),
    .out_pos     (stage0_half_pos),
    .out_restart (stage0_half_restart),
    .out_tag     (stage0_half_tag)
  );

  cgh_fft_delay_512 u_delay_512 (
    .clk      (clk),
    .rst      (rst),
    .en       (en),
    .data_in  (stage0_half_write),
    .data_out (stage0_half_read)
  );

  cgh_fft_butterfly #(
    .TAG_W     (TAG_W),
    .WIDTH     (8),
    .DELAY     (256),
    .ROTATE    (1'b1),
    .RESET_POS (reset_pos(stage_start(0) + 512 + 256 + 2)),
    .TAGS      (MARKS)
  ) u_stage0_bf2ii (
    .clk         (clk),
    .rst         (rst),
    .en          (en),
    .in_re       (stage0_half_re),
    .in_im       (stage0_half_im),
    .in_pos      (stage0_half_pos),
    .in_restart  (stage0_half_restart),
    .in_tag      (stage0_half_tag),
    .delay_write (stage0_quarter_write),
    .delay_read  (stage0_quarter_read),
    .out_re      (stage0_quarter_re),
    .out_im      (stage0_quarter_im),
    .out_pos     (stage0_quarter_pos),
    .out_restart (stage0_quarter_restart),
    .out_tag     (stage0_quarter_tag)
  );

  cgh_fft_delay_256 u_delay_256 (
    .clk      (clk),
    .rst      (rst),
    .en       (en),
    .data_in  (stage0_quarter_write),
    .data_out (stage0_quarter_read)
  );

  // The first twiddle shifts by 8 rather than 9, which moves the 8-bit
  // stage-0 values to twice their scale in the 10-bit range.
  cgh_fft_twiddle #(
    .TAG_W     (TAG_W),
    .IN_WIDTH  (8),
    .STAGE     (0),
    .SHIFT     (8),
    .RESET_POS (reset_pos(stage_start(1))),
    .TAGS      (MARKS)
  ) u_stage0_twiddle (
    .clk         (clk),
    .rst         (rst),
    .en          (en),
    .in_re       (stage0_quarter_re),
    .in_im       (stage0_quarter_im),
    .in_pos      (stage0_quarter_pos),
    .in_restart  (stage0_quarter_restart),
    .in_tag      (stage0_quarter_tag),
    .out_re      (link_re[1]),
    .out_im      (link_im[1]),
    .out_pos     (link_pos[1]),
    .out_restart (link_restart[1]),
    .out_tag     (link_tag[1])
  );

  // ----------------------------------------------------------------------------
  // Stages 1 to 4, 10-bit samples in flip-flop delays
  // ----------------------------------------------------------------------------
  for (genvar m = 1; m < 5; m++) begin : g_stage
    localparam int SIZE  = 1024 >> (2 * m);
    localparam int START = stage_start(m);

    logic signed [9:0] half_re;
    logic signed [9:0] half_im;
    logic [9:0]        half_pos;
    logic              half_restart;
    logic [TAG_W-1:0]  half_tag;
    logic [19:0]       half_write;
    logic [19:0]       half_read;
    logic signed [9:0] quarter_re;
    logic signed [9:0] quarter_im;
    logic [9:0]        quarter_pos;
    logic              quarter_restart;
    logic [TAG_W-1:0]  quarter_tag;
    logic [19:0]       quarter_write;
    logic [19:0]       quarter_read;

    cgh_fft_butterfly #(
      .TAG_W     (TAG_W),
      .WIDTH     (10),
      .DELAY     (SIZE / 2),
      .ROTATE    (1'b0),
      .RESET_POS (reset_pos(START + SIZE / 2 + 1)),
      .TAGS      (MARKS)
    ) u_bf2i (
      .clk         (clk),
      .rst         (rst),
      .en          (en),
      .in_re       (link_re[m]),
      .in_im       (link_im[m]),
      .in_pos      (link_pos[m]),
      .in_restart  (link_restart[m]),
      .in_tag      (link_tag[m]),
      .delay_write (half_write),
      .delay_read  (half_read),
      .out_re      (half_re),
      .out_im      (half_im),
      .out_pos     (half_pos),
      .out_restart (half_restart),
      .out_tag     (half_tag)
    );

    cgh_sample_delay #(
      .WIDTH (20),
      .DEPTH (SIZE / 2)
    ) u_delay_bf2i (
      .clk      (clk),
      .en       (en),
      .phase    (link_pos[m][1:0]),
      .data_in  (half_write),
      .data_out (half_read)
    );

    cgh_fft_butterfly #(
      .TAG_W     (TAG_W),
      .WIDTH     (10),
      .DELAY     (SIZE / 4),
      .ROTATE    (1'b1),
      .RESET_POS (reset_pos(START + SIZE / 2 + SIZE / 4 + 2)),
      .TAGS      (MARKS)
    ) u_bf2ii (
      .clk         (clk),
      .rst         (rst),
      .en          (en),
      .in_re       (half_re),
      .in_im       (half_im),
      .in_pos      (half_pos),
      .in_restart  (half_restart),
      .in_tag      (half_tag),
      .delay_write (quarter_write),
      .delay_read  (quarter_read),
      .out_re      (quarter_re),
      .out_im      (quarter_im),
      .out_pos     (quarter_pos),
      .out_restart (quarter_restart),
      .out_tag     (quarter_tag)
    );

    cgh_sample_delay #(
      .WIDTH (20),
      .DEPTH (SIZE / 4)
    ) u_delay_bf2ii (
      .clk      (clk),
      .en       (en),
      .phase    (half_pos[1:0]),
      .data_in  (quarter_write),
      .data_out (quarter_read)
    );

    if (m < 4) begin : g_twiddle
      cgh_fft_twiddle #(
        .TAG_W     (TAG_W),
        .IN_WIDTH  (10),
        .STAGE     (m),
        .SHIFT     (9),
        .RESET_POS (reset_pos(stage_start(m + 1))),
        .TAGS      (MARKS)
      ) u_twiddle (
        .clk         (clk),
        .rst         (rst),
        .en          (en),
        .in_re       (quarter_re),
        .in_im       (quarter_im),
        .in_pos      (quarter_pos),
        .in_restart  (quarter_restart),
        .in_tag      (quarter_tag),
        .out_re      (link_re[m+1]),
        .out_im      (link_im[m+1]),
        .out_pos     (link_pos[m+1]),
        .out_restart (link_restart[m+1]),
        .out_tag     (link_tag[m+1])
      );
    end else begin : g_last
      assign link_re[m+1]      = quarter_re;
      assign link_im[m+1]      = quarter_im;
      assign link_pos[m+1]     = quarter_pos;
      assign link_restart[m+1] = quarter_restart;
      assign link_tag[m+1]     = quarter_tag;
    end
  end

  // ----------------------------------------------------------------------------
  // Output register
  // ----------------------------------------------------------------------------
  // A block that starts by position wrap rather than by a restart carries a
  // zero tag.
  if (MARKS) begin : g_marks
    always_ff @(posedge clk) begin
      if (rst) begin
        out_first <= (reset_pos(LATENCY) == 0);
        out_tag   <= '0;
      end else if (en) begin
        out_first <= (link_pos[5] == 10'd0);
        if (link_restart[5]) begin
          out_tag <= link_tag[5];
        end else if (link_pos[5] == 10'd0) begin
          out_tag <= '0;
        end
      end
    end
  end else begin : g_no_marks
    assign out_first = 1'b0;
    assign out_tag   = '0;
  end

  always_ff @(posedge clk) begin
    if (en) begin
      out_i <= link_re[5];
      out_q <= link_im[5];
    end
  end

endmodule
