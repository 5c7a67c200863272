// ----------------------------------------------------------------------------
// cgh_pair.sv : two abutted engines, copy 0 west and copy 1 east
// ----------------------------------------------------------------------------
module cgh_pair (
  input  logic          clk,
  input  logic          cfg_clk,
  input  logic          rst_n,
  input  logic          cfg_rst_n,
  input  logic          scan_en,

  input  logic          tgt_in_valid,
  input  logic          tgt_in_frame,
  input  logic          tgt_in_row,
  input  logic [47:0]   tgt_in_amp,
  output logic          tgt_out_valid,
  output logic          tgt_out_frame,
  output logic          tgt_out_row,
  output logic [47:0]   tgt_out_amp,

  output logic          c0_ctw_valid,
  input  logic           c0_ctw_ready,
  output logic [16:0]   c0_ctw_addr,
  output logic [255:0]  c0_ctw_data,
  output logic          c0_ctr_req_valid,
  input  logic           c0_ctr_req_ready,
  output logic [16:0]   c0_ctr_req_addr,
  input  logic           c0_ctr_rsp_valid,
  input  logic [255:0]  c0_ctr_rsp_data,
  output logic          c0_holo_valid,
  output logic          c0_holo_frame,
  output logic [13:0]   c0_holo_addr,
  output logic [63:0]   c0_holo_data,
  input  logic           c0_cfg_req,
  input  logic           c0_cfg_we,
  input  logic [7:0]    c0_cfg_addr,
  input  logic [31:0]   c0_cfg_wdata,
  output logic          c0_cfg_ack,
  output logic [31:0]   c0_cfg_rdata,
  input  logic [16:0]   c0_scan_in,
  output logic [16:0]   c0_scan_out,

  output logic          c1_ctw_valid,
  input  logic           c1_ctw_ready,
  output logic [16:0]   c1_ctw_addr,
  output logic [255:0]  c1_ctw_data,
  output logic          c1_ctr_req_valid,
  input  logic           c1_ctr_req_ready,
  output logic [16:0]   c1_ctr_req_addr,
  input  logic           c1_ctr_rsp_valid,
  input  logic [255:0]  c1_ctr_rsp_data,
  output logic          c1_holo_valid,
  output logic          c1_holo_frame,
  output logic [13:0]   c1_holo_addr,
  output logic [63:0]   c1_holo_data,
  input  logic           c1_cfg_req,
  input  logic           c1_cfg_we,
  input  logic [7:0]    c1_cfg_addr,
  input  logic [31:0]   c1_cfg_wdata,
  output logic          c1_cfg_ack,
  output logic [31:0]   c1_cfg_rdata,
  input  logic [16:0]   c1_scan_in,
  output logic [16:0]   c1_scan_out
);

  // ----------------------------------------------------------------------------
  // Target stream across the joint
  // ----------------------------------------------------------------------------
  logic        joint_valid;
  logic        joint_frame;
  logic        joint_row;
  logic [47:0] joint_amp;

  // ----------------------------------------------------------------------------
  // Copy 0, west
  // ----------------------------------------------------------------------------
  cgh u_copy0 (
    .clk           (clk),
    .cfg_clk       (cfg_clk),
    .rst_n         (rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .tgt_in_valid  (tgt_in_valid),
    .tgt_in_frame  (tgt_in_frame),
    .tgt_in_row    (tgt_in_row),
    .tgt_in_amp    (tgt_in_amp),
    .tgt_out_valid (joint_valid),
    .tgt_out_frame (joint_frame),
    .tgt_out_row   (joint_row),
    .tgt_out_amp   (joint_amp),
    .ctw_valid     (c0_ctw_valid),
    .ctw_ready     (c0_ctw_ready),
    .ctw_addr      (c0_ctw_addr),
    .ctw_data      (c0_ctw_data),
    .ctr_req_valid (c0_ctr_req_valid),
    .ctr_req_ready (c0_ctr_req_ready),
    .ctr_req_addr  (c0_ctr_req_addr),
    .ctr_rsp_valid (c0_ctr_rsp_valid),
    .ctr_rsp_data  (c0_ctr_rsp_data),
    .holo_valid    (c0_holo_valid),
    .holo_frame    (c0_holo_frame),
    .holo_addr     (c0_holo_addr),
    .holo_data     (c0_holo_data),
    .cfg_req       (c0_cfg_req),
    .cfg_we        (c0_cfg_we),
    .cfg_addr      (c0_cfg_addr),
    .cfg_wdata     (c0_cfg_wdata),
    .cfg_ack       (c0_cfg_ack),
    .cfg_rdata     (c0_cfg_rdata),
    .scan_en       (scan_en),
    .scan_in       (c0_scan_in),
    .scan_out      (c0_scan_out)
  );

  // ----------------------------------------------------------------------------
  // Copy 1, east
  // ----------------------------------------------------------------------------
  cgh u_copy1 (
    .clk           (clk),
    .cfg_clk       (cfg_clk),
    .rst_n         (rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .tgt_in_valid  (joint_valid),
    .tgt_in_frame  (joint_frame),
    .tgt_in_row    (joint_row),
    .tgt_in_amp    (joint_amp),
    .tgt_out_valid (tgt_out_valid),
    .tgt_out_frame (tgt_out_frame),
    .tgt_out_row   (tgt_out_row),
    .tgt_out_amp   (tgt_out_amp),
    .ctw_valid     (c1_ctw_valid),
    .ctw_ready     (c1_ctw_ready),
    .ctw_addr      (c1_ctw_addr),
    .ctw_data      (c1_ctw_data),
    .ctr_req_valid (c1_ctr_req_valid),
    .ctr_req_ready (c1_ctr_req_ready),
    .ctr_req_addr  (c1_ctr_req_addr),
    .ctr_rsp_valid (c1_ctr_rsp_valid),
    .ctr_rsp_data  (c1_ctr_rsp_data),
    .holo_valid    (c1_holo_valid),
    .holo_frame    (c1_holo_frame),
    .holo_addr     (c1_holo_addr),
    .holo_data     (c1_holo_data),
    .cfg_req       (c1_cfg_req),
    .cfg_we        (c1_cfg_we),
    .cfg_addr      (c1_cfg_addr),
    .cfg_wdata     (c1_cfg_wdata),
    .cfg_ack       (c1_cfg_ack),
    .cfg_rdata     (c1_cfg_rdata),
    .scan_en       (scan_en),
    .scan_in       (c1_scan_in),
    .scan_out      (c1_scan_out)
  );

endmodule
