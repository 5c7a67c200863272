// ----------------------------------------------------------------------------
// cgh_threshold.sv : sign threshold and hologram word reorder per lane
// ----------------------------------------------------------------------------
module cgh_threshold #(
  parameter int COL_TAG_W = 14
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 en,
  input  logic                 in_first,
  input  logic [COL_TAG_W-1:0] in_tag,
  input  logic signed [9:0]    in_real,
  input  logic [3:0]           kill_mask,
  output logic                 word_valid,
  output logic                 word_frame,
  output logic [13:0]          word_address,
  output logic [63:0]          word_data
);

  logic                 sample_bit;
  logic [9:0]           sample_pos;
  logic [COL_TAG_W-1:0] sample_tag;
  logic [COL_TAG_W-1:0] finished_tag;
  logic [14:0]          staging;
  logic [63:0][15:0]    rows;
  logic [3:0]           group;
  logic [63:0]          ordered;

  function automatic logic [3:0] reverse4(input logic [3:0] value);
    return {value[0], value[1], value[2], value[3]};
  endfunction

  // ----------------------------------------------------------------------------
  // Threshold
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (en) begin
      sample_bit <= !in_real[9];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_pos   <= '0;
      sample_tag   <= '0;
      finished_tag <= '0;
    end else if (en) begin
      if (in_first) begin
        sample_pos   <= '0;
        sample_tag   <= in_tag;
        finished_tag <= sample_tag;
      end else begin
        sample_pos   <= sample_pos + 10'd1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Reorder
  // ----------------------------------------------------------------------------
  // Output position p holds row bitrev10(p). Row k of the array collects
  // positions 16 k to 16 k + 15, so its bit j belongs to word bitrev4(j) at
  // bit bitrev6(k). A row is written whole from the staging register, which
  // keeps inverters off the 1,024 array bits.
  always_ff @(posedge clk) begin
    if (en) begin
      staging <= {sample_bit, staging[14:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (en && (sample_pos[3:0] == 4'd15)) begin
      for (int k = 0; k < 64; k++) begin
        if (sample_pos[9:4] == 6'(k)) begin
          rows[k] <= {sample_bit, staging};
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Word output
  // ----------------------------------------------------------------------------
  // The words of a block leave while the next block takes its positions 0 to
  // 15, one a cycle, before row 0 is written again at position 15.
  assign group = sample_pos[3:0];

  always_comb begin
    for (int b = 0; b < 64; b++) begin
      ordered[b] = rows[{b[0], b[1], b[2], b[3], b[4], b[5]}][group];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid   <= 1'b0;
      word_frame   <= 1'b0;
      word_address <= '0;
    end else begin
      word_valid   <= en && (sample_pos < 10'd16) && finished_tag[13] && !kill_mask[finished_tag[11:10]];
      word_frame   <= en && (sample_pos == 10'd0) && finished_tag[13] && finished_tag[12];
      word_address <= {finished_tag[9:0], reverse4(group)};
    end
  end

  always_ff @(posedge clk) begin
    if (en && (sample_pos < 10'd16)) begin
      word_data <= ordered;
    end
  end

endmodule
