// ----------------------------------------------------------------------------
// cgh_corner_turn.sv : field memory corner turn and column pass
// ----------------------------------------------------------------------------
module cgh_corner_turn #(
  parameter int LANES = 2,
  parameter int TAG_W = 19
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic [LANES-1:0]            row_first,
  input  logic [LANES-1:0][TAG_W-1:0] row_tag,
  input  logic [LANES-1:0][7:0]       row_i,
  input  logic [LANES-1:0][7:0]       row_q,
  input  logic                        sf_start,
  input  logic [3:0]                  sf_start_id,
  input  logic                        sf_start_page,
  input  logic                        sf_done,
  input  logic [3:0]                  sf_done_id,
  input  logic                        sf_discard,
  input  logic [3:0]                  sf_discard_id,
  output logic                        ctw_valid,
  input  logic                        ctw_ready,
  output logic [16:0]                 ctw_addr,
  output logic [255:0]                ctw_data,
  output logic                        ctr_req_valid,
  input  logic                        ctr_req_ready,
  output logic [16:0]                 ctr_req_addr,
  input  logic                        ctr_rsp_valid,
  input  logic [255:0]                ctr_rsp_data,
  output logic                        holo_valid,
  output logic                        holo_frame,
  output logic [13:0]                 holo_addr,
  output logic [63:0]                 holo_data,
  output logic                        err_ctw_drop,
  output logic                        err_col_discard,
  output logic                        err_rsp
);

  // Column tag: valid, first column of the subframe, block sequence, column
  localparam int COL_TAG_W = 14;

  logic [3:0]                     done_id;
  logic [10:0]                    done_rows;
  logic                           ended_valid;
  logic [3:0]                     ended_id;
  logic                           first_valid;
  logic [3:0]                     first_id;
  logic                           first_page;
  logic                           target_valid;
  logic [3:0]                     target_id;
  logic                           target_page;
  logic                           target_ended;
  logic                           target_good;
  logic                           fetch_done;
  logic                           abort;
  logic [3:0]                     abort_id;
  logic                           release_valid;
  logic                           release_half;
  logic [1:0]                     release_macro;
  logic                           fill_valid;
  logic                           fill_half;
  logic [9:0]                     fill_row;
  logic [255:0]                   fill_data;
  logic [1:0]                     half_valid;
  logic [1:0][3:0]                half_id;
  logic [1:0][5:0]                half_stripe;
  logic [1:0][10:0]               half_loaded;
  logic                           conflict;
  logic                           col_en;
  logic                           read_advance;
  logic [LANES-1:0]               held_valid;
  logic [LANES-1:0]               held_half;
  logic [LANES-1:0][9:0]          held_row;
  logic [LANES-1:0][3:0]          held_slot;
  logic [LANES-1:0]               moved_valid;
  logic [LANES-1:0]               moved_half;
  logic [LANES-1:0][9:0]          moved_row;
  logic [LANES-1:0][3:0]          moved_slot;
  logic [LANES-1:0][7:0]          buffer_i;
  logic [LANES-1:0][7:0]          buffer_q;
  logic [LANES-1:0]               control_first;
  logic [LANES-1:0][COL_TAG_W-1:0] control_tag;
  logic [LANES-1:0][3:0]          control_kill;

  logic [1:0]                     lane_en;
  logic [1:0]                     lane_first;
  logic [1:0][COL_TAG_W-1:0]      lane_tag;
  logic [1:0][7:0]                lane_i;
  logic [1:0][7:0]                lane_q;
  logic [1:0][3:0]                lane_kill;
  logic [1:0]                     fft_first;
  logic [1:0][COL_TAG_W-1:0]      fft_tag;
  logic [1:0][9:0]                fft_i;
  logic [1:0][9:0]                fft_q;
  logic [1:0]                     word_valid;
  logic [1:0]                     word_frame;
  logic [1:0][13:0]               word_address;
  logic [1:0][63:0]               word_data;

  // ----------------------------------------------------------------------------
  // Writer
  // ----------------------------------------------------------------------------
  cgh_field_writer #(
    .LANES (LANES),
    .TAG_W (TAG_W)
  ) u_writer (
    .clk         (clk),
    .rst         (rst),
    .row_first   (row_first),
    .row_tag     (row_tag),
    .row_i       (row_i),
    .row_q       (row_q),
    .ctw_valid   (ctw_valid),
    .ctw_ready   (ctw_ready),
    .ctw_addr    (ctw_addr),
    .ctw_data    (ctw_data),
    .done_id     (done_id),
    .done_rows   (done_rows),
    .ended_valid (ended_valid),
    .ended_id    (ended_id),
    .first_valid (first_valid),
    .first_id    (first_id),
    .first_page  (first_page),
    .drop        (err_ctw_drop)
  );

  // ----------------------------------------------------------------------------
  // Reader
  // ----------------------------------------------------------------------------
  cgh_field_reader u_reader (
    .clk           (clk),
    .rst           (rst),
    .target_valid  (target_valid),
    .target_id     (target_id),
    .target_page   (target_page),
    .target_ended  (target_ended),
    .target_good   (target_good),
    .fetch_done    (fetch_done),
    .abort         (abort),
    .abort_id      (abort_id),
    .done_id       (done_id),
    .done_rows     (done_rows),
    .release_valid (release_valid),
    .release_half  (release_half),
    .release_macro (release_macro),
    .ctr_req_valid (ctr_req_valid),
    .ctr_req_ready (ctr_req_ready),
    .ctr_req_addr  (ctr_req_addr),
    .ctr_rsp_valid (ctr_rsp_valid),
    .ctr_rsp_data  (ctr_rsp_data),
    .fill_valid    (fill_valid),
    .fill_half     (fill_half),
    .fill_row      (fill_row),
    .fill_data     (fill_data),
    .half_valid    (half_valid),
    .half_id       (half_id),
    .half_stripe   (half_stripe),
    .half_loaded   (half_loaded),
    .err_rsp       (err_rsp)
  );

  // ----------------------------------------------------------------------------
  // Column control
  // ----------------------------------------------------------------------------
  cgh_column_control #(
    .LANES     (LANES),
    .COL_TAG_W (COL_TAG_W)
  ) u_column_control (
    .clk             (clk),
    .rst             (rst),
    .sf_start        (sf_start),
    .sf_start_id     (sf_start_id),
    .sf_start_page   (sf_start_page),
    .sf_done         (sf_done),
    .sf_done_id      (sf_done_id),
    .sf_discard      (sf_discard),
    .sf_discard_id   (sf_discard_id),
    .ended_valid     (ended_valid),
    .ended_id        (ended_id),
    .first_valid     (first_valid),
    .first_id        (first_id),
    .first_page      (first_page),
    .target_valid    (target_valid),
    .target_id       (target_id),
    .target_page     (target_page),
    .target_ended    (target_ended),
    .target_good     (target_good),
    .fetch_done      (fetch_done),
    .abort           (abort),
    .abort_id        (abort_id),
    .release_valid   (release_valid),
    .release_half    (release_half),
    .release_macro   (release_macro),
    .half_valid      (half_valid),
    .half_id         (half_id),
    .half_stripe     (half_stripe),
    .half_loaded     (half_loaded),
    .conflict        (conflict),
    .read_advance    (read_advance),
    .held_valid      (held_valid),
    .held_half       (held_half),
    .held_row        (held_row),
    .held_slot       (held_slot),
    .moved_valid     (moved_valid),
    .moved_half      (moved_half),
    .moved_row       (moved_row),
    .moved_slot      (moved_slot),
    .col_en          (col_en),
    .lane_first      (control_first),
    .lane_tag        (control_tag),
    .kill_mask       (control_kill),
    .err_col_discard (err_col_discard)
  );

  // ----------------------------------------------------------------------------
  // Stripe buffer
  // ----------------------------------------------------------------------------
  cgh_stripe_buffer #(
    .LANES (LANES)
  ) u_stripe_buffer (
    .clk          (clk),
    .rst          (rst),
    .col_en       (col_en),
    .fill_valid   (fill_valid),
    .fill_half    (fill_half),
    .fill_row     (fill_row),
    .fill_data    (fill_data),
    .read_advance (read_advance),
    .held_valid   (held_valid),
    .held_half    (held_half),
    .held_row     (held_row),
    .held_slot    (held_slot),
    .moved_valid  (moved_valid),
    .moved_half   (moved_half),
    .moved_row    (moved_row),
    .moved_slot   (moved_slot),
    .conflict     (conflict),
    .lane_i       (buffer_i),
    .lane_q       (buffer_q)
  );

  // ----------------------------------------------------------------------------
  // Lane mapping
  // ----------------------------------------------------------------------------
  // Both column pipelines are always present so that their instance names
  // stay fixed. At one lane the second one is held still and never outputs.
  always_comb begin
    lane_en    = '0;
    lane_first = '0;
    lane_tag   = '0;
    lane_i     = '0;
    lane_q     = '0;
    lane_kill  = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_en[l]    = col_en;
      lane_first[l] = control_first[l];
      lane_tag[l]   = control_tag[l];
      lane_i[l]     = buffer_i[l];
      lane_q[l]     = buffer_q[l];
      lane_kill[l]  = control_kill[l];
    end
  end

  // ----------------------------------------------------------------------------
  // Column transforms
  // ----------------------------------------------------------------------------
  cgh_fft #(
    .TAG_W (COL_TAG_W)
  ) u_col_fft_l0 (
    .clk       (clk),
    .rst       (rst),
    .en        (lane_en[0]),
    .in_first  (lane_first[0]),
    .in_tag    (lane_tag[0]),
    .in_i      (lane_i[0]),
    .in_q      (lane_q[0]),
    .out_first (fft_first[0]),
    .out_tag   (fft_tag[0]),
    .out_i     (fft_i[0]),
    .out_q     (fft_q[0])
  );

  cgh_fft #(
    .TAG_W (COL_TAG_W)
  ) u_col_fft_l1 (
    .clk       (clk),
    .rst       (rst),
    .en        (lane_en[1]),
    .in_first  (lane_first[1]),
    .in_tag    (lane_tag[1]),
    .in_i      (lane_i[1]),
    .in_q      (lane_q[1]),
    .out_first (fft_first[1]),
    .out_tag   (fft_tag[1]),
    .out_i     (fft_i[1]),
    .out_q     (fft_q[1])
  );

  // ----------------------------------------------------------------------------
  // Threshold
  // ----------------------------------------------------------------------------
  cgh_threshold #(
    .COL_TAG_W (COL_TAG_W)
  ) u_threshold_l0 (
    .clk          (clk),
    .rst          (rst),
    .en           (lane_en[0]),
    .in_first     (fft_first[0]),
    .in_tag       (fft_tag[0]),
    .in_real      (fft_i[0]),
    .kill_mask    (lane_kill[0]),
    .word_valid   (word_valid[0]),
    .word_frame   (word_frame[0]),
    .word_address (word_address[0]),
    .word_data    (word_data[0])
  );

  cgh_threshold #(
    .COL_TAG_W (COL_TAG_W)
  ) u_threshold_l1 (
    .clk          (clk),
    .rst          (rst),
    .en           (lane_en[1]),
    .in_first     (fft_first[1]),
    .in_tag       (fft_tag[1]),
    .in_real      (fft_i[1]),
    .kill_mask    (lane_kill[1]),
    .word_valid   (word_valid[1]),
    .word_frame   (word_frame[1]),
    .word_address (word_address[1]),
    .word_data    (word_data[1])
  );

  // ----------------------------------------------------------------------------
  // Hologram port
  // ----------------------------------------------------------------------------
  // The lanes' words are 256 enabled cycles apart and never meet here.
  always_ff @(posedge clk) begin
    if (rst) begin
      holo_valid <= 1'b0;
      holo_frame <= 1'b0;
      holo_addr  <= '0;
    end else begin
      holo_valid <= |word_valid;
      holo_frame <= word_valid[0] ? word_frame[0] : word_frame[1];
      holo_addr  <= word_valid[0] ? word_address[0] : word_address[1];
    end
  end

  always_ff @(posedge clk) begin
    if (|word_valid) begin
      holo_data <= word_valid[0] ? word_data[0] : word_data[1];
    end
  end

endmodule
