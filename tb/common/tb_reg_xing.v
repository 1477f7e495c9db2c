// reg_xing testbench: random accesses, resets of each side, clock ratios and drift
`timescale 1ps/1ps

module tb_reg_xing;

  parameter NET_PERIOD = 8000;    // ps
  parameter FAR_PERIOD = 11111;
  parameter DRIFT      = 0;
  parameter SEED       = 1;
  parameter ACCESSES   = 3000;

  // clocks
  reg net_clk = 1'b0;
  reg far_clk = 1'b0;
  integer net_half = NET_PERIOD / 2;
  integer far_half = FAR_PERIOD / 2;
  integer far_dir = 1;

  always begin
    #(net_half) net_clk = 1'b1;
    #(net_half) net_clk = 1'b0;
  end

  always begin
    #(far_half) far_clk = 1'b1;
    #(far_half) far_clk = 1'b0;
    if (DRIFT != 0) begin
      far_half = far_half + far_dir * DRIFT;
      if (far_half > FAR_PERIOD * 53 / 100 || far_half < FAR_PERIOD * 47 / 100)
        far_dir = -far_dir;
    end
  end

  reg  net_rst_req = 1'b1;
  reg  far_rst_req = 1'b1;
  wire net_rst;
  wire far_rst;

  reset_sync net_reset (.clk(net_clk), .arst(net_rst_req), .rst(net_rst));
  reset_sync far_reset (.clk(far_clk), .arst(far_rst_req), .rst(far_rst));

  // device under test
  reg         net_stb = 1'b0;
  reg         net_we = 1'b0;
  reg  [19:0] net_addr = 20'd0;
  reg  [31:0] net_wdata = 32'd0;
  wire        net_ack;
  wire [31:0] net_rdata;
  wire        net_err;
  wire        net_open;
  wire        far_stb;
  wire        far_we;
  wire [19:0] far_addr;
  wire [31:0] far_wdata;
  wire        far_ack;
  wire [31:0] far_rdata;
  wire        far_err;
  wire        far_open;

  reg_xing dut (
    .m_clk(net_clk), .m_rst(net_rst), .m_stb(net_stb), .m_we(net_we),
    .m_addr(net_addr), .m_wdata(net_wdata), .m_ack(net_ack),
    .m_rdata(net_rdata), .m_err(net_err), .m_open(net_open),
    .s_clk(far_clk), .s_rst(far_rst), .s_stb(far_stb), .s_we(far_we),
    .s_addr(far_addr), .s_wdata(far_wdata), .s_ack(far_ack),
    .s_rdata(far_rdata), .s_err(far_err), .s_open(far_open)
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
        $display("FAIL tb_reg_xing: stopped after %0d errors", errors);
        $finish;
      end
    end
  endtask

  // far register file: eight registers at addresses 0..7, the rest unmapped
  reg [31:0] far_regs [0:7];
  reg        far_busy;
  reg        far_open_seen;
  integer    far_wait;
  integer    far_next_wait = 0;
  integer    executed = 0;
  reg        last_we;
  reg [19:0] last_addr;
  reg [31:0] last_wdata;
  reg [31:0] last_rdata;
  integer    i;

  wire far_answer_now = (far_stb && !far_busy && far_next_wait == 0) || (far_busy && far_wait == 0);
  assign far_ack = far_answer_now && !far_rst;

  assign far_err   = far_addr > 20'd7;
  assign far_rdata = far_err ? 32'hdead_beef : far_regs[far_addr[2:0]];

  always @(posedge far_clk or posedge far_rst)
    if (far_rst) begin
      far_busy <= 1'b0;
      far_open_seen <= 1'b0;
      for (i = 0; i < 8; i = i + 1)
        far_regs[i] <= 32'd0;
    end else begin
      if (far_open)
        far_open_seen <= 1'b1;
      if (far_stb && (far_busy || !far_open_seen))
        fail("far_stb while an access is open or before the far side opened");
      if (far_ack) begin
        executed   = executed + 1;
        last_we    = far_we;
        last_addr  = far_addr;
        last_wdata = far_wdata;
        last_rdata = far_rdata;
        if (far_we && !far_err)
          far_regs[far_addr[2:0]] <= far_wdata;
        far_busy <= 1'b0;
      end else if (far_stb) begin
        far_busy <= 1'b1;
        far_wait  = far_next_wait - 1;
      end else if (far_busy)
        far_wait = far_wait - 1;
      if (far_stb || far_ack)
        far_next_wait = $unsigned($random(seed)) % 5;
    end

  always @(posedge far_clk)
    if (far_rst && far_stb)
      fail("far_stb while the far side is in reset");

  // network side master
  reg     outstanding = 1'b0;
  reg     closed_during = 1'b0;
  integer executed_at_issue = 0;
  integer issued = 0;
  integer answered_ok = 0;
  integer answered_err = 0;
  integer quick_errs = 0;
  integer waited = 0;
  integer idle = 0;
  reg     net_rst_q = 1'b1;
  reg     far_rst_in_net = 1'b0;
  reg     far_rst_in_net_q = 1'b0;
  integer far_rst_cycles = 0;
  integer far_rst_at_issue = 0;
  integer first_after_net = 0;
  integer first_after_far = 0;
  reg     pick_first;
  /* verilator lint_off UNUSEDSIGNAL */
  integer pick;
  /* verilator lint_on UNUSEDSIGNAL */

  always @(posedge net_clk) begin
    far_rst_in_net   <= far_rst;
    far_rst_in_net_q <= far_rst_in_net;
    far_rst_cycles    = far_rst_in_net ? far_rst_cycles + 1 : 0;
  end

  always @(posedge net_clk or posedge net_rst)
    if (net_rst) begin
      outstanding <= 1'b0;
      net_stb     <= 1'b0;
      net_rst_q   <= 1'b1;
    end else begin
      net_rst_q <= 1'b0;
      net_stb   <= 1'b0;

      if (net_ack && !outstanding)
        fail("reg_ack without an access");

      if (outstanding) begin
        waited = waited + 1;
        if (!net_open || far_rst)
          closed_during = 1'b1;
        if (net_ack) begin
          outstanding <= 1'b0;
          if (net_err) begin
            answered_err = answered_err + 1;
            if (net_addr <= 20'd7 && !closed_during)
              fail("reg_err on a mapped address with the port open");
            if (executed - executed_at_issue > 1)
              fail("an access executed more than once");
            if (far_rst_at_issue > 6 + 4 * FAR_PERIOD / NET_PERIOD) begin
              if (waited > 2)
                fail("reg_err not given at once while the far side is in reset");
              quick_errs = quick_errs + 1;
            end
          end else begin
            answered_ok = answered_ok + 1;
            if (net_addr > 20'd7)
              fail("unmapped address answered without reg_err");
            if (executed - executed_at_issue != 1)
              fail("access answered good but not executed exactly once");
            else if (last_we != net_we || last_addr != net_addr ||
                     (net_we && last_wdata != net_wdata))
              fail("far side executed a different access");
            else if (!net_we && net_rdata != last_rdata)
              fail("read data wrong");
          end
        end else if (waited > 300 + 40 * FAR_PERIOD / NET_PERIOD) begin
          fail("access never answered");
          outstanding <= 1'b0;
        end
      end else begin
        // An access is always issued in the first cycle after either reset
        // ends, otherwise after a random pause.
        pick_first = net_rst_q || (far_rst_in_net_q && !far_rst_in_net);
        if (pick_first || idle == 0) begin
          if (net_rst_q) first_after_net = first_after_net + 1;
          if (far_rst_in_net_q && !far_rst_in_net) first_after_far = first_after_far + 1;
          net_stb      <= 1'b1;
          net_we       <= $random(seed) % 2 != 0;
          pick          = $unsigned($random(seed)) % 10;
          net_addr     <= pick[19:0];
          net_wdata    <= $random(seed);
          outstanding  <= 1'b1;
          closed_during = !net_open || far_rst;
          executed_at_issue = executed;
          far_rst_at_issue  = far_rst_cycles;
          waited = 0;
          issued = issued + 1;
          idle = $unsigned($random(seed)) % 4;
        end else
          idle = idle - 1;
      end
    end

  // stimulus: resets of each side alone and together, at random points
  integer round;
  integer kind;
  integer slow_period = (NET_PERIOD > FAR_PERIOD ? NET_PERIOD : FAR_PERIOD);
  integer resets_net = 0;
  integer resets_far = 0;

  initial begin
    #(8 * slow_period + 777);
    net_rst_req = 1'b0;
    #(5 * FAR_PERIOD / 3);
    far_rst_req = 1'b0;

    round = 0;
    while (issued < ACCESSES) begin
      #((20 + $unsigned($random(seed)) % 300) * slow_period + $unsigned($random(seed)) % 1009);
      kind = $unsigned($random(seed)) % 5;
      case (kind)
        0, 1: begin
          far_rst_req = 1'b1;
          #(1 + $unsigned($random(seed)) % (6 * FAR_PERIOD));
          far_rst_req = 1'b0;
          resets_far = resets_far + 1;
        end
        2: begin
          far_rst_req = 1'b1;
          #(40 * slow_period);
          far_rst_req = 1'b0;
          resets_far = resets_far + 1;
        end
        3: begin
          net_rst_req = 1'b1;
          #(1 + $unsigned($random(seed)) % (6 * NET_PERIOD));
          net_rst_req = 1'b0;
          resets_net = resets_net + 1;
        end
        default: begin
          fork
            begin
              net_rst_req = 1'b1;
              #(2 * NET_PERIOD);
              net_rst_req = 1'b0;
            end
            begin
              #(($unsigned($random(seed)) % 8) * slow_period);
              far_rst_req = 1'b1;
              #(3 * FAR_PERIOD);
              far_rst_req = 1'b0;
            end
          join
          resets_net = resets_net + 1;
          resets_far = resets_far + 1;
        end
      endcase
      round = round + 1;
    end

    #(200 * slow_period);
    if (resets_net < 5 || resets_far < 10)
      fail("too few resets");
    if (answered_ok < ACCESSES / 4 || quick_errs < 5)
      fail("too few good or early-error answers");
    if (first_after_net < 3 || first_after_far < 3)
      fail("too few accesses in the first cycle after a reset");

    $display("reg_xing net %0d ps far %0d ps drift %0d: %0d issued, %0d good, %0d err (%0d while far in reset), resets net %0d far %0d, first-cycle accesses net %0d far %0d",
             NET_PERIOD, FAR_PERIOD, DRIFT, issued, answered_ok, answered_err, quick_errs,
             resets_net, resets_far, first_after_net, first_after_far);
    if (errors == 0)
      $display("PASS tb_reg_xing");
    else
      $display("FAIL tb_reg_xing: %0d errors", errors);
    $finish;
  end

  initial begin
    #(64'd4000000 * slow_period);
    $display("FAIL tb_reg_xing: watchdog");
    $finish;
  end

endmodule
