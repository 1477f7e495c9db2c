// Start gate in front of a crossing's write port
//
// A reset of the reading side closes the crossing, but the writing unit is
// not reset with it and may be in the middle of a burst. From the moment
// the port is seen closed, the gate takes and drops the writer's entries
// until a START entry arrives with the port open again, so the first entry
// through the crossing after every reset is a START.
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

    reg  dropping;
    wire is_start = in_data[WIDTH-1:WIDTH-4] == START;
    wire pass     = open && (!dropping || is_start);

    assign out_valid = in_valid && pass;
    assign out_data  = in_data;
    assign in_ready  = pass ? out_ready : 1'b1;

    always @(posedge clk or posedge rst)
        if (rst)
            dropping <= 1'b0;
        else if (!open)
            dropping <= 1'b1;
        else if (in_valid && is_start && out_ready)
            dropping <= 1'b0;

endmodule
