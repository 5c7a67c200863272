// ----------------------------------------------------------------------------
// cgh_tb_holo.sv : hologram checker against the model's expected words
// ----------------------------------------------------------------------------
module cgh_tb_holo
  import cgh_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        checks_on,
  input  logic        holo_valid,
  input  logic        holo_frame,
  input  logic [13:0] holo_addr,
  input  logic [63:0] holo_data
);

  timeunit 1ns;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Expected subframes
  // --------------------------------------------------------------------------
  // Subframes are expected in the order of their holo_frame. An entry with a
  // second file accepts either hologram, but one of them whole.
  localparam int          SLOTS  = 8;
  localparam logic [63:0] FILLER = 64'hD1E5_0000_0000_5EED;

  logic [63:0] expect_a    [SLOTS][HOLO_WORDS];
  logic [63:0] expect_b    [SLOTS][HOLO_WORDS];
  logic [63:0] load_buffer [HOLO_WORDS];

  string       name        [SLOTS];
  bit          two_files   [SLOTS];
  bit          early_ok    [SLOTS];
  bit          strict      [SLOTS];
  bit          pair_free   [SLOTS];
  logic [63:0] skip        [SLOTS];
  int          words       [SLOTS];
  int          compared    [SLOTS];
  bit          opened      [SLOTS];
  bit          closed      [SLOTS];
  bit          aborted     [SLOTS];
  bit          match_a     [SLOTS];
  bit          match_b     [SLOTS];
  longint      first_at    [SLOTS];
  longint      last_at     [SLOTS];

  int          entries     = 0;
  int          current     = -1;
  int          next_entry  = 0;
  longint      column_at   = 0;
  longint      word_at     = 0;
  int          reset_edges = 0;
  longint      total_words = 0;
  int          corrupt     = -1;
  int          spacing     = 256;

  initial begin
    for (int i = 0; i < SLOTS; i++) begin
      name[i]     = "";
      two_files[i] = 0;
      early_ok[i] = 0;
      strict[i]   = 0;
      pair_free[i] = 0;
      skip[i]     = '0;
      words[i]    = 0;
      compared[i] = 0;
      opened[i]   = 0;
      closed[i]   = 0;
      aborted[i]  = 0;
      match_a[i]  = 1;
      match_b[i]  = 0;
      first_at[i] = -1;
      last_at[i]  = -1;
    end
    if (!$value$plusargs("corrupt=%d", corrupt)) corrupt = -1;
    if (injected("timing")) spacing = 257;
  end

  task automatic load(input string file, output bit ok);
    for (int i = 0; i < HOLO_WORDS; i++) load_buffer[i] = FILLER;
    $readmemh(file, load_buffer);
    ok = load_buffer[HOLO_WORDS - 1] != FILLER;
    if (!ok) fail($sformatf("%s is missing or short", file));
  endtask

  // New expected subframe
  task automatic expect_subframe(input string label, input string file, input string other = "",
                                 input bit may_end_early = 0, input bit exact_timing = 0,
                                 output int entry);
    bit ok;
    entry = entries++;
    if (entry >= SLOTS) begin
      fail("too many expected subframes");
      return;
    end
    name[entry]     = label;
    early_ok[entry] = may_end_early;
    strict[entry]   = exact_timing;
    load(file, ok);
    for (int i = 0; i < HOLO_WORDS; i++) expect_a[entry][i] = load_buffer[i];
    if (entry == 0 && corrupt >= 0 && corrupt < HOLO_WORDS) expect_a[entry][corrupt][0] ^= 1'b1;
    two_files[entry] = other != "";
    match_b[entry]   = two_files[entry];
    if (two_files[entry]) begin
      load(other, ok);
      for (int i = 0; i < HOLO_WORDS; i++) expect_b[entry][i] = load_buffer[i];
    end
  endtask

  // Stripes left out of the comparison
  function automatic void skip_stripes(int entry, logic [63:0] stripes);
    skip[entry] = stripes;
  endfunction

  // Exact timing within each column pair only. A stall before the next pass
  // holds back the last columns of a pass, and the spacing between pairs has
  // no stated value.
  function automatic void free_pair_spacing(int entry);
    pair_free[entry] = 1;
  endfunction

  // Subframes lost to rst_n
  function automatic void abandon();
    for (int i = next_entry; i < entries; i++) begin
      aborted[i] = 1;
      closed[i]  = 1;
    end
    if (current >= 0 && !closed[current]) begin
      aborted[current] = 1;
      closed[current]  = 1;
    end
    current    = -1;
    next_entry = entries;
  endfunction

  function automatic void close_current();
    if (current < 0 || closed[current]) return;
    closed[current] = 1;
    if (words[current] == HOLO_WORDS) return;
    if (!early_ok[current])
      fail($sformatf("hologram %s ends after %0d of %0d words", name[current], words[current],
                     HOLO_WORDS));
    else if (words[current] % 16 != 0)
      fail($sformatf("hologram %s ends early inside a column, after %0d words", name[current],
                     words[current]));
    else
      note($sformatf("hologram %s ended early after %0d words", name[current], words[current]));
  endfunction

  // --------------------------------------------------------------------------
  // Word checks
  // --------------------------------------------------------------------------
  // Word k of a subframe belongs to column bitrev10(k / 16) and leaves in the
  // order of bitrev4(k % 16), so order and uniqueness follow from the index.
  function automatic void take_word(logic frame, logic [13:0] address, logic [63:0] data);
    int          index;
    logic [9:0]  column;
    logic [13:0] wanted;
    int          stripe;
    bit          good_a;
    bit          good_b;
    longint      now;
    now = longint'(cycle);

    if (frame) begin
      close_current();
      if (next_entry >= entries) begin
        fail($sformatf("holo_frame with no subframe expected, addr %h", address));
        current = -1;
        return;
      end
      current = next_entry++;
      opened[current]   = 1;
      first_at[current] = now;
    end
    if (current < 0 || closed[current]) begin
      fail($sformatf("hologram word %h outside a subframe", address));
      return;
    end

    index  = words[current];
    column = bitrev10(10'(index / 16));
    wanted = {column, bitrev4(4'(index % 16))};
    if (index >= HOLO_WORDS) begin
      fail($sformatf("hologram %s has more than %0d words", name[current], HOLO_WORDS));
      return;
    end
    if (address != wanted)
      fail($sformatf("hologram %s word %0d at addr %h, expected addr %h", name[current], index,
                     address, wanted));

    if (strict[current] && index > 0) begin
      if (index % 16 != 0 && now != word_at + 1)
        fail($sformatf("hologram %s word %0d not in the cycle after the previous word",
                       name[current], index));
      if (index % 16 == 0 && !(pair_free[current] && (index / 16) % 2 == 0) &&
          now - column_at != ((index / 16) % 2 == 1 ? spacing : 1024 - spacing))
        fail($sformatf("hologram %s column %0d starts %0d cycles after the previous one",
                       name[current], index / 16, now - column_at));
    end
    if (index % 16 == 0) column_at = now;
    word_at = now;

    stripe = int'(bitrev10(address[13:4])) / 16;
    if (!skip[current][stripe]) begin
      good_a = data == expect_a[current][address];
      good_b = two_files[current] && data == expect_b[current][address];
      if (match_a[current] && !good_a && match_b[current] && good_b)
        note($sformatf("hologram %s follows its second file from word %0d", name[current], index));
      if (match_b[current] && !good_b && match_a[current] && good_a && two_files[current])
        note($sformatf("hologram %s follows its first file from word %0d", name[current], index));
      match_a[current] &= good_a;
      match_b[current] &= good_b;
      compared[current]++;
      if (!match_a[current] && !match_b[current]) begin
        fail($sformatf("hologram %s word %0d addr %h is %h, expected %h", name[current], index,
                       address, data, expect_a[current][address]));
        match_a[current] = 1;
        match_b[current] = two_files[current];
      end
    end

    words[current]++;
    last_at[current] = now;
    if (words[current] == HOLO_WORDS) closed[current] = 1;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) reset_edges++;
    else reset_edges = 0;
    if (checks_on && reset_edges > 4 && holo_valid)
      fail("holo_valid during rst_n");
    if (checks_on && holo_valid) begin
      total_words++;
      if (holo_frame && holo_addr != 0)
        fail($sformatf("holo_frame on addr %h", holo_addr));
      take_word(holo_frame, holo_addr, holo_data);
    end
  end

endmodule
