// ----------------------------------------------------------------------------
// cgh_stripe_buffer.sv : two stripe halves in eight single-port macros
// ----------------------------------------------------------------------------
module cgh_stripe_buffer #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  col_en,
  input  logic                  fill_valid,
  input  logic                  fill_half,
  input  logic [9:0]            fill_row,
  input  logic [255:0]          fill_data,
  input  logic                  read_advance,
  input  logic [LANES-1:0]      held_valid,
  input  logic [LANES-1:0]      held_half,
  input  logic [LANES-1:0][9:0] held_row,
  input  logic [LANES-1:0][3:0] held_slot,
  input  logic [LANES-1:0]      moved_valid,
  input  logic [LANES-1:0]      moved_half,
  input  logic [LANES-1:0][9:0] moved_row,
  input  logic [LANES-1:0][3:0] moved_slot,
  output logic                  conflict,
  output logic [LANES-1:0][7:0] lane_i,
  output logic [LANES-1:0][7:0] lane_q
);

  localparam int CHOICES = 16 / LANES;

  logic [7:0]                       fill_hit;
  logic [LANES-1:0][7:0]            lane_hit;
  logic [7:0]                       read_hit;
  logic [LANES-1:0][7:0]            held_hit;
  logic [LANES-1:0][7:0]            moved_hit;
  logic [7:0]                       held_any;
  logic [7:0]                       moved_any;
  logic [7:0][7:0]                  held_address;
  logic [7:0][7:0]                  moved_address;
  logic [LANES-1:0][CHOICES-1:0]    held_choice;
  logic [LANES-1:0][CHOICES-1:0]    moved_choice;
  logic                             held_conflict;
  logic                             moved_conflict;
  logic [7:0]                       mem_enable;
  logic [7:0]                       mem_write;
  logic [7:0][7:0]                  mem_address;
  logic [255:0]                     write_data;
  logic [7:0][255:0]                read_data;
  logic [LANES-1:0][7:0]            access_macro;
  logic [LANES-1:0][CHOICES-1:0]    access_slot;
  logic [LANES-1:0][7:0]            macro_select;
  logic [LANES-1:0][CHOICES-1:0]    slot_select;
  logic [LANES-1:0][7:0][15:0]      slot_word;
  logic [LANES-1:0][15:0]           lane_word;

  // ----------------------------------------------------------------------------
  // Macro controls
  // ----------------------------------------------------------------------------
  // Every macro input comes straight from a register. A fill write takes the
  // macro from a lane read, and the column control stalls the cycle after.
  // Both the held and the moved read position are decoded, and the late
  // advance of the column control only chooses between them.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      fill_hit[k]  = fill_valid && ({fill_half, fill_row[9:8]} == 3'(k));
      held_any[k]  = 1'b0;
      moved_any[k] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        held_hit[l][k]  = held_valid[l] && ({held_half[l], held_row[l][9:8]} == 3'(k));
        moved_hit[l][k] = moved_valid[l] && ({moved_half[l], moved_row[l][9:8]} == 3'(k));
        held_any[k]     = held_any[k] || held_hit[l][k];
        moved_any[k]    = moved_any[k] || moved_hit[l][k];
      end
      if (fill_hit[k]) begin
        held_address[k]  = fill_row[7:0];
        moved_address[k] = fill_row[7:0];
      end else begin
        held_address[k]  = held_hit[0][k] ? held_row[0][7:0] : held_row[LANES-1][7:0];
        moved_address[k] = moved_hit[0][k] ? moved_row[0][7:0] : moved_row[LANES-1][7:0];
      end
    end
    for (int l = 0; l < LANES; l++) begin
      for (int c = 0; c < CHOICES; c++) begin
        held_choice[l][c]  = held_slot[l] == 4'(c * LANES + l);
        moved_choice[l][c] = moved_slot[l] == 4'(c * LANES + l);
      end
    end
    held_conflict  = |(fill_hit & held_any);
    moved_conflict = |(fill_hit & moved_any);
  end

  assign lane_hit = read_advance ? moved_hit : held_hit;
  assign read_hit = read_advance ? moved_any : held_any;

  // The address loads in every cycle. Its value matters only with the macro
  // enabled, and a load without an enable keeps the advance off any
  // clock-gate enable.
  always_ff @(posedge clk) begin
    if (rst) begin
      mem_enable <= '0;
      mem_write  <= '0;
      conflict   <= 1'b0;
    end else begin
      mem_enable <= fill_hit | read_hit;
      mem_write  <= fill_hit;
      conflict   <= read_advance ? moved_conflict : held_conflict;
    end
  end

  always_ff @(posedge clk) begin
    mem_address <= read_advance ? moved_address : held_address;
  end

  always_ff @(posedge clk) begin
    if (fill_valid) begin
      write_data <= fill_data;
    end
  end

  // ----------------------------------------------------------------------------
  // Macros
  // ----------------------------------------------------------------------------
  cgh_sram_256x256 u_mem_h0_m0 (
    .clk        (clk),
    .enable     (mem_enable[0]),
    .write      (mem_write[0]),
    .address    (mem_address[0]),
    .write_data (write_data),
    .read_data  (read_data[0])
  );

  cgh_sram_256x256 u_mem_h0_m1 (
    .clk        (clk),
    .enable     (mem_enable[1]),
    .write      (mem_write[1]),
    .address    (mem_address[1]),
    .write_data (write_data),
    .read_data  (read_data[1])
  );

  cgh_sram_256x256 u_mem_h0_m2 (
    .clk        (clk),
    .enable     (mem_enable[2]),
    .write      (mem_write[2]),
    .address    (mem_address[2]),
    .write_data (write_data),
    .read_data  (read_data[2])
  );

  cgh_sram_256x256 u_mem_h0_m3 (
    .clk        (clk),
    .enable     (mem_enable[3]),
    .write      (mem_write[3]),
    .address    (mem_address[3]),
    .write_data (write_data),
    .read_data  (read_data[3])
  );

  cgh_sram_256x256 u_mem_h1_m0 (
    .clk        (clk),
    .enable     (mem_enable[4]),
    .write      (mem_write[4]),
    .address    (mem_address[4]),
    .write_data (write_data),
    .read_data  (read_data[4])
  );

  cgh_sram_256x256 u_mem_h1_m1 (
    .clk        (clk),
    .enable     (mem_enable[5]),
    .write      (mem_write[5]),
    .address    (mem_address[5]),
    .write_data (write_data),
    .read_data  (read_data[5])
  );

  cgh_sram_256x256 u_mem_h1_m2 (
    .clk        (clk),
    .enable     (mem_enable[6]),
    .write      (mem_write[6]),
    .address    (mem_address[6]),
    .write_data (write_data),
    .read_data  (read_data[6])
  );

  cgh_sram_256x256 u_mem_h1_m3 (
    .clk        (clk),
    .enable     (mem_enable[7]),
    .write      (mem_write[7]),
    .address    (mem_address[7]),
    .write_data (write_data),
    .read_data  (read_data[7])
  );

  // ----------------------------------------------------------------------------
  // Read selects
  // ----------------------------------------------------------------------------
  // The selects follow the macro inputs by one cycle, so they always match
  // the word on the macro outputs. A lane with no read selects nothing.
  always_ff @(posedge clk) begin
    if (rst) begin
      access_macro <= '0;
      access_slot  <= '0;
      macro_select <= '0;
      slot_select  <= '0;
    end else begin
      access_macro <= lane_hit;
      access_slot  <= read_advance ? moved_choice : held_choice;
      macro_select <= access_macro;
      slot_select  <= access_slot;
    end
  end

  // ----------------------------------------------------------------------------
  // Slot and macro selection
  // ----------------------------------------------------------------------------
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_word[l] = '0;
      for (int k = 0; k < 8; k++) begin
        slot_word[l][k] = '0;
        for (int c = 0; c < CHOICES; c++) begin
          slot_word[l][k] = slot_word[l][k] | ({16{slot_select[l][c]}} & read_data[k][16 * (c * LANES + l) +: 16]);
        end
        lane_word[l] = lane_word[l] | ({16{macro_select[l][k]}} & slot_word[l][k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (col_en) begin
      for (int l = 0; l < LANES; l++) begin
        lane_i[l] <= lane_word[l][7:0];
        lane_q[l] <= lane_word[l][15:8];
      end
    end
  end

endmodule
