// ----------------------------------------------------------------------------
// cgh.sv : Sousel-CGH hologram engine top level
// ----------------------------------------------------------------------------
module cgh #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         cfg_clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,

  input  logic         tgt_in_valid,
  input  logic         tgt_in_frame,
  input  logic         tgt_in_row,
  input  logic [47:0]  tgt_in_amp,
  output logic         tgt_out_valid,
  output logic         tgt_out_frame,
  output logic         tgt_out_row,
  output logic [47:0]  tgt_out_amp,

  output logic         ctw_valid,
  input  logic         ctw_ready,
  output logic [16:0]  ctw_addr,
  output logic [255:0] ctw_data,
  output logic         ctr_req_valid,
  input  logic         ctr_req_ready,
  output logic [16:0]  ctr_req_addr,
  input  logic         ctr_rsp_valid,
  input  logic [255:0] ctr_rsp_data,

  output logic         holo_valid,
  output logic         holo_frame,
  output logic [13:0]  holo_addr,
  output logic [63:0]  holo_data,

  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  localparam int TAG_W = 19;

  // ----------------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------------
  logic rst;
  logic cfg_rst;
  logic cfg_rst_core;

  cgh_reset_sync u_reset_core (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  cgh_reset_sync u_reset_cfg (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .rst   (cfg_rst)
  );

  cgh_reset_sync u_reset_cfg_core (
    .clk   (clk),
    .rst_n (cfg_rst_n),
    .rst   (cfg_rst_core)
  );

  // ----------------------------------------------------------------------------
  // Register block and crossing
  // ----------------------------------------------------------------------------
  logic        request;
  logic        acknowledge;
  logic [1:0]  word_color;
  logic [2:0]  word_row_shift;
  logic [63:0] word_seed;
  logic [3:0]  word_clear;
  logic [3:0]  status;
  logic [3:0]  status_set;
  logic        config_ready;
  logic [1:0]  config_color;
  logic [2:0]  config_row_shift;
  logic [63:0] config_seed;

  cgh_registers u_registers (
    .cfg_clk        (cfg_clk),
    .cfg_rst        (cfg_rst),
    .core_rst       (rst),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .request        (request),
    .word_color     (word_color),
    .word_row_shift (word_row_shift),
    .word_seed      (word_seed),
    .word_clear     (word_clear),
    .acknowledge    (acknowledge),
    .status         (status)
  );

  cgh_config_sync u_config_sync (
    .clk              (clk),
    .rst              (rst),
    .cfg_rst          (cfg_rst_core),
    .request          (request),
    .word_color       (word_color),
    .word_row_shift   (word_row_shift),
    .word_seed        (word_seed),
    .word_clear       (word_clear),
    .acknowledge      (acknowledge),
    .status_set       (status_set),
    .status           (status),
    .config_ready     (config_ready),
    .config_color     (config_color),
    .config_row_shift (config_row_shift),
    .config_seed      (config_seed)
  );

  // ----------------------------------------------------------------------------
  // Target tap
  // ----------------------------------------------------------------------------
  logic                  beat_first;
  logic [TAG_W-1:0]      beat_tag;
  logic                  beat_reseed;
  logic [63:0]           beat_seed;
  logic [15:0]           beat_count;
  logic [LANES-1:0][7:0] beat_amp;
  logic                  sf_start;
  logic [3:0]            sf_start_id;
  logic                  sf_start_page;
  logic                  sf_done;
  logic [3:0]            sf_done_id;
  logic                  sf_discard;
  logic [3:0]            sf_discard_id;
  logic                  stream_error;

  cgh_tap #(
    .LANES (LANES),
    .TAG_W (TAG_W)
  ) u_tap (
    .clk              (clk),
    .rst              (rst),
    .tgt_in_valid     (tgt_in_valid),
    .tgt_in_frame     (tgt_in_frame),
    .tgt_in_row       (tgt_in_row),
    .tgt_in_amp       (tgt_in_amp),
    .tgt_out_valid    (tgt_out_valid),
    .tgt_out_frame    (tgt_out_frame),
    .tgt_out_row      (tgt_out_row),
    .tgt_out_amp      (tgt_out_amp),
    .config_ready     (config_ready),
    .config_color     (config_color),
    .config_row_shift (config_row_shift),
    .config_seed      (config_seed),
    .beat_first       (beat_first),
    .beat_tag         (beat_tag),
    .beat_reseed      (beat_reseed),
    .beat_seed        (beat_seed),
    .beat_count       (beat_count),
    .beat_amp         (beat_amp),
    .sf_start         (sf_start),
    .sf_start_id      (sf_start_id),
    .sf_start_page    (sf_start_page),
    .sf_done          (sf_done),
    .sf_done_id       (sf_done_id),
    .sf_discard       (sf_discard),
    .sf_discard_id    (sf_discard_id),
    .stream_error     (stream_error)
  );

  // ----------------------------------------------------------------------------
  // Row pipelines
  // ----------------------------------------------------------------------------
  // Lane 1 is instantiated at one lane too, idle with its enable low, so that
  // its instance paths carry no generate scope at two lanes.
  logic [1:0]                  lane_on;
  logic [1:0][7:0]             lane_amp;
  logic [1:0]                  random_first;
  logic [1:0][TAG_W-1:0]       random_tag;
  logic signed [7:0]           random_i [2];
  logic signed [7:0]           random_q [2];
  logic [1:0]                  fft_first;
  logic [1:0][TAG_W-1:0]       fft_tag;
  logic signed [9:0]           fft_i [2];
  logic signed [9:0]           fft_q [2];
  logic [1:0]                  row_first;
  logic [1:0][TAG_W-1:0]       row_tag;
  logic [1:0][7:0]             row_i;
  logic [1:0][7:0]             row_q;

  if (LANES == 2) begin : g_two_lanes
    assign lane_on  = 2'b11;
    assign lane_amp = beat_amp;
  end else begin : g_one_lane
    assign lane_on  = 2'b01;
    assign lane_amp = {8'd0, beat_amp[0]};
  end

  cgh_phase_randomizer #(
    .LANE  (0),
    .TAG_W (TAG_W)
  ) u_random_l0 (
    .clk        (clk),
    .rst        (rst),
    .in_first   (beat_first),
    .in_tag     (beat_tag),
    .in_reseed  (beat_reseed),
    .in_seed    (beat_seed),
    .in_count   (beat_count),
    .in_amp     (lane_amp[0]),
    .out_first  (random_first[0]),
    .out_tag    (random_tag[0]),
    .out_i      (random_i[0]),
    .out_q      (random_q[0])
  );

  // Both lanes carry the same beats, so lane 1 takes its block marks from lane
  // 0 rather than from a second, identical delay line.
  cgh_phase_randomizer #(
    .LANE  (1),
    .TAG_W (TAG_W),
    .MARKS (1'b0)
  ) u_random_l1 (
    .clk        (clk),
    .rst        (rst),
    .in_first   (1'b0),
    .in_tag     ('0),
    .in_reseed  (beat_reseed && lane_on[1]),
    .in_seed    (beat_seed),
    .in_count   (beat_count),
    .in_amp     (lane_amp[1]),
    .out_first  (),
    .out_tag    (),
    .out_i      (random_i[1]),
    .out_q      (random_q[1])
  );

  assign random_first[1] = random_first[0] && lane_on[1];
  assign random_tag[1]   = random_tag[0];

  cgh_fft #(
    .TAG_W (TAG_W)
  ) u_row_fft_l0 (
    .clk       (clk),
    .rst       (rst),
    .en        (lane_on[0]),
    .in_first  (random_first[0]),
    .in_tag    (random_tag[0]),
    .in_i      (random_i[0]),
    .in_q      (random_q[0]),
    .out_first (fft_first[0]),
    .out_tag   (fft_tag[0]),
    .out_i     (fft_i[0]),
    .out_q     (fft_q[0])
  );

  // Lane 1's transform and shift run in step with lane 0's and carry no tags
  // of their own.
  cgh_fft #(
    .TAG_W (TAG_W),
    .MARKS (1'b0)
  ) u_row_fft_l1 (
    .clk       (clk),
    .rst       (rst),
    .en        (lane_on[1]),
    .in_first  (random_first[1]),
    .in_tag    ('0),
    .in_i      (random_i[1]),
    .in_q      (random_q[1]),
    .out_first (),
    .out_tag   (),
    .out_i     (fft_i[1]),
    .out_q     (fft_q[1])
  );

  assign fft_first[1] = fft_first[0] && lane_on[1];
  assign fft_tag[1]   = fft_tag[0];

  cgh_row_shift #(
    .TAG_W (TAG_W)
  ) u_row_shift_l0 (
    .clk       (clk),
    .rst       (rst),
    .in_first  (fft_first[0]),
    .in_tag    (fft_tag[0]),
    .in_i      (fft_i[0]),
    .in_q      (fft_q[0]),
    .out_first (row_first[0]),
    .out_tag   (row_tag[0]),
    .out_i     (row_i[0]),
    .out_q     (row_q[0])
  );

  cgh_row_shift #(
    .TAG_W (TAG_W),
    .MARKS (1'b0)
  ) u_row_shift_l1 (
    .clk       (clk),
    .rst       (rst),
    .in_first  (fft_first[1]),
    .in_tag    (fft_tag[1]),
    .in_i      (fft_i[1]),
    .in_q      (fft_q[1]),
    .out_first (),
    .out_tag   (),
    .out_i     (row_i[1]),
    .out_q     (row_q[1])
  );

  assign row_first[1] = row_first[0] && lane_on[1];
  assign row_tag[1]   = row_tag[0];

  // ----------------------------------------------------------------------------
  // Corner turn, column pass and hologram port
  // ----------------------------------------------------------------------------
  logic err_ctw_drop;
  logic err_col_discard;
  logic err_rsp;

  cgh_corner_turn #(
    .LANES (LANES),
    .TAG_W (TAG_W)
  ) u_corner_turn (
    .clk             (clk),
    .rst             (rst),
    .row_first       (row_first[LANES-1:0]),
    .row_tag         (row_tag[LANES-1:0]),
    .row_i           (row_i[LANES-1:0]),
    .row_q           (row_q[LANES-1:0]),
    .sf_start        (sf_start),
    .sf_start_id     (sf_start_id),
    .sf_start_page   (sf_start_page),
    .sf_done         (sf_done),
    .sf_done_id      (sf_done_id),
    .sf_discard      (sf_discard),
    .sf_discard_id   (sf_discard_id),
    .ctw_valid       (ctw_valid),
    .ctw_ready       (ctw_ready),
    .ctw_addr        (ctw_addr),
    .ctw_data        (ctw_data),
    .ctr_req_valid   (ctr_req_valid),
    .ctr_req_ready   (ctr_req_ready),
    .ctr_req_addr    (ctr_req_addr),
    .ctr_rsp_valid   (ctr_rsp_valid),
    .ctr_rsp_data    (ctr_rsp_data),
    .holo_valid      (holo_valid),
    .holo_frame      (holo_frame),
    .holo_addr       (holo_addr),
    .holo_data       (holo_data),
    .err_ctw_drop    (err_ctw_drop),
    .err_col_discard (err_col_discard),
    .err_rsp         (err_rsp)
  );

  assign status_set = {err_rsp, err_col_discard, err_ctw_drop, stream_error};

  // ----------------------------------------------------------------------------
  // Scan, stitched after placement
  // ----------------------------------------------------------------------------
  logic unused_scan;

  assign unused_scan = ^{scan_en, scan_in};
  assign scan_out    = '0;

endmodule
