// Block RAM with a read-write port and a read port
`default_nettype none

module rebin_ram #(
    parameter WIDTH  = 16,
    parameter ADDR_W = 10
) (
    input  wire              clk,

    input  wire              a_enable,
    input  wire              a_write,
    input  wire [ADDR_W-1:0] a_addr,
    input  wire [WIDTH-1:0]  a_wdata,
    output reg  [WIDTH-1:0]  a_rdata,

    input  wire              b_enable,
    input  wire [ADDR_W-1:0] b_addr,
    output reg  [WIDTH-1:0]  b_rdata
);

    // A write and a read of one address never meet in a cycle here (tables are
    // written only while stopped, and a half is never filled and paired at
    // once), so we drop the collision rule that would make yosys copy the RAM.
    (* no_rw_check *)
    reg [WIDTH-1:0] mem [0:(1 << ADDR_W)-1];

    always @(posedge clk)
        if (a_enable) begin
            if (a_write)
                mem[a_addr] <= a_wdata;
            a_rdata <= mem[a_addr];
        end

    always @(posedge clk)
        if (b_enable)
            b_rdata <= mem[b_addr];

endmodule

`default_nettype wire
