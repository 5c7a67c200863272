// ----------------------------------------------------------------------------
// cgh_tap.sv : target stream feedthrough, beat counting and subframe tags
// ----------------------------------------------------------------------------
module cgh_tap #(
  parameter int LANES = 2,
  parameter int TAG_W = 19
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  tgt_in_valid,
  input  logic                  tgt_in_frame,
  input  logic                  tgt_in_row,
  input  logic [47:0]           tgt_in_amp,
  output logic                  tgt_out_valid,
  output logic                  tgt_out_frame,
  output logic                  tgt_out_row,
  output logic [47:0]           tgt_out_amp,

  input  logic                  config_ready,
  input  logic [1:0]            config_color,
  input  logic [2:0]            config_row_shift,
  input  logic [63:0]           config_seed,

  output logic                  beat_first,
  output logic [TAG_W-1:0]      beat_tag,
  output logic                  beat_reseed,
  output logic [63:0]           beat_seed,
  output logic [15:0]           beat_count,
  output logic [LANES-1:0][7:0] beat_amp,

  output logic                  sf_start,
  output logic [3:0]            sf_start_id,
  output logic                  sf_start_page,
  output logic                  sf_done,
  output logic [3:0]            sf_done_id,
  output logic                  sf_discard,
  output logic [3:0]            sf_discard_id,
  output logic                  stream_error
);

  localparam int ROWS   = 1024 / LANES;
  localparam int ROW_W  = $clog2(ROWS);
  localparam int GAP    = 1152;
  localparam int GAP_W  = $clog2(GAP + 1);

  // ----------------------------------------------------------------------------
  // Feedthrough, west, centre and east registers
  // ----------------------------------------------------------------------------
  logic        west_valid;
  logic        west_frame;
  logic        west_row;
  logic [47:0] west_amp;
  logic        middle_valid;
  logic        middle_frame;
  logic        middle_row;
  logic [47:0] middle_amp;

  always_ff @(posedge clk) begin
    west_valid <= tgt_in_valid;
    west_frame <= tgt_in_frame;
    west_row   <= tgt_in_row;
    west_amp   <= tgt_in_amp;
  end

  always_ff @(posedge clk) begin
    middle_valid <= west_valid;
    middle_frame <= west_frame;
    middle_row   <= west_row;
    middle_amp   <= west_amp;
  end

  always_ff @(posedge clk) begin
    tgt_out_valid <= middle_valid;
    tgt_out_frame <= middle_frame;
    tgt_out_row   <= middle_row;
    tgt_out_amp   <= middle_amp;
  end

  // ----------------------------------------------------------------------------
  // Stream rules
  // ----------------------------------------------------------------------------
  logic              active;
  logic [9:0]        position;
  logic [ROW_W-1:0]  row_count;
  logic              row_due;
  logic              last_due;
  logic [GAP_W-1:0]  gap;
  logic              just_done;
  logic              after_reset;
  logic [15:0]       frame_count;
  logic [1:0]        complete_count;
  logic [1:0]        discard_count;
  logic [3:0]        next_id;
  logic              page;
  logic [3:0]        sf_id;
  logic [1:0]        sf_color;
  logic [2:0]        sf_row_shift;
  logic              sf_page;

  logic              gap_ok;
  logic              start;
  logic              marks_bad;
  logic              broken;
  logic              good_beat;
  logic              done;
  logic              stray;

  assign gap_ok    = (gap == GAP_W'(GAP));
  assign start     = west_valid && west_frame && west_row && config_ready && !active
                     && (gap_ok || just_done || after_reset);
  assign marks_bad = west_frame || (west_row != row_due);
  assign broken    = active && (!west_valid || marks_bad);
  assign good_beat = active && west_valid && !marks_bad;
  assign done      = good_beat && last_due;
  assign stray     = west_valid && !active && !start;

  // The beat index is kept as a position in the row and a row count, so
  // that no carry runs over all of its bits in one cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      active    <= 1'b0;
      position  <= '0;
      row_count <= '0;
      row_due   <= 1'b0;
      last_due  <= 1'b0;
    end else if (start) begin
      active    <= 1'b1;
      position  <= 10'd1;
      row_count <= '0;
      row_due   <= 1'b0;
      last_due  <= 1'b0;
    end else if (good_beat) begin
      active    <= !last_due;
      position  <= position + 1'b1;
      if (position == 10'd1023) begin
        row_count <= row_count + 1'b1;
      end
      row_due   <= (position == 10'd1023);
      last_due  <= (row_count == ROW_W'(ROWS - 1)) && (position == 10'd1022);
    end else if (broken) begin
      active    <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      gap       <= '0;
      just_done <= 1'b0;
    end else begin
      if (west_valid) begin
        gap <= '0;
      end else if (!gap_ok) begin
        gap <= gap + 1'b1;
      end
      just_done <= done;
    end
  end

  // The reset empties the pipelines, so the first frame mark after it needs
  // no gap. A stream that runs back to back never has one.
  always_ff @(posedge clk) begin
    if (rst) begin
      after_reset <= 1'b1;
    end else if (start) begin
      after_reset <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------------
  // Subframe count, id, page and settings
  // ----------------------------------------------------------------------------
  // The id counts complete and discarded subframes apart, so that no run of
  // discards can bring a new subframe to the id of an older one that is still
  // being read. The page is the low bit of the complete count.
  assign next_id = {discard_count, complete_count};
  assign page    = complete_count[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_count    <= '0;
      complete_count <= '0;
      discard_count  <= '0;
      sf_id          <= '0;
      sf_color       <= '0;
      sf_row_shift   <= '0;
      sf_page        <= 1'b0;
      beat_seed      <= '0;
      beat_count     <= '0;
    end else begin
      if (start) begin
        frame_count  <= frame_count + 1'b1;
        sf_id        <= next_id;
        sf_color     <= config_color;
        sf_row_shift <= config_row_shift;
        sf_page      <= page;
        beat_seed    <= config_seed;
        beat_count   <= frame_count;
      end
      if (done) begin
        complete_count <= complete_count + 1'b1;
      end
      if (broken) begin
        discard_count <= discard_count + 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Lane samples
  // ----------------------------------------------------------------------------
  logic [1:0] color_now;
  logic [1:0] color_index;

  assign color_now   = start ? config_color : sf_color;
  assign color_index = (color_now == 2'd3) ? 2'd2 : color_now;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      case (color_index)
        2'd0:    beat_amp[l] <= west_amp[8*l +: 8];
        2'd1:    beat_amp[l] <= west_amp[16 + 8*l +: 8];
        default: beat_amp[l] <= west_amp[32 + 8*l +: 8];
      endcase
    end
  end

  // ----------------------------------------------------------------------------
  // Row blocks and generator control
  // ----------------------------------------------------------------------------
  logic [9:0] row_number;

  assign row_number = 10'(row_count) << (LANES - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_first   <= 1'b0;
      beat_tag     <= '0;
      beat_reseed  <= 1'b0;
    end else begin
      beat_first   <= start || (good_beat && row_due);
      beat_reseed  <= start;
      if (start) begin
        beat_tag <= {1'b1, next_id, page, config_row_shift, 10'd0};
      end else if (good_beat && row_due) begin
        beat_tag <= {1'b1, sf_id, sf_page, sf_row_shift, row_number};
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Subframe events
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      sf_start      <= 1'b0;
      sf_start_id   <= '0;
      sf_start_page <= 1'b0;
      sf_done       <= 1'b0;
      sf_done_id    <= '0;
      sf_discard    <= 1'b0;
      sf_discard_id <= '0;
      stream_error  <= 1'b0;
    end else begin
      sf_start      <= start;
      sf_start_id   <= next_id;
      sf_start_page <= page;
      sf_done       <= done;
      sf_done_id    <= sf_id;
      sf_discard    <= broken;
      sf_discard_id <= sf_id;
      stream_error  <= broken || stray;
    end
  end

endmodule
