// MDIO master, clause 22 frames at mem_clk / 64
//
// MDC is low for the first half of each bit and high for the second. We
// change MDIO at the start of the low half and sample read data just before
// the rising edge, which leaves the PHY most of a bit period to drive it.

`default_nettype none

module net_mdio (
    input  wire        clk,
    input  wire        rst,

    input  wire        start,
    input  wire [1:0]  op,
    input  wire [4:0]  phy,
    input  wire [4:0]  register,
    input  wire [15:0] wdata,
    output wire        busy,
    output reg  [15:0] rdata,

    output reg         mdc,
    output reg         mdio_o,
    output reg         mdio_oe,
    input  wire        mdio_i
);

    reg [63:0] frame;
    reg [6:0]  bit_count;
    reg [5:0]  phase;
    reg        active, reading;
    reg [1:0]  mdio_sync;

    assign busy = active;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            frame     <= 64'd0;
            bit_count <= 7'd0;
            phase     <= 6'd0;
            active    <= 1'b0;
            reading   <= 1'b0;
            rdata     <= 16'd0;
            mdc       <= 1'b0;
            mdio_o    <= 1'b1;
            mdio_oe   <= 1'b0;
            mdio_sync <= 2'b11;
        end else begin
            mdio_sync <= {mdio_sync[0], mdio_i};

            if (!active) begin
                mdc     <= 1'b0;
                mdio_oe <= 1'b0;
                if (start) begin
                    active    <= 1'b1;
                    reading   <= op == 2'b10;
                    frame     <= {32'hFFFF_FFFF, 2'b01, op, phy, register, 2'b10, wdata};
                    bit_count <= 7'd0;
                    phase     <= 6'd0;
                end
            end else begin
                phase <= phase + 1'b1;

                if (phase == 6'd0) begin
                    mdc     <= 1'b0;
                    mdio_o  <= frame[63];
                    mdio_oe <= !(reading && bit_count >= 7'd46);
                    frame   <= {frame[62:0], 1'b0};
                end

                if (phase == 6'd31 && reading && bit_count >= 7'd48)
                    rdata <= {rdata[14:0], mdio_sync[1]};

                if (phase == 6'd32)
                    mdc <= 1'b1;

                if (phase == 6'd63) begin
                    bit_count <= bit_count + 1'b1;
                    if (bit_count == 7'd63) begin
                        active  <= 1'b0;
                        mdc     <= 1'b0;
                        mdio_oe <= 1'b0;
                    end
                end
            end
        end
    end

endmodule

`default_nettype wire
