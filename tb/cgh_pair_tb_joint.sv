// ----------------------------------------------------------------------------
// cgh_pair_tb_joint.sv : joint stream delay and copy timing checks
// ----------------------------------------------------------------------------
module cgh_pair_tb_joint
  import cgh_tb_pkg::*;
(
  input  logic        clk,
  input  logic        cfg_clk,
  input  logic        checks_on,
  input  logic        lockstep_on,

  input  logic        in_valid,
  input  logic        in_frame,
  input  logic        in_row,
  input  logic [47:0] in_amp,
  input  logic        out_valid,
  input  logic        out_frame,
  input  logic        out_row,
  input  logic [47:0] out_amp,

  input  logic        c0_ctw_valid,
  input  logic [16:0] c0_ctw_addr,
  input  logic        c0_ctr_req_valid,
  input  logic [16:0] c0_ctr_req_addr,
  input  logic        c0_holo_valid,
  input  logic        c0_holo_frame,
  input  logic [13:0] c0_holo_addr,
  input  logic        c0_cfg_ack,

  input  logic        c1_ctw_valid,
  input  logic [16:0] c1_ctw_addr,
  input  logic        c1_ctr_req_valid,
  input  logic [16:0] c1_ctr_req_addr,
  input  logic        c1_holo_valid,
  input  logic        c1_holo_frame,
  input  logic [13:0] c1_holo_addr,
  input  logic        c1_cfg_ack
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int FEEDTHROUGH = 3;
  localparam int PAIR_DELAY  = 2 * FEEDTHROUGH;

  // --------------------------------------------------------------------------
  // Stream through both copies
  // --------------------------------------------------------------------------
  logic [50:0]     stream_history [PAIR_DELAY];
  int              stream_filled   = 0;
  longint unsigned stream_compared = 0;
  longint unsigned beats_compared  = 0;

  initial for (int i = 0; i < PAIR_DELAY; i++) stream_history[i] = '0;

  // The feedthrough registers have no reset, so the check runs from the
  // sixth edge on, through every reset.
  always @(posedge clk) begin
    logic [50:0] seen;
    logic [50:0] sent;
    seen = {out_valid, out_frame, out_row, out_amp};
    sent = stream_history[PAIR_DELAY - 1];
    if (stream_filled >= PAIR_DELAY) begin
      stream_compared++;
      if (sent[50]) beats_compared++;
      if (seen !== sent)
        fail($sformatf("tgt_out %h differs from tgt_in %0d cycles earlier %h", seen, PAIR_DELAY, sent));
    end else begin
      stream_filled++;
    end
    for (int i = PAIR_DELAY - 1; i > 0; i--) stream_history[i] = stream_history[i - 1];
    stream_history[0] = {in_valid, in_frame, in_row, in_amp};
  end

  // --------------------------------------------------------------------------
  // Copy 1 in lockstep behind copy 0
  // --------------------------------------------------------------------------
  // The joint between the copies is no port of the pair, so the two
  // feedthrough latencies are told apart by the copies' own ports. Both
  // copies leave rst_n in the same cycle, get their configuration at the
  // same cfg_clk edges (cfg_ack is compared below) and then idle until the
  // first frame mark. Each memory model times its answers only from its own
  // copy's requests, and the one forced ctw_ready stall of copy 1 comes 3
  // cycles after copy 0's. Copy 1 is the same design as copy 0 and sees the
  // pair's stream d0 cycles later, d0 being copy 0's feedthrough, so it must
  // repeat every field memory request and hologram strobe of copy 0 exactly
  // d0 cycles later. The first field write of a subframe ends a long quiet
  // spell, so no other lag can fit. A lag of 3 here and a stream delay of 6
  // above leave 6 - 3 = 3 cycles for copy 1's own feedthrough, equal to
  // copy 0's. The data differ between the copies and are left to the
  // hologram checkers.
  localparam int LAG = FEEDTHROUGH;

  typedef struct packed {
    logic        ctw_valid;
    logic [16:0] ctw_addr;
    logic        ctr_valid;
    logic [16:0] ctr_addr;
    logic        holo_valid;
    logic        holo_frame;
    logic [13:0] holo_addr;
  } strobes_t;

  strobes_t        copy0_history [LAG];
  int              lockstep_filled = 0;
  longint unsigned lockstep_busy   = 0;
  longint          first_write [2];
  longint unsigned cfg_compared    = 0;

  initial begin
    for (int i = 0; i < LAG; i++) copy0_history[i] = '0;
    first_write = '{-1, -1};
  end

  function automatic strobes_t strobes(logic ctw_valid, logic [16:0] ctw_addr, logic ctr_valid,
                                       logic [16:0] ctr_addr, logic holo_valid, logic holo_frame,
                                       logic [13:0] holo_addr);
    strobes_t value;
    value.ctw_valid  = ctw_valid;
    value.ctw_addr   = ctw_valid ? ctw_addr : '0;
    value.ctr_valid  = ctr_valid;
    value.ctr_addr   = ctr_valid ? ctr_addr : '0;
    value.holo_valid = holo_valid;
    value.holo_frame = holo_valid && holo_frame;
    value.holo_addr  = holo_valid ? holo_addr : '0;
    return value;
  endfunction

  function automatic string describe(strobes_t value);
    return $sformatf("(ctw %b %h, ctr %b %h, holo %b %b %h)", value.ctw_valid, value.ctw_addr,
                     value.ctr_valid, value.ctr_addr, value.holo_valid, value.holo_frame,
                     value.holo_addr);
  endfunction

  always @(posedge clk) begin
    strobes_t copy0;
    strobes_t copy1;
    copy0 = strobes(c0_ctw_valid, c0_ctw_addr, c0_ctr_req_valid, c0_ctr_req_addr, c0_holo_valid,
                    c0_holo_frame, c0_holo_addr);
    copy1 = strobes(c1_ctw_valid, c1_ctw_addr, c1_ctr_req_valid, c1_ctr_req_addr, c1_holo_valid,
                    c1_holo_frame, c1_holo_addr);
    if (checks_on && c0_ctw_valid && first_write[0] < 0) first_write[0] = longint'(cycle);
    if (checks_on && c1_ctw_valid && first_write[1] < 0) first_write[1] = longint'(cycle);

    if (!lockstep_on || !checks_on) begin
      lockstep_filled = 0;
    end else if (lockstep_filled < LAG) begin
      lockstep_filled++;
    end else begin
      if (copy1 != '0) lockstep_busy++;
      if (copy1 !== copy0_history[LAG - 1])
        fail($sformatf("copy 1 %s differs from copy 0 %0d cycles earlier %s", describe(copy1), LAG,
                       describe(copy0_history[LAG - 1])));
    end
    for (int i = LAG - 1; i > 0; i--) copy0_history[i] = copy0_history[i - 1];
    copy0_history[0] = copy0;
  end

  always @(posedge cfg_clk)
    if (lockstep_on && checks_on) begin
      cfg_compared++;
      if (c0_cfg_ack !== c1_cfg_ack)
        fail($sformatf("cfg_ack of copy 0 %b and copy 1 %b in one cfg_clk cycle", c0_cfg_ack,
                       c1_cfg_ack));
    end

endmodule
