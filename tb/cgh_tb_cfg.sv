// ----------------------------------------------------------------------------
// cgh_tb_cfg.sv : register port driver and protocol checks
// ----------------------------------------------------------------------------
module cgh_tb_cfg
  import cgh_tb_pkg::*;
(
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        rst_n,
  input  logic        checks_on,
  output logic        cfg_req,
  output logic        cfg_we,
  output logic [7:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_ack,
  input  logic [31:0] cfg_rdata
);

  timeunit 1ns;
  timeprecision 1ps;

  // Acknowledge bounds in cfg_clk cycles. An acknowledge can still be seen
  // up to core_ack_limit edges into rst_n, while the reset reaches the
  // register block through two clk and two cfg_clk stages.
  int          write_limit    = 5;
  int          read_limit     = 4;
  int          core_ack_limit = 4;

  // --------------------------------------------------------------------------
  // Transfers
  // --------------------------------------------------------------------------
  // Requests run one at a time in the order posted. The port is driven from
  // the clocked block below, so a request posted before an acknowledge
  // follows it back to back. With now set and the port idle, cfg_req rises
  // at once instead of at the next edge.
  typedef struct {
    bit          write;
    logic [7:0]  address;
    logic [31:0] data;
    int          id;
  } request_t;

  localparam int RING = 256;

  request_t    requests [$];
  request_t    current;
  bit          busy      = 0;
  int          id_next   = 0;
  int          completed = 0;
  logic [31:0] results   [RING];
  bit          finished  [RING];
  longint      started   [RING];

  initial begin
    cfg_req   = 1'b0;
    cfg_we    = 1'b0;
    cfg_addr  = '0;
    cfg_wdata = '0;
  end

  function automatic int post(input bit write, input logic [7:0] address, input logic [31:0] data,
                              input bit now = 0);
    request_t request;
    request.write   = write;
    request.address = address;
    request.data    = data;
    request.id      = id_next++;
    if (now && !busy && requests.size() == 0 && cfg_rst_n) begin
      current   = request;
      busy      = 1;
      cfg_req   = 1'b1;
      cfg_we    = write;
      cfg_addr  = address;
      cfg_wdata = data;
    end else begin
      requests.push_back(request);
    end
    return request.id;
  endfunction

  // First cfg_clk edge at which the port showed a transfer
  function automatic longint started_at(int id);
    return started[id % RING];
  endfunction

  task automatic collect(input int id, output logic [31:0] result, output bit done);
    while (completed <= id) @(posedge cfg_clk);
    result = results[id % RING];
    done   = finished[id % RING];
  endtask

  task automatic transfer(input bit write, input logic [7:0] address, input logic [31:0] data,
                          output logic [31:0] result, output bit done, input bit now = 0);
    collect(post(write, address, data, now), result, done);
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] data, input bit now = 0);
    logic [31:0] result;
    bit          done;
    transfer(1'b1, address, data, result, done, now);
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data, input bit now = 0);
    bit done;
    transfer(1'b0, address, '0, data, done, now);
  endtask

  task automatic check(input logic [7:0] address, input logic [31:0] expected, input string what = "");
    logic [31:0] data;
    read(address, data);
    if (data !== expected)
      fail($sformatf("register %h reads %h, expected %h %s", address, data, expected, what));
  endtask

  // A reset of the register side ends the transfer in hand unanswered
  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      if (busy) begin
        results[current.id % RING]  = '0;
        finished[current.id % RING] = 0;
        completed++;
        busy = 0;
      end
      cfg_req <= 1'b0;
    end else begin
      if (busy && cfg_ack) begin
        results[current.id % RING]  = cfg_rdata;
        finished[current.id % RING] = 1;
        completed++;
        busy = 0;
      end
      if (!busy && requests.size() != 0) begin
        current = requests.pop_front();
        busy    = 1;
        cfg_req   <= 1'b1;
        cfg_we    <= current.write;
        cfg_addr  <= current.address;
        cfg_wdata <= current.data;
      end else if (!busy) begin
        cfg_req <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Protocol checks
  // --------------------------------------------------------------------------
  bit          pending       = 0;
  longint      start_edge    = 0;
  bit          start_we      = 0;
  bit          exempt        = 0;
  bit          resend        = 0;
  bit          ack_last      = 0;
  int          reset_edges   = 0;
  int          core_edges    = 0;
  longint      acks          = 0;
  longint      longest_read  = 0;
  longint      longest_write = 0;

  // After rst_n the acknowledge is withheld until the configuration has been
  // resent, so transfers up to the first acknowledge after rst_n carry no
  // latency bound, and neither do transfers that meet a reset.
  always @(posedge cfg_clk) begin
    longint now;
    now = longint'(cfg_cycle);

    if (!rst_n) resend = 1;
    if (!cfg_rst_n) reset_edges++;
    else reset_edges = 0;
    if (!rst_n) core_edges++;
    else core_edges = 0;
    if (!cfg_rst_n || !rst_n) exempt = 1;

    if (checks_on && cfg_ack) begin
      // Two synchronizer stages and the reset edge itself
      if (reset_edges > 3)
        fail("cfg_ack during cfg_rst_n");
      else if (!cfg_req && reset_edges == 0)
        fail("cfg_ack without cfg_req");
      if (core_edges > core_ack_limit)
        fail($sformatf("cfg_ack %0d cfg_clk cycles into rst_n", core_edges));
      if (ack_last)
        fail("cfg_ack high for more than one cfg_clk cycle");
      if (pending && cfg_we && cfg_rdata != 0)
        fail($sformatf("cfg_rdata %h on a write acknowledge", cfg_rdata));
      if (pending && !exempt) begin
        if (!start_we && now - start_edge > read_limit)
          fail($sformatf("read of %h acknowledged after %0d cfg_clk cycles", cfg_addr,
                         now - start_edge));
        if (start_we && now - start_edge > write_limit)
          fail($sformatf("write of %h acknowledged after %0d cfg_clk cycles", cfg_addr,
                         now - start_edge));
      end
      if (pending && !exempt && !start_we && now - start_edge > longest_read)
        longest_read = now - start_edge;
      if (pending && !exempt && start_we && now - start_edge > longest_write)
        longest_write = now - start_edge;
      acks++;
      if (rst_n) resend = 0;
      pending = 0;
    end else if (cfg_req && cfg_rst_n) begin
      if (!pending) begin
        pending    = 1;
        start_edge = now;
        started[current.id % RING] = now;
        start_we   = cfg_we;
        exempt     = resend || !rst_n;
      end
      if (checks_on && now - start_edge > 2000)
        fail($sformatf("no cfg_ack for the transfer to %h", cfg_addr));
    end else begin
      pending = 0;
    end
    ack_last = cfg_ack;
  end

endmodule
