// ----------------------------------------------------------------------------
// config_tb.sv : register port and crossing with resets in every cycle
// ----------------------------------------------------------------------------
`timescale 1ps / 1ps

module config_tb;

  localparam int CFG_PERIOD = 5000;

  localparam logic [7:0] ADDR_ID        = 8'h00;
  localparam logic [7:0] ADDR_COLOR     = 8'h04;
  localparam logic [7:0] ADDR_ROW_SHIFT = 8'h08;
  localparam logic [7:0] ADDR_SEED_LO   = 8'h0C;
  localparam logic [7:0] ADDR_SEED_HI   = 8'h10;
  localparam logic [7:0] ADDR_STATUS    = 8'h14;

  // ----------------------------------------------------------------------------
  // Clocks, unrelated, cfg_clk with jitter
  // ----------------------------------------------------------------------------
  logic clk     = 1'b0;
  logic cfg_clk = 1'b0;
  int   cfg_jitter = 13;
  int   clk_period = 690;

  initial begin
    void'($value$plusargs("clk_period=%d", clk_period));
    forever begin
      #(clk_period / 2);
      clk = !clk;
    end
  end

  initial begin
    #(1777);
    forever begin
      #(CFG_PERIOD / 2 + $urandom_range(0, cfg_jitter));
      cfg_clk = !cfg_clk;
    end
  end

  // ----------------------------------------------------------------------------
  // Register block, crossing and resets as in the top level
  // ----------------------------------------------------------------------------
  logic        rst_n     = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        rst;
  logic        cfg_rst;
  logic        cfg_rst_core;
  logic        cfg_req   = 1'b0;
  logic        cfg_we    = 1'b0;
  logic [7:0]  cfg_addr  = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        request;
  logic        acknowledge;
  logic [1:0]  word_color;
  logic [2:0]  word_row_shift;
  logic [63:0] word_seed;
  logic [3:0]  word_clear;
  logic [3:0]  status;
  logic [3:0]  status_set = '0;
  logic        config_ready;
  logic [1:0]  config_color;
  logic [2:0]  config_row_shift;
  logic [63:0] config_seed;

  cgh_reset_sync u_reset_core     (.clk(clk),     .rst_n(rst_n),     .rst(rst));
  cgh_reset_sync u_reset_cfg      (.clk(cfg_clk), .rst_n(cfg_rst_n), .rst(cfg_rst));
  cgh_reset_sync u_reset_cfg_core (.clk(clk),     .rst_n(cfg_rst_n), .rst(cfg_rst_core));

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
  // Register shadow, as the port should show it
  // ----------------------------------------------------------------------------
  logic [1:0]  shadow_color;
  logic [2:0]  shadow_shift;
  logic [31:0] shadow_seed_low;
  logic [63:0] shadow_seed;

  int          errors = 0;
  int          transfers = 0;
  int          checked_acks = 0;
  int          break_check = 0;

  function automatic void shadow_defaults();
    shadow_color    = 2'd0;
    shadow_shift    = 3'd3;
    shadow_seed_low = 32'h89ABCDEF;
    shadow_seed     = 64'h0123456789ABCDEF;
  endfunction

  function automatic logic [31:0] shadow_read(input logic [7:0] addr);
    case (addr)
      ADDR_ID:        return (break_check != 0) ? 32'h43474802 : 32'h43474801;
      ADDR_COLOR:     return {30'd0, shadow_color};
      ADDR_ROW_SHIFT: return {29'd0, shadow_shift};
      ADDR_SEED_LO:   return shadow_seed_low;
      ADDR_SEED_HI:   return shadow_seed[63:32];
      default:        return 32'd0;
    endcase
  endfunction

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("config_tb: %0t ps: %s", $time, what);
    end
  endtask

  // ----------------------------------------------------------------------------
  // Port monitors
  // ----------------------------------------------------------------------------
  logic   ack_last = 1'b0;
  bit     started = 1'b0;
  int     cfg_reset_edges = 0;
  int     core_quiet_edges = 0;

  // Nothing is judged from a random start until the first reset has acted.
  // Two synchronizer stages and the ack register may still act after either
  // reset pin falls, so those cycles are left out.
  always @(posedge cfg_clk) begin
    if (started) begin
      if (cfg_ack && ack_last) begin
        fail("cfg_ack high for two cycles");
      end
      if (cfg_ack && !cfg_req && cfg_reset_edges == 0) begin
        fail("cfg_ack without cfg_req");
      end
      if (cfg_ack && cfg_reset_edges > 3) begin
        fail("cfg_ack during cfg_rst_n");
      end
      if (cfg_ack && cfg_we && cfg_rdata != 32'd0) begin
        fail("cfg_rdata not zero on a write");
      end
      if (cfg_ack && rst_n && core_quiet_edges > 3 && cfg_reset_edges == 0) begin
        checked_acks++;
        if (!config_ready) begin
          fail("cfg_ack while the core has no configuration");
        end
      end
    end
    ack_last = cfg_ack;
    cfg_reset_edges  = cfg_rst_n ? 0 : cfg_reset_edges + 1;
    core_quiet_edges = (rst_n && !rst) ? core_quiet_edges + 1 : 0;
  end

  // The word is captured with no synchronizer, so it must hold from the
  // toggle of the request until its acknowledge is back in cfg_clk.
  logic [72:0] word_last;
  bit          word_open = 1'b0;

  always @(posedge cfg_clk) begin
    if (started && word_open && !cfg_rst && {word_color, word_row_shift, word_seed, word_clear} != word_last) begin
      fail("configuration word changed during a transfer");
    end
    word_last = {word_color, word_row_shift, word_seed, word_clear};
    word_open = (request != u_registers.acknowledge_sync);
  end

  // ----------------------------------------------------------------------------
  // Register port driver
  // ----------------------------------------------------------------------------
  // Returns 1 when the transfer ended with cfg_ack, 0 when cfg_rst_n cut it.
  task automatic transfer(input bit write, input logic [7:0] addr, input logic [31:0] data,
                          output logic [31:0] rdata, output bit acked, output time took);
    time begin_time;
    @(posedge cfg_clk);
    #1;
    cfg_req    = 1'b1;
    cfg_we     = write;
    cfg_addr   = addr;
    cfg_wdata  = data;
    begin_time = $time;
    acked      = 1'b0;
    rdata      = '0;
    forever begin
      @(posedge cfg_clk);
      if (cfg_ack) begin
        acked = 1'b1;
        rdata = cfg_rdata;
        break;
      end
      if (!cfg_rst_n) begin
        break;
      end
    end
    took = $time - begin_time;
    #1;
    cfg_req = 1'b0;
    transfers++;

    if (acked && write) begin
      case (addr)
        ADDR_COLOR:     shadow_color    = data[1:0];
        ADDR_ROW_SHIFT: shadow_shift    = data[2:0];
        ADDR_SEED_LO:   shadow_seed_low = data;
        ADDR_SEED_HI:   shadow_seed     = {data, shadow_seed_low};
        default:        ;
      endcase
    end
  endtask

  task automatic write_register(input logic [7:0] addr, input logic [31:0] data, input bit timed);
    logic [31:0] rdata;
    bit          acked;
    time         took;
    transfer(1'b1, addr, data, rdata, acked, took);
    if (!acked) begin
      fail($sformatf("write to %h cut short", addr));
    end
    if (timed && took > 4 * (CFG_PERIOD + cfg_jitter) + 8 * clk_period) begin
      fail($sformatf("write to %h took %0t ps", addr, took));
    end
    check_core("after a write");
  endtask

  task automatic read_register(input logic [7:0] addr, output logic [31:0] rdata, input bit timed);
    bit  acked;
    time took;
    transfer(1'b0, addr, 32'd0, rdata, acked, took);
    if (!acked) begin
      fail($sformatf("read of %h cut short", addr));
    end
    if (timed && took > 4 * (CFG_PERIOD + cfg_jitter)) begin
      fail($sformatf("read of %h took %0t ps", addr, took));
    end
  endtask

  task automatic check_core(input string where);
    if (!config_ready || config_color != shadow_color || config_row_shift != shadow_shift
        || config_seed != shadow_seed) begin
      fail($sformatf("%s: core holds %b %h %h %h, registers %h %h %h", where, config_ready,
                     config_color, config_row_shift, config_seed, shadow_color, shadow_shift,
                     shadow_seed));
    end
  endtask

  task automatic check_all(input string where);
    logic [31:0] value;
    logic [7:0]  addresses [7] = '{ADDR_ID, ADDR_COLOR, ADDR_ROW_SHIFT, ADDR_SEED_LO,
                                   ADDR_SEED_HI, 8'h18, 8'h05};
    foreach (addresses[a]) begin
      read_register(addresses[a], value, 1'b0);
      if (value != shadow_read(addresses[a])) begin
        fail($sformatf("%s: register %h reads %h, expected %h", where, addresses[a], value,
                       shadow_read(addresses[a])));
      end
    end
    check_core(where);
  endtask

  task automatic random_writes(input int count, input bit timed);
    logic [7:0] addresses [5] = '{ADDR_COLOR, ADDR_ROW_SHIFT, ADDR_SEED_LO, ADDR_SEED_HI, 8'h20};
    for (int n = 0; n < count; n++) begin
      write_register(addresses[$urandom_range(0, 4)], $urandom, timed);
    end
  endtask

  // ----------------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------------
  // minimum lengths, 32 clk and 4 cfg_clk cycles, 4 cfg_clk and 8 clk cycles
  function automatic int core_reset_length();
    return (32 * clk_period > 4 * (CFG_PERIOD + cfg_jitter)) ? 32 * clk_period
                                                             : 4 * (CFG_PERIOD + cfg_jitter);
  endfunction

  function automatic int cfg_reset_length();
    return (8 * clk_period > 4 * (CFG_PERIOD + cfg_jitter)) ? 8 * clk_period
                                                            : 4 * (CFG_PERIOD + cfg_jitter);
  endfunction

  localparam int CORE_RESET = 0;
  localparam int CFG_RESET  = 1;
  localparam int BOTH_RESET = 2;

  task automatic pulse_reset(input int kind);
    if (kind == CORE_RESET || kind == BOTH_RESET) begin
      rst_n = 1'b0;
    end
    if (kind == CFG_RESET || kind == BOTH_RESET) begin
      cfg_rst_n = 1'b0;
      shadow_defaults();
    end
    fork
      if (kind == CORE_RESET || kind == BOTH_RESET) begin
        #(core_reset_length());
        rst_n = 1'b1;
      end
      if (kind == CFG_RESET || kind == BOTH_RESET) begin
        #(cfg_reset_length());
        cfg_rst_n = 1'b1;
      end
    join
  endtask

  // A write is started, and the reset is asserted after the given delay,
  // stepping through every clk cycle of the transfer.
  task automatic reset_during_write(input int kind, input int delay, input logic [7:0] addr);
    logic [31:0] rdata;
    bit          acked;
    time         took;
    fork
      transfer(1'b1, addr, $urandom, rdata, acked, took);
      begin
        @(posedge cfg_clk);
        #(delay);
        pulse_reset(kind);
      end
    join
    if (kind == CORE_RESET && !acked) begin
      fail("write cut by rst_n alone");
    end
    if (kind != CORE_RESET) begin
      shadow_defaults();
    end
  endtask

  // ----------------------------------------------------------------------------
  // Status
  // ----------------------------------------------------------------------------
  task automatic pulse_status(input logic [3:0] bits);
    @(posedge clk);
    #1;
    status_set = bits;
    @(posedge clk);
    #1;
    status_set = '0;
  endtask

  task automatic expect_status(input logic [3:0] bits, input string where);
    logic [31:0] value;
    read_register(ADDR_STATUS, value, 1'b1);
    if (value != {28'd0, bits}) begin
      fail($sformatf("%s: STATUS %h, expected %h", where, value, bits));
    end
  endtask

  task automatic status_checks();
    logic [31:0] value;
    expect_status(4'h0, "after reset");
    pulse_status(4'b0101);
    repeat (4) @(posedge cfg_clk);
    expect_status(4'b0101, "after events");
    write_register(ADDR_STATUS, 32'h4, 1'b1);
    expect_status(4'b0001, "after clearing bit 2");
    pulse_status(4'b1010);
    repeat (4) @(posedge cfg_clk);
    write_register(ADDR_STATUS, 32'hF, 1'b1);
    expect_status(4'b0000, "after clearing all");

    // events that go on through the clear must stay visible
    fork
      begin
        repeat (40) pulse_status(4'b0010);
      end
      begin
        #(3000);
        write_register(ADDR_STATUS, 32'h2, 1'b1);
        read_register(ADDR_STATUS, value, 1'b1);
        if (value[1] != 1'b1) begin
          fail("event during a clear was lost");
        end
      end
    join
    repeat (4) @(posedge cfg_clk);
    write_register(ADDR_STATUS, 32'h2, 1'b1);
    expect_status(4'b0000, "after the events stop");

    // an event in the cycle after the core takes the clear must survive it
    pulse_status(4'b0001);
    repeat (4) @(posedge cfg_clk);
    fork
      write_register(ADDR_STATUS, 32'h1, 1'b1);
      begin
        @(acknowledge);
        status_set = 4'b0001;
        @(posedge clk);
        #1;
        status_set = 4'b0000;
      end
    join
    expect_status(4'b0001, "event just after a clear");
    write_register(ADDR_STATUS, 32'h1, 1'b1);

    // status lives in the core domain
    pulse_status(4'b1000);
    repeat (4) @(posedge cfg_clk);
    pulse_reset(CFG_RESET);
    repeat (16) @(posedge cfg_clk);
    expect_status(4'b1000, "after cfg_rst_n alone");
    pulse_reset(CORE_RESET);
    repeat (16) @(posedge cfg_clk);
    expect_status(4'b0000, "after rst_n alone");
  endtask

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------
  initial begin
    logic [31:0] value;
    logic [63:0] seed_before;
    logic [7:0]  targets [4] = '{ADDR_COLOR, ADDR_SEED_HI, ADDR_STATUS, ADDR_SEED_LO};

    if ($test$plusargs("break")) begin
      break_check = 1;
    end
    shadow_defaults();

    // both resets from whatever state the registers start in
    #(20000);
    fork
      begin
        #(core_reset_length());
        rst_n = 1'b1;
      end
      begin
        #(cfg_reset_length());
        cfg_rst_n = 1'b1;
      end
    join
    repeat (8) @(posedge cfg_clk);
    started = 1'b1;
    check_all("after power-on reset");

    // normal traffic, with the latency limits
    random_writes(40, 1'b1);
    check_all("after random writes");

    // SEED_LO alone changes nothing in the core
    seed_before = config_seed;
    write_register(ADDR_SEED_LO, 32'h13579BDF, 1'b1);
    if (config_seed != seed_before) begin
      fail("SEED_LO write reached the core");
    end
    write_register(ADDR_SEED_HI, 32'h02468ACE, 1'b1);
    if (config_seed != 64'h02468ACE13579BDF) begin
      fail("SEED pair not committed");
    end

    // unmapped and read-only addresses
    write_register(ADDR_ID, 32'hFFFFFFFF, 1'b1);
    write_register(8'h44, 32'hFFFFFFFF, 1'b1);
    check_all("after writes to ID and unmapped addresses");

    status_checks();
    repeat (10) @(posedge cfg_clk);
    check_all("after status checks");

    // each reset alone, and both, in every clk cycle of a write
    for (int kind = 0; kind < 3; kind++) begin
      for (int t = 0; t < 4; t++) begin
        for (int delay = 0; delay < 6 * CFG_PERIOD; delay += clk_period / 3) begin
          reset_during_write(kind, delay, targets[t]);
          repeat ($urandom_range(0, 3)) @(posedge cfg_clk);
          check_all($sformatf("reset %0d at %0d ps into a write to %h", kind, delay, targets[t]));
          random_writes(2, 1'b0);
        end
      end
    end

    // an access in the first cycle after each reset ends
    for (int kind = 0; kind < 3; kind++) begin
      pulse_reset(kind);
      write_register(ADDR_ROW_SHIFT, 32'd6, 1'b0);
      check_all($sformatf("write right after reset %0d", kind));
    end

    $display("config_tb: %0d transfers, %0d acknowledges checked against the core", transfers,
             checked_acks);
    if (errors == 0) begin
      $display("config_tb: 1 passed, 0 failed");
    end else begin
      $display("config_tb: 0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #(2000000000);
    fail("watchdog");
    $display("config_tb: 0 passed, 1 failed (%0d errors)", errors);
    $finish;
  end

endmodule
