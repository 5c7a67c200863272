// ----------------------------------------------------------------------------
// tb_corner_turn.sv : unit testbench of the corner turn and column pass
// ----------------------------------------------------------------------------
module tb_corner_turn #(
  parameter int LANES = 2
);

  localparam int TAG_W     = 19;
  localparam int PAIRS     = 16 / LANES;
  localparam int L         = 1152;
  localparam int BLOCKS    = 1024 / LANES;
  localparam int MAX_SF    = 8;
  localparam int PER_PASS  = 16384;

  // ----------------------------------------------------------------------------
  // Settings
  // ----------------------------------------------------------------------------
  int subframes   = 3;
  int seed        = 1;
  int gap         = 0;
  int discard_sf  = -1;
  int discard_cut = 100;
  int ctw_mode    = 0;
  int stall_at    = 300000;
  int stall_len   = 3000;
  int rsp_min     = 1;
  int rsp_max     = 400;
  int req_gap     = 7;
  int spurious    = 0;
  int corrupt     = 0;
  int limit       = 0;
  string dump     = "";
  bit    compliant;

  // ----------------------------------------------------------------------------
  // Device
  // ----------------------------------------------------------------------------
  logic                        clk = 1'b0;
  logic                        rst;
  logic [LANES-1:0]            row_first;
  logic [LANES-1:0][TAG_W-1:0] row_tag;
  logic [LANES-1:0][7:0]       row_i;
  logic [LANES-1:0][7:0]       row_q;
  logic                        sf_start;
  logic [3:0]                  sf_start_id;
  logic                        sf_start_page;
  logic                        sf_done;
  logic [3:0]                  sf_done_id;
  logic                        sf_discard;
  logic [3:0]                  sf_discard_id;
  logic                        ctw_valid;
  logic                        ctw_ready;
  logic [16:0]                 ctw_addr;
  logic [255:0]                ctw_data;
  logic                        ctr_req_valid;
  logic                        ctr_req_ready;
  logic [16:0]                 ctr_req_addr;
  logic                        ctr_rsp_valid;
  logic [255:0]                ctr_rsp_data;
  logic                        holo_valid;
  logic                        holo_frame;
  logic [13:0]                 holo_addr;
  logic [63:0]                 holo_data;
  logic                        err_ctw_drop;
  logic                        err_col_discard;
  logic                        err_rsp;

  always #1 clk = ~clk;

  cgh_corner_turn #(
    .LANES (LANES),
    .TAG_W (TAG_W)
  ) dut (
    .clk             (clk),
    .rst             (rst),
    .row_first       (row_first),
    .row_tag         (row_tag),
    .row_i           (row_i),
    .row_q           (row_q),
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

  // ----------------------------------------------------------------------------
  // Helpers
  // ----------------------------------------------------------------------------
  function automatic logic [15:0] sample(input int k, input int row, input int pos);
    int a;
    int b;
    a = (row * 37 + pos * 11 + ((row * pos) >> 4) + 101 * k) & 255;
    b = (row * 53 + pos * 29 + ((row ^ pos) << 1) + 17 * k) & 255;
    if (a == 128) a = 129;
    if (b == 128) b = 129;
    return {b[7:0], a[7:0]};
  endfunction

  function automatic logic [255:0] field_word(input int k, input int row, input int stripe);
    logic [255:0] word;
    for (int i = 0; i < 16; i++) begin
      word[16 * i +: 16] = sample(k, row, 16 * stripe + i);
    end
    return word;
  endfunction

  function automatic int reverse(input int value, input int bits);
    int result;
    result = 0;
    for (int b = 0; b < bits; b++) begin
      if (value[b]) result |= 1 << (bits - 1 - b);
    end
    return result;
  endfunction

  int failures = 0;
  int checks   = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= 20) $display("FAIL cycle %0d: %s", now, message);
  endtask

  // ----------------------------------------------------------------------------
  // Schedule
  // ----------------------------------------------------------------------------
  longint begin_cycle [MAX_SF];
  int     block_count [MAX_SF];
  int     page_of     [MAX_SF];
  bit     good        [MAX_SF];
  int     good_list   [MAX_SF];
  int     good_count  = 0;
  longint now         = 0;

  initial begin
    longint start;
    int     page;
    void'($value$plusargs("subframes=%d", subframes));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("gap=%d", gap));
    void'($value$plusargs("discard=%d", discard_sf));
    void'($value$plusargs("cut=%d", discard_cut));
    void'($value$plusargs("ctw_mode=%d", ctw_mode));
    void'($value$plusargs("stall_at=%d", stall_at));
    void'($value$plusargs("stall_len=%d", stall_len));
    void'($value$plusargs("rsp_min=%d", rsp_min));
    void'($value$plusargs("rsp_max=%d", rsp_max));
    void'($value$plusargs("req_gap=%d", req_gap));
    void'($value$plusargs("spurious=%d", spurious));
    void'($value$plusargs("corrupt=%d", corrupt));
    void'($value$plusargs("dump=%s", dump));
    void'($urandom(seed));
    start = 3000;
    page  = 0;
    for (int k = 0; k < subframes; k++) begin
      begin_cycle[k] = start;
      page_of[k]     = page;
      good[k]        = (k != discard_sf);
      block_count[k] = good[k] ? BLOCKS : discard_cut;
      if (good[k]) begin
        good_list[good_count] = k;
        good_count++;
        page = 1 - page;
      end
      start += block_count[k] * 1024;
      if (!good[k]) start += ((gap > L) ? gap : L + 500);
      else start += gap;
    end
    compliant = (rsp_max <= 400) && (req_gap <= 7);
    limit = int'(start) + 2 * BLOCKS * 1024;
    void'($value$plusargs("limit=%d", limit));
  end

  // ----------------------------------------------------------------------------
  // Row source and tap events
  // ----------------------------------------------------------------------------
  logic [255:0] expect_data [$];
  logic [16:0]  expect_addr [$];

  always @(negedge clk) begin
    row_first  = '0;
    row_tag    = '0;
    row_i      = '0;
    row_q      = '0;
    sf_start   = 1'b0;
    sf_done    = 1'b0;
    sf_discard = 1'b0;
    for (int k = 0; k < subframes; k++) begin
      longint offset;
      offset = now - begin_cycle[k];
      if (offset == -L) begin
        sf_start      = 1'b1;
        sf_start_id   = 4'(k);
        sf_start_page = 1'(page_of[k]);
      end
      if (good[k] && (offset == longint'(BLOCKS) * 1024 - 1100)) begin
        sf_done    = 1'b1;
        sf_done_id = 4'(k);
      end
      if (!good[k] && (offset == longint'(discard_cut) * 1024 - 1100)) begin
        sf_discard    = 1'b1;
        sf_discard_id = 4'(k);
      end
      if ((offset >= 0) && (offset < longint'(block_count[k]) * 1024)) begin
        int pos;
        int pair;
        pos  = int'(offset % 1024);
        pair = int'(offset / 1024);
        for (int l = 0; l < LANES; l++) begin
          logic [15:0] value;
          value      = sample(k, LANES * pair + l, pos);
          row_first[l] = (pos == 0);
          row_tag[l]   = {1'b1, 4'(k), 1'(page_of[k]), 3'd0, 10'(LANES * pair)};
          row_i[l]     = value[7:0];
          row_q[l]     = value[15:8];
        end
        if (pos == 0) begin
          for (int s = 0; s < 64; s++) begin
            for (int l = 0; l < LANES; l++) begin
              expect_addr.push_back({1'(page_of[k]), 10'(LANES * pair + l), 6'(s)});
              expect_data.push_back(field_word(k, LANES * pair + l, s));
            end
          end
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Field memory
  // ----------------------------------------------------------------------------
  logic [255:0] memory [int];
  int     ctw_low      = 0;
  int     ctw_high     = 0;
  int     req_wait     = 0;
  longint rsp_time [$];
  logic [255:0] rsp_word [$];
  longint last_rsp     = 0;
  int     outstanding  = 0;
  int     writes       = 0;
  int     drops        = 0;
  int     discards     = 0;
  int     rsp_errors   = 0;

  always @(negedge clk) begin
    if (ctw_mode == 1) begin
      ctw_ready = 1'b1;
    end else if ((ctw_mode == 2) && (now >= stall_at) && (now < stall_at + stall_len)) begin
      ctw_ready = 1'b0;
    end else if (ctw_low > 0) begin
      ctw_ready = 1'b0;
      ctw_low--;
      if (ctw_low == 0) ctw_high = 8 + ($urandom % 24);
    end else if (ctw_high > 0) begin
      ctw_ready = 1'b1;
      ctw_high--;
    end else if (($urandom % 20) == 0) begin
      ctw_ready = 1'b0;
      ctw_low   = $urandom % 32;
      if (ctw_low == 0) ctw_high = 8;
    end else begin
      ctw_ready = 1'b1;
    end

    ctr_req_ready = (($urandom % 3) == 0) || (req_wait >= req_gap - 1);

    ctr_rsp_valid = 1'b0;
    ctr_rsp_data  = 'x;
    if ((spurious != 0) && (now == 100)) begin
      ctr_rsp_valid = 1'b1;
      ctr_rsp_data  = '0;
    end else if ((rsp_time.size() != 0) && (rsp_time[0] <= now)) begin
      ctr_rsp_valid = 1'b1;
      ctr_rsp_data  = rsp_word.pop_front();
      void'(rsp_time.pop_front());
      outstanding--;
    end
  end

  // ----------------------------------------------------------------------------
  // Read order
  // ----------------------------------------------------------------------------
  int fetch_sf     = 0;
  int fetch_stripe = 0;
  int fetch_row    = 0;
  bit order_check;

  initial order_check = 1'b1;

  // ----------------------------------------------------------------------------
  // Column inputs
  // ----------------------------------------------------------------------------
  longint enabled = 0;
  int     lane_pass  [LANES];
  int     lane_count [LANES];
  int     lane_bad   [LANES];
  int     lane_sf    [LANES];
  int     lane_index [LANES];
  int     lane_seq   [LANES];
  bit     lane_live  [LANES];
  longint start_of   [int];
  int     columns_checked = 0;

  initial begin
    for (int l = 0; l < LANES; l++) begin
      lane_pass[l] = -1;
      lane_live[l] = 1'b0;
    end
  end

  // ----------------------------------------------------------------------------
  // Hologram
  // ----------------------------------------------------------------------------
  int     holo_pass  = 0;
  int     holo_count = 0;
  longint holo_last  = 0;
  longint pass_end [MAX_SF] = '{default: 0};
  int     dump_file  = 0;

  initial begin
    if (dump != "") dump_file = $fopen(dump, "w");
  end

  // ----------------------------------------------------------------------------
  // Monitors
  // ----------------------------------------------------------------------------
  always @(posedge clk) begin
    if (!rst) begin
      // Read requests see the memory before a write of the same cycle.
      if (ctr_req_valid && ctr_req_ready) begin
        longint at;
        int     latency;
        latency = rsp_min + int'($urandom % (rsp_max - rsp_min + 1));
        at = now + latency;
        if (at <= last_rsp) at = last_rsp + 1;
        last_rsp = at;
        rsp_time.push_back(at);
        rsp_word.push_back(memory.exists(int'(ctr_req_addr)) ? memory[int'(ctr_req_addr)] : '0);
        outstanding++;
        if (outstanding > 64) fail("more than 64 reads outstanding");
        if (order_check && (discards == 0) && (fetch_sf < good_count)) begin
          logic [16:0] want;
          want = {1'(page_of[good_list[fetch_sf]]), 10'(fetch_row), 6'(fetch_stripe)};
          checks++;
          if (ctr_req_addr != want) begin
            fail($sformatf("read %05h, expected %05h", ctr_req_addr, want));
            order_check = 1'b0;
          end
          fetch_row++;
          if (fetch_row == 1024) begin
            fetch_row = 0;
            fetch_stripe++;
            if (fetch_stripe == 64) begin
              fetch_stripe = 0;
              fetch_sf++;
            end
          end
        end
      end
      if (ctr_req_valid) req_wait++;
      if (ctr_req_valid && ctr_req_ready) req_wait = 0;

      if (ctw_valid && ctw_ready) begin
        logic [255:0] word;
        word = ctw_data;
        if ((corrupt != 0) && (writes == corrupt)) word[0] = !word[0];
        memory[int'(ctw_addr)] = word;
        writes++;
        if (expect_addr.size() == 0) begin
          fail("unexpected field write");
        end else if (ctw_mode != 2) begin
          checks++;
          if ((ctw_addr != expect_addr[0]) || (ctw_data != expect_data[0])) begin
            fail($sformatf("field write %05h, expected %05h", ctw_addr, expect_addr[0]));
          end
          void'(expect_addr.pop_front());
          void'(expect_data.pop_front());
        end
      end

      drops      += int'(err_ctw_drop);
      discards   += int'(err_col_discard);
      rsp_errors += int'(err_rsp);

      // Column pipeline inputs
      if (dut.col_en) begin
        for (int l = 0; l < LANES; l++) begin
          logic                first;
          logic [13:0]         tag;
          logic [7:0]          value_i;
          logic [7:0]          value_q;
          first   = (l == 0) ? dut.u_col_fft_l0.in_first : dut.u_col_fft_l1.in_first;
          // At one lane the second column pipeline is idle
          tag     = (l == 0) ? dut.u_col_fft_l0.in_tag   : dut.u_col_fft_l1.in_tag;
          value_i = (l == 0) ? dut.u_col_fft_l0.in_i     : dut.u_col_fft_l1.in_i;
          value_q = (l == 0) ? dut.u_col_fft_l0.in_q     : dut.u_col_fft_l1.in_q;
          if (first) begin
            lane_live[l] = tag[13];
            lane_count[l] = 0;
            lane_bad[l] = 0;
            if (tag[13]) begin
              int index;
              int stripe;
              int slot;
              index  = reverse(int'(tag[9:0]), 10);
              stripe = index >> 4;
              slot   = index & 15;
              if ((stripe == 0) && ((slot / LANES) == 0)) lane_pass[l]++;
              if ((slot % LANES) != l) fail($sformatf("lane %0d took slot %0d", l, slot));
              lane_sf[l]    = (lane_pass[l] < good_count) ? good_list[lane_pass[l]] : 0;
              lane_index[l] = index;
              lane_seq[l]   = int'(tag[11:10]);
              if (l == 0) begin
                start_of[lane_pass[l] * 1024 + index / LANES] = enabled;
              end else if (start_of.exists(lane_pass[l] * 1024 + index / LANES)) begin
                checks++;
                if (enabled - start_of[lane_pass[l] * 1024 + index / LANES] != 256) begin
                  fail("lane 1 not 256 enabled cycles behind lane 0");
                end
              end
            end
          end
          if (lane_live[l] && (lane_count[l] < 1024)) begin
            logic [15:0] want;
            want = sample(lane_sf[l], lane_count[l], lane_index[l]);
            if ((value_i != want[7:0]) || (value_q != want[15:8])) lane_bad[l]++;
            lane_count[l]++;
            if (lane_count[l] == 1024) begin
              checks++;
              columns_checked++;
              if ((lane_bad[l] != 0) && (ctw_mode != 2) && !dut.u_column_control.kill_mask[l][lane_seq[l]]) begin
                fail($sformatf("lane %0d column %0d of subframe %0d: %0d samples wrong",
                               l, lane_index[l], lane_sf[l], lane_bad[l]));
              end
            end
          end
        end
        enabled++;
      end

      // Hologram words
      if (holo_valid && holo_frame && (holo_count != 0)) begin
        holo_count = 0;
        holo_pass++;
      end
      if (holo_valid) begin
        int stripe;
        int pair;
        int lane;
        int group;
        int column;
        logic [13:0] want;
        group  = holo_count & 15;
        lane   = (holo_count >> 4) % LANES;
        pair   = ((holo_count >> 4) / LANES) % PAIRS;
        stripe = holo_count >> 8;
        column = reverse(16 * stripe + LANES * pair + lane, 10);
        want   = {10'(column), 4'(reverse(group, 4))};
        if ((discards == 0) && (drops == 0)) begin
          checks++;
          if (holo_addr != want) fail($sformatf("hologram address %04h, expected %04h", holo_addr, want));
          if (holo_frame != (holo_count == 0)) fail("hologram frame mark misplaced");
          if ((group != 0) && (holo_last != now - 1) && compliant) fail("hologram words of a column not consecutive");
        end
        if (dump_file != 0) begin
          $fwrite(dump_file, "%0d %04h %016h\n",
                  (holo_pass < good_count) ? good_list[holo_pass] : -1, holo_addr, holo_data);
        end
        holo_last = now;
        holo_count++;
        if (holo_count == PER_PASS) begin
          pass_end[holo_pass] = now;
          holo_pass++;
          holo_count = 0;
        end
      end
    end
    now++;
  end

  // ----------------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------------
  initial begin
    rst = 1'b1;
    repeat (40) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    while ((now < limit) && (holo_pass < good_count)) begin
      @(posedge clk);
    end
    repeat (10) @(posedge clk);
    if (holo_pass < good_count) fail($sformatf("only %0d of %0d passes complete", holo_pass, good_count));
    if ((ctw_mode != 2) && (drops != 0)) fail("field words dropped");
    if ((rsp_max <= 400) && (discards != 0)) fail("column pass discarded");
    if ((spurious != 0) != (rsp_errors != 0)) fail("response error flag");
    for (int p = 1; p < holo_pass; p++) begin
      if ((pass_end[p] != 0) && (pass_end[p - 1] != 0)) begin
        $display("FIGURE subframe_cycles %0d", pass_end[p] - pass_end[p - 1]);
      end
    end
    $display("writes %0d, drops %0d, column discards %0d, response errors %0d, columns checked %0d",
             writes, drops, discards, rsp_errors, columns_checked);
    if (dump_file != 0) $fclose(dump_file);
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) $fatal(1, "corner-turn bench failed");
    $finish;
  end

endmodule
