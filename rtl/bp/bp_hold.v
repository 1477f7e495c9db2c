// Register that synthesis keeps apart from its identical copies
module bp_hold #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

`ifdef SYNTHESIS
    // Yosys merges equal registers even when they are marked keep, which
    // would undo the per-engine and per-lane copies of the issue control.
    // Flip-flop cells are never merged, so we place them directly.
    genvar i;
    generate
        for (i = 0; i < WIDTH; i = i + 1) begin : bits
            TRELLIS_FF #(
                .GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"),
                .REGSET("RESET"), .SRMODE("LSR_OVER_CE")
            ) cell (
                .CLK(clk), .CE(1'b1), .LSR(1'b0), .DI(d[i]), .Q(q[i])
            );
        end
    endgenerate
`else
    reg [WIDTH-1:0] value;

    always @(posedge clk)
        value <= d;

    assign q = value;
`endif

endmodule
