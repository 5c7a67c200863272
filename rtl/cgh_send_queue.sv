// ----------------------------------------------------------------------------
// cgh_send_queue.sv : output queue for a port with registered ready
// ----------------------------------------------------------------------------
module cgh_send_queue #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 8
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   push_valid,
  input  logic [WIDTH-1:0]       push_data,
  output logic                   push_accept,
  output logic [$clog2(DEPTH):0] level,
  output logic [WIDTH-1:0]       oldest_data,
  output logic                   sent,
  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [WIDTH-1:0]       out_data
);

  localparam int PTR_W   = $clog2(DEPTH);
  localparam int LEVEL_W = PTR_W + 1;

  logic [WIDTH-1:0]   storage [DEPTH];
  logic [PTR_W-1:0]   head;
  logic [PTR_W-1:0]   write_ptr;
  logic [LEVEL_W-1:0] count;
  logic               out_valid_last;
  logic               ready_last;
  logic [PTR_W-1:0]   head_now;
  logic [PTR_W-1:0]   candidate;
  logic               available;
  logic               load;

  // ----------------------------------------------------------------------------
  // Occupancy
  // ----------------------------------------------------------------------------
  // The ready input is seen one cycle late, so an entry is freed in the cycle
  // after its transfer. The entry on the port is the oldest one held. A push
  // is judged on the count before that freeing, which costs at most one entry
  // for one cycle.
  assign sent        = out_valid_last && ready_last;
  assign level       = count - LEVEL_W'(sent);
  assign head_now    = head + PTR_W'(sent);
  assign candidate   = head_now + PTR_W'(out_valid);
  assign available   = level > LEVEL_W'(out_valid);
  assign push_accept = push_valid && (count != LEVEL_W'(DEPTH));
  assign oldest_data = storage[head_now];

  always_ff @(posedge clk) begin
    if (rst) begin
      head           <= '0;
      write_ptr      <= '0;
      count          <= '0;
      out_valid_last <= 1'b0;
      ready_last     <= 1'b0;
    end else begin
      head           <= head_now;
      write_ptr      <= write_ptr + PTR_W'(push_accept);
      count          <= level + LEVEL_W'(push_accept);
      out_valid_last <= out_valid;
      ready_last     <= out_ready;
    end
  end

  // ----------------------------------------------------------------------------
  // Storage
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (push_accept && (write_ptr == PTR_W'(e))) begin
        storage[e] <= push_data;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Port register
  // ----------------------------------------------------------------------------
  // The ready pin enters only the load enable of the port register. Without
  // it the register could not hold a word exactly until its transfer.
  assign load = !out_valid || out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (load) begin
      out_valid <= available;
    end
  end

  always_ff @(posedge clk) begin
    if (load && available) begin
      out_data <= storage[candidate];
    end
  end

endmodule
