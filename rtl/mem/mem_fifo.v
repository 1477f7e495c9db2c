// Synchronous first-word-fall-through FIFO on one block RAM
module mem_fifo #(
  parameter WIDTH      = 36,
  parameter DEPTH_LOG2 = 9
) (
  input                       clk,
  input                       rst,
  input                       in_valid,
  output                      in_ready,
  input      [WIDTH-1:0]      in_data,
  output reg                  out_valid,
  input                       out_ready,
  output reg [WIDTH-1:0]      out_data,
  output     [DEPTH_LOG2:0]   level
);

  localparam DEPTH = 1 << DEPTH_LOG2;

  reg [WIDTH-1:0]    store [0:DEPTH-1];
  reg [DEPTH_LOG2-1:0] wr_ptr;
  reg [DEPTH_LOG2-1:0] rd_ptr;
  reg [DEPTH_LOG2:0]   held;
  reg [DEPTH_LOG2:0]   level_q;
  reg                  full;

  wire push = in_valid && in_ready;
  wire pop = out_valid && out_ready;
  wire [DEPTH_LOG2:0] held_up = held + 1'b1;
  wire [DEPTH_LOG2:0] held_down = held - 1'b1;
  wire [DEPTH_LOG2:0] level_up = level_q + 1'b1;
  wire [DEPTH_LOG2:0] level_down = level_q - 1'b1;
  reg                  stored;
  wire load = stored && (!out_valid || out_ready);

  // the output register counts as one more entry, so the RAM is full at DEPTH
  // Ports open one cycle after the reset ends, from a local flop, so the
  // reset net stays out of the handshake paths.
  reg alive;

  always @(posedge clk or posedge rst)
    if (rst)
      alive <= 1'b0;
    else
      alive <= 1'b1;

  assign in_ready = alive && !full;
  assign level = level_q;

  always @(posedge clk) begin
    if (push)
      store[wr_ptr] <= in_data;
    if (load)
      out_data <= store[rd_ptr];
  end

  always @(posedge clk or posedge rst) begin
    if (rst) begin
      wr_ptr <= 0;
      rd_ptr <= 0;
      held <= 0;
      stored <= 1'b0;
      level_q <= 0;
      full <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (push)
        wr_ptr <= wr_ptr + 1'b1;
      if (load)
        rd_ptr <= rd_ptr + 1'b1;
      // increments and decrements are formed in parallel, to keep the
      // handshakes off the carry chains
      if (push && !load) begin
        held <= held_up;
        stored <= 1'b1;
        full <= held == DEPTH - 1;
      end else if (!push && load) begin
        held <= held_down;
        stored <= held != 1;
        full <= 1'b0;
      end
      if (push && !pop)
        level_q <= level_up;
      else if (!push && pop)
        level_q <= level_down;
      if (load)
        out_valid <= 1'b1;
      else if (out_ready)
        out_valid <= 1'b0;
    end
  end

endmodule
