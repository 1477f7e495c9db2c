// Unit testbench of mem_top: every client at the fan-beam upgrade's load, image writer saturating
`timescale 1ns / 1ps

module tb_mem;

  // run shape
  parameter integer RUN_CYCLES     = 250000;
  parameter integer RESET_AT       = 0;
  parameter integer RESET_CYCLES   = 40;
  parameter integer ROW_FIFO_DEPTH = 512;
  parameter integer SEG_REQ_DEPTH  = 32;
  parameter integer UPGRADE        = 1;
  // image bursts as the backprojector's packer sends them (1), or the older
  // mix of 256- and 128-word bursts with one over a page end (0)
  parameter integer PACKER_BURSTS  = 1;
  // board and I/O delays in ns, see the I/O budget
  parameter real    T_CO           = 3.2;
  parameter real    FLIGHT         = 0.5;

  localparam real T_CK = 8.0;

  // arrivals in mem_clk cycles, averaged to the upgrade at 265 MB/s
  localparam integer PAIR_PERIOD    = 14468;
  localparam integer FAN_PERIOD     = 3392;
  localparam integer GROUP_PERIOD   = 7272;
  localparam integer WINDOW_PERIOD  = 1696;
  localparam integer IMGREAD_PERIOD = 10173;

  reg clk = 1'b0;
  reg rst = 1'b1;
  always #(T_CK / 2) clk = !clk;

  integer cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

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
  reg         seg_rsp_ready;
  wire [35:0] seg_rsp_data;
  reg         img_valid;
  wire        img_ready;
  reg  [35:0] img_data;
  wire        imgdone_valid;
  wire [31:0] imgdone_data;
  wire        rd_req_valid, rd_req_ready;
  wire [23:0] rd_req_addr;
  wire [8:0]  rd_req_count;
  wire        rd_data_valid;
  wire [31:0] rd_data;
  reg         reg_stb, reg_we;
  reg  [19:0] reg_addr;
  reg  [31:0] reg_wdata;
  wire        reg_ack, reg_err;
  wire [31:0] reg_rdata;

  mem_top #(.FAST_SIM(1)) dut (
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
  always @(clk) chip_clk <= #(T_CK / 2 + T_CO + FLIGHT) clk;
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
  // checking

  integer errors = 0;
  integer img_done_count = 0;
  integer n, pick, tries;
  integer ready_page [0:127];
  integer ready_count [0:1];
  initial begin
    ready_count[0] = 0;
    ready_count[1] = 0;
  end

  task fail;
    input [8*100-1:0] message;
    begin
      errors = errors + 1;
      if (errors <= 30)
        $display("%0t ERROR tb_mem: %0s", $time, message);
    end
  endtask

  // both sides driving the data pins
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

  // no unknown control output once the reset has been seen at an edge
  always @(posedge clk)
    if (cycle > 2 && ^{row_ready, img_ready, seg_req_ready, rd_req_ready, seg_rsp_valid, rep_valid,
                       imgdone_valid, rd_data_valid, reg_ack, initialised, sdram_cke, sdram_cs_n,
                       sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_dqm, sdram_dq_oe_n} === 1'bx)
      fail("unknown control output");

  // buffers inside the unit that rely on credit rather than a handshake
  always @(posedge clk)
    if (!rst) begin
      if (dut.ret_segment && !dut.rsp_in_ready)
        fail("segment response buffer overflow");
      if (dut.row_stage.desc_push && !dut.row_stage.desc_fifo.in_ready)
        fail("row descriptor queue overflow");
      if (dut.img_stage.desc_push && !dut.img_stage.desc_fifo.in_ready)
        fail("image descriptor queue overflow");
    end

  // A grant pops its descriptor one cycle later, while the arbiter's fields
  // still hold the grant, and the popped head must be that descriptor.
  always @(posedge clk)
    if (!rst) begin
      if (dut.row_pop_access && !(dut.row_head_valid && !dut.row_head_note &&
                                  dut.row_head_word == {dut.arb_addr, dut.arb_len}))
        fail("row descriptor popped is not the one granted");
      if (dut.img_pop_access && !(dut.img_head_valid && !dut.img_head_note &&
                                  dut.img_head_word == {dut.arb_addr, dut.arb_len}))
        fail("image descriptor popped is not the one granted");
      if (dut.sdram.idle !== (dut.sdram.state == 3'd4))
        fail("registered controller idle differs from its state");
    end

  // ------------------------------------------------------------------
  // expected contents: a word holds its page, column and the page's write epoch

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

  // ------------------------------------------------------------------
  // row writes: the filter's rows in pairs and, for the upgrade, fan rows,
  // through a crossing of ROW_FIFO_DEPTH entries that can never stall them

  reg  [35:0] row_fifo [0:2047];
  integer     row_head = 0, row_tail = 0, row_fill_max = 0;
  integer     pairs_due = 0, fans_due = 0;
  integer     row_kind = 0;      // 0 idle, 1 filtered, 2 fan
  integer     rows_left_in_pair = 0;
  integer     row_words = 0, row_index = 0, row_page = 0;
  integer     filtered_rows = 0, fan_rows = 0;
  integer     row_credit = 0;
  integer     rows_sent = 0, rows_reported = 0;
  reg  [7:0]  row_tag = 8'd0;
  integer     tag_page  [0:255];
  integer     tag_words [0:255];
  integer     tag_time  [0:255];
  integer     row_latency_max = 0;
  integer     pushes;

  // bench outputs change only through nonblocking assignments, so that the
  // handshake at an edge sees the values from before it
  reg         row_valid_q = 1'b0;
  reg  [35:0] row_data_q;
  assign row_valid = row_valid_q;
  assign row_data = row_data_q;
  reg  [7:0]  next_report = 8'd0;

  task row_push;
    input [35:0] entry;
    begin
      if (row_tail - row_head >= ROW_FIFO_DEPTH)
        fail("row crossing overflow: the filter cannot be stopped");
      else begin
        row_fifo[row_tail % 2048] = entry;
        row_tail = row_tail + 1;
        if (row_tail - row_head > row_fill_max)
          row_fill_max = row_tail - row_head;
      end
    end
  endtask

  task row_start;
    integer s;
    begin
      if (row_kind == 1) begin
        row_page = 720 * ((filtered_rows / 720) % 2) + (filtered_rows % 720);
        row_words = 400;
        filtered_rows = filtered_rows + 1;
      end else begin
        row_page = 27856 + (fan_rows % 512);
        row_words = 384;
        fan_rows = fan_rows + 1;
      end
      page_ok[row_page] = 1'b0;
      epoch[row_page] = epoch[row_page] + 1'b1;
      tag_page[row_tag] = row_page;
      tag_words[row_tag] = row_words;
      row_index = 0;
      row_push({4'd1, row_tag, row_page[14:0], 9'd0});
      row_tag = row_tag + 1'b1;
      rows_sent = rows_sent + 1;
    end
  endtask

  always @(posedge clk) begin
    if (!rst) begin
      if (row_valid_q && row_ready)
        row_head = row_head + 1;

      if (cycle % PAIR_PERIOD == 100)
        pairs_due = pairs_due + 1;
      if (UPGRADE && cycle % FAN_PERIOD == 50)
        fans_due = fans_due + 1;

      // two words per 90 MHz cycle at most, 1.44 per mem_clk cycle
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
            row_start;
          end else if (fans_due > 0) begin
            fans_due = fans_due - 1;
            row_kind = 2;
            row_start;
          end else begin
            row_credit = 0;
          end
        end else begin
          row_push({row_index == row_words - 1 ? 4'd3 : 4'd2,
                    expected({row_page[14:0], row_index[8:0]})});
          row_index = row_index + 1;
          if (row_index == row_words) begin
            row_kind = 0;
            tag_time[(row_tag - 1) & 8'hFF] = cycle;
          end
        end
        if (row_credit >= 100)
          row_credit = row_credit - 100;
        pushes = pushes + 1;
      end

      row_valid_q <= row_head != row_tail;
      row_data_q <= row_fifo[row_head % 2048];
    end
  end

  // a report means the whole row is in the part
  integer w;
  reg [31:0] seen;
  always @(posedge clk) begin
    if (!rst && rep_valid) begin
      rows_reported = rows_reported + 1;
      if (rep_data !== next_report)
        fail("row report out of order");
      next_report = next_report + 1'b1;
      for (w = 0; w < tag_words[rep_data]; w = w + 1) begin
        seen = chip.peek({tag_page[rep_data][14:0], w[8:0]});
        if (seen !== expected({tag_page[rep_data][14:0], w[8:0]}))
          fail("row reported before all of its words were written");
      end
      page_ok[tag_page[rep_data]] = 1'b1;
      n = tag_page[rep_data] < 27856 ? 0 : 1;
      ready_page[64 * n + ready_count[n] % 64] = tag_page[rep_data];
      ready_count[n] = ready_count[n] + 1;
      if (cycle - tag_time[rep_data] > row_latency_max)
        row_latency_max = cycle - tag_time[rep_data];
    end
  end

  // ------------------------------------------------------------------
  // segment reads: groups of 16 segments and, for the upgrade, window reads

  reg  [35:0] seg_fifo  [0:1023];
  integer     seg_page  [0:1023];
  integer     seg_col   [0:1023];
  integer     seg_count [0:1023];
  integer     seg_time  [0:1023];
  reg  [7:0]  seg_epoch [0:1023];
  integer     seg_made = 0, seg_sent = 0, seg_done = 0;
  integer     seg_word = 0;
  reg         seg_in_response = 1'b0;
  integer     seg_start_max = 0, seg_last_max = 0;
  integer     seg_words_read = 0;
  integer     seg_credit = 0;
  reg  [3:0]  seg_gen = 4'd0;

  reg         seg_req_valid_q = 1'b0;
  reg  [35:0] seg_req_data_q;
  assign seg_req_valid = seg_req_valid_q;
  assign seg_req_data = seg_req_data_q;

  // rows are read from the last 64 of their kind that were reported, and a
  // crossing request runs over the end of the first page of a mini image
  task seg_make;
    input integer kind;         // 0 filtered row, 1 fan row, 2 crossing
    input integer count;
    input integer written;
    integer page, col;
    begin
      page = -1;
      if (kind < 2 && ready_count[kind] > 0) begin
        pick = ready_page[64 * kind + ($random & 32'h7FFFFFFF) % (ready_count[kind] < 64 ? ready_count[kind] : 64)];
        if (page_ok[pick])
          page = pick;
      end
      if (kind == 2 && img_done_count > 0) begin
        pick = 23760 + 4 * (($random & 32'h7FFFFFFF) % img_done_count);
        if (page_ok[pick] && page_ok[pick + 1])
          page = pick;
      end
      if (page >= 0 && seg_made - seg_done < 1000) begin
        if (seg_made - seg_sent >= SEG_REQ_DEPTH)
          fail("segment request crossing overflow");
        if (kind == 2)
          col = 512 - count / 2;
        else
          col = ($random & 32'h7FFFFFFF) % (written - count + 1);
        seg_fifo[seg_made % 1024] = {seg_gen, page[14:0], col[8:0], count[7:0] - 8'd1};
        seg_page[seg_made % 1024] = page;
        seg_col[seg_made % 1024] = col;
        seg_count[seg_made % 1024] = count;
        seg_time[seg_made % 1024] = cycle;
        seg_made = seg_made + 1;
        seg_gen = seg_gen + 1'b1;
      end
    end
  endtask

  always @(posedge clk) begin
    if (!rst) begin
      if (seg_req_valid_q && seg_req_ready)
        seg_sent = seg_sent + 1;

      if (cycle % GROUP_PERIOD == 10) begin
        for (n = 0; n < 15; n = n + 1)
          seg_make(0, 84 + ($random & 15), 400);
        seg_make(2, 90, 512);
      end
      if (UPGRADE && cycle % WINDOW_PERIOD == 20)
        seg_make(1, 192, 384);


      // responses
      if (seg_rsp_valid && seg_rsp_ready) begin
        n = seg_done % 1024;
        if (seg_done == seg_sent)
          fail("segment response without a request");
        else if (!seg_in_response) begin
          if (seg_rsp_data[35:32] != 4'd1 || seg_rsp_data[3:0] != seg_fifo[n][35:32])
            fail("segment response does not begin with START and its generation");
          seg_in_response = 1'b1;
          seg_word = 0;
          if (cycle - seg_time[n] > seg_start_max)
            seg_start_max = cycle - seg_time[n];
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
            if (cycle - seg_time[n] > seg_last_max)
              seg_last_max = cycle - seg_time[n];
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
  end

  // ------------------------------------------------------------------
  // image writes, offered without a break. A mini image is four pages, and
  // the packer sends it as 32 bursts of 64 words, block by block, each block
  // row going out as two bursts four image rows apart, then an END.

  integer mini_words;
  integer burst_total;
  integer burst_size   [0:31];
  integer burst_offset [0:31];
  integer b;
  initial begin
    if (PACKER_BURSTS) begin
      mini_words = 2048;
      burst_total = 32;
      for (b = 0; b < 32; b = b + 1) begin
        burst_size[b] = 64;
        burst_offset[b] = ((b % 8) / 2 + 4 * (b % 2)) * 256 + (b / 8) * 64;
      end
    end else begin
      mini_words = 1792;
      burst_total = 8;
      burst_size[0] = 256; burst_size[1] = 128; burst_size[2] = 256; burst_size[3] = 256;
      burst_size[4] = 256; burst_size[5] = 256; burst_size[6] = 128; burst_size[7] = 256;
      burst_offset[0] = 0;
      for (b = 1; b < 8; b = b + 1)
        burst_offset[b] = burst_offset[b - 1] + burst_size[b - 1];
    end
  end

  integer img_mini = 0, img_burst = 0, img_word = 0;
  integer img_phase = 0;        // 0 START, 1 words, 2 END
  integer img_words_written = 0, img_bursts_written = 0;
  integer img_end_time [0:1023];
  integer img_latency_max = 0;
  integer mini_page;
  integer q;

  function integer mini_base;
    input integer mini;
    mini_base = 23760 + 4 * (mini % 1000);
  endfunction

  reg [35:0] img_entry;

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
        1: begin
          img_entry = {img_word == burst_size[img_burst] - 1 ? 4'd3 : 4'd2,
                      expected(mini_page * 512 + burst_offset[img_burst] + img_word)};
        end
        default: begin
          img_entry = {4'd4, 8'd0, img_mini[15:0], 4'd0, img_mini[3:0]};
        end
      endcase
    end
  endtask

  always @(posedge clk) begin
    if (rst) begin
      img_valid <= 1'b0;
    end else begin
      if (img_valid && img_ready) begin
        case (img_phase)
          0: img_phase = 1;
          1: begin
            img_word = img_word + 1;
            img_words_written = img_words_written + 1;
            if (img_word == burst_size[img_burst]) begin
              img_burst = img_burst + 1;
              img_bursts_written = img_bursts_written + 1;
              img_phase = img_burst == burst_total ? 2 : 0;
            end
          end
          default: begin
            img_end_time[img_mini % 1024] = cycle;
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
  end

  always @(posedge clk) begin
    if (!rst && imgdone_valid) begin
      if (imgdone_data !== {8'd0, img_done_count[15:0], 4'd0, img_done_count[3:0]})
        fail("image END out of order");
      mini_page = mini_base(img_done_count);
      for (w = 0; w < mini_words; w = w + 1)
        if (chip.peek(mini_page * 512 + w) !== expected(mini_page * 512 + w))
          fail("image END passed before all of its words were written");
      for (q = 0; q < 4; q = q + 1)
        page_ok[mini_page + q] = 1'b1;
      if (cycle - img_end_time[img_done_count % 1024] > img_latency_max)
        img_latency_max = cycle - img_end_time[img_done_count % 1024];
      img_done_count = img_done_count + 1;
    end
  end

  // ------------------------------------------------------------------
  // image reads for the network unit: one image row every IMGREAD_PERIOD,
  // every fourth one a whole page, which is split in two

  reg         rd_pending = 1'b0;
  reg  [23:0] rd_address;
  reg  [8:0]  rd_count;
  integer     rd_queue_addr  [0:63];
  integer     rd_queue_count [0:63];
  integer     rd_queue_time  [0:63];
  integer     rd_made = 0, rd_done = 0, rd_word = 0;
  integer     rd_first_max = 0, rd_words_read = 0;
  integer     mini;

  assign rd_req_valid = rd_pending;
  assign rd_req_addr = rd_address;
  assign rd_req_count = rd_count;

  always @(posedge clk) begin
    if (!rst) begin
      if (rd_pending && rd_req_ready)
        rd_pending <= 1'b0;
      if (cycle % IMGREAD_PERIOD == 30 && !rd_pending && img_done_count > 0) begin
        mini = ($random & 32'h7FFFFFFF) % img_done_count;
        if (page_ok[mini_base(mini)]) begin
          rd_pending <= 1'b1;
          rd_queue_addr[rd_made % 64] = mini_base(mini) * 512 + ((rd_made % 4 == 1) ? 384 : 0);
          rd_queue_count[rd_made % 64] = (rd_made % 4 == 3) ? 512 : 256;
          rd_queue_time[rd_made % 64] = cycle;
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
          if (rd_word == 0 && cycle - rd_queue_time[n] > rd_first_max)
            rd_first_max = cycle - rd_queue_time[n];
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
  end

  // ------------------------------------------------------------------
  // register port

  task reg_read;
    input  [19:0] address;
    output [31:0] value;
    output        error;
    begin
      @(negedge clk);
      reg_stb = 1'b1; reg_we = 1'b0; reg_addr = address; reg_wdata = 32'd0;
      @(negedge clk);
      reg_stb = 1'b0;
      while (!reg_ack) @(negedge clk);
      value = reg_rdata;
      error = reg_err;
    end
  endtask

  // every error answer carries the unmapped cause (3) in reg_rdata[1:0]
  reg [8*100-1:0] message;
  integer         unmapped;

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
  // reset: no port may take or give anything while it is asserted

  always @(posedge clk)
    if (rst && cycle > 5 && (row_ready || img_ready || seg_req_ready || rd_req_ready ||
                              seg_rsp_valid || rep_valid || imgdone_valid || rd_data_valid || reg_ack))
      fail("a port is active during reset");

  task drop_everything;
    begin
      // the crossings flush, and what was in flight is lost
      row_head = 0; row_tail = 0; row_kind = 0; rows_left_in_pair = 0;
      rows_sent = 0; rows_reported = 0;
      seg_made = 0; seg_sent = 0; seg_done = 0; seg_in_response = 1'b0;
      rd_made = 0; rd_done = 0; rd_word = 0; rd_pending = 1'b0;
      img_mini = 0; img_burst = 0; img_phase = 0; img_done_count = 0;
      next_report = row_tag;
      seg_req_valid_q = 1'b0;
      // the first cycle out of reset already offers a row and an image burst
      row_kind = 1;
      row_start;
      row_valid_q = 1'b1;
      row_data_q = row_fifo[0];
      img_next;
      img_data = img_entry;
      img_valid = 1'b1;
      for (p = 0; p < 32768; p = p + 1)
        page_ok[p] = 1'b0;
    end
  endtask

  // ------------------------------------------------------------------
  // run

  reg [31:0] value;
  reg        error;
  integer    start_cycle, measured;

  initial begin
    reg_stb = 1'b0; reg_we = 1'b0; reg_addr = 20'd0; reg_wdata = 32'd0;
    seg_rsp_ready = 1'b0;
    img_valid = 1'b0;
    repeat (4) @(posedge clk);
    #1 rst = 1'b0;
    wait (initialised);
    start_cycle = cycle;
    $display("initialised at cycle %0d", cycle);

    if (RESET_AT > 0) begin
      wait (cycle == RESET_AT);
      #3 rst = 1'b1;
      $display("memory reset at cycle %0d in mid-traffic", cycle);
      repeat (RESET_CYCLES) @(posedge clk);
      // release just after an edge, with the row and image streams already
      // offering a START, so that the first cycle out of reset can take it
      #0.5 drop_everything;
      #0.5 rst = 1'b0;
      wait (initialised);
      $display("initialised again at cycle %0d", cycle);
    end

    wait (cycle == RUN_CYCLES);
    measured = cycle - start_cycle;

    $display("");
    $display("client           words      MB/s   worst wait (cycles)");
    $display("row writes     %8d  %8.1f   crossing fill %0d of %0d, LAST to report %0d",
             row_tail, 500.0 * row_tail / measured, row_fill_max, ROW_FIFO_DEPTH, row_latency_max);
    $display("segment reads  %8d  %8.1f   request to START %0d, to LAST %0d",
             seg_words_read, 500.0 * seg_words_read / measured, seg_start_max, seg_last_max);
    $display("image reads    %8d  %8.1f   request to first word %0d",
             rd_words_read, 500.0 * rd_words_read / measured, rd_first_max);
    $display("image writes   %8d  %8.1f   END to imgdone %0d",
             img_words_written, 500.0 * img_words_written / measured, img_latency_max);
    $display("segment requests made %0d, answered %0d", seg_made, seg_done);
    $display("image bursts %0d of %0d words on average, a 32 KB block drain at this rate takes %0.1f us (%0.0f proc_clk cycles)",
             img_bursts_written, img_words_written / (img_bursts_written > 0 ? img_bursts_written : 1),
             32768.0 / (500.0 * img_words_written / measured),
             90.0 * 32768.0 / (500.0 * img_words_written / measured));
    $display("SDRAM data cycles %0d of %0d (%0.1f%%), refreshes %0d, longest refresh gap %0.0f ns",
             chip.data_cycles, chip.cycles, 100.0 * chip.data_cycles / chip.cycles,
             chip.refreshes, chip.refresh_gap_max);

    reg_read(20'h03000, value, error);
    if (error || value !== 32'd1) fail("STATUS does not read initialised");
    reg_read(20'h03001, value, error);
    $display("REFRESHES  %0d", value);
    if (error || value == 0) fail("REFRESHES reads zero");
    reg_read(20'h03002, value, error);
    $display("ROW_WRITES %0d", value);
    if (error || value != rows_reported) fail("ROW_WRITES differs from the reports seen");
    reg_read(20'h03006, value, error);
    $display("WAIT_ROW %0d  ", value);
    reg_read(20'h03007, value, error);
    $display("WAIT_SEGMENT %0d", value);
    reg_read(20'h03008, value, error);
    $display("WAIT_IMAGE_READ %0d", value);
    reg_read(20'h03009, value, error);
    $display("WAIT_IMAGE_WRITE %0d", value);
    reg_read(20'h030FF, value, error);
    if (!error) fail("an unmapped register answers without an error");
    @(negedge clk);
    reg_stb = 1'b1; reg_we = 1'b1; reg_addr = 20'h03001; reg_wdata = 32'd0;
    @(negedge clk);
    reg_stb = 1'b0; reg_we = 1'b0;
    while (!reg_ack) @(negedge clk);
    if (!reg_err) fail("a write to a read-only register answers without an error");

    // error causes: writes anywhere, reads of the upgrade's registers and past the table
    reg_unmapped(1'b1, 20'h03000);
    reg_unmapped(1'b1, 20'h03001);
    reg_unmapped(1'b1, 20'h0300A);
    reg_unmapped(1'b1, 20'h030FF);
    for (unmapped = 20'h0300B; unmapped <= 20'h03010; unmapped = unmapped + 1)
      reg_unmapped(1'b0, unmapped);
    reg_unmapped(1'b0, 20'h030FF);
    reg_read(20'h03000, value, error);
    if (error || value !== 32'd1) fail("STATUS after the error answers does not read initialised");
    reg_read(20'h0300A, value, error);
    if (error) fail("DROPPED answers with an error");

    if (rows_reported < 10 || seg_done < 100 || img_done_count < 10 || rd_done < 5)
      fail("too little traffic completed to judge the run");
    if (chip.errors != 0)
      fail("the SDRAM model saw violations");

    if (errors == 0)
      $display("PASS tb_mem");
    else
      $display("FAIL tb_mem: %0d errors, %0d in the SDRAM model", errors, chip.errors);
    $finish;
  end

endmodule
