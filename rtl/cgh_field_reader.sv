// ----------------------------------------------------------------------------
// cgh_field_reader.sv : stripe fetch requests and stripe-buffer fills
// ----------------------------------------------------------------------------
module cgh_field_reader (
  input  logic              clk,
  input  logic              rst,
  input  logic              target_valid,
  input  logic [3:0]        target_id,
  input  logic              target_page,
  input  logic              target_ended,
  input  logic              target_good,
  output logic              fetch_done,
  input  logic              abort,
  input  logic [3:0]        abort_id,
  input  logic [3:0]        done_id,
  input  logic [10:0]       done_rows,
  input  logic              release_valid,
  input  logic              release_half,
  input  logic [1:0]        release_macro,
  output logic              ctr_req_valid,
  input  logic              ctr_req_ready,
  output logic [16:0]       ctr_req_addr,
  input  logic              ctr_rsp_valid,
  input  logic [255:0]      ctr_rsp_data,
  output logic              fill_valid,
  output logic              fill_half,
  output logic [9:0]        fill_row,
  output logic [255:0]      fill_data,
  output logic [1:0]        half_valid,
  output logic [1:0][3:0]   half_id,
  output logic [1:0][5:0]   half_stripe,
  output logic [1:0][10:0]  half_loaded,
  output logic              err_rsp
);

  localparam int LIMIT = 64;

  logic [5:0]       request_stripe;
  logic [9:0]       request_row;
  logic             request_half;
  logic [2:0]       request_macro;
  logic             row_done;
  logic             macro_free;
  logic             request_last;
  logic [6:0]       pending;
  logic             room;
  logic             settling;
  logic [6:0]       current_up;
  logic [6:0]       current_down;
  logic [6:0]       pending_next;
  logic [6:0]       pending_up;
  logic [6:0]       pending_down;
  logic             want;
  logic             issue;
  logic [7:0]       busy;
  logic [7:0][3:0]  owner;
  logic             claim_macro;
  logic             claim_half;
  logic [2:0]       claim_index;
  logic [3:0]       claim_id;
  logic [5:0]       claim_stripe;
  logic             claim_void;
  logic [6:0]       live_old;
  logic [6:0]       skip;
  logic [6:0]       current;
  logic [6:0]       current_after;
  logic [6:0]       live_old_next;
  logic [6:0]       skip_next;
  logic [6:0]       current_next;
  logic [6:0]       outstanding_next;
  logic             live_old_any;
  logic             skip_any;
  logic             outstanding_any;
  logic [6:0]       outstanding;
  logic             queue_sent;
  logic [2:0]       queue_level;
  logic             response_valid;
  logic [255:0]     response_data;
  logic             response_ok;
  logic             consume_old;
  logic             consume_skip;
  logic             consume_current;
  logic [5:0]       fill_stripe;

  // ----------------------------------------------------------------------------
  // Request gating
  // ----------------------------------------------------------------------------
  // Stripe 0 follows the writer row by row. Later stripes wait for the whole
  // row pass, and the first row of each macro waits for its release.
  assign request_half  = request_stripe[0];
  assign request_macro = {request_half, request_row[9:8]};
  assign request_last  = (request_stripe == 6'd63) && (request_row == 10'd1023);

  always_comb begin
    if (request_stripe == 6'd0) begin
      row_done = target_ended || ((done_id == target_id) && ({1'b0, request_row} < done_rows));
    end else begin
      row_done = target_good;
    end
  end

  assign macro_free = (request_row[7:0] != 8'd0)
                   || (!busy[request_macro] && !(claim_macro && (claim_index == request_macro)));

  // A target completes only once the skipped responses are gone, so that the
  // responses of a completed target are never queued behind skipped ones.
  // The target arrives through a register, so two cycles after a completion
  // or an abort are left out while it moves on.
  assign want = target_valid && !abort && !fetch_done && !settling && row_done && macro_free && room
             && !(request_last && skip_any);

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_done <= 1'b0;
      settling   <= 1'b0;
    end else begin
      fetch_done <= issue && request_last;
      settling   <= abort || fetch_done;
    end
  end

  cgh_send_queue #(
    .WIDTH (17),
    .DEPTH (4)
  ) u_queue (
    .clk         (clk),
    .rst         (rst),
    .push_valid  (want),
    .push_data   ({target_page, request_row, request_stripe}),
    .push_accept (issue),
    .level       (queue_level),
    .oldest_data (),
    .sent        (queue_sent),
    .out_valid   (ctr_req_valid),
    .out_ready   (ctr_req_ready),
    .out_data    (ctr_req_addr)
  );

  // ----------------------------------------------------------------------------
  // Fetch position
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      request_stripe <= '0;
      request_row    <= '0;
    end else if (abort) begin
      request_stripe <= '0;
      request_row    <= '0;
    end else if (issue) begin
      {request_stripe, request_row} <= {request_stripe, request_row} + 16'd1;
    end
  end

  // ----------------------------------------------------------------------------
  // Macro ownership
  // ----------------------------------------------------------------------------
  // A claim takes effect one cycle after its request, which is still before
  // any response to it, so the request decision stays off these registers.
  always_ff @(posedge clk) begin
    if (rst) begin
      claim_macro  <= 1'b0;
      claim_half   <= 1'b0;
      claim_index  <= '0;
      claim_id     <= '0;
      claim_stripe <= '0;
    end else begin
      claim_macro  <= issue && (request_row[7:0] == 8'd0);
      claim_half   <= issue && (request_row == 10'd0);
      claim_index  <= request_macro;
      claim_id     <= target_id;
      claim_stripe <= request_stripe;
    end
  end

  // A claim that meets the abort of its own subframe is dropped with it.
  assign claim_void = abort && (claim_id == abort_id);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy  <= '0;
      owner <= '0;
    end else begin
      for (int m = 0; m < 8; m++) begin
        if (abort && (owner[m] == abort_id)) begin
          busy[m] <= 1'b0;
        end
      end
      if (release_valid) begin
        busy[{release_half, release_macro}] <= 1'b0;
      end
      if (claim_macro && !claim_void) begin
        busy[claim_index]  <= 1'b1;
        owner[claim_index] <= claim_id;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Response accounting
  // ----------------------------------------------------------------------------
  // Responses return in request order: first those of completed targets, then
  // those of aborted fetches, which are dropped, then the current target.
  always_ff @(posedge clk) begin
    if (rst) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= ctr_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    response_data <= ctr_rsp_data;
  end

  // Each count has a registered flag for non-zero, so that a response
  // reaches the stripe-buffer controls through a few gates only.
  assign response_ok     = response_valid && outstanding_any;
  assign consume_old     = response_ok && live_old_any;
  assign consume_skip    = response_ok && !live_old_any && skip_any;
  assign consume_current = response_ok && !live_old_any && !skip_any;
  always_comb begin
    case ({issue, consume_current})
      2'b10:   current_after = current_up;
      2'b01:   current_after = current_down;
      default: current_after = current;
    endcase
    case ({issue, response_ok})
      2'b10:   pending_next = pending_up;
      2'b01:   pending_next = pending_down;
      default: pending_next = pending;
    endcase
  end

  assign current_up   = current + 7'd1;
  assign current_down = current - 7'd1;
  assign pending_up   = pending + 7'd1;
  assign pending_down = pending - 7'd1;

  // No request is issued while a target aborts or completes, so those
  // branches leave the issue out of their sums.
  always_comb begin
    outstanding_next = outstanding + 7'(queue_sent) - 7'(response_ok);
    live_old_next    = live_old - 7'(consume_old);
    skip_next        = skip - 7'(consume_skip);
    current_next     = current_after;
    if (abort) begin
      skip_next    = skip_next + current - 7'(consume_current);
      current_next = '0;
    end else if (fetch_done) begin
      live_old_next = live_old_next + current - 7'(consume_current);
      current_next  = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      live_old        <= '0;
      skip            <= '0;
      current         <= '0;
      outstanding     <= '0;
      pending         <= '0;
      room            <= 1'b1;
      live_old_any    <= 1'b0;
      skip_any        <= 1'b0;
      outstanding_any <= 1'b0;
      err_rsp         <= 1'b0;
    end else begin
      live_old        <= live_old_next;
      skip            <= skip_next;
      current         <= current_next;
      outstanding     <= outstanding_next;
      pending         <= pending_next;
      room            <= pending_next < 7'(LIMIT);
      live_old_any    <= live_old_next != '0;
      skip_any        <= skip_next != '0;
      outstanding_any <= outstanding_next != '0;
      err_rsp         <= response_valid && !outstanding_any;
    end
  end

  // ----------------------------------------------------------------------------
  // Fill
  // ----------------------------------------------------------------------------
  assign fill_valid = consume_old || consume_current;
  assign fill_half  = fill_stripe[0];
  assign fill_data  = response_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_stripe <= '0;
      fill_row    <= '0;
    end else if (abort && !live_old_any) begin
      fill_stripe <= '0;
      fill_row    <= '0;
    end else if (fill_valid) begin
      {fill_stripe, fill_row} <= {fill_stripe, fill_row} + 16'd1;
    end
  end

  // ----------------------------------------------------------------------------
  // Half state
  // ----------------------------------------------------------------------------
  // A half takes its new stripe tag with the stripe's first request. The
  // previous stripe of the half is fully written by then.
  always_ff @(posedge clk) begin
    if (rst) begin
      half_valid  <= '0;
      half_id     <= '0;
      half_stripe <= '0;
      half_loaded <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (abort && (half_id[h] == abort_id)) begin
          half_valid[h] <= 1'b0;
        end
        if (claim_half && !claim_void && (claim_index[2] == 1'(h))) begin
          half_valid[h]  <= 1'b1;
          half_id[h]     <= claim_id;
          half_stripe[h] <= claim_stripe;
          half_loaded[h] <= '0;
        end else if (fill_valid && (fill_half == 1'(h))) begin
          half_loaded[h] <= half_loaded[h] + 11'd1;
        end
      end
    end
  end

endmodule
