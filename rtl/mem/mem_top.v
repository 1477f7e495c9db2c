// Memory unit: SDRAM controller, arbiter and the four client DMAs.
//
// Row and image writes are staged whole in block RAM and handed to the
// controller as bursts of at most 256 words inside one page. Segment and
// image reads are split the same way. The arbiter takes one access at a
// time, with refresh first, then rows, segments, image reads and image
// writes, so the image writer gets whatever the others leave. The fan-beam
// upgrade (FANBEAM = 1) adds fan-row writes right after refresh and gather
// reads after the rows.
module mem_top #(
  parameter FAST_SIM = 0,
  parameter FANBEAM  = 0
) (
  input             clk,
  input             rst,

  output            sdram_cke,
  output            sdram_cs_n,
  output            sdram_ras_n,
  output            sdram_cas_n,
  output            sdram_we_n,
  output     [1:0]  sdram_ba,
  output     [12:0] sdram_a,
  output     [3:0]  sdram_dqm,
  output     [31:0] sdram_dq_o,
  output     [31:0] sdram_dq_oe_n,
  input      [31:0] sdram_dq_i,

  output            initialised,

  input             row_valid,
  output            row_ready,
  input      [35:0] row_data,
  output reg        rep_valid,
  output reg [7:0]  rep_data,

  input             seg_req_valid,
  output            seg_req_ready,
  input      [35:0] seg_req_data,
  output            seg_rsp_valid,
  input             seg_rsp_ready,
  output     [35:0] seg_rsp_data,

  input             img_valid,
  output            img_ready,
  input      [35:0] img_data,
  output reg        imgdone_valid,
  output reg [31:0] imgdone_data,

  input             rd_req_valid,
  output            rd_req_ready,
  input      [23:0] rd_req_addr,
  input      [8:0]  rd_req_count,
  output reg        rd_data_valid,
  output reg [31:0] rd_data,

  input             fan_valid,
  output            fan_ready,
  input      [35:0] fan_data,
  output            fanrep_valid,
  output     [7:0]  fanrep_tag,

  input             gat_req_valid,
  output            gat_req_ready,
  input      [35:0] gat_req_data,
  output            gat_rsp_valid,
  input             gat_rsp_ready,
  output     [35:0] gat_rsp_data,

  input             reg_stb,
  input             reg_we,
  input      [19:0] reg_addr,
  input      [31:0] reg_wdata,
  output reg        reg_ack,
  output reg [31:0] reg_rdata,
  output reg        reg_err
);

  // The client number is two bits wide in the shipping image, so that its
  // logic stays exactly as it was before the fan-beam clients.
  localparam CLIENT_BITS = FANBEAM ? 3 : 2;

  localparam [CLIENT_BITS-1:0] CLIENT_ROW     = 0;
  localparam [CLIENT_BITS-1:0] CLIENT_SEGMENT = 1;
  localparam [CLIENT_BITS-1:0] CLIENT_IMGREAD = 2;
  localparam [CLIENT_BITS-1:0] CLIENT_IMGWR   = 3;
  localparam [2:0]             CLIENT_FAN     = 4;
  localparam [2:0]             CLIENT_GATHER  = 5;

  // read words come back tagged with these in ret_tag[7:6]
  localparam [1:0] TAG_SEGMENT = 2'd1;
  localparam [1:0] TAG_IMGREAD = 2'd2;
  localparam [1:0] TAG_GATHER  = 2'd3;

  localparam [1:0] RET_START = 2'd1;

  // controller
  wire        acc_ready;
  reg         arb_valid;
  reg  [CLIENT_BITS-1:0] arb_client;
  reg         arb_write;
  reg  [23:0] arb_addr;
  reg  [7:0]  arb_len;
  reg  [7:0]  arb_tag;
  reg         arb_first;
  reg         arb_last;
  wire        arb_len_high;
  wire        arb_gather;
  wire [3:0]  arb_runs_m1;
  wire        wr_pull;
  reg  [31:0] wr_word;
  wire        ret_valid;
  wire [1:0]  ret_kind;
  wire [7:0]  ret_tag;
  wire [31:0] ret_data;
  wire        ctrl_idle;
  wire        refreshed;
  wire [8:0]  run_col;
  wire [5:0]  run_len_m1;
  wire        run_pop;

  wire accept = acc_ready && arb_valid;

  // A granted descriptor leaves its queue one cycle after the accept, so the
  // controller's ready never reaches a queue's read side in the same cycle.
  // The arbiter ignores a head whose pop is still pending.
  reg row_pop_access, img_pop_access;

  always @(posedge clk or posedge rst)
    if (rst) begin
      row_pop_access <= 1'b0;
      img_pop_access <= 1'b0;
    end else begin
      row_pop_access <= accept && arb_client == CLIENT_ROW;
      img_pop_access <= accept && arb_client == CLIENT_IMGWR;
    end

  mem_sdram #(.FAST_SIM(FAST_SIM), .GATHER(FANBEAM)) sdram (
    .clk(clk), .rst(rst),
    .initialised(initialised), .refreshed(refreshed),
    .acc_ready(acc_ready), .acc_valid(arb_valid), .acc_write(arb_write),
    .acc_addr(arb_addr), .acc_len({arb_len_high, arb_len}), .acc_tag(arb_tag),
    .acc_first(arb_first), .acc_last(arb_last),
    .acc_gather(arb_gather), .acc_runs_m1(arb_runs_m1),
    .run_col(run_col), .run_len_m1(run_len_m1), .run_pop(run_pop),
    .wr_pull(wr_pull), .wr_data(wr_word),
    .ret_valid(ret_valid), .ret_kind(ret_kind), .ret_tag(ret_tag), .ret_data(ret_data),
    .idle(ctrl_idle),
    .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n),
    .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n), .sdram_ba(sdram_ba),
    .sdram_a(sdram_a), .sdram_dqm(sdram_dqm), .sdram_dq_o(sdram_dq_o),
    .sdram_dq_oe_n(sdram_dq_oe_n), .sdram_dq_i(sdram_dq_i)
  );

  // fan-beam clients, absent from the shipping image
  wire        pull_fan;
  wire        fan_pop_access, gat_pop_access;

  wire        fan_burst_valid;
  wire [23:0] fan_burst_addr;
  wire [5:0]  fan_burst_len_m1;
  wire [31:0] fan_word;
  wire        fan_dropped;

  wire        gat_access_valid;
  wire [14:0] gat_page;
  wire [8:0]  gat_words_m1;
  wire [3:0]  gat_runs_m1;
  wire [3:0]  gat_gen;
  wire        gat_dropped;

  wire [31:0] count_fan_rows;
  wire [31:0] count_gathers;
  wire [31:0] count_gather_words;
  wire [15:0] wait_max_fan;
  wire [15:0] wait_max_gather;

  // row and image write staging
  reg         pull_row;

  wire        row_head_valid, row_head_note;
  wire [31:0] row_head_word, row_word;
  wire        row_dropped;
  wire        row_pop_note = ctrl_idle && row_head_valid && row_head_note;

  mem_wr_stage #(.REPORT_ON_LAST(1)) row_stage (
    .clk(clk), .rst(rst),
    .in_valid(row_valid), .in_ready(row_ready), .in_data(row_data),
    .head_valid(row_head_valid), .head_note(row_head_note), .head_word(row_head_word),
    .head_pop(row_pop_access || row_pop_note),
    .data_pull(wr_pull && pull_row), .data_word(row_word),
    .dropped(row_dropped)
  );

  wire        img_head_valid, img_head_note;
  wire [31:0] img_head_word, img_word;
  wire        img_dropped;
  wire        img_pop_note = ctrl_idle && img_head_valid && img_head_note;

  mem_wr_stage #(.REPORT_ON_LAST(0)) img_stage (
    .clk(clk), .rst(rst),
    .in_valid(img_valid), .in_ready(img_ready), .in_data(img_data),
    .head_valid(img_head_valid), .head_note(img_head_note), .head_word(img_head_word),
    .head_pop(img_pop_access || img_pop_note),
    .data_pull(FANBEAM ? wr_pull && !pull_row && !pull_fan : wr_pull && !pull_row), .data_word(img_word),
    .dropped(img_dropped)
  );

  // a register after each block RAM, then the select
  reg [31:0] row_word_q, img_word_q;
  always @(posedge clk) begin
    row_word_q <= row_word;
    img_word_q <= img_word;
    if (FANBEAM)
      wr_word <= pull_fan ? fan_word : pull_row ? row_word_q : img_word_q;
    else
      wr_word <= pull_row ? row_word_q : img_word_q;
  end

  // reports, passed on only when the controller is idle, so every burst
  // queued before them has been written and precharged
  always @(posedge clk or posedge rst) begin
    if (rst) begin
      rep_valid <= 1'b0;
      rep_data <= 8'd0;
      imgdone_valid <= 1'b0;
      imgdone_data <= 32'd0;
      pull_row <= 1'b0;
    end else begin
      rep_valid <= row_pop_note;
      if (row_pop_note)
        rep_data <= row_head_word[7:0];
      imgdone_valid <= img_pop_note;
      if (img_pop_note)
        imgdone_data <= img_head_word;
      if (accept)
        pull_row <= arb_client == CLIENT_ROW;
    end
  end

  // segment reads
  reg         seg_busy;
  reg  [3:0]  seg_gen;
  reg  [23:0] seg_addr;
  reg  [7:0]  seg_left_m1;
  reg         seg_first;
  reg  [9:0]  rsp_committed;

  // Lengths are kept minus one, so the page remainder is the inverted
  // column. The chunk is registered from the state of the cycle before, and
  // a request is held back for one cycle after every change of that state.
  reg         seg_settled;
  reg  [7:0]  seg_len;
  reg         seg_final;
  wire [8:0]  seg_room_m1 = ~seg_addr[8:0];
  wire        seg_fits = {1'b0, seg_left_m1} <= seg_room_m1;

  always @(posedge clk) begin
    seg_len <= seg_fits ? seg_left_m1 : seg_room_m1[7:0];
    seg_final <= seg_fits;
  end

  wire        seg_room = rsp_committed <= 10'd255;
  wire        seg_accept = accept && arb_client == CLIENT_SEGMENT;
  wire        rsp_in_ready;
  wire [9:0]  rsp_level;

  // Ports open one cycle after the reset ends, from a local flop, so the
  // reset net stays out of the handshake paths.
  reg alive;

  always @(posedge clk or posedge rst)
    if (rst)
      alive <= 1'b0;
    else
      alive <= 1'b1;

  assign seg_req_ready = alive && !seg_busy;

  always @(posedge clk or posedge rst) begin
    if (rst) begin
      seg_settled <= 1'b0;
      seg_busy <= 1'b0;
      seg_gen <= 4'd0;
      seg_addr <= 24'd0;
      seg_left_m1 <= 8'd0;
      seg_first <= 1'b0;
      rsp_committed <= 10'd0;
    end else begin
      seg_settled <= !(seg_req_valid && seg_req_ready) && !seg_accept;
      if (seg_req_valid && seg_req_ready) begin
        seg_busy <= 1'b1;
        seg_gen <= seg_req_data[35:32];
        seg_addr <= seg_req_data[31:8];
        seg_left_m1 <= seg_req_data[7:0];
        seg_first <= 1'b1;
      end else if (seg_accept) begin
        seg_addr <= seg_addr + {16'd0, seg_len} + 24'd1;
        seg_left_m1 <= seg_left_m1 - seg_len - 8'd1;
        seg_first <= 1'b0;
        if (seg_final)
          seg_busy <= 1'b0;
      end
      // entries promised to the response buffer: words and the START
      rsp_committed <= rsp_committed + (seg_accept ? {2'b00, seg_len} + (seg_first ? 10'd2 : 10'd1) : 10'd0)
                     - (seg_rsp_valid && seg_rsp_ready);
    end
  end

  wire ret_segment = ret_valid && ret_tag[7:6] == TAG_SEGMENT;
  wire [35:0] rsp_entry = ret_kind == RET_START ? {4'd1, 28'd0, ret_tag[3:0]}
                                                : {2'b00, ret_kind, ret_data};

  mem_fifo #(.WIDTH(36), .DEPTH_LOG2(9)) rsp_fifo (
    .clk(clk), .rst(rst),
    .in_valid(ret_segment), .in_ready(rsp_in_ready), .in_data(rsp_entry),
    .out_valid(seg_rsp_valid), .out_ready(seg_rsp_ready), .out_data(seg_rsp_data),
    .level(rsp_level)
  );

  // image reads, split at 256 words and at page ends like the segments
  reg         rd_busy;
  reg  [23:0] rd_addr;
  reg  [8:0]  rd_left_m1;
  reg         rd_settled;
  reg  [7:0]  rd_len;
  reg         rd_final;
  wire [8:0]  rd_room_m1 = ~rd_addr[8:0];
  wire [7:0]  rd_limit_m1 = rd_left_m1[8] ? 8'd255 : rd_left_m1[7:0];
  wire        rd_fits = {1'b0, rd_limit_m1} <= rd_room_m1;

  always @(posedge clk) begin
    rd_len <= rd_fits ? rd_limit_m1 : rd_room_m1[7:0];
    rd_final <= rd_fits && !rd_left_m1[8];
  end

  wire        rd_accept = accept && arb_client == CLIENT_IMGREAD;

  assign rd_req_ready = alive && !rd_busy;

  always @(posedge clk or posedge rst) begin
    if (rst) begin
      rd_settled <= 1'b0;
      rd_busy <= 1'b0;
      rd_addr <= 24'd0;
      rd_left_m1 <= 9'd0;
      rd_data_valid <= 1'b0;
      rd_data <= 32'd0;
    end else begin
      rd_settled <= !(rd_req_valid && rd_req_ready) && !rd_accept;
      if (rd_req_valid && rd_req_ready) begin
        rd_busy <= 1'b1;
        rd_addr <= rd_req_addr;
        rd_left_m1 <= rd_req_count;
      end else if (rd_accept) begin
        rd_addr <= rd_addr + {16'd0, rd_len} + 24'd1;
        rd_left_m1 <= rd_left_m1 - {1'b0, rd_len} - 9'd1;
        if (rd_final)
          rd_busy <= 1'b0;
      end
      rd_data_valid <= ret_valid && ret_tag[7:6] == TAG_IMGREAD;
      rd_data <= ret_data;
    end
  end

  wire fan_request, gat_request;
  wire seg_request_q, rd_request_q;

  generate
    if (FANBEAM) begin : fanbeam
      assign fan_request = fan_burst_valid && !fan_pop_access;
      assign gat_request = gat_access_valid && !gat_pop_access;

      // The segment and image read requests are registered from the terms
      // of their next cycle, to take the room compare and the settle flops
      // off the arbiter of six clients. Each equals the shipping image's
      // request in every cycle. A grant holds the request low for the next
      // cycle anyway, so only a response read can change the room.
      reg  seg_early, rd_early;
      wire room_next = rsp_committed <= 10'd255 ||
                       (seg_rsp_valid && seg_rsp_ready && rsp_committed == 10'd256);

      always @(posedge clk or posedge rst)
        if (rst) begin
          seg_early <= 1'b0;
          rd_early <= 1'b0;
        end else begin
          seg_early <= seg_busy && !(seg_req_valid && seg_req_ready) && !seg_accept && room_next;
          rd_early <= rd_busy && !(rd_req_valid && rd_req_ready) && !rd_accept;
        end

      assign seg_request_q = seg_early;
      assign rd_request_q = rd_early;

      wire [31:0] fan_ram_word;

      mem_fan_stage fan_stage (
        .clk(clk), .rst(rst),
        .in_valid(fan_valid), .in_ready(fan_ready), .in_data(fan_data),
        .burst_valid(fan_burst_valid), .burst_addr(fan_burst_addr),
        .burst_len_m1(fan_burst_len_m1), .burst_granted(fan_pop_access),
        .data_pull(wr_pull && pull_fan), .data_word(fan_ram_word),
        .ctrl_idle(ctrl_idle), .report_valid(fanrep_valid), .report_tag(fanrep_tag),
        .dropped(fan_dropped)
      );

      // a register after the block RAM, as for the rows
      reg [31:0] fan_word_q;
      reg        pull_fan_q;

      always @(posedge clk)
        fan_word_q <= fan_ram_word;

      always @(posedge clk or posedge rst)
        if (rst)
          pull_fan_q <= 1'b0;
        else if (accept)
          pull_fan_q <= arb_client == CLIENT_FAN;

      assign fan_word = fan_word_q;
      assign pull_fan = pull_fan_q;

      wire ret_gather = ret_valid && ret_tag[7:6] == TAG_GATHER;

      mem_gather gather (
        .clk(clk), .rst(rst),
        .req_valid(gat_req_valid), .req_ready(gat_req_ready), .req_data(gat_req_data),
        .access_valid(gat_access_valid), .access_page(gat_page),
        .access_words_m1(gat_words_m1), .access_runs_m1(gat_runs_m1),
        .access_gen(gat_gen), .access_granted(gat_pop_access),
        .run_col(run_col), .run_len_m1(run_len_m1), .run_pop(run_pop),
        .ret_valid(ret_gather), .ret_entry(rsp_entry),
        .rsp_valid(gat_rsp_valid), .rsp_ready(gat_rsp_ready), .rsp_data(gat_rsp_data),
        .dropped(gat_dropped)
      );

      reg fan_pop, gat_pop;

      always @(posedge clk or posedge rst)
        if (rst) begin
          fan_pop <= 1'b0;
          gat_pop <= 1'b0;
        end else begin
          fan_pop <= accept && arb_client == CLIENT_FAN;
          gat_pop <= accept && arb_client == CLIENT_GATHER;
        end

      assign fan_pop_access = fan_pop;
      assign gat_pop_access = gat_pop;

      // counters
      reg [31:0] fan_rows;
      reg [31:0] gathers;
      reg [31:0] gather_words;
      reg [15:0] wait_fan, wait_fan_max;
      reg [15:0] wait_gather, wait_gather_max;

      always @(posedge clk or posedge rst) begin
        if (rst) begin
          fan_rows <= 32'd0;
          gathers <= 32'd0;
          gather_words <= 32'd0;
          wait_fan <= 16'd0;
          wait_fan_max <= 16'd0;
          wait_gather <= 16'd0;
          wait_gather_max <= 16'd0;
        end else begin
          fan_rows <= fan_rows + fanrep_valid;
          gathers <= gathers + gat_pop_access;
          gather_words <= gather_words + (ret_gather && ret_kind != RET_START);

          if (accept && arb_client == CLIENT_FAN) begin
            wait_fan <= 16'd0;
            if (wait_fan > wait_fan_max)
              wait_fan_max <= wait_fan;
          end else if (fan_request && wait_fan != 16'hFFFF) begin
            wait_fan <= wait_fan + 1'b1;
          end

          if (accept && arb_client == CLIENT_GATHER) begin
            wait_gather <= 16'd0;
            if (wait_gather > wait_gather_max)
              wait_gather_max <= wait_gather;
          end else if (gat_request && wait_gather != 16'hFFFF) begin
            wait_gather <= wait_gather + 1'b1;
          end
        end
      end

      assign count_fan_rows = fan_rows;
      assign count_gathers = gathers;
      assign count_gather_words = gather_words;
      assign wait_max_fan = wait_fan_max;
      assign wait_max_gather = wait_gather_max;

    end else begin : shipping

      assign fan_ready = 1'b0;
      assign fanrep_valid = 1'b0;
      assign fanrep_tag = 8'd0;
      assign gat_req_ready = 1'b0;
      assign gat_rsp_valid = 1'b0;
      assign gat_rsp_data = 36'd0;
      assign fan_burst_valid = 1'b0;
      assign fan_burst_addr = 24'd0;
      assign fan_burst_len_m1 = 6'd0;
      assign fan_word = 32'd0;
      assign pull_fan = 1'b0;
      assign fan_dropped = 1'b0;
      assign gat_access_valid = 1'b0;
      assign gat_page = 15'd0;
      assign gat_words_m1 = 9'd0;
      assign gat_runs_m1 = 4'd0;
      assign gat_gen = 4'd0;
      assign gat_dropped = 1'b0;
      assign run_col = 9'd0;
      assign run_len_m1 = 6'd0;
      assign count_fan_rows = 32'd0;
      assign count_gathers = 32'd0;
      assign count_gather_words = 32'd0;
      assign wait_max_fan = 16'd0;
      assign wait_max_gather = 16'd0;

      assign fan_pop_access = 1'b0;
      assign gat_pop_access = 1'b0;
      assign fan_request = 1'b0;
      assign gat_request = 1'b0;
      assign seg_request_q = 1'b0;
      assign rd_request_q = 1'b0;

    end
  endgenerate

  // arbiter, registered one cycle ahead of the controller
  wire row_request = row_head_valid && !row_head_note && !row_pop_access;
  wire seg_request = FANBEAM ? seg_request_q : seg_busy && seg_settled && seg_room;
  wire rd_request  = FANBEAM ? rd_request_q : rd_busy && rd_settled;
  wire img_request = img_head_valid && !img_head_note && !img_pop_access;

  generate
    if (FANBEAM) begin : fanbeam_arbiter
      reg       len_high;
      reg       gather_access;
      reg [3:0] runs_m1;

      always @(posedge clk or posedge rst) begin
        if (rst) begin
          arb_valid <= 1'b0;
          arb_client <= CLIENT_ROW;
          arb_write <= 1'b0;
          arb_addr <= 24'd0;
          arb_len <= 8'd0;
          len_high <= 1'b0;
          arb_tag <= 8'd0;
          arb_first <= 1'b0;
          arb_last <= 1'b0;
          gather_access <= 1'b0;
          runs_m1 <= 4'd0;
        end else if (accept || !initialised) begin
          arb_valid <= 1'b0;
        end else begin
          arb_valid <= fan_request || row_request || gat_request || seg_request || rd_request || img_request;
          arb_first <= 1'b0;
          arb_last <= 1'b0;
          arb_tag <= 8'd0;
          gather_access <= 1'b0;
          runs_m1 <= 4'd0;
          len_high <= 1'b0;
          if (fan_request) begin
            arb_client <= CLIENT_FAN;
            arb_write <= 1'b1;
            arb_addr <= fan_burst_addr;
            arb_len <= {2'd0, fan_burst_len_m1};
          end else if (row_request) begin
            arb_client <= CLIENT_ROW;
            arb_write <= 1'b1;
            arb_addr <= row_head_word[31:8];
            arb_len <= row_head_word[7:0];
          end else if (gat_request) begin
            arb_client <= CLIENT_GATHER;
            arb_write <= 1'b0;
            arb_addr <= {gat_page, 9'd0};
            {len_high, arb_len} <= gat_words_m1;
            arb_tag <= {TAG_GATHER, 2'b00, gat_gen};
            arb_first <= 1'b1;
            arb_last <= 1'b1;
            gather_access <= 1'b1;
            runs_m1 <= gat_runs_m1;
          end else if (seg_request) begin
            arb_client <= CLIENT_SEGMENT;
            arb_write <= 1'b0;
            arb_addr <= seg_addr;
            arb_len <= seg_len;
            arb_tag <= {TAG_SEGMENT, 2'b00, seg_gen};
            arb_first <= seg_first;
            arb_last <= seg_final;
          end else if (rd_request) begin
            arb_client <= CLIENT_IMGREAD;
            arb_write <= 1'b0;
            arb_addr <= rd_addr;
            arb_len <= rd_len;
            arb_tag <= {TAG_IMGREAD, 6'd0};
          end else begin
            arb_client <= CLIENT_IMGWR;
            arb_write <= 1'b1;
            arb_addr <= img_head_word[31:8];
            arb_len <= img_head_word[7:0];
          end
        end
      end

      assign arb_len_high = len_high;
      assign arb_gather = gather_access;
      assign arb_runs_m1 = runs_m1;

    end else begin : shipping_arbiter

      always @(posedge clk or posedge rst) begin
        if (rst) begin
          arb_valid <= 1'b0;
          arb_client <= CLIENT_ROW;
          arb_write <= 1'b0;
          arb_addr <= 24'd0;
          arb_len <= 8'd0;
          arb_tag <= 8'd0;
          arb_first <= 1'b0;
          arb_last <= 1'b0;
        end else if (accept || !initialised) begin
          arb_valid <= 1'b0;
        end else begin
          arb_valid <= row_request || seg_request || rd_request || img_request;
          arb_first <= 1'b0;
          arb_last <= 1'b0;
          arb_tag <= 8'd0;
          if (row_request) begin
            arb_client <= CLIENT_ROW;
            arb_write <= 1'b1;
            arb_addr <= row_head_word[31:8];
            arb_len <= row_head_word[7:0];
          end else if (seg_request) begin
            arb_client <= CLIENT_SEGMENT;
            arb_write <= 1'b0;
            arb_addr <= seg_addr;
            arb_len <= seg_len;
            arb_tag <= {TAG_SEGMENT, 2'b00, seg_gen};
            arb_first <= seg_first;
            arb_last <= seg_final;
          end else if (rd_request) begin
            arb_client <= CLIENT_IMGREAD;
            arb_write <= 1'b0;
            arb_addr <= rd_addr;
            arb_len <= rd_len;
            arb_tag <= {TAG_IMGREAD, 6'd0};
          end else begin
            arb_client <= CLIENT_IMGWR;
            arb_write <= 1'b1;
            arb_addr <= img_head_word[31:8];
            arb_len <= img_head_word[7:0];
          end
        end
      end

      assign arb_len_high = 1'b0;
      assign arb_gather = 1'b0;
      assign arb_runs_m1 = 4'd0;

    end
  endgenerate

  // counters
  reg [31:0] count_refresh;
  reg [31:0] count_rows;
  reg [31:0] count_segments;
  reg [31:0] count_img_writes;
  reg [31:0] count_img_reads;
  reg [31:0] count_dropped;
  reg [15:0] wait_now [0:3];
  reg [15:0] wait_max [0:3];

  wire [3:0] waiting = {img_request, rd_request, seg_request, row_request};

  integer c;

  always @(posedge clk or posedge rst) begin
    if (rst) begin
      count_refresh <= 32'd0;
      count_rows <= 32'd0;
      count_segments <= 32'd0;
      count_img_writes <= 32'd0;
      count_img_reads <= 32'd0;
      count_dropped <= 32'd0;
      for (c = 0; c < 4; c = c + 1) begin
        wait_now[c] <= 16'd0;
        wait_max[c] <= 16'd0;
      end
    end else begin
      count_refresh <= count_refresh + refreshed;
      count_rows <= count_rows + row_pop_note;
      count_segments <= count_segments + (seg_req_valid && seg_req_ready);
      count_img_writes <= count_img_writes + img_pop_access;
      count_img_reads <= count_img_reads + (rd_req_valid && rd_req_ready);
      if (FANBEAM)
        count_dropped <= count_dropped + row_dropped + img_dropped + fan_dropped + gat_dropped;
      else
        count_dropped <= count_dropped + row_dropped + img_dropped;

      // cycles from a client's request to its grant
      for (c = 0; c < 4; c = c + 1) begin
        if (accept && arb_client == c[CLIENT_BITS-1:0]) begin
          wait_now[c] <= 16'd0;
          if (wait_now[c] > wait_max[c])
            wait_max[c] <= wait_now[c];
        end else if (waiting[c] && wait_now[c] != 16'hFFFF) begin
          wait_now[c] <= wait_now[c] + 1'b1;
        end
      end
    end
  end

  // The upgrade reads its sixteen registers through one select on the low
  // address bits. With its five registers nested in the default of the
  // shipping case, the decode took about 1,000 LUTs more.
  wire [31:0] fan_rdata;

  generate
    if (FANBEAM) begin : fanbeam_read
      reg [31:0] rdata;

      always @(*)
        case (reg_addr[3:0])
          4'h0: rdata = {31'd0, initialised};
          4'h1: rdata = count_refresh;
          4'h2: rdata = count_rows;
          4'h3: rdata = count_segments;
          4'h4: rdata = count_img_writes;
          4'h5: rdata = count_img_reads;
          4'h6: rdata = {16'd0, wait_max[0]};
          4'h7: rdata = {16'd0, wait_max[1]};
          4'h8: rdata = {16'd0, wait_max[2]};
          4'h9: rdata = {16'd0, wait_max[3]};
          4'hA: rdata = count_dropped;
          4'hB: rdata = count_fan_rows;
          4'hC: rdata = count_gathers;
          4'hD: rdata = count_gather_words;
          4'hE: rdata = {16'd0, wait_max_fan};
          default: rdata = {16'd0, wait_max_gather};
        endcase

      assign fan_rdata = rdata;
    end else begin : shipping_read
      assign fan_rdata = 32'd0;
    end
  endgenerate

  // local register port, every register read-only
  always @(posedge clk or posedge rst) begin
    if (rst) begin
      reg_ack <= 1'b0;
      reg_err <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      reg_ack <= reg_stb;
      reg_err <= 1'b0;
      reg_rdata <= 32'd0;
      // with reg_err, reg_rdata[1:0] = 3 tells the bridge the address is not mapped
      if (reg_stb) begin
        if (reg_we || reg_addr[19:8] != 12'h030) begin
          reg_err <= 1'b1;
          reg_rdata <= 32'd3;
        end else if (FANBEAM) begin
          if (reg_addr[7:4] != 4'h0) begin
            reg_err <= 1'b1;
            reg_rdata <= 32'd3;
          end else
            reg_rdata <= fan_rdata;
        end else begin
          case (reg_addr[7:0])
            8'h00: reg_rdata <= {31'd0, initialised};
            8'h01: reg_rdata <= count_refresh;
            8'h02: reg_rdata <= count_rows;
            8'h03: reg_rdata <= count_segments;
            8'h04: reg_rdata <= count_img_writes;
            8'h05: reg_rdata <= count_img_reads;
            8'h06: reg_rdata <= {16'd0, wait_max[0]};
            8'h07: reg_rdata <= {16'd0, wait_max[1]};
            8'h08: reg_rdata <= {16'd0, wait_max[2]};
            8'h09: reg_rdata <= {16'd0, wait_max[3]};
            8'h0A: reg_rdata <= count_dropped;
            default: begin
              reg_err <= 1'b1;
              reg_rdata <= 32'd3;
            end
          endcase
        end
      end
    end
  end

endmodule
