// Single-cycle event crossing by toggle, with optional data held beside it.
//
// Every src_pulse flips a toggle, and the destination raises dst_pulse for one
// cycle after it sees the flip through three flops. Pulses must be at least
// four destination cycles plus two source cycles apart, or they merge.
module pulse_xing #(
  parameter WIDTH = 1
) (
  input                  src_clk,
  input                  src_rst,
  input                  src_pulse,
  input      [WIDTH-1:0] src_data,

  input                  dst_clk,
  input                  dst_rst,
  output reg             dst_pulse,
  output reg [WIDTH-1:0] dst_data
);

  // The toggle and the synchronizer are not reset. Resetting either side
  // alone would make the two disagree and send a false event.
  /* verilator lint_off PROCASSINIT */
  reg             toggle = 1'b0;
  reg [WIDTH-1:0] held;
  reg [3:0]       sync = 4'b0000;
  /* verilator lint_on PROCASSINIT */

  always @(posedge src_clk)
    if (src_pulse && !src_rst) begin
      toggle <= ~toggle;
      held   <= src_data;
    end

  always @(posedge dst_clk)
    sync <= {sync[2:0], toggle};

  always @(posedge dst_clk or posedge dst_rst)
    if (dst_rst)
      dst_pulse <= 1'b0;
    else
      dst_pulse <= sync[3] ^ sync[2];

  always @(posedge dst_clk)
    if (sync[3] ^ sync[2])
      dst_data <= held;

endmodule
