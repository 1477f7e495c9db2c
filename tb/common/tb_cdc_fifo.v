// cdc_fifo testbench: random traffic, resets of each side, clock ratios and drift
`timescale 1ps/1ps

module tb_cdc_fifo;

  parameter DEPTH_LOG2 = 4;
  parameter WR_PERIOD  = 11111;   // ps
  parameter RD_PERIOD  = 8000;
  parameter DRIFT      = 0;       // ps of period change per cycle, 0 for fixed clocks
  parameter SEED       = 1;
  parameter ROUNDS     = 40;

  localparam WIDTH = 36;
  localparam DEPTH = 1 << DEPTH_LOG2;

  // clocks, each sweeping its period by +-6 % when DRIFT is set
  reg wr_clk = 1'b0;
  reg rd_clk = 1'b0;
  integer wr_half = WR_PERIOD / 2;
  integer rd_half = RD_PERIOD / 2;
  integer wr_dir = 1;
  integer rd_dir = -1;

  always begin
    #(wr_half) wr_clk = 1'b1;
    #(wr_half) wr_clk = 1'b0;
    if (DRIFT != 0) begin
      wr_half = wr_half + wr_dir * DRIFT;
      if (wr_half > WR_PERIOD * 53 / 100 || wr_half < WR_PERIOD * 47 / 100)
        wr_dir = -wr_dir;
    end
  end

  always begin
    #(rd_half) rd_clk = 1'b1;
    #(rd_half) rd_clk = 1'b0;
    if (DRIFT != 0) begin
      rd_half = rd_half + rd_dir * DRIFT;
      if (rd_half > RD_PERIOD * 53 / 100 || rd_half < RD_PERIOD * 47 / 100)
        rd_dir = -rd_dir;
    end
  end

  // resets through the real synchronizers
  reg  wr_rst_req = 1'b1;
  reg  rd_rst_req = 1'b1;
  wire wr_rst;
  wire rd_rst;

  reset_sync wr_reset (.clk(wr_clk), .arst(wr_rst_req), .rst(wr_rst));
  reset_sync rd_reset (.clk(rd_clk), .arst(rd_rst_req), .rst(rd_rst));

  // device under test
  reg                 wr_valid = 1'b0;
  wire                wr_ready;
  reg  [WIDTH-1:0]    wr_data = {WIDTH{1'b0}};
  wire [DEPTH_LOG2:0] wr_free;
  wire                wr_open;
  wire                rd_valid;
  reg                 rd_ready = 1'b0;
  wire [WIDTH-1:0]    rd_data;
  wire                rd_open;

  cdc_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) dut (
    .wr_clk(wr_clk), .wr_rst(wr_rst), .wr_valid(wr_valid), .wr_ready(wr_ready),
    .wr_data(wr_data), .wr_free(wr_free), .wr_open(wr_open),
    .rd_clk(rd_clk), .rd_rst(rd_rst), .rd_valid(rd_valid), .rd_ready(rd_ready),
    .rd_data(rd_data), .rd_open(rd_open)
  );

  integer errors = 0;
  /* verilator lint_off UNUSEDSIGNAL */
  integer seed = SEED;
  /* verilator lint_on UNUSEDSIGNAL */

  task fail;
    input [8*80-1:0] what;
    begin
      errors = errors + 1;
      $display("ERROR %0t: %0s", $time, what);
      if (errors == 10) begin
        $display("FAIL tb_cdc_fifo: stopped after %0d errors", errors);
        $finish;
      end
    end
  endtask

  // Words are {check[3:0], serial[31:0]}. The writer records, for each
  // word, the open period of the write side in which it was taken.
  function [WIDTH-1:0] make_word;
    input [31:0] serial;
    begin
      make_word = {serial[3:0] ^ serial[7:4] ^ serial[19:16], serial};
    end
  endfunction

  localparam LOG_SIZE = 1 << 18;

  // writer
  integer wr_epoch = 0;
  integer wr_sequence = 0;
  integer wr_burst = 0;
  integer wr_rate = 70;           // percent of cycles offering a word
  reg     wr_open_q = 1'b0;
  reg     wr_rst_q = 1'b1;
  time    epoch_open_time [0:4095];
  integer epoch_of [0:LOG_SIZE-1];
  integer words_written = 0;
  integer first_offers = 0;

  // true occupancy of the storage, from the two pointers
  wire [DEPTH_LOG2:0] occupancy = dut.wr_ptr - dut.rd_ptr_plus + 1'b1;

  always @(posedge wr_clk) begin
    wr_open_q <= wr_open;
    wr_rst_q  <= wr_rst;

    // checks against the design state as it was before this edge
    if (wr_rst && wr_ready)
      fail("wr_ready while write reset asserted");
    if (wr_open && wr_free > DEPTH - occupancy)
      fail("wr_free above the true free space");
    if (wr_valid && wr_ready && occupancy >= DEPTH)
      fail("write accepted into a full FIFO");
    if (!wr_open && (wr_ready || wr_free != 0))
      fail("write side closed but ready or free");

    if (wr_open && !wr_open_q) begin
      wr_epoch = wr_epoch + 1;
      epoch_open_time[wr_epoch % 4096] = $time;
    end

    if (wr_valid && wr_ready) begin
      epoch_of[wr_sequence % LOG_SIZE] = wr_epoch;
      words_written = words_written + 1;
      wr_sequence = wr_sequence + 1;
    end

    // A word offered stays until taken. A word is offered throughout the
    // write reset, so one is offered in the first cycle after it ends.
    if (wr_rst_q && !wr_rst && wr_valid)
      first_offers = first_offers + 1;
    if (wr_rst || (wr_valid && !wr_ready))
      wr_valid <= 1'b1;
    else
      wr_valid <= wr_burst != 0 || ($unsigned($random(seed)) % 100) < wr_rate;
    wr_data <= make_word(wr_sequence);
  end

  // reader
  integer rd_rate = 60;
  reg     rd_open_q = 1'b0;
  reg     rd_rst_q = 1'b1;
  reg     expect_first = 1'b1;
  integer expect_sequence = 0;
  time    rd_close_time = 0;
  integer words_read = 0;
  integer reopens_checked = 0;
  integer first_reads = 0;
  reg     stalled = 1'b0;
  reg [WIDTH-1:0] stalled_data;

  always @(posedge rd_clk) begin : reader
    integer serial;
    integer epoch;

    rd_open_q <= rd_open;
    rd_rst_q  <= rd_rst;

    if (rd_rst && rd_valid)
      fail("rd_valid while read reset asserted");
    if (!rd_open && rd_valid)
      fail("rd_valid while the read side is closed");
    if (rd_open_q && !rd_open)
      rd_close_time = $time;
    if (!rd_open)
      expect_first = 1'b1;

    // a word shown and not taken stays while the port is open
    if (stalled && rd_open && !(rd_valid && rd_data == stalled_data))
      fail("read word changed or vanished before it was taken");
    stalled = rd_valid && !rd_ready;
    stalled_data = rd_data;

    if (rd_valid && rd_ready) begin
      words_read = words_read + 1;
      serial = rd_data[31:0];
      epoch = epoch_of[serial % LOG_SIZE];
      if (rd_data[35:32] != (rd_data[3:0] ^ rd_data[7:4] ^ rd_data[19:16]))
        fail("read word corrupted");
      if (serial >= wr_sequence)
        fail("read a word that was never written");
      else if (epoch_open_time[epoch % 4096] <= rd_close_time)
        fail("word written before the last reopen read after it");
      if (expect_first) begin
        if (serial > 0 && epoch_of[(serial - 1) % LOG_SIZE] == epoch)
          fail("first word after reopen is not the first written after it");
        reopens_checked = reopens_checked + 1;
        expect_first = 1'b0;
      end else if (serial != expect_sequence)
        fail("word lost, repeated or out of order");
      expect_sequence = serial + 1;
    end

    if (rd_rst_q && !rd_rst && rd_ready)
      first_reads = first_reads + 1;
    if (rd_rst)
      rd_ready <= 1'b1;
    else
      rd_ready <= ($unsigned($random(seed)) % 100) < rd_rate;
  end

  // Once the other side has been in reset for a few cycles of both clocks,
  // this side must have closed.
  integer rd_rst_seen_by_wr = 0;
  integer wr_rst_seen_by_rd = 0;

  always @(posedge wr_clk) begin
    rd_rst_seen_by_wr = rd_rst ? rd_rst_seen_by_wr + 1 : 0;
    if (rd_rst_seen_by_wr > 4 + 4 * RD_PERIOD / WR_PERIOD && wr_ready)
      fail("write side open while the read side is in reset");
  end

  always @(posedge rd_clk) begin
    wr_rst_seen_by_rd = wr_rst ? wr_rst_seen_by_rd + 1 : 0;
    if (wr_rst_seen_by_rd > 4 + 4 * WR_PERIOD / RD_PERIOD && rd_valid)
      fail("read side delivering while the write side is in reset");
  end

  // stimulus
  integer slow_period = (WR_PERIOD > RD_PERIOD ? WR_PERIOD : RD_PERIOD);
  integer round;
  integer kind;
  integer read_mark;
  integer resets_wr = 0;
  integer resets_rd = 0;
  integer resets_both = 0;

  task wait_open;
    integer waited;
    begin
      waited = 0;
      while (!(wr_open && rd_open) && waited < 400) begin
        #(slow_period);
        waited = waited + 1;
      end
      if (!(wr_open && rd_open)) begin
        fail("port did not reopen within 400 slow cycles");
        $display("FAIL tb_cdc_fifo: port stuck");
        $finish;
      end
    end
  endtask

  task traffic;
    input integer words;
    integer waited;
    begin
      read_mark = words_read;
      waited = 0;
      while (words_read < read_mark + words && waited < 40 * words + 400) begin
        #(slow_period);
        waited = waited + 1;
      end
      if (words_read < read_mark + words) begin
        fail("traffic stalled");
        $display("FAIL tb_cdc_fifo: traffic stuck");
        $finish;
      end
    end
  endtask

  task pulse_reset;
    input which;     // 0 write, 1 read
    input integer length;
    begin
      if (which == 0) begin
        wr_rst_req = 1'b1;
        #(length);
        wr_rst_req = 1'b0;
      end else begin
        rd_rst_req = 1'b1;
        #(length);
        rd_rst_req = 1'b0;
      end
    end
  endtask

  initial begin
    #(10 * slow_period + 1234);
    wr_rst_req = 1'b0;
    #(3 * WR_PERIOD / 2);
    rd_rst_req = 1'b0;
    wait_open;
    traffic(3 * DEPTH);

    for (round = 0; round < ROUNDS; round = round + 1) begin
      // vary the load so that resets land on a full, empty or moving FIFO
      kind = $unsigned($random(seed)) % 4;
      wr_burst = (kind == 0) ? 1 : 0;
      wr_rate  = (kind == 1) ? 10 : 70;
      rd_rate  = (kind == 2) ? 5 : (kind == 3 ? 100 : 60);
      #(($unsigned($random(seed)) % (4 * DEPTH)) * slow_period + ($unsigned($random(seed)) % 997));

      kind = $unsigned($random(seed)) % 7;
      case (kind)
        0, 1: begin
          pulse_reset(0, 1 + ($unsigned($random(seed)) % (8 * WR_PERIOD)));
          resets_wr = resets_wr + 1;
        end
        2, 3: begin
          pulse_reset(1, 1 + ($unsigned($random(seed)) % (8 * RD_PERIOD)));
          resets_rd = resets_rd + 1;
        end
        4: begin
          // long reset of one side while the other keeps offering
          if (round % 2 == 1) pulse_reset(0, 60 * slow_period);
          else pulse_reset(1, 60 * slow_period);
          if (round % 2 == 1) resets_wr = resets_wr + 1; else resets_rd = resets_rd + 1;
        end
        5: begin
          // second reset of the other side while the cycle runs
          fork
            pulse_reset(0, 3 * WR_PERIOD);
            begin
              #(($unsigned($random(seed)) % 12) * slow_period / 2);
              pulse_reset(1, 2 * RD_PERIOD);
            end
          join
          resets_both = resets_both + 1;
        end
        default: begin
          // reset again just as the port reopens
          pulse_reset(1, 2 * RD_PERIOD);
          wait (rd_open || wr_open);
          pulse_reset(0, WR_PERIOD);
          resets_both = resets_both + 1;
        end
      endcase

      wait_open;
      wr_rate = 70;
      rd_rate = 60;
      wr_burst = 0;
      traffic(DEPTH + 4);
    end

    // drain and stop
    rd_rate = 100;
    wr_rate = 0;
    #(20 * (DEPTH + 8) * slow_period);

    if (resets_wr < ROUNDS / 8 || resets_rd < ROUNDS / 8 || resets_both < ROUNDS / 16)
      fail("too few resets of each kind");
    if (first_offers < ROUNDS / 4 || first_reads < ROUNDS / 4)
      fail("too few transfers offered in the first cycle after a reset");
    if (reopens_checked < ROUNDS / 2)
      fail("too few reopens checked");

    $display("cdc_fifo DEPTH_LOG2=%0d wr %0d ps rd %0d ps drift %0d: %0d written, %0d read, %0d reopens checked, resets wr %0d rd %0d both %0d, first-cycle offers %0d and reads %0d",
             DEPTH_LOG2, WR_PERIOD, RD_PERIOD, DRIFT, words_written, words_read, reopens_checked,
             resets_wr, resets_rd, resets_both, first_offers, first_reads);
    if (errors == 0)
      $display("PASS tb_cdc_fifo");
    else
      $display("FAIL tb_cdc_fifo: %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #(64'd2000000 * slow_period);
    $display("FAIL tb_cdc_fifo: watchdog");
    $finish;
  end

endmodule
