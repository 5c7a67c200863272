// ----------------------------------------------------------------------------
// cgh_registers.sv : register file and handshake source on cfg_clk
// ----------------------------------------------------------------------------
module cgh_registers (
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        core_rst,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic        request,
  output logic [1:0]  word_color,
  output logic [2:0]  word_row_shift,
  output logic [63:0] word_seed,
  output logic [3:0]  word_clear,
  input  logic        acknowledge,
  input  logic [3:0]  status
);

  // ----------------------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------------------
  localparam logic [7:0]  ADDR_ID        = 8'h00;
  localparam logic [7:0]  ADDR_COLOR     = 8'h04;
  localparam logic [7:0]  ADDR_ROW_SHIFT = 8'h08;
  localparam logic [7:0]  ADDR_SEED_LO   = 8'h0C;
  localparam logic [7:0]  ADDR_SEED_HI   = 8'h10;
  localparam logic [7:0]  ADDR_STATUS    = 8'h14;

  localparam logic [31:0] BLOCK_ID       = 32'h43474801;
  localparam logic [1:0]  RESET_COLOR    = 2'd0;
  localparam logic [2:0]  RESET_SHIFT    = 3'd3;
  localparam logic [31:0] RESET_SEED_LO  = 32'h89ABCDEF;
  localparam logic [31:0] RESET_SEED_HI  = 32'h01234567;

  // ----------------------------------------------------------------------------
  // Synchronizers from the core
  // ----------------------------------------------------------------------------
  logic       core_reset;
  logic       acknowledge_sync;
  logic [3:0] status_sync;

  cgh_sync_bit u_core_reset_sync (
    .clk      (cfg_clk),
    .data_in  (core_rst),
    .data_out (core_reset)
  );

  cgh_sync_bit u_acknowledge_sync (
    .clk      (cfg_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  for (genvar b = 0; b < 4; b++) begin : g_status
    cgh_sync_bit u_status_sync (
      .clk      (cfg_clk),
      .data_in  (status[b]),
      .data_out (status_sync[b])
    );
  end

  // ----------------------------------------------------------------------------
  // Transfer control
  // ----------------------------------------------------------------------------
  logic [1:0]  color;
  logic [2:0]  row_shift;
  logic [31:0] seed_low;
  logic [63:0] seed;
  logic [3:0]  clear;
  logic        resend;
  logic        waiting;

  logic        busy;
  logic        link_free;
  logic        launch_resend;
  logic        take;
  logic        core_write;
  logic [31:0] read_value;

  assign busy          = request ^ acknowledge_sync;
  assign link_free     = !busy && !resend && !core_reset;
  assign launch_resend = resend && !busy && !core_reset;
  assign take          = cfg_req && !cfg_ack && !waiting && link_free;
  assign core_write    = cfg_we && (cfg_addr == ADDR_COLOR || cfg_addr == ADDR_ROW_SHIFT
                                    || cfg_addr == ADDR_SEED_HI || cfg_addr == ADDR_STATUS);

  always_comb begin
    case (cfg_addr)
      ADDR_ID:        read_value = BLOCK_ID;
      ADDR_COLOR:     read_value = {30'd0, color};
      ADDR_ROW_SHIFT: read_value = {29'd0, row_shift};
      ADDR_SEED_LO:   read_value = seed_low;
      ADDR_SEED_HI:   read_value = seed[63:32];
      ADDR_STATUS:    read_value = {28'd0, status_sync};
      default:        read_value = 32'd0;
    endcase
  end

  // The configuration word must not change between a toggle of the request
  // and the return of its acknowledge, because the core captures it with no
  // synchronizer of its own. Only one transfer is open at a time, and the
  // clear mask is dropped only once the link is idle.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      color     <= RESET_COLOR;
      row_shift <= RESET_SHIFT;
      seed_low  <= RESET_SEED_LO;
      seed      <= {RESET_SEED_HI, RESET_SEED_LO};
      clear     <= '0;
      request   <= 1'b0;
      waiting   <= 1'b0;
      cfg_ack   <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack   <= 1'b0;
      cfg_rdata <= '0;

      if (!busy) begin
        clear <= '0;
      end

      if (launch_resend) begin
        request <= !request;
      end

      if (waiting && link_free) begin
        cfg_ack <= 1'b1;
        waiting <= 1'b0;
      end

      if (take && !cfg_we) begin
        cfg_ack   <= 1'b1;
        cfg_rdata <= read_value;
      end

      if (take && cfg_we) begin
        case (cfg_addr)
          ADDR_COLOR:     color     <= cfg_wdata[1:0];
          ADDR_ROW_SHIFT: row_shift <= cfg_wdata[2:0];
          ADDR_SEED_LO:   seed_low  <= cfg_wdata;
          ADDR_SEED_HI:   seed      <= {cfg_wdata, seed_low};
          ADDR_STATUS:    clear     <= cfg_wdata[3:0];
          default:        ;
        endcase
        if (core_write) begin
          request <= !request;
          waiting <= 1'b1;
        end else begin
          cfg_ack <= 1'b1;
        end
      end
    end
  end

  // A reset of the core alone leaves the registers programmed, so the whole
  // word is sent again once the core is out of reset. The flag survives
  // cfg_rst, which may overlap the core reset.
  always_ff @(posedge cfg_clk) begin
    if (core_reset) begin
      resend <= 1'b1;
    end else if (launch_resend && !cfg_rst) begin
      resend <= 1'b0;
    end
  end

  assign word_color     = color;
  assign word_row_shift = row_shift;
  assign word_seed      = seed;
  assign word_clear     = clear;

endmodule
