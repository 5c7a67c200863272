// ----------------------------------------------------------------------------
// front_tb.sv : row pipeline outputs of the top level against the model
// ----------------------------------------------------------------------------
`timescale 1ps / 1ps

module front_tb;

  localparam int CLK_PERIOD = 690;
  localparam int CFG_PERIOD = 5000;
  localparam int GAP        = 1152;
  localparam int PATTERN    = 1;
  localparam int ROWS       = 4;

  logic         clk       = 1'b0;
  logic         cfg_clk   = 1'b0;
  logic         rst_n     = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         tgt_in_valid = 1'b0;
  logic         tgt_in_frame = 1'b0;
  logic         tgt_in_row   = 1'b0;
  logic [47:0]  tgt_in_amp   = '0;
  logic         tgt_out_valid;
  logic         tgt_out_frame;
  logic         tgt_out_row;
  logic [47:0]  tgt_out_amp;
  logic         ctw_valid;
  logic [16:0]  ctw_addr;
  logic [255:0] ctw_data;
  logic         ctr_req_valid;
  logic [16:0]  ctr_req_addr;
  logic         holo_valid;
  logic         holo_frame;
  logic [13:0]  holo_addr;
  logic [63:0]  holo_data;
  logic         cfg_req   = 1'b0;
  logic         cfg_we    = 1'b0;
  logic [7:0]   cfg_addr  = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic [16:0]  scan_out;

  always #(CLK_PERIOD / 2) clk = !clk;
  always #(CFG_PERIOD / 2 + 7) cfg_clk = !cfg_clk;

  cgh dut (
    .clk           (clk),
    .cfg_clk       (cfg_clk),
    .rst_n         (rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .tgt_in_valid  (tgt_in_valid),
    .tgt_in_frame  (tgt_in_frame),
    .tgt_in_row    (tgt_in_row),
    .tgt_in_amp    (tgt_in_amp),
    .tgt_out_valid (tgt_out_valid),
    .tgt_out_frame (tgt_out_frame),
    .tgt_out_row   (tgt_out_row),
    .tgt_out_amp   (tgt_out_amp),
    .ctw_valid     (ctw_valid),
    .ctw_ready     (1'b1),
    .ctw_addr      (ctw_addr),
    .ctw_data      (ctw_data),
    .ctr_req_valid (ctr_req_valid),
    .ctr_req_ready (1'b1),
    .ctr_req_addr  (ctr_req_addr),
    .ctr_rsp_valid (1'b0),
    .ctr_rsp_data  ('0),
    .holo_valid    (holo_valid),
    .holo_frame    (holo_frame),
    .holo_addr     (holo_addr),
    .holo_data     (holo_data),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  int          errors = 0;
  longint      cycle = 0;
  longint      frame_cycle = -1;
  longint      first_cycle = -1;
  logic [15:0] expected [ROWS * 1024];
  int          captured [2];
  int          blocks [2];
  int          checked = 0;
  int          discards = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("front_tb: cycle %0d: %s", cycle, what);
    end
  endtask

  function automatic int amplitude(input int color, input int row, input int column);
    return (37 * row + 11 * column + ((row * column) >> 4) + 101 * PATTERN + 53 * color) & 255;
  endfunction

  // ----------------------------------------------------------------------------
  // Row outputs at the corner turn
  // ----------------------------------------------------------------------------
  always @(posedge clk) begin
    cycle++;
    for (int l = 0; l < 2; l++) begin
      if (dut.u_corner_turn.row_first[l]) begin
        if (dut.u_corner_turn.row_tag[l][18]) begin
          if (first_cycle < 0) begin
            first_cycle = cycle;
          end
          if (dut.u_corner_turn.row_tag[l] != {1'b1, 4'd0, 1'b0, 3'd4, 10'(2 * blocks[l])}) begin
            fail($sformatf("lane %0d tag %h", l, dut.u_corner_turn.row_tag[l]));
          end
          captured[l] = 0;
          blocks[l]++;
        end else begin
          captured[l] = -1;
        end
      end
      if (captured[l] >= 0 && captured[l] < 1024 && blocks[l] > 0 && blocks[l] <= ROWS / 2) begin
        int row;
        row = 2 * (blocks[l] - 1) + l;
        if ({dut.u_corner_turn.row_q[l], dut.u_corner_turn.row_i[l]} != expected[row * 1024 + captured[l]]) begin
          fail($sformatf("row %0d position %0d: %h, expected %h", row, captured[l],
                         {dut.u_corner_turn.row_q[l], dut.u_corner_turn.row_i[l]},
                         expected[row * 1024 + captured[l]]));
        end
        checked++;
        captured[l]++;
      end
    end
    if (dut.u_corner_turn.sf_discard) begin
      discards++;
    end
  end

  // ----------------------------------------------------------------------------
  // Register port
  // ----------------------------------------------------------------------------
  task automatic write_register(input logic [7:0] addr, input logic [31:0] data);
    @(posedge cfg_clk);
    #1;
    cfg_req   = 1'b1;
    cfg_we    = 1'b1;
    cfg_addr  = addr;
    cfg_wdata = data;
    do begin
      @(posedge cfg_clk);
    end while (!cfg_ack);
    #1;
    cfg_req = 1'b0;
  endtask

  // ----------------------------------------------------------------------------
  // Stream
  // ----------------------------------------------------------------------------
  task automatic beat(input bit valid, input bit frame, input bit row, input int pixel_row,
                      input int column);
    @(posedge clk);
    #1;
    tgt_in_valid = valid;
    tgt_in_frame = frame;
    tgt_in_row   = row;
    for (int c = 0; c < 3; c++) begin
      for (int s = 0; s < 2; s++) begin
        tgt_in_amp[16*c + 8*s +: 8] = 8'(amplitude(c, pixel_row + s, column));
      end
    end
    if (valid && frame) begin
      frame_cycle = cycle + 1;
    end
  endtask

  initial begin
    string path;
    if (!$value$plusargs("expect=%s", path)) begin
      path = "front_expect.hex";
    end
    $readmemh(path, expected);
    captured = '{-1, -1};
    blocks   = '{0, 0};

    #(40000);
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
    write_register(8'h04, 32'd1);
    write_register(8'h08, 32'd4);
    write_register(8'h0C, 32'h0B6D2F48);
    write_register(8'h10, 32'h5A17C3E9);

    for (int n = 0; n < GAP; n++) begin
      beat(1'b0, 1'b0, 1'b0, 0, 0);
    end
    for (int pair = 0; pair < 3; pair++) begin
      for (int k = 0; k < 1024; k++) begin
        beat(1'b1, pair == 0 && k == 0, k == 0, 2 * pair, k);
      end
    end
    for (int n = 0; n < 4000; n++) begin
      beat(1'b0, 1'b0, 1'b0, 0, 0);
    end

    if (checked != ROWS * 1024) begin
      fail($sformatf("%0d samples checked", checked));
    end
    if (discards != 1) begin
      fail($sformatf("%0d discards for the cut subframe", discards));
    end
    $display("front_tb: frame mark at the pins to the first row mark at the corner turn: %0d cycles",
             first_cycle - frame_cycle);
    if (errors == 0) begin
      $display("front_tb: 1 passed, 0 failed");
    end else begin
      $display("front_tb: 0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

endmodule
