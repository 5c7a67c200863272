// ----------------------------------------------------------------------------
// cgh_tb_memory.sv : field memory model and corner-turn port checks
// ----------------------------------------------------------------------------
module cgh_tb_memory
  import cgh_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         checks_on,

  input  logic         ctw_valid,
  output logic         ctw_ready,
  input  logic [16:0]  ctw_addr,
  input  logic [255:0] ctw_data,

  input  logic         ctr_req_valid,
  output logic         ctr_req_ready,
  input  logic [16:0]  ctr_req_addr,
  output logic         ctr_rsp_valid,
  output logic [255:0] ctr_rsp_data
);

  timeunit 1ns;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Behaviour settings
  // --------------------------------------------------------------------------
  write_mode_t write_mode   = WRITE_ALWAYS;
  read_mode_t  read_mode    = READ_FAST;

  // ctw_ready is forced low in [block_from, block_until)
  longint      block_from   = -1;
  longint      block_until  = -1;

  // The worst write pattern is high in cycles c with (c + ready_phase) mod 40
  // at 32 or more
  int          ready_phase  = 0;

  // READ_SPACED takes a request only in cycles that are a multiple of
  // read_spacing. Above 7 that rate is beyond the contract.
  int          read_spacing = 24;

  // Row order of the field words
  int          lanes        = 2;

  // Held response, with every later one queued behind it. With hold_for
  // set, the hold runs from the request instead of until hold_until, and
  // the paced_rows responses after it leave at most one every pace_gap
  // cycles.
  bit          hold_armed   = 0;
  logic [16:0] hold_addr    = '0;
  longint      hold_until   = 0;
  longint      hold_for     = 0;
  longint      hold_accept  = -1;
  int          paced_rows   = 0;
  int          pace_gap     = 3;

  // Response with no request, seen by the engine at cycle stray_at
  longint      stray_at    = -1;

  // Drops beyond the ready contract leave gaps in the write order
  bit          allow_gaps   = 0;

  // Wrong limits for +inject
  int          reads_limit  = READS_MAX;
  int          order_step   = 1;
  logic [16:0] hold_flip    = '0;

  // --------------------------------------------------------------------------
  // Storage and statistics
  // --------------------------------------------------------------------------
  logic [255:0]    field   [FIELD_WORDS];
  bit              written [FIELD_WORDS];

  longint unsigned writes       = 0;
  longint unsigned reads        = 0;
  longint unsigned responses    = 0;
  longint          pair_start_at = -1;
  longint          last_word_at [2];
  int              last_word_count [2];
  longint          stripe_loaded [$];
  int              outstanding  = 0;
  int              outstanding_peak = 0;

  localparam int QUEUE = 128;
  logic [255:0]    queue_data [QUEUE];
  logic [16:0]     queue_addr [QUEUE];
  longint          queue_due  [QUEUE];
  bit              queue_held [QUEUE];
  int              queue_head  = 0;
  int              queue_count = 0;
  longint          due_last    = 0;
  int              paced_left  = 0;
  longint          response_at = 0;

  int              wait_count  = 0;
  int              low_left    = 0;
  int              high_left   = 0;
  int              reset_edges = 0;

  logic            write_held  = 0;
  logic [16:0]     write_addr  = '0;
  logic [255:0]    write_data  = '0;
  logic            read_held   = 0;
  logic [16:0]     read_addr   = '0;
  bit              write_open  = 0;
  int              write_order = 0;
  logic            write_page  = 0;
  bit              read_open   = 0;
  int              read_order  = 0;
  logic            read_page   = 0;

  initial begin
    if (injected("reads")) reads_limit = READS_MAX / 2;
    if (injected("order")) order_step = 2;
    if (injected("hold")) hold_flip = 17'h1;
    ctw_ready     = 1'b0;
    ctr_req_ready = 1'b0;
    ctr_rsp_valid = 1'b0;
    ctr_rsp_data  = '0;
    for (int page = 0; page < 2; page++) begin
      last_word_at[page]    = -1;
      last_word_count[page] = 0;
    end
    for (int i = 0; i < FIELD_WORDS; i++) written[i] = 0;
  end

  // --------------------------------------------------------------------------
  // Queries for the tests
  // --------------------------------------------------------------------------
  function automatic void clear_written(int page);
    for (int i = 0; i < FIELD_WORDS / 2; i++) written[page * FIELD_WORDS / 2 + i] = 0;
  endfunction

  function automatic logic [63:0] stale_stripes(int page);
    logic [63:0] stale;
    stale = '0;
    for (int row = 0; row < 1024; row++)
      for (int stripe = 0; stripe < 64; stripe++)
        if (!written[page * FIELD_WORDS / 2 + row * 64 + stripe]) stale[stripe] = 1'b1;
    return stale;
  endfunction

  // --------------------------------------------------------------------------
  // Write order
  // --------------------------------------------------------------------------
  // Words of one subframe arrive row pair by row pair, stripe by stripe, lane
  // 0 before lane 1, all on one page. A new subframe starts again at order 0.
  // At one lane they arrive row by row.
  function automatic int write_index(logic [16:0] address);
    if (lanes == 1) return int'(address[15:6]) * 64 + int'(address[5:0]);
    return int'(address[15:7]) * 128 + int'(address[5:0]) * 2 + int'(address[6]);
  endfunction

  function automatic void check_write_order(logic [16:0] address);
    int  index;
    bit  next;
    index = write_index(address);
    next  = write_open && address[16] == write_page &&
            (index == write_order + order_step || (allow_gaps && index > write_order));
    if (index != 0 && !next)
      fail($sformatf("ctw_addr %h out of order after page %0d index %0d", address, write_page,
                     write_order));
    write_open  = 1;
    write_order = index;
    write_page  = address[16];
  endfunction

  // Reads run stripe by stripe, row by row, and restart at stripe 0 row 0
  function automatic void check_read_order(logic [16:0] address);
    int index;
    bit next;
    index = int'(address[5:0]) * 1024 + int'(address[15:6]);
    next  = read_open && address[16] == read_page && index == read_order + 1;
    if (index != 0 && !next)
      fail($sformatf("ctr_req_addr %h out of order after page %0d index %0d", address, read_page,
                     read_order));
    read_open  = 1;
    read_order = index;
    read_page  = address[16];
  endfunction

  // --------------------------------------------------------------------------
  // Ready patterns
  // --------------------------------------------------------------------------
  function automatic logic next_write_ready(longint next_cycle);
    if (next_cycle >= block_from && next_cycle < block_until) return 1'b0;
    if (next_cycle == block_until) begin
      low_left  = 0;
      high_left = 8;
    end
    case (write_mode)
      WRITE_ALWAYS: return 1'b1;
      WRITE_WORST:  return ((next_cycle + ready_phase) % 40) >= 32;
      default: begin
        if (low_left > 0) begin
          low_left--;
          if (low_left == 0) high_left = random_range(8, 40);
          return 1'b0;
        end
        if (high_left > 0) begin
          high_left--;
          return 1'b1;
        end
        if (random32() % 24 == 0) begin
          low_left = random_range(1, 32);
          low_left--;
          if (low_left == 0) high_left = random_range(8, 40);
          return 1'b0;
        end
        return 1'b1;
      end
    endcase
  endfunction

  function automatic logic next_read_ready(longint next_cycle);
    case (read_mode)
      READ_FAST:   return 1'b1;
      READ_WORST:  return wait_count >= 6;
      READ_RANDOM: return wait_count >= 6 || random32() % 3 == 0;
      READ_SPACED: return next_cycle % read_spacing == 0;
      default:     return (next_cycle % 1024) < 64;
    endcase
  endfunction

  function automatic int read_latency();
    case (read_mode)
      READ_FAST:   return random_range(1, 6);
      READ_WORST:  return 400;
      READ_RANDOM: return random32() % 4 == 0 ? random_range(300, 400) : random_range(1, 300);
      READ_SPACED: return random_range(100, 300);
      default:     return random_range(300, 1200);
    endcase
  endfunction

  function automatic bit response_gate(longint next_cycle);
    if (read_mode == READ_SLOW) return (next_cycle % 512) < 96;
    return 1;
  endfunction

  // --------------------------------------------------------------------------
  // Port behaviour and checks
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    longint now;
    longint due;
    bit     accepted;
    bit     held;
    now = longint'(cycle);

    if (!rst_n) begin
      reset_edges++;
      queue_count   = 0;
      due_last      = 0;
      paced_left    = 0;
      outstanding   = 0;
      wait_count    = 0;
      low_left      = 0;
      high_left     = 0;
      write_open    = 0;
      read_open     = 0;
      write_held    = 0;
      read_held     = 0;
      if (checks_on && reset_edges > 4 && (ctw_valid || ctr_req_valid))
        fail($sformatf("ctw_valid %b ctr_req_valid %b during rst_n", ctw_valid, ctr_req_valid));
      ctw_ready     <= 1'b0;
      ctr_req_ready <= 1'b0;
      ctr_rsp_valid <= now + 1 == stray_at;
      ctr_rsp_data  <= random256();
    end else begin
      reset_edges = 0;

      // Requests hold until taken
      if (checks_on && write_held && (!ctw_valid || ctw_addr != write_addr || ctw_data != write_data))
        fail($sformatf("ctw changed before ctw_ready: valid %b addr %h (held %h)", ctw_valid,
                       ctw_addr, write_addr));
      if (checks_on && read_held && (!ctr_req_valid || ctr_req_addr != read_addr))
        fail($sformatf("ctr_req changed before ctr_req_ready: valid %b addr %h (held %h)",
                       ctr_req_valid, ctr_req_addr, read_addr));
      write_held = ctw_valid && !ctw_ready;
      write_addr = ctw_addr ^ hold_flip;
      write_data = ctw_data;
      read_held  = ctr_req_valid && !ctr_req_ready;
      read_addr  = ctr_req_addr;

      // Response taken at this edge
      if (ctr_rsp_valid && outstanding > 0 && now != stray_at) begin
        outstanding--;
        responses++;
      end

      // A read sees the data from before a write in the same cycle
      accepted = ctr_req_valid && ctr_req_ready;
      if (accepted) begin
        reads++;
        outstanding++;
        if (outstanding > outstanding_peak) outstanding_peak = outstanding;
        if (checks_on && outstanding > reads_limit)
          fail($sformatf("%0d reads outstanding", outstanding));
        if (checks_on) check_read_order(ctr_req_addr);
        due  = now + read_latency();
        held = hold_armed && ctr_req_addr == hold_addr;
        if (held) begin
          due         = hold_for > 0 ? now + hold_for : hold_until;
          hold_armed  = 0;
          hold_accept = now;
        end
        if (due <= due_last) due = due_last + 1;
        due_last = due;
        if (queue_count < QUEUE) begin
          queue_data[(queue_head + queue_count) % QUEUE] = field[ctr_req_addr];
          queue_addr[(queue_head + queue_count) % QUEUE] = ctr_req_addr;
          queue_due[(queue_head + queue_count) % QUEUE]  = due;
          queue_held[(queue_head + queue_count) % QUEUE] = held;
          queue_count++;
        end else begin
          fail("memory model response queue overflow");
        end
      end
      wait_count = accepted || !ctr_req_valid ? 0 : wait_count + 1;

      if (ctw_valid && ctw_ready) begin
        writes++;
        if (checks_on) check_write_order(ctw_addr);
        field[ctw_addr]   = ctw_data;
        written[ctw_addr] = 1;
        if (ctw_addr[6:0] == 7'd0) pair_start_at = now;
        if (ctw_addr[15:0] == {10'd1023, 6'd63}) begin
          last_word_at[ctw_addr[16]] = now;
          last_word_count[ctw_addr[16]]++;
        end
      end

      // Outputs for the next cycle
      ctw_ready     <= next_write_ready(now + 1);
      ctr_req_ready <= next_read_ready(now + 1);
      if (now + 1 == stray_at) begin
        ctr_rsp_valid <= 1'b1;
        ctr_rsp_data  <= random256();
      end else if (queue_count > 0 && queue_due[queue_head] <= now + 1 && response_gate(now + 1)
                   && (paced_left == 0 || now + 1 >= response_at + pace_gap)) begin
        ctr_rsp_valid <= 1'b1;
        ctr_rsp_data  <= queue_data[queue_head];
        if (paced_left > 0) paced_left--;
        if (queue_held[queue_head]) paced_left = paced_rows;
        response_at = now + 1;
        if (queue_addr[queue_head][15:0] == {10'd1023, 6'd0}) stripe_loaded.push_back(now + 1);
        queue_head  = (queue_head + 1) % QUEUE;
        queue_count--;
      end else begin
        ctr_rsp_valid <= 1'b0;
      end
    end
  end

endmodule
