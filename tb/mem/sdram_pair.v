// Cycle-accurate model of two 256 Mbit x16 SDR SDRAMs side by side
`timescale 1ns / 1ps

// Both parts share every command pin, so one model covers the pair, with
// dqm[1:0] on the low part and dqm[3:2] on the high one. Commands are
// decoded on each rising clk edge and checked against the assumed part
// figures below, and every violation is counted in errors and printed.
// Pages are given storage frames on first write, so the whole address range
// can be used with a small pool.
module sdram_pair #(
  parameter integer POOL_PAGES = 4096,
  parameter real    T_CK       = 8.0,
  parameter real    T_RCD      = 18.0,
  parameter real    T_RP       = 18.0,
  parameter real    T_RAS      = 42.0,
  parameter real    T_RAS_MAX  = 100000.0,
  parameter real    T_RC       = 60.0,
  parameter real    T_RFC      = 66.0,
  parameter real    T_RRD      = 14.0,
  parameter real    T_WR       = 15.0,
  parameter integer T_MRD_CLK  = 2,
  parameter real    T_REFI     = 7812.5,
  // the part allows up to eight refreshes to be postponed
  parameter integer POSTPONE   = 8,
  parameter real    T_POWERUP  = 200000.0,
  parameter real    T_AC       = 5.4,
  parameter real    T_OH       = 2.5,
  parameter real    T_IS       = 1.5,
  parameter real    T_IH       = 0.8,
  parameter integer INIT_REFRESHES = 8
) (
  input         clk,
  input         cke,
  input         cs_n,
  input         ras_n,
  input         cas_n,
  input         we_n,
  input  [1:0]  ba,
  input  [12:0] a,
  input  [3:0]  dqm,
  inout  [31:0] dq
);

  localparam [12:0] MODE_EXPECTED = 13'b000_0_00_011_0_111;
  localparam integer NO_FRAME = -1;

  // storage
  reg [31:0] word_store [0:POOL_PAGES*512-1];
  reg        word_valid [0:POOL_PAGES*512-1];
  integer    frame_of_page [0:32767];
  integer    frames_used;

  // results for the bench
  integer errors;
  integer refreshes;
  integer activates;
  integer reads;
  integer writes;
  integer inits;
  real    refresh_gap_max;
  integer cycles;
  integer data_cycles;

  // bank state
  reg        bank_open [0:3];
  reg [12:0] bank_row  [0:3];
  real       act_time  [0:3];
  real       pre_time  [0:3];
  real       wr_time   [0:3];
  real       last_act;
  real       last_ref;
  real       interval_start;
  real       last_mrs_edge_time;
  integer    mrs_edge;
  integer    edge_count;
  integer    init_refs;
  reg        mode_set;
  reg        precharged_all;
  real       power_time;
  reg        powered;

  // bursts
  reg        rd_active;
  reg [1:0]  rd_bank;
  reg [8:0]  rd_col;
  reg        wr_active;
  reg [1:0]  wr_bank;
  reg [8:0]  wr_col;

  // read pipeline, stage 1 is sampled at the next edge
  reg        pipe_valid [1:3];
  reg [31:0] pipe_data  [1:3];
  reg [3:0]  pipe_mask  [1:3];

  reg [31:0] dq_drive;
  assign dq = dq_drive;

  event drive_event;

  // input timing
  real last_input_change;
  real last_dq_change;
  real last_edge;
  reg  dq_sampled;

  integer i;
  real now;

  initial begin
    for (i = 0; i < 32768; i = i + 1)
      frame_of_page[i] = NO_FRAME;
    for (i = 0; i < 4; i = i + 1) begin
      bank_open[i] = 1'b0;
      act_time[i] = -1.0e9;
      pre_time[i] = -1.0e9;
      wr_time[i] = -1.0e9;
    end
    for (i = 1; i <= 3; i = i + 1) begin
      pipe_valid[i] = 1'b0;
      pipe_data[i] = 32'd0;
      pipe_mask[i] = 4'd0;
    end
    frames_used = 0;
    errors = 0;
    refreshes = 0;
    activates = 0;
    reads = 0;
    writes = 0;
    inits = 0;
    cycles = 0;
    data_cycles = 0;
    refresh_gap_max = 0.0;
    last_act = -1.0e9;
    last_ref = -1.0e9;
    interval_start = 0.0;
    mrs_edge = -100;
    edge_count = 0;
    init_refs = 0;
    mode_set = 1'b0;
    precharged_all = 1'b0;
    powered = 1'b0;
    power_time = 0.0;
    rd_active = 1'b0;
    wr_active = 1'b0;
    dq_drive = 32'bz;
    last_input_change = -1.0e9;
    last_dq_change = -1.0e9;
    last_edge = -1.0e9;
    dq_sampled = 1'b0;
  end

  task fail;
    input [8*96-1:0] message;
    begin
      errors = errors + 1;
      if (errors <= 20)
        $display("%0t ERROR sdram_pair: %0s", $time, message);
    end
  endtask

  function integer word_index;
    input [1:0]  bank;
    input [12:0] row;
    input [8:0]  col;
    integer page;
    begin
      page = {row, bank};
      if (frame_of_page[page] == NO_FRAME)
        word_index = -1;
      else
        word_index = frame_of_page[page] * 512 + col;
    end
  endfunction

  task store_word;
    input [1:0]  bank;
    input [12:0] row;
    input [8:0]  col;
    input [31:0] value;
    input [3:0]  mask;
    integer page, index, b;
    begin
      page = {row, bank};
      if (frame_of_page[page] == NO_FRAME) begin
        if (frames_used == POOL_PAGES) begin
          fail("page pool exhausted");
        end else begin
          frame_of_page[page] = frames_used;
          for (b = 0; b < 512; b = b + 1)
            word_valid[frames_used * 512 + b] = 1'b0;
          frames_used = frames_used + 1;
        end
      end
      index = word_index(bank, row, col);
      if (index >= 0 && mask != 4'hF) begin
        if (mask != 4'h0 && !word_valid[index])
          fail("partial write to a word never written");
        for (b = 0; b < 4; b = b + 1)
          if (!mask[b]) begin
            if (^value[8*b +: 8] === 1'bx)
              fail("unknown write data");
            word_store[index][8*b +: 8] = value[8*b +: 8];
          end
        word_valid[index] = 1'b1;
      end
    end
  endtask

  task fetch_word;
    input  [1:0]  bank;
    input  [12:0] row;
    input  [8:0]  col;
    output [31:0] value;
    integer index;
    begin
      index = word_index(bank, row, col);
      if (index < 0 || !word_valid[index]) begin
        value = 32'bx;
      end else begin
        value = word_store[index];
      end
    end
  endtask

  // peek for the bench: is this word address written with this value
  function [31:0] peek;
    input [23:0] address;
    integer index;
    begin
      index = word_index(address[10:9], address[23:11], address[8:0]);
      if (index < 0 || !word_valid[index])
        peek = 32'bx;
      else
        peek = word_store[index];
    end
  endfunction

  // setup and hold at the pins
  always @(cke or cs_n or ras_n or cas_n or we_n or ba or a or dqm) begin
    now = $realtime;
    if (powered && mode_set && now - last_edge < T_IH)
      fail("command or address hold time violated");
    last_input_change = now;
  end

  always @(dq) begin
    now = $realtime;
    if (dq_sampled && now - last_edge < T_IH)
      fail("write data hold time violated");
    last_dq_change = now;
  end

  reg [3:0] command;
  reg       stop_read;
  reg       stop_write;
  reg [31:0] fetched;
  integer b;

  localparam [3:0] CMD_NOP   = 4'b0111;
  localparam [3:0] CMD_ACT   = 4'b0011;
  localparam [3:0] CMD_READ  = 4'b0101;
  localparam [3:0] CMD_WRITE = 4'b0100;
  localparam [3:0] CMD_BST   = 4'b0110;
  localparam [3:0] CMD_PRE   = 4'b0010;
  localparam [3:0] CMD_REF   = 4'b0001;
  localparam [3:0] CMD_MRS   = 4'b0000;

  always @(posedge clk) begin
    now = $realtime;
    edge_count = edge_count + 1;
    last_edge = now;
    dq_sampled = 1'b0;
    if (!powered && cke === 1'b1) begin
      powered = 1'b1;
      power_time = now;
    end
    if (mode_set)
      cycles = cycles + 1;

    if (powered && mode_set && now - last_input_change < T_IS)
      fail("command or address setup time violated");

    // read pipeline
    pipe_valid[1] = pipe_valid[2];
    pipe_data[1] = pipe_data[2];
    pipe_mask[1] = pipe_mask[2];
    pipe_valid[2] = pipe_valid[3];
    pipe_data[2] = pipe_data[3];
    pipe_mask[2] = pipe_mask[3] | dqm;
    pipe_valid[3] = 1'b0;
    pipe_mask[3] = 4'd0;

    command = cs_n === 1'b1 ? CMD_NOP : {cs_n, ras_n, cas_n, we_n};
    if (^command === 1'bx && powered)
      fail("unknown command");
    if (cke !== 1'b1 && mode_set)
      fail("CKE low after initialisation");

    if (command != CMD_NOP && !(powered && now - power_time >= T_POWERUP))
      fail("command before the power-up wait");
    if (command != CMD_NOP && edge_count - mrs_edge < T_MRD_CLK)
      fail("tMRD violated");
    if (!mode_set && command != CMD_NOP && command != CMD_PRE && command != CMD_REF && command != CMD_MRS)
      fail("access before the mode register is set");

    // open bursts stop at any new column command, a burst stop or a precharge of their bank
    stop_read = command == CMD_READ || command == CMD_WRITE || command == CMD_BST ||
                (command == CMD_PRE && (a[10] || ba == rd_bank));
    stop_write = command == CMD_READ || command == CMD_WRITE || command == CMD_BST ||
                 (command == CMD_PRE && (a[10] || ba == wr_bank));
    if (rd_active && stop_read)
      rd_active = 1'b0;
    if (wr_active && stop_write)
      wr_active = 1'b0;

    if (rd_active) begin
      fetch_word(rd_bank, bank_row[rd_bank], rd_col, fetched);
      if (^fetched === 1'bx) begin
        fail("read of a word never written");
        if (errors <= 20)
          $display("  page %0d column %0d", {bank_row[rd_bank], rd_bank}, rd_col);
      end
      pipe_valid[3] = 1'b1;
      pipe_data[3] = fetched;
      rd_col = rd_col + 1'b1;
      data_cycles = data_cycles + 1;
    end
    if (wr_active) begin
      store_word(wr_bank, bank_row[wr_bank], wr_col, dq, dqm);
      dq_sampled = 1'b1;
      if (now - last_dq_change < T_IS)
        fail("write data setup time violated");
      wr_time[wr_bank] = now;
      wr_col = wr_col + 1'b1;
      data_cycles = data_cycles + 1;
    end

    case (command)
      CMD_ACT: begin
        activates = activates + 1;
        if (bank_open[ba])
          fail("ACTIVE to an open bank");
        if (now - pre_time[ba] < T_RP - 0.001)
          fail("tRP violated");
        if (now - act_time[ba] < T_RC - 0.001)
          fail("tRC violated");
        if (now - last_act < T_RRD - 0.001)
          fail("tRRD violated");
        if (now - last_ref < T_RFC - 0.001)
          fail("tRFC violated");
        bank_open[ba] = 1'b1;
        bank_row[ba] = a;
        act_time[ba] = now;
        last_act = now;
      end

      CMD_READ, CMD_WRITE: begin
        if (!bank_open[ba])
          fail("column command to a closed bank");
        if (now - act_time[ba] < T_RCD - 0.001)
          fail("tRCD violated");
        if (a[10])
          fail("auto precharge is not used");
        if (command == CMD_READ) begin
          reads = reads + 1;
          rd_active = 1'b1;
          rd_bank = ba;
          rd_col = a[8:0];
          fetch_word(ba, bank_row[ba], a[8:0], fetched);
          if (^fetched === 1'bx)
            fail("read of a word never written");
          pipe_valid[3] = 1'b1;
          pipe_data[3] = fetched;
          rd_col = rd_col + 1'b1;
          data_cycles = data_cycles + 1;
        end else begin
          writes = writes + 1;
          wr_active = 1'b1;
          wr_bank = ba;
          wr_col = a[8:0];
          store_word(ba, bank_row[ba], a[8:0], dq, dqm);
          dq_sampled = 1'b1;
          if (now - last_dq_change < T_IS)
            fail("write data setup time violated");
          wr_time[ba] = now;
          wr_col = wr_col + 1'b1;
          data_cycles = data_cycles + 1;
        end
      end

      CMD_PRE: begin
        for (b = 0; b < 4; b = b + 1)
          if ((a[10] || ba == b) && bank_open[b]) begin
            if (now - act_time[b] < T_RAS - 0.001)
              fail("tRAS violated");
            if (now - wr_time[b] < T_WR - 0.001)
              fail("tWR violated");
            bank_open[b] = 1'b0;
            pre_time[b] = now;
          end
        if (a[10]) begin
          precharged_all = 1'b1;
          init_refs = 0;
        end
      end

      CMD_REF: begin
        for (b = 0; b < 4; b = b + 1) begin
          if (bank_open[b])
            fail("REFRESH with a bank open");
          if (now - pre_time[b] < T_RP - 0.001)
            fail("tRP before REFRESH violated");
        end
        if (now - last_ref < T_RFC - 0.001)
          fail("tRFC violated");
        if (mode_set) begin
          refreshes = refreshes + 1;
          if (now - interval_start > refresh_gap_max)
            refresh_gap_max = now - interval_start;
          if (now - interval_start > (POSTPONE + 1) * T_REFI)
            fail("refresh postponed beyond the part's limit");
        end else if (!precharged_all) begin
          fail("initial REFRESH before PRECHARGE ALL");
        end
        init_refs = init_refs + 1;
        last_ref = now;
        interval_start = now;
      end

      CMD_MRS: begin
        for (b = 0; b < 4; b = b + 1)
          if (bank_open[b])
            fail("MODE REGISTER SET with a bank open");
        if (init_refs < INIT_REFRESHES)
          fail("too few initial refreshes");
        if (a !== MODE_EXPECTED || ba !== 2'b00)
          fail("mode register value is not full page, sequential, CL 3");
        mode_set = 1'b1;
        inits = inits + 1;
        mrs_edge = edge_count;
        interval_start = now;
      end

      default: ;
    endcase

    for (b = 0; b < 4; b = b + 1)
      if (bank_open[b] && now - act_time[b] > T_RAS_MAX)
        fail("tRAS maximum exceeded");
    if (mode_set && now - interval_start > (POSTPONE + 1) * T_REFI)
      fail("refresh overdue");
    -> drive_event;
  end

  // output timing: the word for the next edge appears tAC after this one,
  // and the old word is held for tOH
  reg        drive_valid;
  reg [31:0] drive_data;
  reg [3:0]  drive_mask;
  integer    m;

  always @(drive_event) begin
    drive_valid = pipe_valid[1];
    drive_data = pipe_data[1];
    drive_mask = pipe_mask[1];
    #(T_OH);
    dq_drive = drive_valid ? 32'bx : 32'bz;
    if (drive_valid) begin
      #(T_AC - T_OH);
      for (m = 0; m < 4; m = m + 1)
        dq_drive[8*m +: 8] = drive_mask[m] ? 8'bz : drive_data[8*m +: 8];
    end
  end

endmodule
