// SDR SDRAM command sequencer for two x16 parts side by side.
//
// One access runs at a time: ACTIVE, one full-page READ or WRITE, then a
// burst stop or PRECHARGE, so the page is always closed again and refresh
// needs no precharge of its own. Write words are pulled from the client three
// cycles before they go out, and read words come back through a delay line
// that also carries the client's tag. Every pin leaves or enters through an
// I/O flop, one cycle after the fabric register that feeds it. A gather
// (GATHER = 1 only) is a read made of up to 16 runs in one page, with a
// READ at each run's column timed so that the words follow on without a gap.
module mem_sdram #(
  parameter FAST_SIM = 0,
  // I/O flop edges from the READ command register to the capture, from the I/O budget
  parameter CAPTURE  = 5,
  parameter GATHER   = 0
) (
  input             clk,
  input             rst,

  output reg        initialised,
  output reg        refreshed,

  // access port
  output            acc_ready,
  input             acc_valid,
  input             acc_write,
  input      [23:0] acc_addr,
  input      [8:0]  acc_len,
  input      [7:0]  acc_tag,
  input             acc_first,
  input             acc_last,
  input             acc_gather,
  input      [3:0]  acc_runs_m1,

  // runs of the gather being issued, popped at each READ
  input      [8:0]  run_col,
  input      [5:0]  run_len_m1,
  output            run_pop,

  output            wr_pull,
  input      [31:0] wr_data,

  output            ret_valid,
  output     [1:0]  ret_kind,
  output     [7:0]  ret_tag,
  output     [31:0] ret_data,

  output            idle,

  // pins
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
  input      [31:0] sdram_dq_i
);

  // timing in 8 ns cycles, assumed part figures in doc/spec/memory.rst
  localparam T_RP   = 3;
  localparam T_RFC  = 9;
  localparam T_MRD  = 2;
  localparam INIT_REFRESHES = 8;
  localparam POWER_UP  = FAST_SIM ? 250 : 25000;
  localparam REFI      = 975;

  // full page, sequential, CL 3, burst write
  localparam [12:0] MODE = 13'b000_0_00_011_0_111;

  localparam [3:0] CMD_NOP   = 4'b0111;
  localparam [3:0] CMD_ACT   = 4'b0011;
  localparam [3:0] CMD_READ  = 4'b0101;
  localparam [3:0] CMD_WRITE = 4'b0100;
  localparam [3:0] CMD_BST   = 4'b0110;
  localparam [3:0] CMD_PRE   = 4'b0010;
  localparam [3:0] CMD_REF   = 4'b0001;
  localparam [3:0] CMD_MRS   = 4'b0000;
  localparam [3:0] CMD_DESL  = 4'b1111;

  localparam [1:0] RET_START = 2'd1;
  localparam [1:0] RET_DATA  = 2'd2;
  localparam [1:0] RET_LAST  = 2'd3;

  localparam [2:0] ST_POWER = 3'd0;
  localparam [2:0] ST_PALL  = 3'd1;
  localparam [2:0] ST_IREF  = 3'd2;
  localparam [2:0] ST_MRS   = 3'd3;
  localparam [2:0] ST_IDLE  = 3'd4;
  localparam [2:0] ST_BUSY  = 3'd5;
  localparam [2:0] ST_START = 3'd6;

  reg [2:0]  state;
  reg [14:0] wait_count;

  // Set after the first initialisation and cleared only by configuration.
  // A later domain reset skips the power-up wait, because a burst left
  // running by the reset holds its bank open and the part allows that for
  // 100 us at most.
  reg        warm = 1'b0;
  reg [3:0]  init_refs;

  // fabric command registers
  reg [3:0]  cmd_q;
  reg [1:0]  ba_q;
  reg [12:0] a_q;
  reg [3:0]  dqm_q;
  reg [31:0] dq_q;
  reg        oe_q;

  // refresh interval
  reg [9:0]  refi_count;
  reg [2:0]  refresh_due;

  // access in progress
  reg        busy_write;
  reg        busy_refresh;
  reg [1:0]  busy_bank;
  reg [8:0]  busy_col;
  reg [8:0]  busy_len;
  // command cycle of the next edge, counted from the ACTIVE at 0
  reg [9:0]  next_step;
  reg [9:0]  pull_end;
  reg [7:0]  busy_tag;
  reg        busy_last;
  wire       busy_gather;
  reg [9:0]  at_bst;
  reg [9:0]  at_pre;
  reg [9:0]  at_idle;
  reg [9:0]  at_end;

  // returned words, one slot per command cycle
  reg [9:0]  ret_line [0:CAPTURE+1];
  reg [9:0]  ret_insert;

  wire do_refresh = state == ST_IDLE && refresh_due != 0;
  wire refi_end = initialised && refi_count == REFI - 1;
  wire [2:0] refresh_due_next = (refi_end && !do_refresh && refresh_due != 3'd7) ? refresh_due + 1'b1 :
                                (!refi_end && do_refresh) ? refresh_due - 1'b1 : refresh_due;

  // Access acceptance is registered one cycle ahead, from the cycles in which
  // the sequencer becomes or stays idle with no refresh due, because it
  // fans out to every client.
  reg  ready_q;
  wire accept = ready_q && acc_valid;

  // With GATHER the command steps come from flags set a cycle ahead (see
  // gather_reads), and the compares beside them are built only without it.
  wire access_step, stop_step, precharge_step, done_step;

  wire becomes_idle = (state == ST_IDLE && !accept && !do_refresh) ||
                      (state == ST_BUSY && (GATHER ? done_step : next_step == at_idle)) ||
                      (state == ST_MRS && wait_count == 0);

  // idle_q is the next state's decode, so it equals state == ST_IDLE and
  // reaches the staging queues' note pop from a flop
  reg  idle_q;

  always @(posedge clk or posedge rst)
    if (rst) begin
      ready_q <= 1'b0;
      idle_q <= 1'b0;
    end else begin
      ready_q <= becomes_idle && refresh_due_next == 3'd0;
      idle_q <= becomes_idle;
    end

  assign acc_ready = ready_q;
  assign idle = idle_q;

  // words go out or come back in command cycles 3 .. n+2
  reg in_data_window;
  reg in_pull_window;
  always @(posedge clk or posedge rst)
    if (rst) begin
      in_data_window <= 1'b0;
      in_pull_window <= 1'b0;
    end else begin
      in_data_window <= state == ST_BUSY && !busy_refresh && next_step >= 10'd2 && next_step < at_end;
      in_pull_window <= accept || (state == ST_BUSY && next_step < pull_end);
    end

  // write words are pulled three cycles before they go out
  assign wr_pull = in_pull_window && busy_write;
  wire [8:0] acc_count = acc_len[7:0] + 1'b1;

  // With GATHER the step numbers are formed from the length minus one in one
  // adder each, because a count of words in between put two carry chains in
  // series.
  wire [9:0] acc_len_x = {1'b0, acc_len};
  wire       acc_short;
  wire       gather;

  // gather READs: read_due is set for the cycle that loads each READ, the
  // first at step 3 and every later one a run length after the one before
  wire       read_due;

  // Every gather term sits in this block or behind a test of GATHER that the
  // parser resolves, because even logic that synthesis later removes changes
  // how the shipping image maps.
  generate
    if (GATHER) begin : gather_reads
      assign acc_short = acc_len < 9'd2;
      assign gather = acc_gather;

      reg       gather_q;

      always @(posedge clk or posedge rst)
        if (rst)
          gather_q <= 1'b0;
        else if (state == ST_IDLE)
          gather_q <= accept && acc_gather;

      assign busy_gather = gather_q;

      reg       due;
      reg [5:0] run_wait;
      reg [3:0] reads_after;

      always @(posedge clk or posedge rst)
        if (rst) begin
          due <= 1'b0;
          run_wait <= 6'd0;
          reads_after <= 4'd0;
        end else if (state != ST_BUSY) begin
          due <= 1'b0;
          run_wait <= 6'd0;
          reads_after <= acc_runs_m1;
        end else if (due) begin
          due <= run_len_m1 == 6'd0 && reads_after != 4'd0;
          run_wait <= reads_after != 4'd0 ? run_len_m1 : 6'd0;
          reads_after <= reads_after - 1'b1;
        end else begin
          due <= busy_gather && !busy_refresh && (next_step == 10'd2 || run_wait == 6'd1);
          if (run_wait != 6'd0)
            run_wait <= run_wait - 1'b1;
        end

      assign read_due = due;

      // The step matches are made a cycle ahead against a second count one
      // step in front, because the compares on the command registers' enables
      // did not meet the clock with the gather terms added. None of the steps
      // can fall on step 1, the first cycle of an access.
      reg [9:0] step_ahead;
      reg       access_q, stop_q, precharge_q, done_q;

      always @(posedge clk or posedge rst)
        if (rst) begin
          step_ahead <= 10'd2;
          access_q <= 1'b0;
          stop_q <= 1'b0;
          precharge_q <= 1'b0;
          done_q <= 1'b0;
        end else begin
          if (state == ST_BUSY)
            step_ahead <= step_ahead + 1'b1;
          else if (state == ST_IDLE)
            step_ahead <= 10'd2;
          access_q <= state == ST_BUSY && step_ahead == 10'd3 && !gather_q;
          stop_q <= state == ST_BUSY && step_ahead == at_bst;
          precharge_q <= state == ST_BUSY && step_ahead == at_pre;
          done_q <= state == ST_BUSY && step_ahead == at_idle;
        end

      assign access_step = access_q;
      assign stop_step = stop_q;
      assign precharge_step = precharge_q;
      assign done_step = done_q;
    end else begin : plain_reads
      assign acc_short = 1'b0;
      assign gather = 1'b0;
      assign busy_gather = 1'b0;
      assign read_due = 1'b0;
      assign access_step = 1'b0;
      assign stop_step = 1'b0;
      assign precharge_step = 1'b0;
      assign done_step = 1'b0;
    end
  endgenerate

  assign run_pop = read_due;

  always @(*) begin
    ret_insert = 10'd0;
    if (accept && !acc_write && acc_first)
      ret_insert = {RET_START, acc_tag};
    else if (!busy_write && in_data_window)
      ret_insert = {(busy_last && next_step == at_end) ? RET_LAST : RET_DATA, busy_tag};
  end

  integer k;

  always @(posedge clk or posedge rst) begin
    if (rst) begin
      state <= ST_START;
      wait_count <= 15'd0;
      init_refs <= 4'd0;
      initialised <= 1'b0;
      refreshed <= 1'b0;
      cmd_q <= CMD_DESL;
      ba_q <= 2'd0;
      a_q <= 13'd0;
      dqm_q <= 4'hF;
      oe_q <= 1'b0;
      refi_count <= 10'd0;
      refresh_due <= 3'd0;
      busy_write <= 1'b0;
      busy_refresh <= 1'b0;
      busy_bank <= 2'd0;
      busy_col <= 9'd0;
      busy_len <= 9'd0;
      busy_tag <= 8'd0;
      busy_last <= 1'b0;
      next_step <= 10'd1;
      pull_end <= 10'd0;
      at_bst <= 10'd0;
      at_pre <= 10'd0;
      at_idle <= 10'd0;
      at_end <= 10'd0;
      for (k = 0; k <= CAPTURE + 1; k = k + 1)
        ret_line[k] <= 10'd0;
    end else begin
      cmd_q <= CMD_NOP;
      oe_q <= 1'b0;
      refreshed <= 1'b0;

      ret_line[0] <= ret_insert;
      for (k = 1; k <= CAPTURE + 1; k = k + 1)
        ret_line[k] <= ret_line[k-1];

      // refresh interval, counted from the end of initialisation
      if (initialised)
        refi_count <= refi_end ? 10'd0 : refi_count + 1'b1;
      refresh_due <= refresh_due_next;

      case (state)
        // after a later reset, stop the burst the reset cut off (its words
        // are masked) and give it tWR before the PRECHARGE ALL
        ST_START: begin
          state <= ST_POWER;
          if (warm)
            cmd_q <= CMD_BST;
          wait_count <= warm ? 15'd8 : POWER_UP;
        end

        // power-up wait with CKE high
        ST_POWER: begin
          if (wait_count == 0) begin
            state <= ST_PALL;
            cmd_q <= CMD_PRE;
            a_q <= 13'h0400;
            wait_count <= T_RP - 1;
          end else begin
            wait_count <= wait_count - 1'b1;
          end
        end

        ST_PALL: begin
          if (wait_count == 0) begin
            state <= ST_IREF;
            cmd_q <= CMD_REF;
            init_refs <= 4'd1;
            wait_count <= T_RFC - 1;
          end else begin
            wait_count <= wait_count - 1'b1;
          end
        end

        ST_IREF: begin
          if (wait_count == 0) begin
            if (init_refs == INIT_REFRESHES) begin
              state <= ST_MRS;
              cmd_q <= CMD_MRS;
              ba_q <= 2'd0;
              a_q <= MODE;
              wait_count <= T_MRD - 1;
            end else begin
              cmd_q <= CMD_REF;
              init_refs <= init_refs + 1'b1;
              wait_count <= T_RFC - 1;
            end
          end else begin
            wait_count <= wait_count - 1'b1;
          end
        end

        ST_MRS: begin
          if (wait_count == 0) begin
            state <= ST_IDLE;
            initialised <= 1'b1;
            dqm_q <= 4'h0;
          end else begin
            wait_count <= wait_count - 1'b1;
          end
        end

        ST_IDLE: begin
          next_step <= 10'd1;
          if (do_refresh) begin
            state <= ST_BUSY;
            cmd_q <= CMD_REF;
            refreshed <= 1'b1;
            busy_refresh <= 1'b1;
            busy_write <= 1'b0;
            at_bst <= 10'h3FF;
            at_pre <= 10'h3FF;
            at_idle <= T_RFC - 1;
          end else if (accept) begin
            state <= ST_BUSY;
            cmd_q <= CMD_ACT;
            ba_q <= acc_addr[10:9];
            a_q <= acc_addr[23:11];
            busy_refresh <= 1'b0;
            busy_write <= acc_write;
            busy_bank <= acc_addr[10:9];
            busy_col <= acc_addr[8:0];
            busy_len <= acc_len;
            busy_tag <= acc_tag;
            busy_last <= acc_last;
            // write: WRITE at 3, words 3..2+n, BST at 3+n, PRE at 4+n (tWR 2, tRAS 6)
            // read: READ at 3, PRE at 3+n (last word leaves at 5+n), tRAS 6
            if (!GATHER) begin
              at_end <= acc_count + 10'd2;
              pull_end <= {1'b0, acc_count};
              if (acc_write) begin
                at_bst <= acc_count + 10'd3;
                at_pre <= (acc_count < 9'd2) ? 10'd6 : acc_count + 10'd4;
                at_idle <= (acc_count < 9'd2) ? 10'd8 : acc_count + 10'd6;
              end else begin
                at_bst <= 10'h3FF;
                at_pre <= (acc_count < 9'd3) ? 10'd6 : acc_count + 10'd3;
                at_idle <= (acc_count < 9'd3) ? 10'd8 : acc_count + 10'd5;
              end
            end else begin
              at_end <= acc_len_x + 10'd3;
              pull_end <= acc_len_x + 10'd1;
              if (acc_write) begin
                at_bst <= acc_len_x + 10'd4;
                at_pre <= (acc_len == 9'd0) ? 10'd6 : acc_len_x + 10'd5;
                at_idle <= (acc_len == 9'd0) ? 10'd8 : acc_len_x + 10'd7;
              end else begin
                // a gather of one or two words is stopped after its words,
                // because its PRECHARGE has to wait for tRAS
                at_bst <= (gather && acc_short) ? acc_len_x + 10'd4 : 10'h3FF;
                at_pre <= acc_short ? 10'd6 : acc_len_x + 10'd4;
                at_idle <= acc_short ? 10'd8 : acc_len_x + 10'd6;
              end
            end
          end
        end

        ST_BUSY: begin
          next_step <= next_step + 1'b1;

          if (!busy_refresh) begin
            if (GATHER ? access_step : next_step == 10'd3) begin
              cmd_q <= busy_write ? CMD_WRITE : CMD_READ;
              ba_q <= busy_bank;
              a_q <= {4'b0000, busy_col};
            end
            // each READ of a gather cuts the burst of the one before
            if (GATHER ? read_due : 1'b0) begin
              cmd_q <= CMD_READ;
              ba_q <= busy_bank;
              a_q <= {4'b0000, run_col};
            end
            // DQM stays low on a read's burst stop, because it would mask
            // the last word two cycles later
            if (GATHER ? stop_step : next_step == at_bst) begin
              cmd_q <= CMD_BST;
              dqm_q <= GATHER ? {4{!busy_gather}} : 4'hF;
            end else begin
              dqm_q <= 4'h0;
            end
            if (GATHER ? precharge_step : next_step == at_pre) begin
              cmd_q <= CMD_PRE;
              ba_q <= busy_bank;
              a_q <= 13'd0;
            end
            if (busy_write && in_data_window)
              oe_q <= 1'b1;
          end

          if (GATHER ? done_step : next_step == at_idle)
            state <= ST_IDLE;
        end

        default: state <= ST_START;
      endcase
    end
  end

  always @(posedge clk)
    if (initialised)
      warm <= 1'b1;

  // write words enter the fabric register in step with the command
  always @(posedge clk)
    dq_q <= wr_data;

  // I/O flops. Each is kept apart so that none is merged with a twin, and
  // each drives only its pin, which lets nextpnr place it in the IOLOGIC.
  // They have no reset of their own and follow the fabric registers, so a
  // reset asserted in mid-cycle still changes the pins only at a clock edge
  // and never breaks the part's setup time. A reset in the IOLOGIC would
  // also have to be the same net for every flop of a pin, which synthesis
  // does not keep.
  (* syn_useioff = 1 *) reg [3:0]  cmd_io;
  (* syn_useioff = 1 *) reg [1:0]  ba_io;
  (* syn_useioff = 1 *) reg [12:0] a_io;
  (* syn_useioff = 1 *) reg [3:0]  dqm_io;
  (* syn_useioff = 1 *) reg [31:0] dq_io;
  (* syn_useioff = 1 *) reg [31:0] oe_n_io;
  (* syn_useioff = 1 *) reg [31:0] capture_io;
  reg [31:0] capture_q;

  // The pins read command inhibit, masked and not driven from configuration
  // on, because sdram_clk (180 degrees behind) can rise before the first
  // mem_clk edge loads these flops.
  initial begin
    cmd_io = 4'b1111;
    dqm_io = 4'b1111;
    oe_n_io = 32'hFFFF_FFFF;
  end

  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : cmd_flops
      (* keep *) always @(posedge clk)
        cmd_io[i] <= cmd_q[i];
      (* keep *) always @(posedge clk)
        dqm_io[i] <= dqm_q[i];
    end
    for (i = 0; i < 2; i = i + 1) begin : ba_flops
      (* keep *) always @(posedge clk)
        ba_io[i] <= ba_q[i];
    end
    for (i = 0; i < 13; i = i + 1) begin : a_flops
      (* keep *) always @(posedge clk)
        a_io[i] <= a_q[i];
    end
    for (i = 0; i < 32; i = i + 1) begin : dq_flops
      (* keep *) always @(posedge clk)
        dq_io[i] <= dq_q[i];
      (* keep *) always @(posedge clk)
        oe_n_io[i] <= !oe_q;
      (* keep *) always @(posedge clk)
        capture_io[i] <= sdram_dq_i[i];
    end
  endgenerate


  always @(posedge clk)
    capture_q <= capture_io;

  // CKE is held high from configuration on, and a constant needs no flop
  assign sdram_cke = 1'b1;
  assign {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} = cmd_io;
  assign sdram_ba = ba_io;
  assign sdram_a = a_io;
  assign sdram_dqm = dqm_io;
  assign sdram_dq_o = dq_io;
  assign sdram_dq_oe_n = oe_n_io;

  // returned words
  wire [9:0]  ret_slot = ret_line[CAPTURE+1];
  assign ret_valid = ret_slot[9:8] != 2'd0;
  assign ret_kind = ret_slot[9:8];
  assign ret_tag = ret_slot[7:0];
  assign ret_data = capture_q;

endmodule
