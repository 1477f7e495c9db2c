// pulse_xing and reset_sync testbench
`timescale 1ps/1ps

module tb_pulse_xing;

  parameter SRC_PERIOD = 8000;
  parameter DST_PERIOD = 11111;
  parameter SEED       = 1;
  parameter EVENTS     = 2000;

  reg src_clk = 1'b0;
  reg dst_clk = 1'b0;

  always #(SRC_PERIOD / 2) src_clk = ~src_clk;
  always #(DST_PERIOD / 2) dst_clk = ~dst_clk;

  reg  src_rst_req = 1'b1;
  reg  dst_rst_req = 1'b1;
  wire src_rst;
  wire dst_rst;

  reset_sync src_reset (.clk(src_clk), .arst(src_rst_req), .rst(src_rst));
  reset_sync dst_reset (.clk(dst_clk), .arst(dst_rst_req), .rst(dst_rst));

  reg         src_pulse = 1'b0;
  reg  [15:0] src_data = 16'd0;
  wire        dst_pulse;
  wire [15:0] dst_data;

  pulse_xing #(.WIDTH(16)) dut (
    .src_clk(src_clk), .src_rst(src_rst), .src_pulse(src_pulse), .src_data(src_data),
    .dst_clk(dst_clk), .dst_rst(dst_rst), .dst_pulse(dst_pulse), .dst_data(dst_data)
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
        $display("FAIL tb_pulse_xing: stopped after %0d errors", errors);
        $finish;
      end
    end
  endtask

  // reset_sync: asserted at once, released on the second edge
  integer src_edges_since_release = 0;

  always @(posedge src_rst_req) begin
    src_edges_since_release = 0;
    #1 if (!src_rst) fail("reset_sync did not assert at once");
  end

  always @(posedge src_clk) begin
    if (src_rst_req)
      src_edges_since_release = 0;
    else
      src_edges_since_release = src_edges_since_release + 1;
    #1;
    if (!src_rst_req && src_rst && src_edges_since_release >= 2)
      fail("reset_sync held past the second edge");
    if (!src_rst_req && !src_rst && src_edges_since_release < 2)
      fail("reset_sync released before the second edge");
  end

  // source: pulses spaced by the documented minimum or more
  localparam SPACING = (4 * DST_PERIOD + 2 * SRC_PERIOD) / SRC_PERIOD + 1;
  integer sent = 0;
  integer gap = 0;

  always @(posedge src_clk) begin
    src_pulse <= 1'b0;
    if (src_rst)
      gap = SPACING;
    else if (gap > 0)
      gap = gap - 1;
    else if (sent < EVENTS && ($unsigned($random(seed)) % 3) == 0) begin
      src_pulse <= 1'b1;
      src_data  <= sent[15:0];
      sent = sent + 1;
      gap = SPACING + $unsigned($random(seed)) % 4;
    end
  end

  // destination
  integer received = 0;
  integer expected = 0;
  reg     dst_disturbed = 1'b0;

  // An event given in the cycle a source reset lands may be lost.
  always @(posedge src_rst)
    dst_disturbed = 1'b1;

  always @(posedge dst_clk) begin : receive
    integer value;
    value = {16'd0, dst_data};
    if (dst_rst)
      dst_disturbed = 1'b1;
    if (dst_rst && dst_pulse)
      fail("dst_pulse during destination reset");
    if (dst_pulse) begin
      received = received + 1;
      if (value < expected || value >= sent)
        fail("event repeated, invented or out of order");
      else if (value != expected && !dst_disturbed)
        fail("event lost without a destination reset");
      expected = value + 1;
      dst_disturbed = 1'b0;
    end
  end

  integer resets_src = 0;
  integer resets_dst = 0;

  initial begin
    #(6 * DST_PERIOD + 333);
    src_rst_req = 1'b0;
    dst_rst_req = 1'b0;
    while (sent < EVENTS) begin
      #((20 + $unsigned($random(seed)) % 200) * DST_PERIOD + $unsigned($random(seed)) % 777);
      if (($random(seed) & 1) != 0) begin
        src_rst_req = 1'b1;
        #(1 + $unsigned($random(seed)) % (5 * SRC_PERIOD));
        src_rst_req = 1'b0;
        resets_src = resets_src + 1;
      end else begin
        dst_rst_req = 1'b1;
        #(1 + $unsigned($random(seed)) % (5 * DST_PERIOD));
        dst_rst_req = 1'b0;
        resets_dst = resets_dst + 1;
      end
    end
    #(20 * DST_PERIOD);
    if (received < EVENTS * 9 / 10 || resets_src < 5 || resets_dst < 5)
      fail("too few events or resets");
    $display("pulse_xing src %0d ps dst %0d ps: %0d sent, %0d received, resets src %0d dst %0d",
             SRC_PERIOD, DST_PERIOD, sent, received, resets_src, resets_dst);
    if (errors == 0)
      $display("PASS tb_pulse_xing");
    else
      $display("FAIL tb_pulse_xing: %0d errors", errors);
    $finish;
  end

endmodule
