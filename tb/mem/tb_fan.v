// Unit testbench of mem_top's fan-beam clients, fan-row writes and gathers
`timescale 1ns / 1ps

module tb_fan;

  // 1 fan rows, 2 gathers, 3 every client, 4 memory reset, 5 processing-side reset
  parameter integer CASE       = 1;
  parameter integer RUN_CYCLES = 250000;
  parameter integer SEED       = 1;
  // case 3: a parallel row's 36 gathers all at its start (0), or spread evenly (1)
  parameter integer GATHER_SPREAD = 0;
  // board and I/O delays in ns, see the I/O budget
  parameter real    T_CO       = 3.2;
  parameter real    FLIGHT     = 0.5;

  // wait bounds at the upgrade's load, mem_clk cycles
  parameter integer BOUND_FAN_ROW     = 526;
  parameter integer BOUND_ROW         = 961;
  parameter integer BOUND_GATHER      = 1789;
  parameter integer BOUND_SEGMENT     = 4931;
  parameter integer BOUND_IMAGE_READ  = 8520;
  parameter integer BOUND_IMAGE_WRITE = 79507;
  // with gathers and refresh alone, a running gather of 512 words and one refresh
  parameter integer BOUND_GATHER_ALONE = 526;
  // a fan row's END to its report, with fan rows every 28.9 us
  parameter integer BOUND_FAN_WRITTEN  = 961;

  localparam real    T_CK       = 8.0;
  localparam real    CHIP_DELAY = T_CK / 2 + T_CO + FLIGHT;
  localparam integer SHIPPING   = CASE == 3;

  localparam integer RING_PAGE  = 27856;
  localparam integer RING_VIEWS = 384;
  localparam integer TILES      = 6;

  // The response buffer holds 513 entries. Up to two more may sit in output
  // registers after it, so the room check at the pins allows for them.
  localparam integer RSP_ENTRIES = 513;
  localparam integer RSP_SLACK   = 2;

  // arrivals in mem_clk cycles
  localparam integer FAN_PERIOD   = 3617;
  localparam integer PARALLEL_ROW = 7234;
  localparam integer PAIR_PERIOD    = 14468;
  localparam integer GROUP_PERIOD   = 7272;
  localparam integer IMGREAD_PERIOD = 10173;

  localparam [3:0] T_START = 4'd1;
  localparam [3:0] T_DATA  = 4'd2;
  localparam [3:0] T_LAST  = 4'd3;
  localparam [3:0] T_END   = 4'd4;

  reg clk = 1'b0;
  reg rst = 1'b1;
  always #(T_CK / 2) clk = !clk;

  integer cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  integer seed_state;
  initial seed_state = SEED;
  function integer random_below;
    input integer limit;
    random_below = ($random(seed_state) & 32'h7FFFFFFF) % limit;
  endfunction

  // ------------------------------------------------------------------
  // device under test

  wire        sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire [1:0]  sdram_ba;
  wire [12:0] sdram_a;
  wire [3:0]  sdram_dqm;
  wire [31:0] sdram_dq_o, sdram_dq_oe_n, sdram_dq_i;
  wire        initialised;

  wire        row_valid, row_ready;
  wire [35:0] row_data;
  wire        rep_valid;
  wire [7:0]  rep_data;
  wire        seg_req_valid, seg_req_ready;
  wire [35:0] seg_req_data;
  wire        seg_rsp_valid;
  reg         seg_rsp_ready = 1'b1;
  wire [35:0] seg_rsp_data;
  reg         img_valid = 1'b0;
  wire        img_ready;
  reg  [35:0] img_data = 36'd0;
  wire        imgdone_valid;
  wire [31:0] imgdone_data;
  wire        rd_req_valid, rd_req_ready;
  wire [23:0] rd_req_addr;
  wire [8:0]  rd_req_count;
  wire        rd_data_valid;
  wire [31:0] rd_data;
  wire        fan_valid, fan_ready;
  wire [35:0] fan_data;
  wire        fanrep_valid;
  wire [7:0]  fanrep_tag;
  wire        gat_req_valid, gat_req_ready;
  wire [35:0] gat_req_data;
  wire        gat_rsp_valid;
  reg         gat_rsp_ready = 1'b1;
  wire [35:0] gat_rsp_data;
  reg         reg_stb = 1'b0, reg_we = 1'b0;
  reg  [19:0] reg_addr = 20'd0;
  reg  [31:0] reg_wdata = 32'd0;
  wire        reg_ack, reg_err;
  wire [31:0] reg_rdata;

  mem_top #(.FAST_SIM(1), .FANBEAM(1)) dut (
    .clk(clk), .rst(rst),
    .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n),
    .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n), .sdram_ba(sdram_ba), .sdram_a(sdram_a),
    .sdram_dqm(sdram_dqm), .sdram_dq_o(sdram_dq_o), .sdram_dq_oe_n(sdram_dq_oe_n),
    .sdram_dq_i(sdram_dq_i), .initialised(initialised),
    .row_valid(row_valid), .row_ready(row_ready), .row_data(row_data),
    .rep_valid(rep_valid), .rep_data(rep_data),
    .seg_req_valid(seg_req_valid), .seg_req_ready(seg_req_ready), .seg_req_data(seg_req_data),
    .seg_rsp_valid(seg_rsp_valid), .seg_rsp_ready(seg_rsp_ready), .seg_rsp_data(seg_rsp_data),
    .img_valid(img_valid), .img_ready(img_ready), .img_data(img_data),
    .imgdone_valid(imgdone_valid), .imgdone_data(imgdone_data),
    .rd_req_valid(rd_req_valid), .rd_req_ready(rd_req_ready), .rd_req_addr(rd_req_addr),
    .rd_req_count(rd_req_count), .rd_data_valid(rd_data_valid), .rd_data(rd_data),
    .fan_valid(fan_valid), .fan_ready(fan_ready), .fan_data(fan_data),
    .fanrep_valid(fanrep_valid), .fanrep_tag(fanrep_tag),
    .gat_req_valid(gat_req_valid), .gat_req_ready(gat_req_ready), .gat_req_data(gat_req_data),
    .gat_rsp_valid(gat_rsp_valid), .gat_rsp_ready(gat_rsp_ready), .gat_rsp_data(gat_rsp_data),
    .reg_stb(reg_stb), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata), .reg_err(reg_err)
  );

  // ------------------------------------------------------------------
  // board: output flops to the part, part back to the input flops

  reg         chip_clk = 1'b0;
  reg         chip_cke, chip_cs_n, chip_ras_n, chip_cas_n, chip_we_n;
  reg  [1:0]  chip_ba;
  reg  [12:0] chip_a;
  reg  [3:0]  chip_dqm;
  reg  [31:0] fpga_dq_o, fpga_dq_oe_n;
  reg  [31:0] sdram_dq_i_late;
  wire [31:0] chip_dq;

  // transport delays; sdram_clk leaves its output DDR cell half a period after mem_clk
  always @(clk) chip_clk <= #(CHIP_DELAY) clk;
  always @(sdram_cke) chip_cke <= #(T_CO + FLIGHT) sdram_cke;
  always @(sdram_cs_n) chip_cs_n <= #(T_CO + FLIGHT) sdram_cs_n;
  always @(sdram_ras_n) chip_ras_n <= #(T_CO + FLIGHT) sdram_ras_n;
  always @(sdram_cas_n) chip_cas_n <= #(T_CO + FLIGHT) sdram_cas_n;
  always @(sdram_we_n) chip_we_n <= #(T_CO + FLIGHT) sdram_we_n;
  always @(sdram_ba) chip_ba <= #(T_CO + FLIGHT) sdram_ba;
  always @(sdram_a) chip_a <= #(T_CO + FLIGHT) sdram_a;
  always @(sdram_dqm) chip_dqm <= #(T_CO + FLIGHT) sdram_dqm;
  always @(sdram_dq_o) fpga_dq_o <= #(T_CO + FLIGHT) sdram_dq_o;
  always @(sdram_dq_oe_n) fpga_dq_oe_n <= #(T_CO + FLIGHT) sdram_dq_oe_n;
  always @(chip_dq) sdram_dq_i_late <= #(FLIGHT) chip_dq;
  assign sdram_dq_i = sdram_dq_i_late;

  genvar g;
  generate
    for (g = 0; g < 32; g = g + 1) begin : pads
      assign chip_dq[g] = fpga_dq_oe_n[g] !== 1'b0 ? 1'bz : fpga_dq_o[g];
    end
  endgenerate

  sdram_pair #(.T_POWERUP(2000.0), .POOL_PAGES(4096)) chip (
    .clk(chip_clk), .cke(chip_cke), .cs_n(chip_cs_n), .ras_n(chip_ras_n),
    .cas_n(chip_cas_n), .we_n(chip_we_n), .ba(chip_ba), .a(chip_a), .dqm(chip_dqm),
    .dq(chip_dq)
  );

  // ------------------------------------------------------------------
  // errors

  integer errors = 0;
  reg [8*100-1:0] first_error = "";

  task fail;
    input [8*100-1:0] message;
    begin
      if (errors == 0)
        first_error = message;
      errors = errors + 1;
      if (errors <= 30)
        $display("%0t ERROR tb_fan: %0s", $time, message);
    end
  endtask

  integer bit;
  reg     clash;
  always @(chip.dq_drive or fpga_dq_oe_n) begin
    #0.01;
    clash = 1'b0;
    for (bit = 0; bit < 32; bit = bit + 1)
      if (fpga_dq_oe_n[bit] === 1'b0 && chip.dq_drive[bit] !== 1'bz)
        clash = 1'b1;
    if (clash)
      fail("data bus driven from both ends");
  end

  always @(posedge clk)
    if (cycle > 2 && ^{row_ready, img_ready, seg_req_ready, rd_req_ready, seg_rsp_valid, rep_valid,
                       imgdone_valid, rd_data_valid, reg_ack, initialised, fan_ready, fanrep_valid,
                       gat_req_ready, gat_rsp_valid, sdram_cke, sdram_cs_n, sdram_ras_n,
                       sdram_cas_n, sdram_we_n, sdram_dqm, sdram_dq_oe_n} === 1'bx)
      fail("unknown control output");

  always @(posedge clk)
    if (rst && cycle > 5 && (fan_ready || gat_req_ready || gat_rsp_valid || fanrep_valid ||
                              row_ready || img_ready || seg_req_ready || rd_req_ready ||
                              seg_rsp_valid || rep_valid || imgdone_valid || rd_data_valid))
      fail("a port is active during the memory reset");

  // ------------------------------------------------------------------
  // contents: a word holds its page, column and the write epoch of its
  // 64-word block, and a block is gathered only while no write to it is open

  reg [7:0] block_epoch   [0:262143];
  reg [7:0] block_sent    [0:262143];
  reg       block_loaded  [0:262143];
  integer   blk;
  initial
    for (blk = 0; blk < 262144; blk = blk + 1) begin
      block_epoch[blk] = 8'd0;
      block_sent[blk] = 8'd0;
      block_loaded[blk] = 1'b0;
    end

  function [31:0] ring_word;
    input integer page;
    input integer column;
    input [7:0]   epoch;
    ring_word = {page[14:0], column[8:0], epoch};
  endfunction

  function readable;
    input integer page;
    input integer column;
    readable = (block_loaded[page * 8 + column / 64] || block_epoch[page * 8 + column / 64] != 8'd0) &&
               block_epoch[page * 8 + column / 64] == block_sent[page * 8 + column / 64];
  endfunction

  integer readable_block [0:7];

  // pages that gathers read are loaded straight into the part model
  integer preload_column;
  task preload_page;
    input integer page;
    begin
      for (preload_column = 0; preload_column < 512; preload_column = preload_column + 1)
        chip.store_word(page[1:0], page[14:2], preload_column[8:0],
                        ring_word(page, preload_column, 8'd0), 4'h0);
      for (preload_column = 0; preload_column < 8; preload_column = preload_column + 1)
        block_loaded[page * 8 + preload_column] = 1'b1;
    end
  endtask

  function integer ring_page;
    input integer slot;
    input integer detector_row;
    input integer tile;
    ring_page = RING_PAGE + (detector_row * TILES + tile) * (RING_VIEWS / 8) + slot / 8;
  endfunction

  // ------------------------------------------------------------------
  // fan-row stream

  reg  [35:0] fan_queue [0:16383];
  integer     fan_head = 0, fan_tail = 0;
  integer     fan_gap = 0;
  integer     fan_taken = 0;
  reg         fan_valid_q = 1'b0;
  reg  [35:0] fan_data_q = 36'd0;
  assign fan_valid = fan_valid_q;
  assign fan_data = fan_data_q;

  task fan_push;
    input [35:0] entry;
    begin
      if (fan_tail - fan_head >= 16384)
        fail("bench fan queue overflow");
      fan_queue[fan_tail % 16384] = entry;
      fan_tail = fan_tail + 1;
    end
  endtask

  // one burst, its words tagged with the block's next epoch or, for a burst
  // that must not be written, with a poison epoch
  integer burst_word;
  reg [7:0] burst_epoch;
  integer poison_count = 0;
  integer poison_address [0:4095];
  reg [31:0] poison_value [0:4095];

  task fan_burst;
    input integer page;
    input integer column;
    input integer words;
    input         first;
    input         poison;
    input         with_last;
    begin
      fan_push({T_START, 7'd0, first, column[8:0], page[14:0]});
      if (poison)
        burst_epoch = 8'hE0 + poison_count[3:0];
      else begin
        block_sent[page * 8 + column / 64] = block_sent[page * 8 + column / 64] + 1'b1;
        burst_epoch = block_sent[page * 8 + column / 64];
      end
      for (burst_word = 0; burst_word < words; burst_word = burst_word + 1) begin
        fan_push({with_last && burst_word == words - 1 ? T_LAST : T_DATA,
                  ring_word(page, column + burst_word, burst_epoch)});
        if (poison && burst_word < 64 && poison_count < 4096) begin
          poison_address[poison_count] = page * 512 + (column + burst_word) % 512;
          poison_value[poison_count] = ring_word(page, column + burst_word, burst_epoch);
          poison_count = poison_count + 1;
        end
      end
    end
  endtask

  task fan_end;
    input [7:0] tag;
    fan_push({T_END, 24'd0, tag});
  endtask

  // a whole fan row of the ring, six bursts of 64 words
  integer tile;
  task fan_row;
    input integer slot;
    input integer detector_row;
    input [7:0]   tag;
    begin
      for (tile = 0; tile < TILES; tile = tile + 1)
        fan_burst(ring_page(slot, detector_row, tile), 64 * (slot % 8), 64, tile == 0, 1'b0, 1'b1);
      fan_end(tag);
    end
  endtask

  // ------------------------------------------------------------------
  // fan-row rules, applied to every entry the unit takes

  reg         fm_row_open = 1'b0;
  reg         fm_burst_open = 1'b0;
  integer     fm_bursts = 0;
  integer     fm_dropped = 0;
  integer     fm_given_up = 0;

  // rows that have their END, waiting for a report, in a ring of 16
  integer     xr_head = 0, xr_tail = 0;
  reg  [7:0]  xr_tag   [0:15];
  integer     xr_count [0:15];
  integer     xr_done  [0:15];
  integer     xr_end_cycle [0:15];
  integer     xr_page  [0:127];
  integer     xr_col   [0:127];
  integer     xr_words [0:127];
  reg  [31:0] xr_word  [0:8191];

  task fm_close_burst;
    begin
      if (fm_burst_open && xr_words[(xr_tail % 16) * 8 + fm_bursts] > 0)
        fm_bursts = fm_bursts + 1;
      fm_burst_open = 1'b0;
    end
  endtask

  integer fm_slot, fm_index;
  task fan_accept;
    input [35:0] entry;
    begin
      fm_slot = xr_tail % 16;
      case (entry[35:32])
        T_START: begin
          fm_close_burst;
          if (entry[24]) begin
            if (fm_row_open)
              fm_given_up = fm_given_up + 1;
            fm_row_open = 1'b1;
            fm_bursts = 0;
          end
          if (!fm_row_open || fm_bursts == 8) begin
            fm_dropped = fm_dropped + 1;
          end else begin
            if (xr_tail - xr_head >= 16)
              fail("bench row ring overflow");
            fm_index = fm_slot * 8 + fm_bursts;
            xr_page[fm_index] = entry[14:0];
            xr_col[fm_index] = entry[23:15];
            xr_words[fm_index] = 0;
            fm_burst_open = 1'b1;
          end
        end
        T_DATA, T_LAST: begin
          fm_index = fm_slot * 8 + fm_bursts;
          if (fm_burst_open && xr_words[fm_index] < 64) begin
            xr_word[fm_index * 64 + xr_words[fm_index]] = entry[31:0];
            xr_words[fm_index] = xr_words[fm_index] + 1;
            if (entry[35:32] == T_LAST)
              fm_close_burst;
          end else begin
            fm_dropped = fm_dropped + 1;
          end
        end
        T_END: begin
          if (fm_row_open) begin
            fm_close_burst;
            xr_tag[fm_slot] = entry[7:0];
            xr_count[fm_slot] = fm_bursts;
            xr_done[fm_slot] = 0;
            xr_end_cycle[fm_slot] = cycle;
            xr_tail = xr_tail + 1;
            fm_row_open = 1'b0;
            fm_bursts = 0;
          end else begin
            fm_dropped = fm_dropped + 1;
          end
        end
        default:
          fm_dropped = fm_dropped + 1;
      endcase
    end
  endtask

  integer fan_gap_draw;
  always @(posedge clk)
    if (!rst) begin
      if (fan_valid_q && fan_ready) begin
        fan_accept(fan_data_q);
        fan_head = fan_head + 1;
        fan_taken = fan_taken + 1;
      end
      if (!(fan_valid_q && !fan_ready)) begin
        fan_gap_draw = random_below(100);
        if (fan_head != fan_tail && fan_gap_draw >= fan_gap) begin
          fan_valid_q <= 1'b1;
          fan_data_q <= fan_queue[fan_head % 16384];
        end else begin
          fan_valid_q <= 1'b0;
        end
      end
    end

  // fan_ready may be low only while both halves hold rows
  integer fan_ready_low = 0, fan_ready_low_wrong = 0;
  integer last_report_cycle = -100, reset_end_cycle = -100;
  always @(posedge clk)
    if (!rst && initialised && cycle > reset_end_cycle + 2 && fan_ready === 1'b0) begin
      fan_ready_low = fan_ready_low + 1;
      if (xr_tail - xr_head < 2 && cycle > last_report_cycle + 3) begin
        fan_ready_low_wrong = fan_ready_low_wrong + 1;
        if (fan_ready_low_wrong == 4)
          fail("fan_ready low while a staging half is free");
      end
    end

  // ------------------------------------------------------------------
  // gather request stream

  reg  [35:0] gat_queue [0:16383];
  integer     gat_head = 0, gat_tail = 0;
  integer     gat_gap = 0;
  reg         gat_req_valid_q = 1'b0;
  reg  [35:0] gat_req_data_q = 36'd0;
  assign gat_req_valid = gat_req_valid_q;
  assign gat_req_data = gat_req_data_q;

  task gat_push;
    input [35:0] entry;
    begin
      if (gat_tail - gat_head >= 16384)
        fail("bench gather queue overflow");
      gat_queue[gat_tail % 16384] = entry;
      gat_tail = gat_tail + 1;
    end
  endtask

  task gat_start;
    input integer page;
    input [3:0]   generation;
    gat_push({T_START, generation, 13'd0, page[14:0]});
  endtask

  task gat_run;
    input integer column;
    input integer words;
    input         last;
    begin
      gat_push({last ? T_LAST : T_DATA, 17'd0, words[5:0] - 6'd1, column[8:0]});
    end
  endtask

  // ------------------------------------------------------------------
  // gather rules, applied to every entry the unit takes. Accesses sit in a
  // ring of 64: issued at the pins from ga_issue, answered from ga_answer.

  reg         gm_open = 1'b0;
  integer     gm_runs = 0, gm_words = 0;
  integer     gm_dropped = 0;
  integer     ga_issue = 0, ga_answer = 0, ga_tail = 0;
  integer     ga_page  [0:63];
  reg  [3:0]  ga_gen   [0:63];
  integer     ga_runs  [0:63];
  integer     ga_total [0:63];
  integer     ga_col   [0:1023];
  integer     ga_close [0:63];
  integer     ga_len   [0:1023];

  task gm_close;
    begin
      if (gm_open && gm_runs > 0) begin
        if (ga_tail - ga_answer >= 64)
          fail("bench access ring overflow");
        ga_runs[ga_tail % 64] = gm_runs;
        ga_total[ga_tail % 64] = gm_words;
        ga_close[ga_tail % 64] = cycle;
        ga_tail = ga_tail + 1;
      end
      gm_open = 1'b0;
    end
  endtask

  integer gm_slot, gm_length;
  task gat_accept;
    input [35:0] entry;
    begin
      gm_slot = ga_tail % 64;
      case (entry[35:32])
        T_START: begin
          gm_close;
          gm_slot = ga_tail % 64;
          gm_open = 1'b1;
          gm_runs = 0;
          gm_words = 0;
          ga_page[gm_slot] = entry[14:0];
          ga_gen[gm_slot] = entry[31:28];
        end
        T_DATA, T_LAST: begin
          if (!gm_open) begin
            gm_dropped = gm_dropped + 1;
          end else begin
            gm_length = entry[14:9] + 1;
            if (gm_words + gm_length > 512)
              gm_length = 512 - gm_words;
            ga_col[gm_slot * 16 + gm_runs] = entry[8:0];
            ga_len[gm_slot * 16 + gm_runs] = gm_length;
            gm_runs = gm_runs + 1;
            gm_words = gm_words + gm_length;
            if (entry[35:32] == T_LAST || gm_runs == 16 || gm_words == 512)
              gm_close;
          end
        end
        default:
          gm_dropped = gm_dropped + 1;
      endcase
    end
  endtask

  integer gat_gap_draw;
  integer gat_taken = 0;
  always @(posedge clk)
    if (!rst) begin
      if (gat_req_valid_q && gat_req_ready) begin
        gat_accept(gat_req_data_q);
        gat_head = gat_head + 1;
        gat_taken = gat_taken + 1;
      end
      if (!(gat_req_valid_q && !gat_req_ready)) begin
        gat_gap_draw = random_below(100);
        if (gat_head != gat_tail && gat_gap_draw >= gat_gap) begin
          gat_req_valid_q <= 1'b1;
          gat_req_data_q <= gat_queue[gat_head % 16384];
        end else begin
          gat_req_valid_q <= 1'b0;
        end
      end
    end

  // ------------------------------------------------------------------
  // gather responses

  integer rsp_promised = 0, rsp_taken = 0;
  integer rsp_ready_percent = 100;
  reg     rsp_hold = 1'b0;
  reg     rsp_open = 1'b0;
  integer rsp_run = 0, rsp_offset = 0, rsp_words = 0;
  integer rsp_words_total = 0, rsp_accesses = 0;
  integer rsp_slot, rsp_index;
  reg [31:0] rsp_expected;

  reg        rsp_fire;
  reg [35:0] rsp_entry;
  always @(posedge clk)
    if (!rst) begin
      rsp_fire = gat_rsp_valid && gat_rsp_ready;
      rsp_entry = gat_rsp_data;
      // after the pin monitor of this edge, which counts the entries promised
      #0.02;
      if (rsp_fire) begin
        rsp_taken = rsp_taken + 1;
        rsp_slot = ga_answer % 64;
        if (ga_answer == ga_tail) begin
          fail("gather response with no access behind it");
        end else if (!rsp_open) begin
          if (rsp_entry[35:32] != T_START)
            fail("gather response does not begin with START");
          else if (rsp_entry[3:0] != ga_gen[rsp_slot])
            fail("gather START carries the wrong generation");
          rsp_open = 1'b1;
          rsp_run = 0;
          rsp_offset = 0;
          rsp_words = 0;
        end else begin
          rsp_index = rsp_slot * 16 + rsp_run;
          if (rsp_entry[35:32] != (rsp_words == ga_total[rsp_slot] - 1 ? T_LAST : T_DATA))
            fail("gather word has the wrong type");
          rsp_expected = ring_word(ga_page[rsp_slot], ga_col[rsp_index] + rsp_offset,
                                   block_epoch[ga_page[rsp_slot] * 8 + (ga_col[rsp_index] + rsp_offset) / 64]);
          if (rsp_entry[31:0] !== rsp_expected) begin
            fail("gather word has the wrong data");
            if (errors <= 30)
              $display("  access %0d page %0d run %0d column %0d: got %h, want %h", ga_answer,
                       ga_page[rsp_slot], rsp_run, ga_col[rsp_index] + rsp_offset,
                       rsp_entry[31:0], rsp_expected);
          end
          rsp_words = rsp_words + 1;
          rsp_words_total = rsp_words_total + 1;
          rsp_offset = rsp_offset + 1;
          if (rsp_offset == ga_len[rsp_index]) begin
            rsp_offset = 0;
            rsp_run = rsp_run + 1;
          end
          if (rsp_words == ga_total[rsp_slot]) begin
            rsp_open = 1'b0;
            ga_answer = ga_answer + 1;
            rsp_accesses = rsp_accesses + 1;
          end
        end
      end
      gat_rsp_ready <= !rsp_hold && random_below(100) < rsp_ready_percent;
    end

  // ------------------------------------------------------------------
  // commands at the unit's pins, in the cycle the pin flops show them

  localparam [3:0] CMD_NOP   = 4'b0111;
  localparam [3:0] CMD_ACT   = 4'b0011;
  localparam [3:0] CMD_READ  = 4'b0101;
  localparam [3:0] CMD_WRITE = 4'b0100;
  localparam [3:0] CMD_BST   = 4'b0110;
  localparam [3:0] CMD_PRE   = 4'b0010;
  localparam [3:0] CMD_REF   = 4'b0001;

  localparam integer ACC_NONE = 0, ACC_UNKNOWN = 1, ACC_GATHER = 2, ACC_FAN = 3, ACC_OTHER = 4;

  reg  [3:0]  command;
  integer     pin_cycle = 0;
  integer     acc_kind = ACC_NONE;
  integer     acc_start = 0, acc_page = 0, acc_unread = 0, acc_start_cycle = 0;
  integer     acc_slot = 0, acc_index = 0;
  integer     acc_total = 0, acc_runs = 0;
  integer     acc_next_read = 0, acc_run = 0;
  integer     acc_pre = 0, acc_bst = 0;
  reg         acc_bst_seen = 1'b0;
  integer     next_active_min = 0;
  reg         next_active_exact = 1'b0;
  integer     gathers_seen = 0, fan_bursts_seen = 0;
  integer     rel;
  // fan bursts are matched from this row and burst of the row ring
  integer     xb_row = 0, xb_burst = 0;
  // the next gather is expected straight after this one when back_to_back is set
  reg         back_to_back = 1'b0;
  integer     b2b_checked = 0;

  task pin_fail;
    input [8*100-1:0] message;
    begin
      fail(message);
      if (errors <= 30)
        $display("  at pin cycle %0d, %0d cycles after the ACTIVE of page %0d", pin_cycle, rel, acc_page);
    end
  endtask

  // skip rows that need no write
  task next_fan_row;
    begin
      while (xb_row < xr_tail && xb_burst >= xr_count[xb_row % 16]) begin
        xb_row = xb_row + 1;
        xb_burst = 0;
      end
    end
  endtask

  always @(posedge clk) begin
    pin_cycle = pin_cycle + 1;
    command = sdram_cs_n === 1'b1 ? CMD_NOP : {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n};
    rel = pin_cycle - acc_start;
    if (rst || !initialised) begin
      acc_kind = ACC_NONE;
      next_active_min = 0;
      next_active_exact = 1'b0;
    end else begin
      if ((command == CMD_ACT || command == CMD_REF) && pin_cycle < next_active_min)
        pin_fail("ACTIVE or REFRESH earlier than the gather's N + 6 and 9 cycles");
      if (command == CMD_ACT || command == CMD_REF) begin
        if (next_active_exact && command == CMD_ACT && pin_cycle != next_active_min)
          pin_fail("back-to-back gather does not start at N + 6 (at least 9)");
        if (next_active_exact && command == CMD_ACT)
          b2b_checked = b2b_checked + 1;
        next_active_exact = 1'b0;
      end

      case (acc_kind)
        ACC_NONE: begin
          if (command == CMD_ACT) begin
            acc_kind = ACC_UNKNOWN;
            acc_start = pin_cycle;
            acc_page = {sdram_a, sdram_ba};
            acc_unread = rsp_promised - rsp_taken;
            acc_start_cycle = cycle;
            rel = 0;
          end else if (command == CMD_READ || command == CMD_WRITE)
            pin_fail("column command with no ACTIVE");
        end

        ACC_UNKNOWN: begin
          if (rel < 3 && command != CMD_NOP)
            pin_fail("command before the access's column command");
          if (rel == 3) begin
            if (command == CMD_READ && acc_page >= RING_PAGE) begin
              acc_kind = ACC_GATHER;
              gathers_seen = gathers_seen + 1;
              acc_slot = ga_issue % 64;
              if (ga_issue == ga_tail) begin
                pin_fail("gather access with no closed request behind it");
                acc_kind = ACC_OTHER;
              end else begin
                if (ga_page[acc_slot] != acc_page)
                  pin_fail("gather access opens the wrong page, or out of order");
                acc_total = ga_total[acc_slot];
                acc_runs = ga_runs[acc_slot];
                if (acc_unread + acc_total + 1 > RSP_ENTRIES + RSP_SLACK) begin
                  pin_fail("gather granted without room in the response buffer");
                  if (errors <= 30)
                    $display("  %0d entries unread, access of %0d words", acc_unread, acc_total);
                end
                rsp_promised = rsp_promised + acc_total + 1;
                acc_run = 0;
                acc_next_read = 3;
                acc_pre = acc_total >= 3 ? acc_total + 3 : 6;
                acc_bst = acc_total >= 3 ? -1 : acc_total + 3;
                acc_bst_seen = 1'b0;
                ga_issue = ga_issue + 1;
              end
            end else if (command == CMD_WRITE && acc_page >= RING_PAGE) begin
              acc_kind = ACC_FAN;
              fan_bursts_seen = fan_bursts_seen + 1;
              next_fan_row;
              if (xb_row >= xr_tail) begin
                pin_fail("fan burst written with no row ended behind it");
                acc_kind = ACC_OTHER;
              end else begin
                acc_index = (xb_row % 16) * 8 + xb_burst;
                if (xr_page[acc_index] != acc_page || xr_col[acc_index] != sdram_a[8:0])
                  pin_fail("fan burst written at the wrong page or column, or out of order");
                acc_total = xr_words[acc_index];
                acc_bst = acc_total + 3;
                acc_pre = acc_total + 4 > 6 ? acc_total + 4 : 6;
                acc_bst_seen = 1'b0;
              end
            end else if (command == CMD_READ || command == CMD_WRITE) begin
              acc_kind = ACC_OTHER;
            end else begin
              pin_fail("no READ or WRITE 3 cycles after ACTIVE");
              acc_kind = ACC_OTHER;
            end
          end
        end

        default: ;
      endcase

      // gather schedule, from the READ at 3 on
      if (acc_kind == ACC_GATHER) begin
        if (rel == acc_next_read && acc_run < acc_runs) begin
          acc_index = acc_slot * 16 + acc_run;
          if (command != CMD_READ)
            pin_fail("gather READ missing in its cycle");
          else if (sdram_a[8:0] != ga_col[acc_index] || sdram_ba != acc_page[1:0] || sdram_a[10])
            pin_fail("gather READ at the wrong column");
          acc_next_read = acc_next_read + ga_len[acc_index];
          acc_run = acc_run + 1;
        end else if (rel == acc_bst) begin
          if (command != CMD_BST)
            pin_fail("gather BURST STOP missing in its cycle");
          else if (sdram_dqm != 4'h0)
            pin_fail("DQM high on a gather's BURST STOP");
        end else if (rel == acc_pre) begin
          if (command != CMD_PRE)
            pin_fail("gather PRECHARGE missing in its cycle");
          next_active_min = acc_start + (acc_total + 6 > 9 ? acc_total + 6 : 9);
          next_active_exact = back_to_back && ga_issue != ga_tail &&
                              ga_close[ga_issue % 64] < acc_start_cycle;
          acc_kind = ACC_NONE;
        end else if (command != CMD_NOP) begin
          pin_fail("unexpected command inside a gather");
        end
      end

      // fan burst: WRITE at 3, BURST STOP at n + 3, PRECHARGE at n + 4 (at least 6)
      if (acc_kind == ACC_FAN && rel > 3) begin
        if (rel == acc_bst) begin
          if (command != CMD_BST)
            pin_fail("fan burst's BURST STOP missing in its cycle");
          else if (sdram_dqm != 4'hF)
            pin_fail("DQM low on a write's BURST STOP");
        end else if (rel == acc_pre) begin
          if (command != CMD_PRE)
            pin_fail("fan burst's PRECHARGE missing in its cycle");
          xr_done[xb_row % 16] = xr_done[xb_row % 16] + 1;
          xb_burst = xb_burst + 1;
          acc_kind = ACC_NONE;
        end else if (command != CMD_NOP) begin
          pin_fail("unexpected command inside a fan burst");
        end
      end

      if (acc_kind == ACC_OTHER && command == CMD_PRE)
        acc_kind = ACC_NONE;
    end
  end

  // ------------------------------------------------------------------
  // fan reports: in row order, after the last burst's PRECHARGE at the pins,
  // and with the part model already holding every word and its bank closed

  integer fan_reports = 0;
  integer fan_report_latency_max = 0;
  integer report_slot, report_burst, report_word, report_index;

  task check_report_in_part;
    input integer slot;
    integer b, w, index, bank;
    begin
      for (b = 0; b < xr_count[slot]; b = b + 1) begin
        index = slot * 8 + b;
        for (w = 0; w < xr_words[index]; w = w + 1)
          if (chip.peek(xr_page[index] * 512 + (xr_col[index] + w) % 512) !== xr_word[index * 64 + w]) begin
            fail("fan row reported before all of its words were in the part");
            w = 64;
            b = 8;
          end
      end
      if (xr_count[slot] > 0) begin
        bank = xr_page[slot * 8 + xr_count[slot] - 1] % 4;
        if (chip.wr_active || chip.bank_open[bank])
          fail("fan row reported while the part still has its burst or bank open");
      end
    end
  endtask

  reg [7:0] report_tag;
  always @(posedge clk)
    if (!rst && fanrep_valid) begin
      report_tag = fanrep_tag;
      // after the pin monitor has taken this edge's command
      #0.05;
      fan_reports = fan_reports + 1;
      last_report_cycle = cycle;
      report_slot = xr_head % 16;
      if (xr_head == xr_tail) begin
        fail("fan report with no row behind it");
      end else begin
        if (report_tag !== xr_tag[report_slot])
          fail("fan report out of order or with the wrong tag");
        if (xr_done[report_slot] != xr_count[report_slot] || xb_row < xr_head ||
            (xb_row == xr_head && xb_burst < xr_count[report_slot]))
          fail("fan row reported before its last burst's PRECHARGE");
        if (cycle - xr_end_cycle[report_slot] > fan_report_latency_max)
          fan_report_latency_max = cycle - xr_end_cycle[report_slot];
        // the part sees the pins of this report's edge CHIP_DELAY later
        #((CHIP_DELAY > T_CK ? CHIP_DELAY - T_CK : 0.0) + 0.05);
        check_report_in_part(report_slot);
        for (report_burst = 0; report_burst < xr_count[report_slot]; report_burst = report_burst + 1) begin
          report_index = report_slot * 8 + report_burst;
          block_epoch[xr_page[report_index] * 8 + xr_col[report_index] / 64] =
            xr_word[report_index * 64][7:0];
        end
        xr_head = xr_head + 1;
        if (xb_row < xr_head) begin
          xb_row = xr_head;
          xb_burst = 0;
        end
      end
    end

  // ------------------------------------------------------------------
  // shipping clients at their own rates, as the memory testbench drives them

  reg [7:0] epoch   [0:32767];
  reg       page_ok [0:32767];
  integer   p;
  initial
    for (p = 0; p < 32768; p = p + 1) begin
      epoch[p] = 8'd0;
      page_ok[p] = 1'b0;
    end

  function [31:0] expected;
    input [23:0] address;
    expected = {address[23:9], address[8:0], epoch[address[23:9]]};
  endfunction

  integer img_done_count = 0;
  integer n, pick, w, q;
  integer ready_page [0:63];
  integer ready_count = 0;

  // filtered rows in pairs through a 512-entry crossing that can never stall them
  reg  [35:0] row_fifo [0:2047];
  integer     row_head = 0, row_tail = 0, row_fill_max = 0;
  integer     pairs_due = 0, row_kind = 0, rows_left_in_pair = 0;
  integer     row_words = 0, row_index = 0, row_page = 0, filtered_rows = 0;
  integer     row_credit = 0, rows_reported = 0, pushes;
  reg  [7:0]  row_tag = 8'd0, next_report = 8'd0;
  integer     tag_page [0:255];
  reg         row_valid_q = 1'b0;
  reg  [35:0] row_data_q = 36'd0;
  assign row_valid = row_valid_q;
  assign row_data = row_data_q;

  task row_push;
    input [35:0] entry;
    begin
      if (row_tail - row_head >= 512)
        fail("row crossing overflow: the filter cannot be stopped");
      else begin
        row_fifo[row_tail % 2048] = entry;
        row_tail = row_tail + 1;
        if (row_tail - row_head > row_fill_max)
          row_fill_max = row_tail - row_head;
      end
    end
  endtask

  always @(posedge clk)
    if (SHIPPING && !rst && initialised) begin
      if (row_valid_q && row_ready)
        row_head = row_head + 1;
      if (cycle % PAIR_PERIOD == 100)
        pairs_due = pairs_due + 1;
      row_credit = row_credit + 144;
      pushes = 0;
      while (pushes < 2 && row_credit >= 100) begin
        if (row_kind == 0) begin
          if (pairs_due > 0 || rows_left_in_pair > 0) begin
            if (rows_left_in_pair == 0) begin
              pairs_due = pairs_due - 1;
              rows_left_in_pair = 2;
            end
            rows_left_in_pair = rows_left_in_pair - 1;
            row_kind = 1;
            row_page = 720 * ((filtered_rows / 720) % 2) + (filtered_rows % 720);
            row_words = 400;
            filtered_rows = filtered_rows + 1;
            page_ok[row_page] = 1'b0;
            epoch[row_page] = epoch[row_page] + 1'b1;
            tag_page[row_tag] = row_page;
            row_index = 0;
            row_push({4'd1, row_tag, row_page[14:0], 9'd0});
            row_tag = row_tag + 1'b1;
          end else begin
            row_credit = 0;
          end
        end else begin
          row_push({row_index == row_words - 1 ? 4'd3 : 4'd2,
                    expected({row_page[14:0], row_index[8:0]})});
          row_index = row_index + 1;
          if (row_index == row_words)
            row_kind = 0;
        end
        if (row_credit >= 100)
          row_credit = row_credit - 100;
        pushes = pushes + 1;
      end
      row_valid_q <= row_head != row_tail;
      row_data_q <= row_fifo[row_head % 2048];
    end

  always @(posedge clk)
    if (!rst && rep_valid) begin
      rows_reported = rows_reported + 1;
      if (rep_data !== next_report)
        fail("row report out of order");
      next_report = next_report + 1'b1;
      for (w = 0; w < 400; w = w + 1)
        if (chip.peek({tag_page[rep_data][14:0], w[8:0]}) !== expected({tag_page[rep_data][14:0], w[8:0]})) begin
          fail("row reported before all of its words were written");
          w = 400;
        end
      page_ok[tag_page[rep_data]] = 1'b1;
      ready_page[ready_count % 64] = tag_page[rep_data];
      ready_count = ready_count + 1;
    end

  // segments in groups of 16, one of them over the end of a mini image's first page
  reg  [35:0] seg_fifo  [0:1023];
  integer     seg_page  [0:1023];
  integer     seg_col   [0:1023];
  integer     seg_count [0:1023];
  integer     seg_made = 0, seg_sent = 0, seg_done = 0, seg_word = 0;
  reg         seg_in_response = 1'b0;
  integer     seg_words_read = 0, seg_credit = 0;
  reg  [3:0]  seg_gen = 4'd0;
  reg         seg_req_valid_q = 1'b0;
  reg  [35:0] seg_req_data_q = 36'd0;
  assign seg_req_valid = seg_req_valid_q;
  assign seg_req_data = seg_req_data_q;

  task seg_make;
    input integer crossing;
    input integer count;
    integer page, col;
    begin
      page = -1;
      if (!crossing && ready_count > 0) begin
        pick = ready_page[random_below(ready_count < 64 ? ready_count : 64)];
        if (page_ok[pick])
          page = pick;
      end
      if (crossing && img_done_count > 0) begin
        pick = 23760 + 4 * random_below(img_done_count);
        if (page_ok[pick] && page_ok[pick + 1])
          page = pick;
      end
      if (page >= 0 && seg_made - seg_done < 1000) begin
        if (seg_made - seg_sent >= 32)
          fail("segment request crossing overflow");
        col = crossing ? 512 - count / 2 : random_below(400 - count + 1);
        seg_fifo[seg_made % 1024] = {seg_gen, page[14:0], col[8:0], count[7:0] - 8'd1};
        seg_page[seg_made % 1024] = page;
        seg_col[seg_made % 1024] = col;
        seg_count[seg_made % 1024] = count;
        seg_made = seg_made + 1;
        seg_gen = seg_gen + 1'b1;
      end
    end
  endtask

  always @(posedge clk)
    if (SHIPPING && !rst && initialised) begin
      if (seg_req_valid_q && seg_req_ready)
        seg_sent = seg_sent + 1;
      if (cycle % GROUP_PERIOD == 10) begin
        for (n = 0; n < 15; n = n + 1)
          seg_make(0, 84 + random_below(16));
        seg_make(1, 90);
      end
      if (seg_rsp_valid && seg_rsp_ready) begin
        n = seg_done % 1024;
        if (seg_done == seg_sent)
          fail("segment response without a request");
        else if (!seg_in_response) begin
          if (seg_rsp_data[35:32] != 4'd1 || seg_rsp_data[3:0] != seg_fifo[n][35:32])
            fail("segment response does not begin with START and its generation");
          seg_in_response = 1'b1;
          seg_word = 0;
        end else begin
          if (seg_rsp_data[35:32] != (seg_word == seg_count[n] - 1 ? 4'd3 : 4'd2))
            fail("segment word has the wrong type");
          if (seg_rsp_data[31:0] !== expected(seg_page[n] * 512 + seg_col[n] + seg_word))
            fail("segment word has the wrong data");
          seg_word = seg_word + 1;
          seg_words_read = seg_words_read + 1;
          if (seg_word == seg_count[n]) begin
            seg_in_response = 1'b0;
            seg_done = seg_done + 1;
          end
        end
      end
      // the loader takes one entry per 90 MHz cycle
      seg_credit = seg_credit + 72;
      if (seg_credit >= 100) begin
        seg_credit = seg_credit - 100;
        seg_rsp_ready <= 1'b1;
      end else begin
        seg_rsp_ready <= 1'b0;
      end
      seg_req_valid_q <= seg_sent != seg_made;
      seg_req_data_q <= seg_fifo[seg_sent % 1024];
    end

  // image writes without a break: mini images of four pages, 32 bursts of
  // 64 words in the packer's order, then an END
  integer burst_offset [0:31];
  integer b;
  initial
    for (b = 0; b < 32; b = b + 1)
      burst_offset[b] = ((b % 8) / 2 + 4 * (b % 2)) * 256 + (b / 8) * 64;

  integer img_mini = 0, img_burst = 0, img_word = 0, img_phase = 0;
  integer img_words_written = 0, mini_page;
  reg [35:0] img_entry;

  function integer mini_base;
    input integer mini;
    mini_base = 23760 + 4 * (mini % 1000);
  endfunction

  task img_next;
    begin
      mini_page = mini_base(img_mini);
      case (img_phase)
        0: begin
          if (img_burst == 0)
            for (q = 0; q < 4; q = q + 1) begin
              page_ok[mini_page + q] = 1'b0;
              epoch[mini_page + q] = epoch[mini_page + q] + 1'b1;
            end
          img_entry = {4'd1, 4'd0, img_mini[3:0], 24'd0};
          img_entry[23:0] = mini_page * 512 + burst_offset[img_burst];
          img_word = 0;
        end
        1: img_entry = {img_word == 63 ? 4'd3 : 4'd2,
                        expected(mini_page * 512 + burst_offset[img_burst] + img_word)};
        default: img_entry = {4'd4, 8'd0, img_mini[15:0], 4'd0, img_mini[3:0]};
      endcase
    end
  endtask

  always @(posedge clk)
    if (SHIPPING && !rst && initialised) begin
      if (img_valid && img_ready) begin
        case (img_phase)
          0: img_phase = 1;
          1: begin
            img_word = img_word + 1;
            img_words_written = img_words_written + 1;
            if (img_word == 64) begin
              img_burst = img_burst + 1;
              img_phase = img_burst == 32 ? 2 : 0;
            end
          end
          default: begin
            img_mini = img_mini + 1;
            img_burst = 0;
            img_phase = 0;
          end
        endcase
      end
      img_next;
      img_data <= img_entry;
      img_valid <= 1'b1;
    end

  always @(posedge clk)
    if (!rst && imgdone_valid) begin
      if (imgdone_data !== {8'd0, img_done_count[15:0], 4'd0, img_done_count[3:0]})
        fail("image END out of order");
      mini_page = mini_base(img_done_count);
      for (w = 0; w < 2048; w = w + 1)
        if (chip.peek(mini_page * 512 + w) !== expected(mini_page * 512 + w)) begin
          fail("image END passed before all of its words were written");
          w = 2048;
        end
      for (q = 0; q < 4; q = q + 1)
        page_ok[mini_page + q] = 1'b1;
      img_done_count = img_done_count + 1;
    end

  // image reads, one image row every IMGREAD_PERIOD, every fourth a whole page
  reg         rd_pending = 1'b0;
  reg  [23:0] rd_address = 24'd0;
  reg  [8:0]  rd_count = 9'd0;
  integer     rd_queue_addr  [0:63];
  integer     rd_queue_count [0:63];
  integer     rd_made = 0, rd_done = 0, rd_word = 0, rd_words_read = 0, mini;
  assign rd_req_valid = rd_pending;
  assign rd_req_addr = rd_address;
  assign rd_req_count = rd_count;

  always @(posedge clk)
    if (SHIPPING && !rst && initialised) begin
      if (rd_pending && rd_req_ready)
        rd_pending <= 1'b0;
      if (cycle % IMGREAD_PERIOD == 30 && !rd_pending && img_done_count > 0) begin
        mini = random_below(img_done_count);
        if (page_ok[mini_base(mini)]) begin
          rd_pending <= 1'b1;
          rd_queue_addr[rd_made % 64] = mini_base(mini) * 512 + ((rd_made % 4 == 1) ? 384 : 0);
          rd_queue_count[rd_made % 64] = (rd_made % 4 == 3) ? 512 : 256;
          rd_address <= mini_base(mini) * 512 + ((rd_made % 4 == 1) ? 384 : 0);
          rd_count <= ((rd_made % 4 == 3) ? 512 : 256) - 1;
          rd_made = rd_made + 1;
        end
      end
      if (rd_data_valid) begin
        n = rd_done % 64;
        if (rd_done == rd_made)
          fail("image read data without a request");
        else begin
          if (rd_data !== expected(rd_queue_addr[n] + rd_word))
            fail("image read word has the wrong data");
          rd_word = rd_word + 1;
          rd_words_read = rd_words_read + 1;
          if (rd_word == rd_queue_count[n]) begin
            rd_word = 0;
            rd_done = rd_done + 1;
          end
        end
      end
    end

  // ------------------------------------------------------------------
  // register port

  reg [31:0] value;
  reg        error;

  task reg_read;
    input  [19:0] address;
    output [31:0] result;
    output        result_error;
    begin
      @(negedge clk);
      reg_stb = 1'b1; reg_we = 1'b0; reg_addr = address; reg_wdata = 32'd0;
      @(negedge clk);
      reg_stb = 1'b0;
      while (!reg_ack) @(negedge clk);
      result = reg_rdata;
      result_error = reg_err;
    end
  endtask

  task reg_expect;
    input [19:0]     address;
    input integer    want;
    input [8*24-1:0] name;
    begin
      reg_read(address, value, error);
      $display("%0s %0d (expected %0d)", name, value, want);
      if (error)
        fail("a fan-beam register answers with an error");
      else if (value !== want)
        fail("a fan-beam counter differs from the bench's count");
    end
  endtask

  task reg_bound;
    input [19:0]     address;
    input integer    bound;
    input [8*24-1:0] name;
    begin
      reg_read(address, value, error);
      $display("%0s %0d (bound %0d)", name, value[15:0], bound);
      if (error)
        fail("a wait register answers with an error");
      else if (value[15:0] > bound)
        fail("a client waited longer than its bound");
      else if (value[15:0] == 0)
        fail("a wait register reads zero, so the run proves nothing");
    end
  endtask

  // every error answer carries the unmapped cause (3) in reg_rdata[1:0]
  reg [8*100-1:0] message;

  task reg_unmapped;
    input        write;
    input [19:0] address;
    begin
      @(negedge clk);
      reg_stb = 1'b1; reg_we = write; reg_addr = address; reg_wdata = 32'h0000_0001;
      @(negedge clk);
      reg_stb = 1'b0; reg_we = 1'b0;
      while (!reg_ack) @(negedge clk);
      if (reg_err !== 1'b1 || reg_rdata[1:0] !== 2'd3) begin
        $sformat(message, "%0s of %h answered reg_err %b reg_rdata %h, not an unmapped error",
                 write ? "write" : "read", address, reg_err, reg_rdata);
        fail(message);
      end
    end
  endtask

  // ------------------------------------------------------------------
  // run helpers

  integer wait_limit;
  task settle;
    input integer limit;
    begin
      wait_limit = cycle + limit;
      while (cycle < wait_limit &&
             (fan_head != fan_tail || xr_head != xr_tail || gat_head != gat_tail ||
              ga_answer != ga_tail || gm_open || fm_row_open || fan_valid_q || gat_req_valid_q))
        @(posedge clk);
      if (cycle >= wait_limit) begin
        fail("traffic did not drain in time");
        $display("  fan %0d of %0d taken, rows %0d reported of %0d, gathers %0d answered of %0d, requests %0d of %0d taken",
                 fan_head, fan_tail, xr_head, xr_tail, ga_answer, ga_tail, gat_head, gat_tail);
      end
      repeat (20) @(posedge clk);
    end
  endtask

  task check_poison;
    integer k;
    begin
      for (k = 0; k < poison_count; k = k + 1)
        if (chip.peek(poison_address[k]) === poison_value[k]) begin
          fail("a burst the rules drop was written");
          k = poison_count;
        end
    end
  endtask

  // blocks of rows that were sent but never reported must not hold their words
  task check_unreported;
    integer block, column, found;
    begin
      found = 0;
      for (block = 0; block < 262144; block = block + 1)
        if (block_sent[block] != block_epoch[block]) begin
          found = found + 1;
          for (column = 0; column < 64; column = column + 1)
            if (chip.peek((block / 8) * 512 + 64 * (block % 8) + column) ===
                ring_word(block / 8, 64 * (block % 8) + column, block_sent[block])) begin
              fail("a row given up by the rules was written");
              column = 64;
              block = 262144;
            end
        end
      if (found == 0)
        fail("no given-up row to check");
    end
  endtask

  // a gather of random runs in one page, every run inside its 64-word block
  integer r_runs, r_index, r_len, r_col, r_block, r_words;
  task random_gather;
    input integer page;
    input integer max_runs;
    input integer max_len;
    input [3:0]   generation;
    begin
      gat_start(page, generation);
      r_runs = 1 + random_below(max_runs);
      r_words = 0;
      for (r_index = 0; r_index < r_runs; r_index = r_index + 1) begin
        r_len = 1 + random_below(max_len);
        r_block = random_below(8);
        r_col = 64 * r_block + random_below(65 - r_len);
        gat_run(r_col, r_len, r_index == r_runs - 1);
      end
    end
  endtask

  // ------------------------------------------------------------------
  // cases

  integer k, view, detector_row, start_cycle, release_cycle, first_taken, first_gat_taken;
  integer given_up_before, group;
  integer dropped_before, expected_dropped;
  reg [3:0] generation;
  reg [7:0] fan_tag;
  integer gather_pages [0:63];
  reg [8*40-1:0] case_name;

  // release a reset just after an edge, with both streams already offering a
  // START, so that the first cycle out of reset can take them
  task release_with_requests;
    input integer slot;
    input integer row;
    input [7:0]   tag;
    input integer page;
    input [3:0]   gen;
    begin
      fan_row(slot, row, tag);
      random_gather(page, 8, 16, gen);
      fan_valid_q = 1'b1;
      fan_data_q = fan_queue[fan_head % 16384];
      gat_req_valid_q = 1'b1;
      gat_req_data_q = gat_queue[gat_head % 16384];
      first_taken = fan_taken;
      first_gat_taken = gat_taken;
      release_cycle = cycle;
    end
  endtask

  initial begin
    case (CASE)
      1: case_name = "fan-row writes";
      2: case_name = "gather reads";
      3: case_name = "every client at the upgrade's load";
      4: case_name = "memory reset in mid-traffic";
      default: case_name = "processing-side reset in mid-traffic";
    endcase
    fan_tag = 8'd0;
    generation = 4'd0;
    for (k = 0; k < 64; k = k + 1)
      gather_pages[k] = RING_PAGE + 4 * k + k % 4;
    gather_pages[62] = 32766;
    gather_pages[63] = 32767;

    repeat (4) @(posedge clk);
    #1 rst = 1'b0;
    wait (initialised);
    @(posedge clk);
    start_cycle = cycle;

    if (CASE == 1) begin
      // whole rows of the ring, back to back and with gaps
      fan_gap = 0;
      for (k = 0; k < 6; k = k + 1) begin
        fan_row(k * 61 % RING_VIEWS, (k * 5) % 16, fan_tag);
        fan_tag = fan_tag + 1'b1;
      end
      settle(20000);
      fan_gap = 30;
      for (k = 0; k < 6; k = k + 1) begin
        fan_row(383 - k, 15 - k, fan_tag);
        fan_tag = fan_tag + 1'b1;
      end
      settle(20000);

      // short bursts, a burst up to the page end, and bursts ended by START and END
      fan_gap = 10;
      fan_burst(RING_PAGE + 100, 0, 1, 1'b1, 1'b0, 1'b1);
      fan_burst(RING_PAGE + 101, 64, 2, 1'b0, 1'b0, 1'b1);
      fan_burst(RING_PAGE + 102, 130, 3, 1'b0, 1'b0, 1'b1);
      fan_burst(RING_PAGE + 103, 448, 64, 1'b0, 1'b0, 1'b1);
      fan_burst(RING_PAGE + 104, 200, 10, 1'b0, 1'b0, 1'b0);
      fan_burst(RING_PAGE + 105, 256, 5, 1'b0, 1'b0, 1'b0);
      fan_end(fan_tag);
      fan_tag = fan_tag + 1'b1;
      settle(20000);

      // drop rules, each counted in DROPPED
      reg_read(20'h0300A, value, error);
      dropped_before = value;
      expected_dropped = fm_dropped;
      fan_burst(RING_PAGE + 110, 0, 5, 1'b0, 1'b1, 1'b1);          // a burst with no row open
      fan_push({T_DATA, 32'h0BAD_0001});                           // a word with no burst open
      fan_end(8'hEE);                                              // an END with no row open
      fan_push({4'd0, 32'd0});
      fan_push({4'd5, 32'd0});
      fan_push({4'd15, 32'd0});
      // a row of nine bursts, the ninth dropped with its words
      for (k = 0; k < 8; k = k + 1)
        fan_burst(RING_PAGE + 120 + k, 64 * k, 8 + k, k == 0, 1'b0, 1'b1);
      fan_burst(RING_PAGE + 128, 0, 7, 1'b0, 1'b1, 1'b1);
      fan_end(fan_tag);
      fan_tag = fan_tag + 1'b1;
      // a burst of 66 words, a word after a LAST, then the row's END
      fan_burst(RING_PAGE + 130, 0, 64, 1'b1, 1'b0, 1'b0);
      fan_push({T_DATA, 32'h0BAD_0002});
      fan_push({T_LAST, 32'h0BAD_0003});
      fan_burst(RING_PAGE + 131, 64, 4, 1'b0, 1'b0, 1'b1);
      fan_push({T_DATA, 32'h0BAD_0004});
      fan_end(fan_tag);
      fan_tag = fan_tag + 1'b1;
      settle(20000);
      expected_dropped = fm_dropped - expected_dropped;
      reg_read(20'h0300A, value, error);
      $display("DROPPED rose by %0d, the rules give %0d", value - dropped_before, expected_dropped);
      if (error || value - dropped_before != expected_dropped)
        fail("DROPPED does not count the fan-row entries that the rules drop");
      if (expected_dropped != 6 + 1 + 1 + 3 + 8 + 3)
        fail("bench rule model lost count of the drops");

      // a row cut by a new row flag is given up, and a row with no burst is reported
      fan_burst(RING_PAGE + 140, 0, 64, 1'b1, 1'b1, 1'b1);
      fan_burst(RING_PAGE + 141, 0, 20, 1'b0, 1'b1, 1'b0);
      fan_row(200, 3, fan_tag);
      fan_tag = fan_tag + 1'b1;
      fan_burst(RING_PAGE + 142, 0, 0, 1'b1, 1'b0, 1'b0);
      fan_end(fan_tag);
      fan_tag = fan_tag + 1'b1;
      settle(20000);
      if (fm_given_up != 1)
        fail("bench rule model did not give up the cut row");

      // both halves full: three rows straight after each other
      fan_gap = 0;
      for (k = 0; k < 3; k = k + 1) begin
        fan_row(300 + k, 7, fan_tag);
        fan_tag = fan_tag + 1'b1;
      end
      settle(20000);
      check_poison;
      if (fan_ready_low == 0)
        fail("fan_ready never went low with both halves full");
      $display("fan rows reported %0d, fan bursts written %0d, fan_ready low for %0d cycles, longest END to report %0d cycles",
               fan_reports, fan_bursts_seen, fan_ready_low, fan_report_latency_max);
      reg_expect(20'h0300B, fan_reports, "FAN_ROW_WRITES");
      reg_read(20'h0300E, value, error);
      $display("WAIT_FAN_ROW %0d", value);
      if (error || value > BOUND_FAN_ROW)
        fail("a fan burst waited longer than its bound");
      if (fan_reports != 20)
        fail("not every fan row was reported");
    end

    if (CASE == 2) begin
      for (k = 0; k < 64; k = k + 1)
        preload_page(gather_pages[k]);
      rsp_ready_percent = 100;

      // the examples: one word, two one-word runs, (130, 4) and (10, 3)
      gat_start(gather_pages[0], generation); gat_run(5, 1, 1'b1);
      generation = generation + 1'b1;
      gat_start(gather_pages[1], generation); gat_run(300, 1, 1'b0); gat_run(17, 1, 1'b1);
      generation = generation + 1'b1;
      gat_start(gather_pages[2], generation); gat_run(130, 4, 1'b0); gat_run(10, 3, 1'b1);
      generation = generation + 1'b1;
      // 16 one-word runs, 16 assorted runs, eight of 64 words
      gat_start(gather_pages[3], generation);
      for (k = 0; k < 16; k = k + 1)
        gat_run(31 * k, 1, k == 15);
      generation = generation + 1'b1;
      gat_start(gather_pages[62], generation);
      for (k = 0; k < 16; k = k + 1)
        gat_run(32 * k + k % 3, 1 + (k * 7) % 30, k == 15);
      generation = generation + 1'b1;
      gat_start(gather_pages[63], generation);
      for (k = 0; k < 8; k = k + 1)
        gat_run(64 * (7 - k), 64, k == 7);
      generation = generation + 1'b1;
      settle(20000);

      // one after the other with the buffer free: each at N + 6, at least 9
      gat_gap = 0;
      back_to_back = 1'b1;
      for (k = 0; k < 12; k = k + 1) begin
        gat_start(gather_pages[4 + k], generation);
        gat_run(3 * k, 1 + k, 1'b0);
        gat_run(400, 2, 1'b1);
        generation = generation + 1'b1;
      end
      settle(20000);
      back_to_back = 1'b0;
      if (b2b_checked < 8)
        fail("too few back-to-back gathers to judge the command spacing");

      // cut rules
      dropped_before = gm_dropped;
      reg_read(20'h0300A, value, error);
      k = value;
      gat_start(gather_pages[20], generation);                      // 17 runs: the 17th dropped
      for (r_index = 0; r_index < 17; r_index = r_index + 1)
        gat_run(20 * r_index, 3, r_index == 16);
      generation = generation + 1'b1;
      gat_start(gather_pages[21], generation);                      // 8 x 64 = 512, then one more
      for (r_index = 0; r_index < 9; r_index = r_index + 1)
        gat_run(64 * (r_index % 8), 64, r_index == 8);
      generation = generation + 1'b1;
      gat_start(gather_pages[22], generation);                      // 60 x 8 + 32 of the ninth
      for (r_index = 0; r_index < 11; r_index = r_index + 1)
        gat_run(64 * (r_index % 8), 60, r_index == 10);
      generation = generation + 1'b1;
      gat_start(gather_pages[23], generation);                      // a START ends an open request
      gat_run(8, 5, 1'b0); gat_run(100, 7, 1'b0); gat_run(480, 32, 1'b0);
      generation = generation + 1'b1;
      gat_start(gather_pages[24], generation);                      // a START with no runs is replaced
      generation = generation + 1'b1;
      gat_start(gather_pages[25], generation);
      gat_run(250, 6, 1'b1);
      generation = generation + 1'b1;
      gat_run(0, 4, 1'b1);                                          // a run with no request open
      gat_push({T_END, 32'd0});                                     // an entry of another type
      gat_push({4'd9, 32'd0});
      settle(20000);
      reg_read(20'h0300A, value, error);
      $display("DROPPED rose by %0d, the rules give %0d", value - k, gm_dropped - dropped_before);
      if (error || value - k != gm_dropped - dropped_before)
        fail("DROPPED does not count the gather entries that the rules drop");
      if (gm_dropped - dropped_before != 1 + 1 + 2 + 3)
        fail("bench rule model lost count of the gather drops");

      // no room: two of 300 words with the port stalled, then one of 512
      rsp_hold = 1'b1;
      for (k = 0; k < 2; k = k + 1) begin
        gat_start(gather_pages[30 + k], generation);
        for (r_index = 0; r_index < 5; r_index = r_index + 1)
          gat_run(64 * r_index, r_index == 4 ? 44 : 64, r_index == 4);
        generation = generation + 1'b1;
      end
      gat_start(gather_pages[32], generation);
      for (r_index = 0; r_index < 8; r_index = r_index + 1)
        gat_run(64 * r_index, 64, r_index == 7);
      generation = generation + 1'b1;
      k = gathers_seen;
      repeat (3000) @(posedge clk);
      $display("with the port stalled, %0d of 3 gathers issued", gathers_seen - k);
      if (gathers_seen - k != 1)
        fail("with the response port stalled, not exactly one gather of 300 words was issued");
      rsp_hold = 1'b0;
      rsp_ready_percent = 30;
      settle(20000);

      // assorted accesses, the port taking entries at random
      rsp_ready_percent = 60;
      gat_gap = 20;
      for (k = 0; k < 150; k = k + 1) begin
        random_gather(gather_pages[random_below(64)], 16, k % 4 == 0 ? 64 : 12, generation);
        generation = generation + 1'b1;
      end
      settle(100000);

      $display("gathers %0d issued, %0d answered, %0d words, %0d spacing checks back to back",
               gathers_seen, rsp_accesses, rsp_words_total, b2b_checked);
      reg_expect(20'h0300C, gathers_seen, "GATHER_READS");
      reg_expect(20'h0300D, rsp_words_total, "GATHER_READ_WORDS");
      reg_read(20'h0300F, value, error);
      $display("WAIT_GATHER %0d (bound %0d with gathers alone)", value, BOUND_GATHER_ALONE);
      if (error || value > BOUND_GATHER_ALONE)
        fail("a gather waited longer than a running gather and a refresh, the response wait included");
      reg_expect(20'h0300A, gm_dropped, "DROPPED");
      if (rsp_accesses != gathers_seen || rsp_accesses != 176)
        fail("not every gather was answered");
    end

    if (CASE == 3) begin
      // the ring's first detector row beyond the written views is loaded for
      // the gathers, and views the writer has finished join them
      for (k = 8; k < RING_VIEWS / 8; k = k + 1)
        for (tile = 0; tile < TILES; tile = tile + 1)
          preload_page(ring_page(8 * k, 0, tile));
      fan_gap = 28;
      gat_gap = 28;
      rsp_ready_percent = 72;
      view = 0;
      detector_row = 0;
      while (cycle < start_cycle + RUN_CYCLES) begin
        @(posedge clk);
        if ((cycle - start_cycle) % FAN_PERIOD == 50) begin
          fan_row(view % RING_VIEWS, detector_row, fan_tag);
          fan_tag = fan_tag + 1'b1;
          detector_row = detector_row + 1;
          if (detector_row == 16) begin
            detector_row = 0;
            view = view + 1;
          end
        end
        if ((cycle - start_cycle) % (GATHER_SPREAD ? PARALLEL_ROW / 36 : PARALLEL_ROW) == 70)
          for (k = 0; k < (GATHER_SPREAD ? 1 : 36); k = k + 1) begin
            // a page of the first detector row, its runs in blocks that hold
            // finished views or the load
            tile = random_below(TILES);
            group = random_below(RING_VIEWS / 8);
            pick = ring_page(8 * group, 0, tile);
            r_words = 0;
            for (r_index = 0; r_index < 8; r_index = r_index + 1)
              if (readable(pick, 64 * r_index)) begin
                readable_block[r_words] = r_index;
                r_words = r_words + 1;
              end
            if (r_words == 0) begin
              pick = ring_page(64 + 8 * random_below(RING_VIEWS / 8 - 8), 0, tile);
              for (r_index = 0; r_index < 8; r_index = r_index + 1)
                readable_block[r_index] = r_index;
              r_words = 8;
            end
            gat_start(pick, generation);
            generation = generation + 1'b1;
            r_runs = 1 + random_below(8);
            r_block = random_below(r_words);
            for (r_index = 0; r_index < r_runs; r_index = r_index + 1) begin
              r_len = 2 + random_below(8);
              gat_run(64 * readable_block[(r_block + r_index) % r_words] + random_below(65 - r_len),
                      r_len, r_index == r_runs - 1);
            end
          end
      end
      settle(100000);
      $display("fan rows %0d reported, gathers %0d of %0d words on average, filtered rows %0d, segments %0d, image reads %0d, image writes %0d words",
               fan_reports, rsp_accesses, rsp_words_total / (rsp_accesses > 0 ? rsp_accesses : 1),
               rows_reported, seg_done, rd_done, img_words_written);
      $display("row crossing fill %0d of 512, fan_ready low for %0d cycles, longest fan END to report %0d cycles",
               row_fill_max, fan_ready_low, fan_report_latency_max);
      $display("SDRAM data cycles %0d of %0d (%0.1f%%), refreshes %0d, longest refresh gap %0.0f ns",
               chip.data_cycles, chip.cycles, 100.0 * chip.data_cycles / chip.cycles,
               chip.refreshes, chip.refresh_gap_max);
      if (fan_ready_low != 0)
        fail("fan_ready went low with fan rows every 28.9 us");
      if (fan_report_latency_max > BOUND_FAN_WRITTEN)
        fail("a fan row was reported later than its bound after its END");
      reg_expect(20'h0300B, fan_reports, "FAN_ROW_WRITES");
      reg_expect(20'h0300C, gathers_seen, "GATHER_READS");
      reg_expect(20'h0300D, rsp_words_total, "GATHER_READ_WORDS");
      reg_expect(20'h0300A, 0, "DROPPED");
      reg_bound(20'h0300E, BOUND_FAN_ROW, "WAIT_FAN_ROW");
      reg_bound(20'h0300F, BOUND_GATHER, "WAIT_GATHER");
      reg_bound(20'h03006, BOUND_ROW, "WAIT_ROW");
      reg_bound(20'h03007, BOUND_SEGMENT, "WAIT_SEGMENT");
      reg_bound(20'h03008, BOUND_IMAGE_READ, "WAIT_IMAGE_READ");
      reg_bound(20'h03009, BOUND_IMAGE_WRITE, "WAIT_IMAGE_WRITE");
      if (fan_reports < RUN_CYCLES / FAN_PERIOD - 1 || rsp_accesses < 36 * (RUN_CYCLES / PARALLEL_ROW) - 36 ||
          rows_reported < 10 || seg_done < 100 || img_done_count < 10 || rd_done < 5)
        fail("too little traffic completed to judge the run");
    end

    if (CASE == 4 || CASE == 5) begin
      for (k = 0; k < 64; k = k + 1)
        preload_page(gather_pages[k]);
      fan_gap = 0;
      gat_gap = 10;
      rsp_ready_percent = 50;
      for (k = 0; k < 4; k = k + 1) begin
        fan_row(10 + k, 1 + k, fan_tag);
        fan_tag = fan_tag + 1'b1;
      end
      for (k = 0; k < 40; k = k + 1) begin
        random_gather(gather_pages[random_below(64)], 16, 24, generation);
        generation = generation + 1'b1;
      end
      // reset while a fan row is open in the stream, a burst or gather is
      // running at the pins and a gather request is half sent
      wait (xr_head >= 1 && fm_row_open && fm_bursts >= 2 && fm_burst_open && gm_open && gm_runs >= 1 &&
            (acc_kind == ACC_FAN || acc_kind == ACC_GATHER));
      $display("%s at cycle %0d: %0d rows reported, %0d waiting, %0d gathers answered, %0d waiting, access at the pins %0s",
               CASE == 4 ? "memory reset" : "processing-side reset", cycle, xr_head, xr_tail - xr_head,
               ga_answer, ga_tail - ga_answer, acc_kind == ACC_FAN ? "fan burst" : "gather");
      if (CASE == 4) begin
        #3 rst = 1'b1;
        repeat (40) @(posedge clk);
        // nothing held survives, and the crossings are flushed with the unit
        #0.5;
        fm_row_open = 1'b0; fm_burst_open = 1'b0; fm_bursts = 0;
        xr_head = xr_tail; xb_row = xr_tail; xb_burst = 0;
        gm_open = 1'b0; ga_issue = ga_tail; ga_answer = ga_tail;
        rsp_open = 1'b0; rsp_promised = 0; rsp_taken = 0;
        fan_head = fan_tail; gat_head = gat_tail;
        fm_dropped = 0; gm_dropped = 0;
        fan_reports = 0; gathers_seen = 0; rsp_words_total = 0; rsp_accesses = 0;
        release_with_requests(20, 9, fan_tag, gather_pages[5], generation);
        fan_tag = fan_tag + 1'b1;
        generation = generation + 1'b1;
        #0.5 rst = 1'b0;
        reset_end_cycle = cycle;
      end else begin
        // The crossings are flushed and closed for 40 cycles while the
        // memory side runs on, and the first cycle after offers new requests.
        @(posedge clk);
        #0.5;
        fan_head = fan_tail; gat_head = gat_tail;
        fan_valid_q = 1'b0; gat_req_valid_q = 1'b0;
        rsp_hold = 1'b1;
        gat_rsp_ready = 1'b0;
        given_up_before = fm_given_up;
        repeat (40) @(posedge clk);
        #0.5;
        rsp_hold = 1'b0;
        release_with_requests(20, 9, fan_tag, gather_pages[5], generation);
        fan_tag = fan_tag + 1'b1;
        generation = generation + 1'b1;
      end
      @(posedge clk);
      @(posedge clk);
      #0.1;
      // The memory reset empties the staging and the queues, so both ports
      // must take the first entry at once. After a processing-side reset
      // they may still be full.
      if (CASE == 4 && fan_taken == first_taken)
        fail("the fan START offered in the first cycle after the reset was not taken within two cycles");
      if (CASE == 4 && gat_taken == first_gat_taken)
        fail("the gather START offered in the first cycle after the reset was not taken within two cycles");
      // traffic goes on
      for (k = 0; k < 3; k = k + 1) begin
        fan_row(30 + k, 2, fan_tag);
        fan_tag = fan_tag + 1'b1;
      end
      for (k = 0; k < 30; k = k + 1) begin
        random_gather(gather_pages[random_below(64)], 16, 24, generation);
        generation = generation + 1'b1;
      end
      settle(100000);
      check_poison;
      if (CASE == 5)
        check_unreported;
      if (CASE == 5 && fm_given_up != given_up_before + 1)
        fail("the row cut by the processing-side reset was not given up by the rules");
      $display("after the reset: fan rows %0d reported, gathers %0d answered, %0d words",
               fan_reports, rsp_accesses, rsp_words_total);
      reg_expect(20'h0300B, fan_reports, "FAN_ROW_WRITES");
      reg_expect(20'h0300C, gathers_seen, "GATHER_READS");
      reg_expect(20'h0300D, rsp_words_total, "GATHER_READ_WORDS");
      if (CASE == 4)
        reg_expect(20'h0300A, fm_dropped + gm_dropped, "DROPPED");
      else begin
        reg_read(20'h0300A, value, error);
        $display("DROPPED %0d (not judged, see the given-up row)", value);
      end
      if (fan_reports < 4 || rsp_accesses < 25)
        fail("too little traffic completed after the reset to judge it");
    end

    // error causes: writes anywhere, reads past the table
    reg_unmapped(1'b1, 20'h03000);
    reg_unmapped(1'b1, 20'h0300B);
    reg_unmapped(1'b1, 20'h030FF);
    reg_unmapped(1'b0, 20'h03010);
    reg_unmapped(1'b0, 20'h03080);
    reg_unmapped(1'b0, 20'h030FF);
    reg_read(20'h03000, value, error);
    if (error || value !== 32'd1)
      fail("STATUS after the error answers does not read initialised");
    reg_read(20'h0300F, value, error);
    if (error)
      fail("WAIT_GATHER answers with an error");

    if (chip.errors != 0)
      fail("the SDRAM model saw violations");
    if (errors == 0)
      $display("PASS tb_fan case %0d %0s, tCO %0.1f ns, traces %0.1f ns", CASE, case_name, T_CO, FLIGHT);
    else
      $display("FAIL tb_fan case %0d %0s, tCO %0.1f ns, traces %0.1f ns: %0d errors, %0d in the SDRAM model, first: %0s",
               CASE, case_name, T_CO, FLIGHT, errors, chip.errors, first_error);
    $finish;
  end

  // a hung run fails too
  initial begin
    #(T_CK * (RUN_CYCLES + 400000));
    fail("time-out");
    $display("FAIL tb_fan case %0d %0s, tCO %0.1f ns, traces %0.1f ns: time-out, first: %0s",
             CASE, case_name, T_CO, FLIGHT, first_error);
    $finish;
  end

endmodule
