// ----------------------------------------------------------------------------
// cgh_fft_track.sv : block position and tag tracking per unit
// ----------------------------------------------------------------------------
module cgh_fft_track #(
  parameter int TAG_W     = 17,
  parameter int LATENCY   = 1,
  parameter int RESET_POS = 0,
  parameter bit TAGS      = 1'b1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             en,
  input  logic             restart_in,
  input  logic [TAG_W-1:0] tag_in,
  output logic             restart_out,
  output logic [TAG_W-1:0] tag_out,
  output logic [9:0]       pos_out
);

  logic             fire;
  logic [TAG_W-1:0] tag_pending;

  // ----------------------------------------------------------------------------
  // Restart marker delay
  // ----------------------------------------------------------------------------
  if (LATENCY == 1) begin : g_direct
    assign fire = restart_in;
  end else begin : g_count
    localparam int COUNT_W = $clog2(LATENCY);

    logic               armed;
    logic [COUNT_W-1:0] count;

    assign fire = armed && (count == COUNT_W'(LATENCY - 1));

    always_ff @(posedge clk) begin
      if (rst) begin
        armed <= 1'b0;
        count <= '0;
      end else if (en) begin
        if (restart_in) begin
          armed <= 1'b1;
          count <= COUNT_W'(1);
        end else begin
          if (fire) begin
            armed <= 1'b0;
          end
          count <= count + 1'b1;
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Tag and position
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      restart_out <= 1'b0;
      pos_out     <= 10'(RESET_POS);
    end else if (en) begin
      restart_out <= fire;
      if (fire) begin
        pos_out <= '0;
      end else begin
        pos_out <= pos_out + 1'b1;
      end
    end
  end

  if (TAGS) begin : g_tag
    always_ff @(posedge clk) begin
      if (rst) begin
        tag_pending <= '0;
      end else if (en && restart_in) begin
        tag_pending <= tag_in;
      end
    end
  end else begin : g_no_tag
    assign tag_pending = '0;
  end

  assign tag_out = tag_pending;

endmodule
