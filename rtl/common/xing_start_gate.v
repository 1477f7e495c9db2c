// Start gate in front of a crossing's write port
//
// A reset of the reading side closes the crossing, but the writing unit is
// not reset with it and may be in the middle of a burst. From the moment
// the port is seen closed, the gate takes and drops the writer's entries
// until a START entry arrives with the port open again, so the first entry
// through the crossing after every reset is a START. The entry is decided
// on from a register, so the writer's ready never waits on its own data.
module xing_start_gate #(
    parameter WIDTH = 36
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             open,

    input  wire             in_valid,
    output wire             in_ready,
    input  wire [WIDTH-1:0] in_data,

    output wire             out_valid,
    input  wire             out_ready,
    output wire [WIDTH-1:0] out_data
);

    localparam [3:0] START = 4'd1;

    reg             hold_valid;
    reg [WIDTH-1:0] hold_data;
    reg             dropping;

    wire hold_start = hold_data[WIDTH-1:WIDTH-4] == START;
    wire hold_pass  = open && (!dropping || hold_start);
    wire hold_leave = hold_valid && (hold_pass ? out_ready : 1'b1);

    assign out_valid = hold_valid && hold_pass;
    assign out_data  = hold_data;
    assign in_ready  = !hold_valid || hold_leave;

    always @(posedge clk or posedge rst)
        if (rst)
            hold_valid <= 1'b0;
        else if (in_ready)
            hold_valid <= in_valid;

    always @(posedge clk)
        if (in_ready)
            hold_data <= in_data;

    always @(posedge clk or posedge rst)
        if (rst)
            dropping <= 1'b0;
        else if (!open)
            dropping <= 1'b1;
        else if (hold_valid && hold_start && out_ready)
            dropping <= 1'b0;

endmodule
