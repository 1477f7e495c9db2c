// Asynchronous FIFO with Gray pointers and a two-sided reset handshake.
//
// Each side runs the same four-phase cycle (open, flush, empty, reopen) and
// may step only when the other side is in the same phase or one ahead, so the
// two sides are never more than one phase apart. A reset of either side starts
// the cycle, each side zeroes its own pointer on leaving the flush phase, and
// the port opens again only after both sides have passed the empty phase.
// The phase, the pointers and the reset notice cross as Gray code or single
// bits through two flops.
module cdc_fifo #(
  parameter WIDTH      = 36,
  parameter DEPTH_LOG2 = 9
) (
  input                       wr_clk,
  input                       wr_rst,
  input                       wr_valid,
  output                      wr_ready,
  input      [WIDTH-1:0]      wr_data,
  output     [DEPTH_LOG2:0]   wr_free,
  output                      wr_open,

  input                       rd_clk,
  input                       rd_rst,
  output                      rd_valid,
  input                       rd_ready,
  output reg [WIDTH-1:0]      rd_data,
  output                      rd_open
);

  localparam DEPTH = 1 << DEPTH_LOG2;
  localparam [DEPTH_LOG2:0] ZERO = 0;
  localparam [DEPTH_LOG2:0] ONE = 1;
  localparam [DEPTH_LOG2:0] DEPTH_COUNT = DEPTH;

  localparam [1:0] PH_OPEN   = 2'b00;
  localparam [1:0] PH_FLUSH  = 2'b01;
  localparam [1:0] PH_EMPTY  = 2'b11;
  localparam [1:0] PH_REOPEN = 2'b10;

  // One step of the reset cycle. A side leaves a phase only when the other
  // side is in the same phase or one ahead.
  function [1:0] phase_step;
    input [1:0] own;
    input [1:0] other;
    input       start;
    input       released;
    input       reopen_ok;
    begin
      phase_step = own;
      case (own)
        PH_OPEN:
          if ((other == PH_OPEN && start) || other == PH_FLUSH)
            phase_step = PH_FLUSH;
        PH_FLUSH:
          if ((other == PH_FLUSH || other == PH_EMPTY) && released)
            phase_step = PH_EMPTY;
        PH_EMPTY:
          if (other == PH_EMPTY || other == PH_REOPEN)
            phase_step = PH_REOPEN;
        default:
          if ((other == PH_REOPEN || other == PH_OPEN) && reopen_ok)
            phase_step = PH_OPEN;
      endcase
    end
  endfunction

  function [DEPTH_LOG2:0] gray_to_bin;
    input [DEPTH_LOG2:0] gray;
    integer i;
    begin
      gray_to_bin[DEPTH_LOG2] = gray[DEPTH_LOG2];
      for (i = DEPTH_LOG2 - 1; i >= 0; i = i - 1)
        gray_to_bin[i] = gray_to_bin[i + 1] ^ gray[i];
    end
  endfunction

  // Handshake and pointer registers are deliberately not reset. They are
  // cleared by the cycle itself, because zeroing a pointer while the other
  // side samples it would show that side a torn value.

  /* verilator lint_off PROCASSINIT */
  // write side state
  reg [1:0]          wr_phase = PH_OPEN;
  reg                wr_pending;
  reg [1:0]          wr_pending_sync = 2'b00;
  reg [1:0]          wr_rst_sync = 2'b11;
  reg [DEPTH_LOG2:0] wr_ptr = {(DEPTH_LOG2 + 1){1'b0}};
  reg [DEPTH_LOG2:0] wr_ptr_plus = {{DEPTH_LOG2{1'b0}}, 1'b1};
  reg                wr_room = 1'b0;
  reg [DEPTH_LOG2:0] wr_gray = {(DEPTH_LOG2 + 1){1'b0}};
  reg [DEPTH_LOG2:0] wr_free_count = {(DEPTH_LOG2 + 1){1'b0}};

  // read side state
  reg [1:0]          rd_phase = PH_OPEN;
  reg                rd_pending;
  reg [1:0]          rd_pending_sync = 2'b00;
  reg [1:0]          rd_rst_sync = 2'b11;
  reg [DEPTH_LOG2-1:0] rd_addr = {DEPTH_LOG2{1'b0}};
  reg [DEPTH_LOG2:0] rd_ptr_plus = {{DEPTH_LOG2{1'b0}}, 1'b1};
  reg [DEPTH_LOG2:0] rd_gray_plus = {{DEPTH_LOG2{1'b0}}, 1'b1};
  reg                rd_avail = 1'b0;
  reg [DEPTH_LOG2:0] rd_gray = {(DEPTH_LOG2 + 1){1'b0}};
  reg                rd_full;
  reg                rd_out_full;
  reg [WIDTH-1:0]    rd_ram_q;

  // synchronizers into the write side
  reg [1:0]          wr_sees_phase_0 = PH_OPEN;
  reg [1:0]          wr_sees_phase = PH_OPEN;
  reg [1:0]          wr_sees_pending = 2'b00;
  reg [DEPTH_LOG2:0] wr_sees_gray_0 = {(DEPTH_LOG2 + 1){1'b0}};
  reg [DEPTH_LOG2:0] wr_sees_gray = {(DEPTH_LOG2 + 1){1'b0}};
  reg [DEPTH_LOG2:0] wr_sees_ptr = {(DEPTH_LOG2 + 1){1'b0}};

  // synchronizers into the read side
  reg [1:0]          rd_sees_phase_0 = PH_OPEN;
  reg [1:0]          rd_sees_phase = PH_OPEN;
  reg [1:0]          rd_sees_pending = 2'b00;
  reg [DEPTH_LOG2:0] rd_sees_gray_0 = {(DEPTH_LOG2 + 1){1'b0}};
  reg [DEPTH_LOG2:0] rd_sees_gray = {(DEPTH_LOG2 + 1){1'b0}};

  // write side handshake
  wire [1:0] wr_phase_next = phase_step(wr_phase, wr_sees_phase,
                                        wr_pending_sync[1] | wr_sees_pending[1],
                                        ~wr_rst_sync[1], wr_sees_ptr == 0);
  wire wr_flush_done = wr_phase == PH_FLUSH && wr_phase_next == PH_EMPTY;

  // The free count trails the phase by two registers, so the write side
  // reopens only once the read pointer it sees is back at zero. The read side
  // cannot move its pointer before the write side opens, so this never waits
  // for long.

  always @(posedge wr_clk or posedge wr_rst)
    if (wr_rst)
      wr_pending <= 1'b1;
    else if (wr_flush_done)
      wr_pending <= 1'b0;

  always @(posedge wr_clk) begin
    /* verilator lint_off SYNCASYNCNET */
    wr_rst_sync     <= {wr_rst_sync[0], wr_rst};
    /* verilator lint_on SYNCASYNCNET */
    wr_pending_sync <= wr_flush_done ? 2'b00 : {wr_pending_sync[0], wr_pending};
    wr_phase        <= wr_phase_next;

    wr_sees_phase_0 <= rd_phase;
    wr_sees_phase   <= wr_sees_phase_0;
    wr_sees_pending <= {wr_sees_pending[0], rd_pending};
    wr_sees_gray_0  <= rd_gray;
    wr_sees_gray    <= wr_sees_gray_0;
    wr_sees_ptr     <= gray_to_bin(wr_sees_gray);
  end

  assign wr_open  = wr_phase == PH_OPEN && !wr_pending && !wr_sees_pending[1];
  assign wr_ready = wr_open && wr_room;
  assign wr_free  = wr_open ? wr_free_count : ZERO;

  // write pointer and free count
  // Both outcomes of a write are prepared ahead, so that wr_valid only
  // selects between them.
  wire                wr_take = wr_valid && wr_ready;
  wire [DEPTH_LOG2:0] wr_used_stay = wr_ptr - wr_sees_ptr;
  wire [DEPTH_LOG2:0] wr_used_take = wr_ptr_plus - wr_sees_ptr;

  always @(posedge wr_clk) begin
    if (wr_flush_done) begin
      wr_ptr      <= ZERO;
      wr_ptr_plus <= ONE;
      wr_gray     <= ZERO;
    end else if (wr_take) begin
      wr_ptr      <= wr_ptr_plus;
      wr_ptr_plus <= wr_ptr_plus + ONE;
      wr_gray     <= wr_ptr_plus ^ (wr_ptr_plus >> 1);
    end

    wr_free_count <= wr_take ? DEPTH_COUNT - wr_used_take : DEPTH_COUNT - wr_used_stay;
    wr_room       <= wr_take ? wr_used_take != DEPTH_COUNT : wr_used_stay != DEPTH_COUNT;
  end

  // read side handshake
  wire [1:0] rd_phase_next = phase_step(rd_phase, rd_sees_phase,
                                        rd_pending_sync[1] | rd_sees_pending[1],
                                        ~rd_rst_sync[1], 1'b1);
  wire rd_flush_done = rd_phase == PH_FLUSH && rd_phase_next == PH_EMPTY;

  always @(posedge rd_clk or posedge rd_rst)
    if (rd_rst)
      rd_pending <= 1'b1;
    else if (rd_flush_done)
      rd_pending <= 1'b0;

  always @(posedge rd_clk) begin
    /* verilator lint_off SYNCASYNCNET */
    rd_rst_sync     <= {rd_rst_sync[0], rd_rst};
    /* verilator lint_on SYNCASYNCNET */
    rd_pending_sync <= rd_flush_done ? 2'b00 : {rd_pending_sync[0], rd_pending};
    rd_phase        <= rd_phase_next;

    rd_sees_phase_0 <= wr_phase;
    rd_sees_phase   <= rd_sees_phase_0;
    rd_sees_pending <= {rd_sees_pending[0], wr_pending};
    rd_sees_gray_0  <= wr_gray;
    rd_sees_gray    <= rd_sees_gray_0;
  end

  assign rd_open  = rd_phase == PH_OPEN && !rd_pending && !rd_sees_pending[1];
  assign rd_valid = rd_open && rd_out_full;

  // read pointer, RAM read register and output register
  // rd_avail compares against the synchronized write pointer one cycle late,
  // which can only hide a word for a cycle. It is held low until the port is
  // open, so no comparison from before the reset cycle survives it.
  // A block RAM's read data arrive more than 4 ns after the clock, so the
  // word passes through one more flop stage before it leaves the cell.
  wire rd_move  = rd_full && (!rd_out_full || rd_ready);
  wire rd_fetch = rd_open && rd_avail && (!rd_full || rd_move);

  always @(posedge rd_clk) begin
    if (rd_flush_done) begin
      rd_addr      <= {DEPTH_LOG2{1'b0}};
      rd_ptr_plus  <= ONE;
      rd_gray      <= ZERO;
      rd_gray_plus <= ONE;
    end else if (rd_fetch) begin
      rd_addr      <= rd_ptr_plus[DEPTH_LOG2-1:0];
      rd_ptr_plus  <= rd_ptr_plus + ONE;
      rd_gray      <= rd_gray_plus;
      rd_gray_plus <= (rd_ptr_plus + ONE) ^ ((rd_ptr_plus + ONE) >> 1);
    end

    if (!rd_open)
      rd_avail <= 1'b0;
    else if (rd_fetch)
      rd_avail <= rd_gray_plus != rd_sees_gray;
    else
      rd_avail <= rd_gray != rd_sees_gray;
  end

  always @(posedge rd_clk or posedge rd_rst)
    if (rd_rst)
      rd_full <= 1'b0;
    else if (!rd_open)
      rd_full <= 1'b0;
    else if (rd_fetch)
      rd_full <= 1'b1;
    else if (rd_move)
      rd_full <= 1'b0;

  always @(posedge rd_clk or posedge rd_rst)
    if (rd_rst)
      rd_out_full <= 1'b0;
    else if (!rd_open)
      rd_out_full <= 1'b0;
    else if (rd_move)
      rd_out_full <= 1'b1;
    else if (rd_ready)
      rd_out_full <= 1'b0;

  always @(posedge rd_clk)
    if (rd_move)
      rd_data <= rd_ram_q;

  // storage
  generate
    if (DEPTH_LOG2 >= 9) begin : block
      (* ram_style = "block" *)
      reg [WIDTH-1:0] mem [0:DEPTH-1];

      always @(posedge wr_clk)
        if (wr_take)
          mem[wr_ptr[DEPTH_LOG2-1:0]] <= wr_data;

      always @(posedge rd_clk)
        if (rd_fetch)
          rd_ram_q <= mem[rd_addr];
    end else begin : distributed
      (* ram_style = "distributed" *)
      reg [WIDTH-1:0] mem [0:DEPTH-1];

      always @(posedge wr_clk)
        if (wr_take)
          mem[wr_ptr[DEPTH_LOG2-1:0]] <= wr_data;

      always @(posedge rd_clk)
        if (rd_fetch)
          rd_ram_q <= mem[rd_addr];
    end
  endgenerate

endmodule
