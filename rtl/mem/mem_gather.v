// Gather requests and responses.
//
// A request is collected into a queue of runs, and one access descriptor
// (page, runs, words, generation) is queued when it closes, so the arbiter
// only sees whole accesses. The controller pops one run at each READ. The
// response buffer takes an access only when its START and all of its words
// fit, counted as entries promised but not yet read by the client.
module mem_gather (
  input             clk,
  input             rst,

  input             req_valid,
  output            req_ready,
  input      [35:0] req_data,

  // next access for the arbiter, popped one cycle after its grant
  output            access_valid,
  output     [14:0] access_page,
  output     [8:0]  access_words_m1,
  output     [3:0]  access_runs_m1,
  output     [3:0]  access_gen,
  input             access_granted,

  output     [8:0]  run_col,
  output     [5:0]  run_len_m1,
  input             run_pop,

  input             ret_valid,
  input      [35:0] ret_entry,

  output            rsp_valid,
  input             rsp_ready,
  output     [35:0] rsp_data,

  output reg        dropped
);

  localparam [3:0] ENTRY_START = 4'd1;
  localparam [3:0] ENTRY_DATA  = 4'd2;
  localparam [3:0] ENTRY_LAST  = 4'd3;

  wire [5:0] run_level;
  wire [3:0] desc_level;
  reg        room;

  // Registered, so it misses the pushes of the cycle before, and of the
  // descriptor register as well. Being cleared by the reset, it also keeps
  // the port closed until one cycle after the reset ends.
  always @(posedge clk or posedge rst)
    if (rst)
      room <= 1'b0;
    else
      room <= run_level <= 6'd30 && desc_level <= 4'd5;

  assign req_ready = room;

  // collecting
  reg        open;
  reg [14:0] page;
  reg [3:0]  gen;
  reg [4:0]  runs;
  reg [9:0]  words;

  wire [3:0] kind = req_data[35:32];
  wire       take = req_valid && req_ready;
  wire       take_start = take && kind == ENTRY_START;
  wire       take_run = take && open && (kind == ENTRY_DATA || kind == ENTRY_LAST);

  // An access ends at its LAST, at its 16th run, or at 512 words, where
  // the run that passes the limit is cut short. Entries after a cut find no
  // open access and are dropped.
  wire [5:0] asked_m1 = req_data[14:9];
  wire [9:0] words_after = words + {4'd0, asked_m1} + 10'd1;
  wire       over = words_after > 10'd512;
  wire [5:0] run_m1 = over ? ~words[5:0] : asked_m1;
  wire [9:0] words_total = over ? 10'd512 : words_after;
  wire       close_run = take_run && (kind == ENTRY_LAST || runs == 5'd15 || words_after >= 10'd512);
  wire       close_cut = take_start && open && runs != 5'd0;

  reg        desc_push;
  reg [31:0] desc_in;

  always @(*) begin
    desc_push = close_run || close_cut;
    desc_in = {page, words[8:0] - 9'd1, runs[3:0] - 4'd1, gen};
    if (close_run)
      desc_in = {page, words_total[8:0] - 9'd1, runs[3:0], gen};
  end

  // The descriptor enters its queue one cycle after the access closes, to
  // keep the word count off the queue's level update.
  reg        desc_push_q;
  reg [31:0] desc_in_q;

  always @(posedge clk or posedge rst)
    if (rst)
      desc_push_q <= 1'b0;
    else
      desc_push_q <= desc_push;

  always @(posedge clk)
    desc_in_q <= desc_in;

  always @(posedge clk or posedge rst) begin
    if (rst) begin
      open <= 1'b0;
      page <= 15'd0;
      gen <= 4'd0;
      runs <= 5'd0;
      words <= 10'd0;
      dropped <= 1'b0;
    end else begin
      dropped <= take && !take_start && !take_run;
      if (take_start) begin
        open <= 1'b1;
        page <= req_data[14:0];
        gen <= req_data[31:28];
        runs <= 5'd0;
        words <= 10'd0;
      end else if (take_run) begin
        runs <= runs + 1'b1;
        words <= words_total;
        if (close_run)
          open <= 1'b0;
      end
    end
  end

  mem_fifo #(.WIDTH(15), .DEPTH_LOG2(5)) run_fifo (
    .clk(clk), .rst(rst),
    .in_valid(take_run), .in_ready(), .in_data({run_m1, req_data[8:0]}),
    .out_valid(), .out_ready(run_pop), .out_data({run_len_m1, run_col}),
    .level(run_level)
  );

  wire [31:0] head;
  wire        head_valid;

  mem_fifo #(.WIDTH(32), .DEPTH_LOG2(3)) desc_fifo (
    .clk(clk), .rst(rst),
    .in_valid(desc_push_q), .in_ready(), .in_data(desc_in_q),
    .out_valid(head_valid), .out_ready(access_granted), .out_data(head),
    .level(desc_level)
  );

  assign access_page = head[31:17];
  assign access_words_m1 = head[16:8];
  assign access_runs_m1 = head[7:4];
  assign access_gen = head[3:0];

  // Entries promised to the response buffer: the START and the words of
  // every access granted, less those read. The room check is registered
  // from the head of the cycle before, so a head is offered only once it
  // has been there for a whole cycle.
  reg  [9:0] committed;
  reg        fits;
  reg        head_seen;
  wire       rsp_pop = rsp_valid && rsp_ready;

  always @(posedge clk or posedge rst) begin
    if (rst) begin
      committed <= 10'd0;
      fits <= 1'b0;
      head_seen <= 1'b0;
    end else begin
      committed <= committed + (access_granted ? {1'b0, access_words_m1} + 10'd2 : 10'd0) - {9'd0, rsp_pop};
      fits <= committed + {1'b0, access_words_m1} <= 10'd511;
      head_seen <= head_valid && !access_granted;
    end
  end

  assign access_valid = head_valid && head_seen && fits;

  mem_fifo #(.WIDTH(36), .DEPTH_LOG2(9)) rsp_fifo (
    .clk(clk), .rst(rst),
    .in_valid(ret_valid), .in_ready(), .in_data(ret_entry),
    .out_valid(rsp_valid), .out_ready(rsp_ready), .out_data(rsp_data),
    .level()
  );

endmodule
