// ----------------------------------------------------------------------------
// cgh_tb_stream.sv : target stream source with malformed-stream options
// ----------------------------------------------------------------------------
module cgh_tb_stream
  import cgh_tb_pkg::*;
(
  input  logic        clk,
  output logic        tgt_valid,
  output logic        tgt_frame,
  output logic        tgt_row,
  output logic [47:0] tgt_amp
);

  timeunit 1ns;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Commands
  // --------------------------------------------------------------------------
  // A beat command sends beats first .. first + count - 1 of one pattern.
  // Row marks fall on multiples of 1,024 unless moved, and the frame mark on
  // the first beat if asked. An idle command holds the stream quiet until a
  // cycle or for a number of cycles.
  typedef struct {
    bit     idle;
    longint until_cycle;
    int     pattern;
    int     first;
    int     count;
    bit     mark;
    int     skip_row;
    int     extra_row;
    int     extra_frame;
    int     tag;
  } command_t;

  command_t        queue [$];
  command_t        active;
  bit              running     = 0;
  int              position    = 0;
  int              tag_next    = 0;
  bit              noise       = 1;
  bit              flush_now   = 0;

  // At one lane a subframe has one row per 1,024 beats, in sample 0
  int              lanes       = 2;

  // Command start and end cycles
  longint          start_cycle [int];
  longint          end_cycle   [int];
  longint unsigned beats_sent  = 0;
  longint          last_beat   = -1;

  function automatic int push_beats(int pattern, int first, int count, bit mark,
                                    int skip_row = -1, int extra_row = -1,
                                    int extra_frame = -1);
    command_t command;
    command.idle        = 0;
    command.until_cycle = 0;
    command.pattern     = pattern;
    command.first       = first;
    command.count       = count;
    command.mark        = mark;
    command.skip_row    = skip_row;
    command.extra_row   = extra_row;
    command.extra_frame = extra_frame;
    command.tag         = tag_next++;
    queue.push_back(command);
    return command.tag;
  endfunction

  function automatic int subframe_beats();
    return lanes == 1 ? 2 * SUBFRAME_BEATS : SUBFRAME_BEATS;
  endfunction

  function automatic int push_subframe(int pattern);
    return push_beats(pattern, 0, subframe_beats(), 1);
  endfunction

  function automatic int push_idle(int cycles);
    command_t command;
    command             = '{default: 0};
    command.idle        = 1;
    command.until_cycle = -longint'(cycles);
    command.tag         = tag_next++;
    queue.push_back(command);
    return command.tag;
  endfunction

  function automatic int push_wait(longint until_cycle);
    command_t command;
    command             = '{default: 0};
    command.idle        = 1;
    command.until_cycle = until_cycle;
    command.tag         = tag_next++;
    queue.push_back(command);
    return command.tag;
  endfunction

  function automatic void flush();
    queue.delete();
    flush_now = 1;
  endfunction

  function automatic bit busy();
    return running || queue.size() != 0;
  endfunction

  // --------------------------------------------------------------------------
  // Beat generation
  // --------------------------------------------------------------------------
  function automatic logic [47:0] beat_amplitudes(int pattern, int beat);
    logic [47:0] value;
    int          pair;
    int          column;
    pair   = beat / ROW_BEATS;
    column = beat % ROW_BEATS;
    if (lanes == 1) begin
      // Sample 1 carries the inverted amplitude, which the engine must ignore
      for (int color = 0; color < 3; color++) begin
        value[16*color +: 8]     = amplitude(pattern, color, beat / ROW_BEATS, column);
        value[16*color + 8 +: 8] = ~amplitude(pattern, color, beat / ROW_BEATS, column);
      end
      return value;
    end
    for (int color = 0; color < 3; color++)
      for (int sample = 0; sample < 2; sample++)
        value[16*color + 8*sample +: 8] = amplitude(pattern, color, 2 * pair + sample, column);
    return value;
  endfunction

  task automatic drive_idle();
    logic [31:0] low;
    logic [31:0] high;
    tgt_valid <= 1'b0;
    if (noise) begin
      low  = random32();
      high = random32();
      tgt_frame <= high[31:29] == 3'd0;
      tgt_row   <= high[28:27] == 2'd0;
      tgt_amp   <= {high[15:0], low};
    end else begin
      tgt_frame <= 1'b0;
      tgt_row   <= 1'b0;
      tgt_amp   <= '0;
    end
  endtask

  task automatic drive_beat();
    int beat;
    beat = active.first + position;
    tgt_valid <= 1'b1;
    tgt_frame <= (position == 0 && active.mark) || beat == active.extra_frame;
    tgt_row   <= (beat % ROW_BEATS == 0 && beat != active.skip_row) || beat == active.extra_row;
    tgt_amp   <= beat_amplitudes(active.pattern, beat);
    beats_sent++;
    last_beat = longint'(cycle);
  endtask

  initial begin
    tgt_valid = 1'b0;
    tgt_frame = 1'b0;
    tgt_row   = 1'b0;
    tgt_amp   = '0;
  end

  // Values driven at an edge are sampled by the engine at the next one, so
  // start_cycle is the cycle number of that sampling edge.
  always @(posedge clk) begin
    if (flush_now) begin
      flush_now = 0;
      if (running) end_cycle[active.tag] = longint'(cycle);
      running = 0;
    end

    if (running && !active.idle && position == active.count) begin
      end_cycle[active.tag] = longint'(cycle);
      running = 0;
    end
    if (running && active.idle && longint'(cycle) + 1 >= active.until_cycle) begin
      end_cycle[active.tag] = longint'(cycle);
      running = 0;
    end

    if (!running && queue.size() != 0) begin
      active   = queue.pop_front();
      running  = 1;
      position = 0;
      if (active.idle && active.until_cycle < 0)
        active.until_cycle = longint'(cycle) + 1 - active.until_cycle;
      start_cycle[active.tag] = longint'(cycle) + 1;
      if (active.idle && longint'(cycle) + 1 >= active.until_cycle) begin
        end_cycle[active.tag] = longint'(cycle);
        running = 0;
      end
    end

    if (running && !active.idle) begin
      drive_beat();
      position++;
    end else begin
      drive_idle();
    end
  end

endmodule
