// Two-entry skid buffer
//
// A valid-ready stage whose ready and valid are both registers, so that the
// sink's ready reaches no logic of the source. The second entry takes the
// word that arrives in the cycle the sink first holds off. The reset also
// gates the ready, so that nothing is taken while it is asserted.
`default_nettype none
module skid_buffer #(
    parameter WIDTH = 36
) (
    input  wire             clk,
    input  wire             rst,

    input  wire             in_valid,
    output wire             in_ready,
    input  wire [WIDTH-1:0] in_data,

    output wire             out_valid,
    input  wire             out_ready,
    output wire [WIDTH-1:0] out_data
);

    reg             main_valid, spare_valid;
    reg [WIDTH-1:0] main_data, spare_data;

    assign in_ready  = !spare_valid && !rst;
    assign out_valid = main_valid;
    assign out_data  = main_data;

    wire main_free = !main_valid || out_ready;

    always @(posedge clk or posedge rst)
        if (rst) begin
            main_valid  <= 1'b0;
            spare_valid <= 1'b0;
        end else if (main_free) begin
            main_valid  <= spare_valid || in_valid;
            spare_valid <= 1'b0;
        end else if (in_valid && !spare_valid) begin
            spare_valid <= 1'b1;
        end

    always @(posedge clk) begin
        if (main_free)
            main_data <= spare_valid ? spare_data : in_data;
        if (!main_free && in_valid && !spare_valid)
            spare_data <= in_data;
    end

endmodule

`default_nettype wire
