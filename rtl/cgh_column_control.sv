// ----------------------------------------------------------------------------
// cgh_column_control.sv : column pass schedule, stalls and subframe list
// ----------------------------------------------------------------------------
module cgh_column_control #(
  parameter int LANES     = 2,
  parameter int COL_TAG_W = 14
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              sf_start,
  input  logic [3:0]                        sf_start_id,
  input  logic                              sf_start_page,
  input  logic                              sf_done,
  input  logic [3:0]                        sf_done_id,
  input  logic                              sf_discard,
  input  logic [3:0]                        sf_discard_id,
  input  logic                              ended_valid,
  input  logic [3:0]                        ended_id,
  input  logic                              first_valid,
  input  logic [3:0]                        first_id,
  input  logic                              first_page,
  output logic                              target_valid,
  output logic [3:0]                        target_id,
  output logic                              target_page,
  output logic                              target_ended,
  output logic                              target_good,
  input  logic                              fetch_done,
  output logic                              abort,
  output logic [3:0]                        abort_id,
  output logic                              release_valid,
  output logic                              release_half,
  output logic [1:0]                        release_macro,
  input  logic [1:0]                        half_valid,
  input  logic [1:0][3:0]                   half_id,
  input  logic [1:0][5:0]                   half_stripe,
  input  logic [1:0][10:0]                  half_loaded,
  input  logic                              conflict,
  output logic                              read_advance,
  output logic [LANES-1:0]                  held_valid,
  output logic [LANES-1:0]                  held_half,
  output logic [LANES-1:0][9:0]             held_row,
  output logic [LANES-1:0][3:0]             held_slot,
  output logic [LANES-1:0]                  moved_valid,
  output logic [LANES-1:0]                  moved_half,
  output logic [LANES-1:0][9:0]             moved_row,
  output logic [LANES-1:0][3:0]             moved_slot,
  output logic                              col_en,
  output logic [LANES-1:0]                  lane_first,
  output logic [LANES-1:0][COL_TAG_W-1:0]   lane_tag,
  output logic [LANES-1:0][3:0]             kill_mask,
  output logic                              err_col_discard
);

  localparam int PAIRS  = 16 / LANES;
  localparam int PAIR_W = $clog2(PAIRS);
  localparam int FLUSH  = 2;

  typedef struct packed {
    logic              valid;
    logic              kill;
    logic              frame;
    logic              last;
    logic [1:0]        seq;
    logic [3:0]        id;
    logic [5:0]        stripe;
    logic [PAIR_W-1:0] pair;
  } block_t;

  // ----------------------------------------------------------------------------
  // Declarations
  // ----------------------------------------------------------------------------
  logic [3:0][3:0]                entry_id;
  logic [3:0]                     entry_page;
  logic [3:0]                     entry_valid;
  logic [3:0]                     entry_ended;
  logic [3:0]                     entry_dead;
  logic [3:0]                     entry_listed;
  logic [1:0]                     list_head;
  logic [2:0]                     list_count;
  logic [2:0]                     reader_offset;
  logic [1:0]                     tail_slot;
  logic [1:0]                     target_slot;
  logic                           list_any;
  logic                           start_seen;
  logic                           done_seen;
  logic                           discard_seen;
  logic [3:0]                     start_id;
  logic                           start_page;
  logic [3:0]                     done_id;
  logic [3:0]                     discard_id;
  logic                           target_exists;
  logic                           guard_seen;
  logic                           guard_pending;
  logic                           guard;
  logic                           guard_head;
  logic                           guard_other;
  logic                           discard_hit;
  logic                           discard_target;
  logic                           pop;
  logic                           pop_normal;
  logic                           pop_dead;
  logic [2:0]                     kept;
  logic                           push;
  logic [1:0]                     push_slot;
  logic [2:0]                     offset_moved;

  logic                           pass_running;
  logic                           pass_taking;
  logic [3:0]                     pass_id;
  logic [5:0]                     pass_stripe;
  logic [PAIR_W-1:0]              pass_pair;
  logic [1:0]                     flush_count;
  logic                           kill_now;
  logic                           candidate_ok;
  logic                           candidate_ready;
  logic                           candidate_wait;
  logic [3:0]                     candidate_id;
  logic                           stripe0_loaded;
  logic                           start_pass;
  logic                           wait_pass;
  logic                           take_column;
  logic                           take_idle;
  logic                           boundary;
  logic                           boundary_go;
  block_t                         chosen;

  logic [9:0]                     read_pos;
  logic [9:0]                     next_pos;
  block_t [LANES-1:0]             block;
  block_t [LANES-1:0]             next_block;
  block_t [LANES-1:0]             held_block;
  block_t [LANES-1:0]             moved_block;
  logic [LANES-1:0][9:0]          moved_lane_row;
  block_t                         lane0_next;
  logic                           lane0_live;
  logic                           ok_held;
  logic                           ok_advanced;
  logic                           ok_boundary;
  logic                           checked_held;
  logic                           checked_advanced;
  logic                           checked_boundary;
  logic                           row_ok;
  logic                           advance;
  logic [LANES-1:0]               lane_starts;
  logic [LANES-1:0][9:0]          lane_row;
  logic [LANES-1:0][9:0]          lane_row_next;
  logic [LANES-1:0]               side_first;
  logic [LANES-1:0][COL_TAG_W-1:0] side_tag;
  logic [LANES-1:0]               held_first;
  logic [LANES-1:0][COL_TAG_W-1:0] held_tag;

  function automatic logic [9:0] reverse10(input logic [9:0] value);
    logic [9:0] result;
    for (int b = 0; b < 10; b++) begin
      result[b] = value[9 - b];
    end
    return result;
  endfunction

  // ----------------------------------------------------------------------------
  // Subframe list
  // ----------------------------------------------------------------------------
  // Subframes enter in the order of their frame marks. A discard always hits
  // the newest one, the column pass works on the oldest, and the reader works
  // on the entry at its offset from the oldest.
  // The tap events are registered first. They lead the rows by about L.
  always_ff @(posedge clk) begin
    if (rst) begin
      start_seen   <= 1'b0;
      done_seen    <= 1'b0;
      discard_seen <= 1'b0;
      start_id     <= '0;
      start_page   <= 1'b0;
      done_id      <= '0;
      discard_id   <= '0;
    end else begin
      start_seen   <= sf_start;
      done_seen    <= sf_done;
      discard_seen <= sf_discard;
      start_id     <= sf_start_id;
      start_page   <= sf_start_page;
      done_id      <= sf_done_id;
      discard_id   <= sf_discard_id;
    end
  end

  assign list_any      = list_count != 3'd0;
  assign target_slot   = list_head + reader_offset[1:0];
  assign target_exists = reader_offset < list_count;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      entry_listed[s] = 3'(2'(s - list_head)) < list_count;
    end
  end

  // The reader gets its target through registers, one cycle old, and waits
  // after each change of target.
  always_ff @(posedge clk) begin
    if (rst) begin
      target_valid <= 1'b0;
      target_id    <= '0;
      target_page  <= 1'b0;
      target_ended <= 1'b0;
      target_good  <= 1'b0;
    end else begin
      target_valid <= target_exists && !entry_dead[target_slot];
      target_id    <= entry_id[target_slot];
      target_page  <= entry_page[target_slot];
      target_ended <= entry_ended[target_slot];
      target_good  <= entry_valid[target_slot] && entry_ended[target_slot];
    end
  end

  // The page guard acts when the writer starts a subframe on the page that
  // the reader is still fetching for an older subframe. It is registered and
  // acts in the next cycle, unless the reader completed that fetch meanwhile.
  assign guard_seen = first_valid && target_exists && !fetch_done
                   && (entry_page[target_slot] == first_page)
                   && (entry_id[target_slot] != first_id);
  assign guard       = guard_pending && !fetch_done;
  assign guard_head  = guard && (reader_offset == 3'd0);
  assign guard_other = guard && (reader_offset != 3'd0);

  assign discard_hit    = discard_seen && list_any && (entry_id[tail_slot] == discard_id);
  assign discard_target = discard_hit && target_exists && (reader_offset == list_count - 3'd1);

  assign pop_normal = pass_running && !pass_taking && ((reader_offset != 3'd0) || fetch_done);
  assign pop_dead   = !pass_running && list_any && entry_dead[list_head];
  assign pop        = pop_normal || pop_dead || guard_head;

  assign kept      = list_count - 3'(pop) - 3'(discard_hit && !(pop && (list_count == 3'd1)));
  assign push      = start_seen && (kept < 3'd4);
  assign push_slot = discard_hit ? tail_slot : tail_slot + 2'd1;

  // A pop removes an entry ahead of the reader, except at a guard on the
  // oldest entry, where the reader's own entry goes.
  assign offset_moved = reader_offset + 3'(fetch_done) + 3'(guard_other);

  always_ff @(posedge clk) begin
    if (rst) begin
      list_head     <= '0;
      list_count    <= '0;
      tail_slot     <= 2'd3;
      reader_offset <= '0;
      entry_id      <= '0;
      entry_page    <= '0;
      entry_valid   <= '0;
      entry_ended   <= '0;
      entry_dead    <= '0;
    end else begin
      list_head  <= list_head + 2'(pop);
      list_count <= kept + 3'(push);
      tail_slot  <= tail_slot - 2'(discard_hit && !(pop && (list_count == 3'd1))) + 2'(push);
      if (pop && !guard_head) begin
        reader_offset <= offset_moved - 3'd1;
      end else begin
        reader_offset <= offset_moved;
      end
      for (int s = 0; s < 4; s++) begin
        if (entry_listed[s] && done_seen && (entry_id[s] == done_id)) begin
          entry_valid[s] <= 1'b1;
        end
        if (entry_listed[s] && ended_valid && (entry_id[s] == ended_id)) begin
          entry_ended[s] <= 1'b1;
        end
      end
      if (guard_other) begin
        entry_dead[target_slot] <= 1'b1;
      end
      if (push) begin
        entry_id[push_slot]    <= start_id;
        entry_page[push_slot]  <= start_page;
        entry_valid[push_slot] <= 1'b0;
        entry_ended[push_slot] <= 1'b0;
        entry_dead[push_slot]  <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      guard_pending   <= 1'b0;
      abort           <= 1'b0;
      abort_id        <= '0;
      kill_now        <= 1'b0;
      err_col_discard <= 1'b0;
    end else begin
      guard_pending   <= guard_seen;
      abort           <= guard || discard_target;
      abort_id        <= entry_id[target_slot];
      kill_now        <= guard_head && pass_running;
      err_col_discard <= guard;
    end
  end

  // ----------------------------------------------------------------------------
  // Block boundary decision
  // ----------------------------------------------------------------------------
  // Lane 0 decides only at its block boundary: the next column of the running
  // pass, else a new pass once its row pass has ended and its stripe 0 is
  // loaded, else a stall while a complete subframe waits for either, else idle
  // blocks until the pipelines are flushed. An idle block sent while the row
  // pass drains would cost a whole block where the stall costs only its wait.
  // The readiness of the oldest subframe is registered, one cycle old. It can
  // only turn false by a pop or a guard, which the terms below cover.
  assign candidate_ok   = list_any && !entry_dead[list_head] && entry_valid[list_head];
  assign stripe0_loaded = half_valid[0] && (half_id[0] == entry_id[list_head])
                       && (half_stripe[0] == 6'd0) && (half_loaded[0] == 11'd1024);

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_ready <= 1'b0;
      candidate_wait  <= 1'b0;
      candidate_id    <= '0;
    end else begin
      candidate_ready <= candidate_ok && entry_ended[list_head] && stripe0_loaded && !pop;
      candidate_wait  <= candidate_ok && !(entry_ended[list_head] && stripe0_loaded) && !pop;
      candidate_id    <= entry_id[list_head];
    end
  end

  assign take_column    = pass_taking;
  assign start_pass     = !pass_running && !guard_pending && candidate_ready;
  assign wait_pass      = !pass_running && !guard_pending && candidate_wait;
  assign take_idle      = !take_column && !start_pass && !wait_pass && (flush_count != 2'd0);
  assign boundary_go    = take_column || start_pass || take_idle;

  always_comb begin
    chosen        = '0;
    chosen.seq    = block[0].seq + 2'd1;
    if (take_column) begin
      chosen.valid  = 1'b1;
      chosen.id     = pass_id;
      chosen.stripe = pass_stripe;
      chosen.pair   = pass_pair;
      chosen.last   = pass_pair == PAIR_W'(PAIRS - 1);
    end else if (start_pass) begin
      chosen.valid  = 1'b1;
      chosen.frame  = 1'b1;
      chosen.id     = candidate_id;
    end
  end

  // ----------------------------------------------------------------------------
  // Enable
  // ----------------------------------------------------------------------------
  // The enable is registered, so the read addresses move in the cycle before
  // the enabled cycle. Lane 0 stalls on an unloaded row only in the first pair
  // of a stripe, because later pairs read rows that the first pair found.
  // The row checks are made a cycle ahead, for a held and for an advanced
  // position. The loaded counts only grow, so a check one cycle old is safe.
  function automatic logic row_found(input logic [3:0] id, input logic [5:0] stripe, input logic [10:0] rows);
    return half_valid[stripe[0]] && (half_id[stripe[0]] == id) && (half_stripe[stripe[0]] == stripe)
        && (half_loaded[stripe[0]] > rows);
  endfunction

  assign next_pos   = boundary ? 10'd0 : read_pos + 10'd1;
  assign lane0_next = boundary ? chosen : block[0];
  assign lane0_live = block[0].valid && !block[0].kill && (block[0].pair == '0);

  always_comb begin
    ok_held     = !lane0_live || row_found(block[0].id, block[0].stripe, {1'b0, read_pos} + 11'd1);
    ok_boundary = (pass_pair != '0) || row_found(pass_id, pass_stripe, 11'd0);
    if (boundary) begin
      ok_advanced = !take_column || (pass_pair != '0) || row_found(pass_id, pass_stripe, 11'd1);
    end else begin
      ok_advanced = !lane0_live || row_found(block[0].id, block[0].stripe, {1'b0, read_pos} + 11'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      checked_held     <= 1'b0;
      checked_advanced <= 1'b0;
      checked_boundary <= 1'b0;
      boundary         <= 1'b1;
    end else begin
      checked_held     <= ok_held;
      checked_advanced <= ok_advanced;
      checked_boundary <= ok_boundary;
      boundary         <= advance ? (read_pos == 10'd1022) : (read_pos == 10'd1023);
    end
  end

  always_comb begin
    if (kill_now) begin
      row_ok = 1'b1;
    end else if (boundary) begin
      row_ok = !take_column || checked_boundary;
    end else if (col_en) begin
      row_ok = checked_advanced;
    end else begin
      row_ok = checked_held;
    end
  end

  assign advance = !conflict && (!boundary || boundary_go) && row_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      col_en <= 1'b0;
    end else begin
      col_en <= advance;
    end
  end

  // ----------------------------------------------------------------------------
  // Pass state
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      pass_running <= 1'b0;
      pass_taking  <= 1'b0;
      pass_id      <= '0;
      pass_stripe  <= '0;
      pass_pair    <= '0;
      flush_count  <= '0;
    end else begin
      if (advance && boundary) begin
        if (start_pass) begin
          pass_running <= 1'b1;
          pass_taking  <= 1'b1;
          pass_id      <= candidate_id;
          pass_stripe  <= 6'd0;
          pass_pair    <= PAIR_W'(1);
        end else if (take_column) begin
          {pass_stripe, pass_pair} <= {pass_stripe, pass_pair} + 1'b1;
          if ((pass_stripe == 6'd63) && (pass_pair == PAIR_W'(PAIRS - 1))) begin
            pass_taking <= 1'b0;
          end
        end
        if (chosen.valid) begin
          flush_count <= 2'(FLUSH);
        end else begin
          flush_count <= flush_count - 2'd1;
        end
      end
      if (pop_normal || guard_head) begin
        pass_running <= 1'b0;
        pass_taking  <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Lane blocks
  // ----------------------------------------------------------------------------
  // Lane 1 repeats lane 0 exactly 256 enabled cycles later with the odd slot
  // of the same pair, so it takes lane 0's block at lane 0's row 256. Both
  // the held and the moved state are formed, and the advance only chooses.
  always_comb begin
    held_block[0]     = block[0];
    moved_block[0]    = lane0_next;
    lane_row[0]       = read_pos;
    moved_lane_row[0] = next_pos;
    if (kill_now) begin
      held_block[0].kill = 1'b1;
      if (!boundary) begin
        moved_block[0].kill = 1'b1;
      end
    end
  end

  if (LANES == 2) begin : g_lane1
    always_comb begin
      held_block[1]     = block[1];
      moved_block[1]    = (read_pos == 10'd255) ? block[0] : block[1];
      lane_row[1]       = read_pos - 10'd256;
      moved_lane_row[1] = next_pos - 10'd256;
      if (kill_now) begin
        held_block[1].kill  = 1'b1;
        moved_block[1].kill = 1'b1;
      end
    end
  end

  always_comb begin
    lane_starts[0] = advance && boundary;
    for (int l = 1; l < LANES; l++) begin
      lane_starts[l] = advance && (read_pos == 10'd255);
    end
    for (int l = 0; l < LANES; l++) begin
      next_block[l]    = advance ? moved_block[l] : held_block[l];
      lane_row_next[l] = advance ? moved_lane_row[l] : lane_row[l];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pos <= 10'd1023;
      block    <= '0;
    end else begin
      read_pos <= lane_row_next[0];
      block    <= next_block;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      kill_mask <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (kill_now && block[l].valid) begin
          kill_mask[l][block[l].seq] <= 1'b1;
        end
        if (lane_starts[l]) begin
          kill_mask[l][next_block[l].seq] <= next_block[l].kill;
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Stripe buffer reads
  // ----------------------------------------------------------------------------
  assign read_advance = advance;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      held_valid[l]  = held_block[l].valid && !held_block[l].kill;
      held_half[l]   = held_block[l].stripe[0];
      held_row[l]    = lane_row[l];
      held_slot[l]   = 4'(held_block[l].pair * LANES + l);
      moved_valid[l] = moved_block[l].valid && !moved_block[l].kill;
      moved_half[l]  = moved_block[l].stripe[0];
      moved_row[l]   = moved_lane_row[l];
      moved_slot[l]  = 4'(moved_block[l].pair * LANES + l);
    end
  end

  // ----------------------------------------------------------------------------
  // Macro release
  // ----------------------------------------------------------------------------
  // The later lane frees each macro of a half as it leaves it in the last
  // column of the stripe.
  always_ff @(posedge clk) begin
    if (rst) begin
      release_valid <= 1'b0;
      release_half  <= 1'b0;
      release_macro <= '0;
    end else begin
      release_valid <= advance && block[LANES-1].valid && !block[LANES-1].kill
                    && block[LANES-1].last && (lane_row[LANES-1][7:0] == 8'd255);
      release_half  <= block[LANES-1].stripe[0];
      release_macro <= lane_row[LANES-1][9:8];
    end
  end

  // ----------------------------------------------------------------------------
  // Column tags
  // ----------------------------------------------------------------------------
  // Tags follow the read pipeline: the macro stage, the macro output register
  // and, under the enable, the lane input register.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      side_first[l] = lane_row[l] == 10'd0;
      side_tag[l]   = {block[l].valid && !block[l].kill,
                       block[l].frame && (l == 0),
                       block[l].seq,
                       reverse10({block[l].stripe, 4'(block[l].pair * LANES + l)})};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_first <= '0;
      held_tag   <= '0;
      lane_first <= '0;
      lane_tag   <= '0;
    end else begin
      held_first <= side_first;
      held_tag   <= side_tag;
      if (col_en) begin
        lane_first <= held_first;
        lane_tag   <= held_tag;
      end
    end
  end

endmodule
