// ----------------------------------------------------------------------------
// cgh_config_sync.sv : configuration capture and status bits on clk
// ----------------------------------------------------------------------------
module cgh_config_sync (
  input  logic        clk,
  input  logic        rst,
  input  logic        cfg_rst,

  input  logic        request,
  input  logic [1:0]  word_color,
  input  logic [2:0]  word_row_shift,
  input  logic [63:0] word_seed,
  input  logic [3:0]  word_clear,
  output logic        acknowledge,

  input  logic [3:0]  status_set,
  output logic [3:0]  status,

  output logic        config_ready,
  output logic [1:0]  config_color,
  output logic [2:0]  config_row_shift,
  output logic [63:0] config_seed
);

  localparam logic [1:0]  RESET_COLOR = 2'd0;
  localparam logic [2:0]  RESET_SHIFT = 3'd3;
  localparam logic [63:0] RESET_SEED  = 64'h0123456789ABCDEF;

  // ----------------------------------------------------------------------------
  // Request toggle
  // ----------------------------------------------------------------------------
  logic request_sync;
  logic capture;

  cgh_sync_bit u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  assign capture = (request_sync != acknowledge) && !rst && !cfg_rst;

  always_ff @(posedge clk) begin
    if (cfg_rst) begin
      acknowledge <= 1'b0;
    end else if (capture) begin
      acknowledge <= request_sync;
    end
  end

  // ----------------------------------------------------------------------------
  // Configuration held for the tap
  // ----------------------------------------------------------------------------
  // The core's own view of cfg_rst_n loads the defaults at once, which is what
  // the register block holds after its reset, so no transfer is needed then.
  always_ff @(posedge clk) begin
    if (cfg_rst) begin
      config_color     <= RESET_COLOR;
      config_row_shift <= RESET_SHIFT;
      config_seed      <= RESET_SEED;
    end else if (capture) begin
      config_color     <= word_color;
      config_row_shift <= word_row_shift;
      config_seed      <= word_seed;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      config_ready <= 1'b0;
    end else if (capture) begin
      config_ready <= 1'b1;
    end
  end

  // ----------------------------------------------------------------------------
  // Sticky status, cleared by a captured mask
  // ----------------------------------------------------------------------------
  logic [3:0] clear_now;

  assign clear_now = capture ? word_clear : 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      status <= '0;
    end else begin
      status <= (status & ~clear_now) | status_set;
    end
  end

endmodule
