// Simple dual-port RAM with registered read, inferred as EBR or LUT RAM
module bp_ram #(
    parameter WIDTH = 36,
    parameter DEPTH = 512,
    parameter ADDR_BITS = 9
) (
    input  wire                 clk,
    input  wire                 wr_en,
    input  wire [ADDR_BITS-1:0] wr_addr,
    input  wire [WIDTH-1:0]     wr_data,
    input  wire [ADDR_BITS-1:0] rd_addr,
    output reg  [WIDTH-1:0]     rd_data
);

    reg [WIDTH-1:0] mem [0:DEPTH-1];

    always @(posedge clk) begin
        if (wr_en)
            mem[wr_addr] <= wr_data;
        rd_data <= mem[rd_addr];
    end

endmodule
