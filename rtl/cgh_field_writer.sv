// ----------------------------------------------------------------------------
// cgh_field_writer.sv : row gather, write queue and field writes
// ----------------------------------------------------------------------------
module cgh_field_writer #(
  parameter int LANES = 2,
  parameter int TAG_W = 19
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic [LANES-1:0]            row_first,
  input  logic [LANES-1:0][TAG_W-1:0] row_tag,
  input  logic [LANES-1:0][7:0]       row_i,
  input  logic [LANES-1:0][7:0]       row_q,
  output logic                        ctw_valid,
  input  logic                        ctw_ready,
  output logic [16:0]                 ctw_addr,
  output logic [255:0]                ctw_data,
  output logic [3:0]                  done_id,
  output logic [10:0]                 done_rows,
  output logic                        ended_valid,
  output logic [3:0]                  ended_id,
  output logic                        first_valid,
  output logic [3:0]                  first_id,
  output logic                        first_page,
  output logic                        drop
);

  localparam int ENTRY_W = 4 + 17 + 256;
  localparam int DEPTH   = 8;

  logic [LANES-1:0][255:0]         gather;
  logic [15:0]                     late_sample;
  logic [9:0]                      position;
  logic [TAG_W-1:0]                block_tag;
  logic [9:0]                      sample_pos;
  logic [TAG_W-1:0]                sample_tag;
  logic                            word_ready;
  logic                            second_ready;
  logic                            second_select;
  logic [5:0]                      word_stripe;
  logic [3:0]                      word_id;
  logic                            word_page;
  logic [9:0]                      word_row;
  logic                            push_valid;
  logic [ENTRY_W-1:0]              push_data;
  logic                            push_accept;
  logic [9:0]                      push_row;
  logic [$clog2(DEPTH):0]          level;
  logic [ENTRY_W-1:0]              oldest;
  logic [ENTRY_W-1:0]              port_word;
  logic                            generated;
  logic [3:0]                      last_id;
  logic [9:0]                      last_row;
  logic [5:0]                      last_stripe;
  logic                            limit_any;
  logic                            limit_inclusive;
  logic [3:0]                      limit_id;
  logic [9:0]                      limit_row;
  logic [5:0]                      limit_stripe;
  logic [10:0]                     limit_rows;
  logic                            limit_last;
  logic                            previous_any;
  logic [3:0]                      previous_id;
  logic                            last_reported;
  logic                            id_changed;

  // ----------------------------------------------------------------------------
  // Gather
  // ----------------------------------------------------------------------------
  // Both lanes deliver their blocks in step, so lane 0 sets the position and
  // the tag. A block that starts by wrap of the position is idle. Sample
  // 16 s + i of a row ends in slot i after 16 shifts.
  always_comb begin
    if (row_first[0]) begin
      sample_pos = 10'd0;
      sample_tag = row_tag[0];
    end else if (position == 10'd0) begin
      sample_pos = 10'd0;
      sample_tag = '0;
    end else begin
      sample_pos = position;
      sample_tag = block_tag;
    end
  end

  // Lane 1 is delayed by one cycle, so the lanes complete their words in
  // consecutive cycles and the queue takes one word a cycle.
  always_ff @(posedge clk) begin
    late_sample <= {row_q[LANES-1], row_i[LANES-1]};
    gather[0]   <= {row_q[0], row_i[0], gather[0][255:16]};
    if (LANES == 2) begin
      gather[LANES-1] <= {late_sample, gather[LANES-1][255:16]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      position    <= '0;
      block_tag   <= '0;
      word_ready  <= 1'b0;
      word_stripe <= '0;
      word_id     <= '0;
      word_page   <= 1'b0;
      word_row    <= '0;
    end else begin
      position    <= sample_pos + 10'd1;
      block_tag   <= sample_tag;
      word_ready  <= sample_tag[18] && (sample_pos[3:0] == 4'd15);
      if (sample_pos[3:0] == 4'd15) begin
        word_stripe <= sample_pos[9:4];
        word_id     <= sample_tag[17:14];
        word_page   <= sample_tag[13];
        word_row    <= sample_tag[9:0];
      end
    end
  end

  // The data select is a copy of the lane-1 flag, so that its 277 loads
  // stay off the path into the queue's enables.
  always_ff @(posedge clk) begin
    if (rst) begin
      second_ready  <= 1'b0;
      second_select <= 1'b0;
    end else begin
      second_ready  <= word_ready && (LANES == 2);
      second_select <= word_ready && (LANES == 2);
    end
  end

  // ----------------------------------------------------------------------------
  // Queue
  // ----------------------------------------------------------------------------
  assign push_valid = word_ready || second_ready;
  assign push_row   = second_select ? word_row + 10'd1 : word_row;
  assign push_data  = {word_id, word_page, push_row, word_stripe, second_select ? gather[LANES-1] : gather[0]};

  cgh_send_queue #(
    .WIDTH (ENTRY_W),
    .DEPTH (DEPTH)
  ) u_queue (
    .clk         (clk),
    .rst         (rst),
    .push_valid  (push_valid),
    .push_data   (push_data),
    .push_accept (push_accept),
    .level       (level),
    .oldest_data (oldest),
    .sent        (),
    .out_valid   (ctw_valid),
    .out_ready   (ctw_ready),
    .out_data    (port_word)
  );

  assign ctw_addr = port_word[272:256];
  assign ctw_data = port_word[255:0];

  // ----------------------------------------------------------------------------
  // Done limit
  // ----------------------------------------------------------------------------
  // Every word older than the oldest queued word is done, whether it was
  // accepted or dropped. With the queue empty every generated word is done.
  always_ff @(posedge clk) begin
    if (rst) begin
      generated   <= 1'b0;
      last_id     <= '0;
      last_row    <= '0;
      last_stripe <= '0;
    end else if (push_valid) begin
      generated   <= 1'b1;
      last_id     <= word_id;
      last_row    <= push_row;
      last_stripe <= word_stripe;
    end
  end

  always_comb begin
    if (level != '0) begin
      limit_any       = 1'b1;
      limit_inclusive = 1'b0;
      limit_id        = oldest[276:273];
      limit_row       = oldest[271:262];
      limit_stripe    = oldest[261:256];
    end else begin
      limit_any       = generated;
      limit_inclusive = 1'b1;
      limit_id        = last_id;
      limit_row       = last_row;
      limit_stripe    = last_stripe;
    end
  end

  if (LANES == 2) begin : g_rows_pair
    assign limit_rows = {1'b0, limit_row[9:1], 1'b0}
                      + ((limit_stripe != '0) ? 11'd2 : 11'(limit_row[0]) + 11'(limit_inclusive));
  end else begin : g_rows_single
    assign limit_rows = {1'b0, limit_row}
                      + ((limit_stripe != '0) ? 11'd1 : 11'(limit_inclusive));
  end

  assign limit_last = limit_any && limit_inclusive && (limit_row == 10'd1023) && (limit_stripe == 6'd63);
  assign id_changed = limit_any && previous_any && (limit_id != previous_id);

  always_ff @(posedge clk) begin
    if (rst) begin
      done_id       <= '0;
      done_rows     <= '0;
      previous_any  <= 1'b0;
      previous_id   <= '0;
      last_reported <= 1'b0;
      ended_valid   <= 1'b0;
      ended_id      <= '0;
    end else begin
      done_id      <= limit_id;
      done_rows    <= limit_any ? limit_rows : 11'd0;
      previous_any <= limit_any;
      previous_id  <= limit_id;
      ended_valid  <= 1'b0;
      if (id_changed) begin
        ended_valid   <= 1'b1;
        ended_id      <= previous_id;
        last_reported <= 1'b0;
      end else if (limit_last && !last_reported) begin
        ended_valid   <= 1'b1;
        ended_id      <= limit_id;
        last_reported <= 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Events
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid <= 1'b0;
      first_id    <= '0;
      first_page  <= 1'b0;
      drop        <= 1'b0;
    end else begin
      first_valid <= word_ready && (word_row == 10'd0) && (word_stripe == 6'd0);
      first_id    <= word_id;
      first_page  <= word_page;
      drop        <= push_valid && !push_accept;
    end
  end

endmodule
