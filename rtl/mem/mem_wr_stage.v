// Write stream staging: whole bursts in block RAM, one descriptor per burst.
//
// A START entry sets the address. DATA and LAST words go into the data FIFO,
// and a burst is closed at LAST, at 256 words or at a page end, so that the
// controller never waits for data inside a burst. Notes (a row report after
// the LAST of a row, or an image END) follow the bursts in the same queue,
// and the arbiter passes a note on only when every burst before it has been
// written. Words that arrive without a START, as after a reset, are dropped.
module mem_wr_stage #(
  parameter REPORT_ON_LAST = 1
) (
  input             clk,
  input             rst,

  input             in_valid,
  output            in_ready,
  input      [35:0] in_data,

  output            head_valid,
  output            head_note,
  output     [31:0] head_word,
  input             head_pop,

  input             data_pull,
  output     [31:0] data_word,

  output reg        dropped
);

  localparam [3:0] ENTRY_START = 4'd1;
  localparam [3:0] ENTRY_DATA  = 4'd2;
  localparam [3:0] ENTRY_LAST  = 4'd3;
  localparam [3:0] ENTRY_END   = 4'd4;

  reg        started;
  reg [23:0] burst_addr;
  reg [8:0]  burst_count;
  reg [8:0]  column;
  reg [7:0]  tag;
  reg        note_pending;
  reg [31:0] note_word;

  reg        desc_push;
  reg [32:0] desc_in;

  // The descriptor enters its FIFO one cycle after it is formed, to keep the
  // input decode and the FIFO's level update in separate cycles.
  reg        desc_push_q;
  reg [32:0] desc_in_q;

  wire [9:0]  data_level;
  wire [4:0]  desc_level;
  wire        data_room;
  // Registered, so with the push register it misses up to two pushes before
  // this one. A level of 12 leaves room for those and one more.
  reg         desc_room;
  always @(posedge clk or posedge rst)
    if (rst)
      desc_room <= 1'b0;
    else
      desc_room <= desc_level <= 5'd12;

  wire [3:0]  kind = in_data[35:32];
  wire        is_word = kind == ENTRY_DATA || kind == ENTRY_LAST;

  // Ports open one cycle after the reset ends, from a local flop, so the
  // reset net stays out of the handshake paths.
  reg alive;

  always @(posedge clk or posedge rst)
    if (rst)
      alive <= 1'b0;
    else
      alive <= 1'b1;

  assign in_ready = alive && data_room && desc_room && !note_pending;

  wire take = in_valid && in_ready;
  wire store_word = take && is_word && started;

  // burst closing
  wire [23:0] next_addr  = burst_addr + {15'd0, burst_count} + 24'd1;
  wire [8:0]  next_count = burst_count + 1'b1;
  wire        close_burst = store_word &&
                            (kind == ENTRY_LAST || burst_count == 9'd255 || column == 9'd511);

  always @(*) begin
    desc_push = 1'b0;
    desc_in = {1'b0, burst_addr, burst_count[7:0] - 1'b1};
    if (note_pending) begin
      desc_push = 1'b1;
      desc_in = {1'b1, note_word};
    end else if (close_burst) begin
      desc_push = 1'b1;
      desc_in = {1'b0, burst_addr, burst_count[7:0]};
    end else if (take && (kind == ENTRY_START || kind == ENTRY_END) && started && burst_count != 0) begin
      desc_push = 1'b1;
    end else if (take && kind == ENTRY_END && !REPORT_ON_LAST) begin
      desc_push = 1'b1;
      desc_in = {1'b1, in_data[31:0]};
    end
  end

  always @(posedge clk or posedge rst) begin
    if (rst) begin
      started <= 1'b0;
      burst_addr <= 24'd0;
      burst_count <= 9'd0;
      column <= 9'd0;
      tag <= 8'd0;
      note_pending <= 1'b0;
      note_word <= 32'd0;
      dropped <= 1'b0;
    end else begin
      dropped <= take && is_word && !started;
      if (note_pending)
        note_pending <= 1'b0;

      if (take && kind == ENTRY_START) begin
        started <= 1'b1;
        burst_addr <= in_data[23:0];
        burst_count <= 9'd0;
        column <= in_data[8:0];
        tag <= in_data[31:24];
      end else if (store_word) begin
        column <= column + 1'b1;
        if (close_burst) begin
          burst_addr <= next_addr;
          burst_count <= 9'd0;
        end else begin
          burst_count <= next_count;
        end
        if (kind == ENTRY_LAST) begin
          started <= 1'b0;
          if (REPORT_ON_LAST) begin
            note_pending <= 1'b1;
            note_word <= {24'd0, tag};
          end
        end
      end else if (take && kind == ENTRY_END && !REPORT_ON_LAST) begin
        // an END inside an open burst closes it first
        started <= 1'b0;
        burst_count <= 9'd0;
        if (started && burst_count != 0) begin
          note_pending <= 1'b1;
          note_word <= in_data[31:0];
        end
      end
    end
  end

  // data words
  wire data_out_valid;
  mem_fifo #(.WIDTH(32), .DEPTH_LOG2(9)) data_fifo (
    .clk(clk), .rst(rst),
    .in_valid(store_word), .in_ready(data_room), .in_data(in_data[31:0]),
    .out_valid(data_out_valid), .out_ready(data_pull), .out_data(data_word),
    .level(data_level)
  );

  // descriptors
  always @(posedge clk or posedge rst)
    if (rst)
      desc_push_q <= 1'b0;
    else
      desc_push_q <= desc_push;

  always @(posedge clk)
    desc_in_q <= desc_in;

  wire [32:0] head;
  mem_fifo #(.WIDTH(33), .DEPTH_LOG2(4)) desc_fifo (
    .clk(clk), .rst(rst),
    .in_valid(desc_push_q), .in_ready(), .in_data(desc_in_q),
    .out_valid(head_valid), .out_ready(head_pop), .out_data(head),
    .level(desc_level)
  );

  assign head_note = head[32];
  assign head_word = head[31:0];

endmodule
