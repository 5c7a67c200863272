// ----------------------------------------------------------------------------
// cgh_phase_randomizer.sv : xorshift phase and amplitude product per lane
// ----------------------------------------------------------------------------
module cgh_phase_randomizer #(
  parameter int LANE  = 0,
  parameter int TAG_W = 19,
  parameter bit MARKS = 1'b1
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    in_first,
  input  logic [TAG_W-1:0]        in_tag,
  input  logic                    in_reseed,
  input  logic [63:0]             in_seed,
  input  logic [15:0]             in_count,
  input  logic [7:0]              in_amp,
  output logic                    out_first,
  output logic [TAG_W-1:0]        out_tag,
  output logic signed [7:0]       out_i,
  output logic signed [7:0]       out_q
);

  import cgh_tables_pkg::PHASE_COS;
  import cgh_tables_pkg::PHASE_SIN;

  localparam int          LATENCY = 5;
  localparam logic [63:0] GOLDEN  = 64'h9E3779B97F4A7C15;

  function automatic logic [63:0] xorshift(input logic [63:0] value);
    logic [63:0] mixed;
    mixed = value ^ (value << 13);
    mixed = mixed ^ (mixed >> 7);
    mixed = mixed ^ (mixed << 17);
    return mixed;
  endfunction

  // ----------------------------------------------------------------------------
  // Stage 1, lane seed
  // ----------------------------------------------------------------------------
  logic [63:0] lane_seed;
  logic [63:0] seed_state;
  logic        reseed_1;
  logic [7:0]  amp_1;

  assign lane_seed = in_seed ^ {in_count, 47'd0, 1'(LANE)};

  always_ff @(posedge clk) begin
    if (rst) begin
      reseed_1 <= 1'b0;
    end else begin
      reseed_1 <= in_reseed;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_seed == 64'd0) begin
      seed_state <= GOLDEN;
    end else begin
      seed_state <= lane_seed;
    end
    amp_1 <= in_amp;
  end

  // ----------------------------------------------------------------------------
  // Stage 2, generator step
  // ----------------------------------------------------------------------------
  // The generator steps in every cycle rather than on beats alone. Beats of
  // a subframe are contiguous, and a gap ends the subframe, so every beat
  // that is used still sees its own step.
  logic [63:0] state;
  logic [7:0]  amp_2;

  always_ff @(posedge clk) begin
    if (reseed_1) begin
      state <= xorshift(seed_state);
    end else begin
      state <= xorshift(state);
    end
    amp_2 <= amp_1;
  end

  // ----------------------------------------------------------------------------
  // Stage 3, phase table as sign and magnitude
  // ----------------------------------------------------------------------------
  logic signed [7:0] cos_entry;
  logic signed [7:0] sin_entry;
  logic              cos_sign_3;
  logic              sin_sign_3;
  logic [6:0]        cos_magnitude_3;
  logic [6:0]        sin_magnitude_3;
  logic [7:0]        amp_3;

  assign cos_entry = PHASE_COS[state[63:58]];
  assign sin_entry = PHASE_SIN[state[63:58]];

  always_ff @(posedge clk) begin
    cos_sign_3      <= cos_entry[7];
    sin_sign_3      <= sin_entry[7];
    cos_magnitude_3 <= 7'(cos_entry[7] ? -cos_entry : cos_entry);
    sin_magnitude_3 <= 7'(sin_entry[7] ? -sin_entry : sin_entry);
    amp_3           <= amp_2;
  end

  // ----------------------------------------------------------------------------
  // Stage 4, unsigned partial products
  // ----------------------------------------------------------------------------
  // The product is taken on magnitudes and in two parts of the table value,
  // because a whole 8 x 7 product does not fit a cycle at the slow corner.
  logic [11:0] low_i;
  logic [10:0] high_i;
  logic [11:0] low_q;
  logic [10:0] high_q;
  logic        sign_i_4;
  logic        sign_q_4;

  always_ff @(posedge clk) begin
    low_i    <= amp_3 * cos_magnitude_3[3:0];
    high_i   <= amp_3 * cos_magnitude_3[6:4];
    low_q    <= amp_3 * sin_magnitude_3[3:0];
    high_q   <= amp_3 * sin_magnitude_3[6:4];
    sign_i_4 <= cos_sign_3;
    sign_q_4 <= sin_sign_3;
  end

  // ----------------------------------------------------------------------------
  // Stage 5, sum, sign and round half up
  // ----------------------------------------------------------------------------
  // rhu(-p, 8) is (~p + 129) >>> 8 in two's complement. Both results lie in
  // [-127, 127], so the low byte is the whole value.
  logic [14:0]        magnitude_i;
  logic [14:0]        magnitude_q;
  logic signed [16:0] term_i;
  logic signed [16:0] term_q;
  logic signed [7:0]  rounded_i;
  logic signed [7:0]  rounded_q;

  assign magnitude_i = {high_i, 4'b0000} + 15'(low_i);
  assign magnitude_q = {high_q, 4'b0000} + 15'(low_q);
  assign term_i      = sign_i_4 ? ~{2'b00, magnitude_i} : {2'b00, magnitude_i};
  assign term_q      = sign_q_4 ? ~{2'b00, magnitude_q} : {2'b00, magnitude_q};
  assign rounded_i   = 8'((term_i + (sign_i_4 ? 17'sd129 : 17'sd128)) >>> 8);
  assign rounded_q   = 8'((term_q + (sign_q_4 ? 17'sd129 : 17'sd128)) >>> 8);

  always_ff @(posedge clk) begin
    out_i <= rounded_i;
    out_q <= rounded_q;
  end

  // ----------------------------------------------------------------------------
  // Block marks, delayed with the samples
  // ----------------------------------------------------------------------------
  if (MARKS) begin : g_marks
    logic             first_pipe [LATENCY];
    logic [TAG_W-1:0] tag_pipe   [LATENCY];

    always_ff @(posedge clk) begin
      if (rst) begin
        for (int s = 0; s < LATENCY; s++) begin
          first_pipe[s] <= 1'b0;
          tag_pipe[s]   <= '0;
        end
      end else begin
        first_pipe[0] <= in_first;
        tag_pipe[0]   <= in_tag;
        for (int s = 1; s < LATENCY; s++) begin
          first_pipe[s] <= first_pipe[s-1];
          tag_pipe[s]   <= tag_pipe[s-1];
        end
      end
    end

    assign out_first = first_pipe[LATENCY-1];
    assign out_tag   = tag_pipe[LATENCY-1];
  end else begin : g_no_marks
    assign out_first = 1'b0;
    assign out_tag   = '0;
  end

endmodule
