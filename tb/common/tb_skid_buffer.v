// skid_buffer testbench
`timescale 1ps/1ps

module tb_skid_buffer;

  parameter WIDTH          = 36;
  parameter PERIOD         = 10000;   // ps
  parameter SEED           = 1;
  parameter ROUNDS         = 400;
  parameter OFFER_IN_RESET = 0;       // 1: the source is outside the reset and offers through it

  reg clk = 1'b0;
  always #(PERIOD / 2) clk = ~clk;

  reg  rst_req = 1'b1;
  wire rst;

  reset_sync reset (.clk(clk), .arst(rst_req), .rst(rst));

  // Source and sink registers, with the probe's mid-cycle flips on top.
  // A source inside the reset domain offers nothing while rst is high.
  reg              source_valid = 1'b0;
  reg  [WIDTH-1:0] source_data = {WIDTH{1'b0}};
  reg              sink_ready = 1'b0;
  reg              flip_valid = 1'b0;
  reg              flip_ready = 1'b0;
  reg              flip_data = 1'b0;

  reg              in_valid;
  reg  [WIDTH-1:0] in_data;
  reg              out_ready;
  wire             in_ready;
  wire             out_valid;
  wire [WIDTH-1:0] out_data;

  always @* begin
    in_valid  = (source_valid && (OFFER_IN_RESET != 0 || !rst)) ^ flip_valid;
    in_data   = flip_data ? ~source_data : source_data;
    out_ready = sink_ready ^ flip_ready;
  end

  skid_buffer #(.WIDTH(WIDTH)) dut (
    .clk(clk), .rst(rst),
    .in_valid(in_valid), .in_ready(in_ready), .in_data(in_data),
    .out_valid(out_valid), .out_ready(out_ready), .out_data(out_data)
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
        $display("FAIL tb_skid_buffer: stopped after %0d errors", errors);
        $finish;
      end
    end
  endtask

  // handshake patterns
  localparam RANDOM = 0, ALWAYS = 1, ALTERNATE = 2, IDLE = 3;

  integer source_mode = IDLE;
  integer source_rate = 70;       // percent of cycles offering, RANDOM only
  integer change_rate = 0;        // percent of refused words withdrawn or replaced
  integer sink_mode = ALWAYS;
  integer sink_rate = 60;
  reg     source_phase = 1'b0;
  reg     sink_phase = 1'b0;
  reg     sink_skew = 1'b0;

  // A refused word is held, or at change_rate withdrawn or replaced, so a
  // word the buffer takes without in_ready reaches the sink unexpected. The
  // source offers throughout a reset to have a word ready in the first cycle
  // after it.
  always @(posedge clk) begin : source
    reg        offer;
    /* verilator lint_off UNUSEDSIGNAL */
    reg [63:0] bits;
    /* verilator lint_on UNUSEDSIGNAL */
    bits = {$random(seed), $random(seed)};
    source_phase <= !source_phase;
    case (source_mode)
      RANDOM:    offer = ($unsigned($random(seed)) % 100) < source_rate;
      ALWAYS:    offer = 1'b1;
      ALTERNATE: offer = !source_phase;
      default:   offer = 1'b0;
    endcase
    if (rst && source_mode != IDLE) begin
      source_valid <= 1'b1;
      source_data  <= bits[WIDTH-1:0];
    end else if (in_valid && !in_ready && ($unsigned($random(seed)) % 100) >= change_rate) begin
      source_valid <= 1'b1;
    end else begin
      source_valid <= offer;
      source_data  <= bits[WIDTH-1:0];
    end
  end

  always @(posedge clk) begin : sink
    sink_phase <= !sink_phase;
    case (sink_mode)
      RANDOM:    sink_ready <= ($unsigned($random(seed)) % 100) < sink_rate;
      ALWAYS:    sink_ready <= 1'b1;
      ALTERNATE: sink_ready <= sink_phase ^ sink_skew;
      default:   sink_ready <= 1'b0;
    endcase
  end

  // Scoreboard of accepted words. Each word held beyond two is counted as an
  // error and the run stops at ten, so 16 entries never wrap.
  localparam QUEUE = 16;
  reg [WIDTH-1:0] queue [0:QUEUE-1];
  integer head = 0;
  integer tail = 0;
  reg     armed = 1'b0;

  integer accepted = 0;
  integer delivered = 0;
  integer since_reset = 0;
  integer first_transfers = 0;
  integer full_cycles = 0;
  integer discarded = 0;
  reg     stalled = 1'b0;
  reg [WIDTH-1:0] stalled_data;

  always @(posedge clk) begin : check
    integer held;
    held = tail - head;

    if (armed && (^{in_ready, out_valid}) === 1'bx)
      fail("in_ready or out_valid unknown");

    if (!armed) begin
      head = tail;
    end else if (rst) begin
      if (out_valid)
        fail("out_valid while reset asserted");
      if (in_ready)
        fail("in_ready while reset asserted");
      discarded = discarded + held;
      head = tail;
      since_reset = 0;
      stalled = 1'b0;
    end else begin
      since_reset = since_reset + 1;
      if (since_reset == 1) begin
        if (!in_ready || out_valid)
          fail("not empty and ready in the first cycle after reset");
        if (in_valid && in_ready)
          first_transfers = first_transfers + 1;
      end

      if (held >= 2) full_cycles = full_cycles + 1;
      if (in_ready && held >= 2)
        fail("in_ready high with two words held");
      if (!in_ready && held < 2)
        fail("in_ready low with fewer than two words held");

      if (stalled && !(out_valid && out_data === stalled_data))
        fail("out_valid fell or out_data changed before the word was taken");
      if (out_valid && held == 0)
        fail("word delivered that was never accepted");
      else if (out_valid && out_data !== queue[head % QUEUE])
        fail("word delivered changed, out of order or not accepted");

      if (out_valid && out_ready) begin
        delivered = delivered + 1;
        if (held > 0) head = head + 1;
      end
      if (in_valid && in_ready) begin
        queue[tail % QUEUE] = in_data;
        tail = tail + 1;
        accepted = accepted + 1;
      end
      stalled = out_valid && !out_ready;
      stalled_data = out_data;
    end
  end

  // Combinational independence. A quarter period after each edge, each
  // input is flipped alone for 1 ps while in_ready and out_valid must hold.
  // A probe that overlaps a reset assertion is not counted.
  integer probes [0:11];
  integer probe_total = 0;
  integer index;

  initial
    for (index = 0; index < 12; index = index + 1)
      probes[index] = 0;

  task probe_input;
    input integer which;
    input ready_before;
    input valid_before;
    begin
      if (which == 0) flip_ready = 1'b1;
      if (which == 1) flip_valid = 1'b1;
      if (which == 2) flip_data = 1'b1;
      #1;
      if (in_ready !== ready_before && !rst)
        fail(which == 0 ? "in_ready follows out_ready within the cycle" :
             which == 1 ? "in_ready follows in_valid within the cycle" :
                          "in_ready follows in_data within the cycle");
      if (out_valid !== valid_before && !rst)
        fail(which == 0 ? "out_valid follows out_ready within the cycle" :
             which == 1 ? "out_valid follows in_valid within the cycle" :
                          "out_valid follows in_data within the cycle");
      flip_ready = 1'b0;
      flip_valid = 1'b0;
      flip_data  = 1'b0;
      #1;
    end
  endtask

  always @(posedge clk) begin : probe
    reg ready_before;
    reg valid_before;
    reg state_valid;
    reg state_ready;
    integer held;
    #(PERIOD / 4);
    if (armed && !rst) begin
      ready_before = in_ready;
      valid_before = out_valid;
      state_valid  = in_valid;
      state_ready  = out_ready;
      held = tail - head;
      probe_input(0, ready_before, valid_before);
      probe_input(1, ready_before, valid_before);
      probe_input(2, ready_before, valid_before);
      if (!rst && held >= 0 && held <= 2) begin
        probes[4 * held + 2 * state_valid + state_ready] =
          probes[4 * held + 2 * state_valid + state_ready] + 1;
        probe_total = probe_total + 1;
      end
    end
  end

  // directed sequences
  integer bursts = 0;
  integer stalls = 0;
  integer resets = 0;
  integer round;
  integer kind;
  integer cycle;

  task run_cycles;
    input integer cycles;
    begin
      repeat (cycles) @(posedge clk);
      #1;
    end
  endtask

  task set_modes;
    input integer new_source;
    input integer new_sink;
    begin
      source_mode = new_source;
      sink_mode   = new_sink;
    end
  endtask

  task drain;
    integer waited;
    begin
      set_modes(IDLE, ALWAYS);
      waited = 0;
      while ((tail != head || out_valid) && waited < 20) begin
        run_cycles(1);
        waited = waited + 1;
      end
      if (tail != head || out_valid)
        fail("buffer did not drain with the sink ready");
      run_cycles(2);
    end
  endtask

  // From empty, with both sides held high, a word enters every cycle and
  // leaves every cycle after the first.
  task burst_check;
    input integer cycles;
    integer taken_in;
    integer taken_out;
    begin
      drain;
      change_rate = 0;
      @(posedge clk);
      #1 set_modes(ALWAYS, ALWAYS);
      @(posedge clk);
      taken_in = 0;
      taken_out = 0;
      for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
        @(posedge clk);
        if (in_valid && in_ready) taken_in = taken_in + 1;
        if (out_valid && out_ready) taken_out = taken_out + 1;
      end
      if (taken_in != cycles || taken_out != cycles - 1) begin
        $display("ERROR %0t: burst of %0d cycles took %0d words in and %0d out",
                 $time, cycles, taken_in, taken_out);
        fail("bubble in a full-rate burst");
      end
      bursts = bursts + 1;
      #1;
    end
  endtask

  // The sink holds off for many cycles with the source offering
  task stall;
    input integer cycles;
    begin
      set_modes(ALWAYS, IDLE);
      run_cycles(cycles);
      stalls = stalls + 1;
    end
  endtask

  // The reset request rises at a random phase and lasts from 1 ps to
  // four periods.
  task reset_pulse;
    begin
      @(posedge clk);
      #(1 + $unsigned($random(seed)) % (PERIOD - 2));
      rst_req = 1'b1;
      #(1 + $unsigned($random(seed)) % (4 * PERIOD));
      rst_req = 1'b0;
      resets = resets + 1;
    end
  endtask

  task random_modes;
    begin
      source_mode = $unsigned($random(seed)) % 3;
      sink_mode   = $unsigned($random(seed)) % 4;
      source_rate = 10 + $unsigned($random(seed)) % 91;
      sink_rate   = 5 + $unsigned($random(seed)) % 96;
      change_rate = (($random(seed) & 1) != 0) ? 0 : $unsigned($random(seed)) % 60;
      sink_skew   = ($random(seed) & 1) != 0;
    end
  endtask

  initial begin
    run_cycles(3);
    armed = 1'b1;
    set_modes(ALWAYS, RANDOM);
    run_cycles(2);
    rst_req = 1'b0;
    run_cycles(4);

    // directed
    burst_check(64);
    stall(200);
    burst_check(300);
    set_modes(ALTERNATE, ALWAYS);
    run_cycles(50);
    set_modes(ALWAYS, ALTERNATE);
    run_cycles(50);
    set_modes(ALTERNATE, ALTERNATE);
    run_cycles(50);
    sink_skew = 1'b1;
    run_cycles(50);
    set_modes(RANDOM, ALTERNATE);
    change_rate = 40;
    run_cycles(80);
    stall(50);
    reset_pulse;
    run_cycles(20);
    set_modes(ALWAYS, ALWAYS);
    run_cycles(10);
    reset_pulse;
    burst_check(40);

    // random rounds, with resets, bursts and stalls among them
    for (round = 0; round < ROUNDS; round = round + 1) begin
      random_modes;
      run_cycles(5 + $unsigned($random(seed)) % 100);
      kind = $unsigned($random(seed)) % 8;
      case (kind)
        0, 1: reset_pulse;
        2: begin
          stall(20 + $unsigned($random(seed)) % 300);
          if (($random(seed) & 1) != 0) reset_pulse;
        end
        3: burst_check(2 + $unsigned($random(seed)) % 200);
        default: ;
      endcase
    end

    drain;

    if (resets < ROUNDS / 8 || first_transfers < ROUNDS / 10 || bursts < ROUNDS / 16 ||
        stalls < ROUNDS / 16 || full_cycles < 1000)
      fail("too few resets, first-cycle transfers, bursts, stalls or full cycles");
    for (index = 0; index < 12; index = index + 1)
      if (probes[index] == 0) begin
        $display("ERROR: no probe with %0d held, in_valid %0d, out_ready %0d",
                 index / 4, (index / 2) % 2, index % 2);
        fail("a probe state was never reached");
      end

    $display("skid_buffer WIDTH=%0d seed %0d: %0d accepted, %0d delivered, %0d discarded by %0d resets, %0d first-cycle transfers, %0d bursts, %0d stalls, %0d cycles with two held, %0d probes",
             WIDTH, SEED, accepted, delivered, discarded, resets, first_transfers, bursts, stalls, full_cycles,
             probe_total);
    if (errors == 0)
      $display("PASS tb_skid_buffer");
    else
      $display("FAIL tb_skid_buffer: %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #(64'd2000000 * PERIOD);
    $display("FAIL tb_skid_buffer: watchdog");
    $finish;
  end

endmodule
