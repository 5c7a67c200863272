// ----------------------------------------------------------------------------
// cgh_sample_delay.sv : flip-flop sample delay line
// ----------------------------------------------------------------------------
module cgh_sample_delay #(
  parameter int WIDTH = 20,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic             en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]       phase,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  if (DEPTH >= 8 && DEPTH % 4 == 0) begin : g_words
    localparam int WORDS = DEPTH / 4;

    logic [WIDTH-1:0]         gather [3];
    logic [3:0][WIDTH-1:0]    word [WORDS-1];
    logic [3:1][WIDTH-1:0]    last_word;
    logic [WIDTH-1:0]         next_out;

    // ------------------------------------------------------------------------
    // Gather
    // ------------------------------------------------------------------------
    for (genvar slot = 0; slot < 3; slot++) begin : g_gather
      always_ff @(posedge clk) begin
        if (en && phase == 2'(slot)) begin
          gather[slot] <= data_in;
        end
      end
    end

    // ------------------------------------------------------------------------
    // Word chain
    // ------------------------------------------------------------------------
    // Slot 0 of the last word is never read, because it leaves for the output
    // register from the word before, so the last word holds three samples.
    always_ff @(posedge clk) begin
      if (en && phase == 2'd3) begin
        word[0] <= {data_in, gather[2], gather[1], gather[0]};
        for (int i = 1; i < WORDS - 1; i++) begin
          word[i] <= word[i-1];
        end
        last_word <= word[WORDS-2][3:1];
      end
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------
    // The register takes the sample due in the next enabled cycle, so the
    // selection stays off the path from data_out into the butterfly.
    always_comb begin
      case (phase)
        2'd0:    next_out = last_word[1];
        2'd1:    next_out = last_word[2];
        2'd2:    next_out = last_word[3];
        default: next_out = word[WORDS-2][0];
      endcase
    end

    always_ff @(posedge clk) begin
      if (en) begin
        data_out <= next_out;
      end
    end
  end else begin : g_shift
    logic [WIDTH-1:0] stage [DEPTH];

    always_ff @(posedge clk) begin
      if (en) begin
        stage[0] <= data_in;
        for (int i = 1; i < DEPTH; i++) begin
          stage[i] <= stage[i-1];
        end
      end
    end

    assign data_out = stage[DEPTH-1];
  end

endmodule
