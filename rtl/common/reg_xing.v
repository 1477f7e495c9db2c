// Local register port crossing from the network domain to one far domain.
//
// The network side latches an access and raises a request level, and the far
// side gives one s_stb, waits for s_ack and raises an answer level with
// the read data held. Both levels return to zero before the next access. The
// crossing runs the same reset cycle as cdc_fifo, and while it is closed, or
// when it closes under an access, the network side answers reg_err itself, so
// every m_stb gets exactly one m_ack.
module reg_xing (
  input             m_clk,
  input             m_rst,
  input             m_stb,
  input             m_we,
  input      [19:0] m_addr,
  input      [31:0] m_wdata,
  output reg        m_ack,
  output reg [31:0] m_rdata,
  output reg        m_err,
  output            m_open,

  input             s_clk,
  input             s_rst,
  output reg        s_stb,
  output reg        s_we,
  output reg [19:0] s_addr,
  output reg [31:0] s_wdata,
  input             s_ack,
  input      [31:0] s_rdata,
  input             s_err,
  output            s_open
);

  localparam [1:0] PH_OPEN   = 2'b00;
  localparam [1:0] PH_FLUSH  = 2'b01;
  localparam [1:0] PH_EMPTY  = 2'b11;
  localparam [1:0] PH_REOPEN = 2'b10;

  // reset cycle step, as in cdc_fifo
  function [1:0] phase_step;
    input [1:0] own;
    input [1:0] other;
    input       start;
    input       released;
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
          if (other == PH_REOPEN || other == PH_OPEN)
            phase_step = PH_OPEN;
      endcase
    end
  endfunction

  /* verilator lint_off PROCASSINIT */
  // network side state
  reg [1:0]  net_phase = PH_OPEN;
  reg        net_pending;
  reg [1:0]  net_pending_sync = 2'b00;
  reg [1:0]  net_rst_sync = 2'b11;
  reg [1:0]  net_sees_phase_0 = PH_OPEN;
  reg [1:0]  net_sees_phase = PH_OPEN;
  reg [1:0]  net_sees_pending = 2'b00;
  reg [1:0]  net_sees_answer = 2'b00;
  reg        request = 1'b0;
  reg        waiting;
  reg        hold_we;
  reg [19:0] hold_addr;
  reg [31:0] hold_wdata;

  // far side state
  reg [1:0]  far_phase = PH_OPEN;
  reg        far_pending;
  reg [1:0]  far_pending_sync = 2'b00;
  reg [1:0]  far_rst_sync = 2'b11;
  reg [1:0]  far_sees_phase_0 = PH_OPEN;
  reg [1:0]  far_sees_phase = PH_OPEN;
  reg [1:0]  far_sees_pending = 2'b00;
  reg [1:0]  far_sees_request = 2'b00;
  reg        answer = 1'b0;
  reg        answer_due = 1'b0;
  reg        busy;
  reg [31:0] answer_rdata;
  reg        answer_err;

  // network side handshake
  wire [1:0] net_phase_next = phase_step(net_phase, net_sees_phase,
                                         net_pending_sync[1] | net_sees_pending[1],
                                         ~net_rst_sync[1]);
  wire net_flush_done = net_phase == PH_FLUSH && net_phase_next == PH_EMPTY;

  always @(posedge m_clk or posedge m_rst)
    if (m_rst)
      net_pending <= 1'b1;
    else if (net_flush_done)
      net_pending <= 1'b0;

  always @(posedge m_clk) begin
    /* verilator lint_off SYNCASYNCNET */
    net_rst_sync     <= {net_rst_sync[0], m_rst};
    /* verilator lint_on SYNCASYNCNET */
    net_pending_sync <= net_flush_done ? 2'b00 : {net_pending_sync[0], net_pending};
    net_phase        <= net_phase_next;
    net_sees_phase_0 <= far_phase;
    net_sees_phase   <= net_sees_phase_0;
    net_sees_pending <= {net_sees_pending[0], far_pending};
    net_sees_answer  <= {net_sees_answer[0], answer};
  end

  assign m_open = net_phase == PH_OPEN && !net_pending && !net_sees_pending[1];

  // network side access
  always @(posedge m_clk)
    if (m_stb && !waiting) begin
      hold_we    <= m_we;
      hold_addr  <= m_addr;
      hold_wdata <= m_wdata;
    end

  // The request level is cleared only by the reset cycle once an access has
  // been cut off, because the far side may still hold its answer.
  always @(posedge m_clk)
    if (net_flush_done)
      request <= 1'b0;
    else if (waiting && m_open && !request && !net_sees_answer[1])
      request <= 1'b1;
    else if (waiting && m_open && request && net_sees_answer[1])
      request <= 1'b0;

  always @(posedge m_clk or posedge m_rst)
    if (m_rst) begin
      waiting <= 1'b0;
      m_ack <= 1'b0;
      m_err <= 1'b0;
    end else begin
      m_ack <= 1'b0;
      if (m_stb && !waiting) begin
        if (m_open) begin
          waiting <= 1'b1;
        end else begin
          m_ack <= 1'b1;
          m_err <= 1'b1;
        end
      end else if (waiting && !m_open) begin
        waiting <= 1'b0;
        m_ack <= 1'b1;
        m_err <= 1'b1;
      end else if (waiting && request && net_sees_answer[1]) begin
        waiting <= 1'b0;
        m_ack <= 1'b1;
        m_err <= answer_err;
      end
    end

  always @(posedge m_clk)
    if (m_stb && !waiting && !m_open)
      m_rdata <= 32'd0;
    else if (waiting && !m_open)
      m_rdata <= 32'd0;
    else if (waiting && request && net_sees_answer[1])
      m_rdata <= answer_rdata;

  // far side handshake
  wire far_in_flight = s_stb || busy;

  wire [1:0] far_phase_next = phase_step(far_phase, far_sees_phase,
                                         far_pending_sync[1] | far_sees_pending[1],
                                         ~far_rst_sync[1] && !far_in_flight && !answer_due);
  wire far_flush_done = far_phase == PH_FLUSH && far_phase_next == PH_EMPTY;

  always @(posedge s_clk or posedge s_rst)
    if (s_rst)
      far_pending <= 1'b1;
    else if (far_flush_done)
      far_pending <= 1'b0;

  always @(posedge s_clk) begin
    /* verilator lint_off SYNCASYNCNET */
    far_rst_sync     <= {far_rst_sync[0], s_rst};
    /* verilator lint_on SYNCASYNCNET */
    far_pending_sync <= far_flush_done ? 2'b00 : {far_pending_sync[0], far_pending};
    far_phase        <= far_phase_next;
    far_sees_phase_0 <= net_phase;
    far_sees_phase   <= far_sees_phase_0;
    far_sees_pending <= {far_sees_pending[0], net_pending};
    far_sees_request <= {far_sees_request[0], request};
  end

  assign s_open = far_phase == PH_OPEN && !far_pending && !far_sees_pending[1];

  // far side access
  wire far_issue = s_open && far_sees_request[1] && !answer && !answer_due && !far_in_flight;

  always @(posedge s_clk)
    if (far_issue) begin
      s_we    <= hold_we;
      s_addr  <= hold_addr;
      s_wdata <= hold_wdata;
    end

  always @(posedge s_clk or posedge s_rst)
    if (s_rst) begin
      s_stb    <= 1'b0;
      busy       <= 1'b0;
      answer_due <= 1'b0;
    end else begin
      s_stb    <= far_issue;
      answer_due <= 1'b0;
      if (far_in_flight && s_ack) begin
        busy       <= 1'b0;
        answer_due <= 1'b1;
      end else if (s_stb) begin
        busy <= 1'b1;
      end
    end

  always @(posedge s_clk)
    if (far_in_flight && s_ack) begin
      answer_rdata <= s_rdata;
      answer_err   <= s_err;
    end

  // The answer level rises one cycle after its data, so the data have been
  // still for a far cycle before the network side can see the level.
  always @(posedge s_clk)
    if (far_flush_done)
      answer <= 1'b0;
    else if (answer_due)
      answer <= 1'b1;
    else if (answer && !far_sees_request[1])
      answer <= 1'b0;

endmodule
