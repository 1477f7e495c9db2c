// RGMII and MDIO I/O cells of the PHY interface
//
// Receive data are taken by IDDRX1F on eth_rx_clk, which the top level
// takes straight from rgmii_rxc. We assume the PHY adds the RXC delay, so
// data arrive centre-aligned and no input delay is set here. Transmit data
// leave through ODDRX1F on mem_clk, and rgmii_txc is a second ODDRX1F on
// txc_clk (mem_clk shifted by 90 degrees), so its edges fall mid-bit.

`default_nettype none

module rgmii_io (
    input  wire       rx_clk,
    input  wire       rgmii_rx_ctl,
    input  wire [3:0] rgmii_rxd,
    output wire [9:0] rgmii_rxd_ddr,

    input  wire       tx_clk,
    input  wire       txc_clk,
    input  wire [9:0] rgmii_txd_ddr,
    output wire       rgmii_txc,
    output wire       rgmii_tx_ctl,
    output wire [3:0] rgmii_txd,

    input  wire       mdio_o,
    input  wire       mdio_oe,
    output wire       mdio_i,
    inout  wire       mdio
);

    genvar i;

    // receive
    generate
        for (i = 0; i < 4; i = i + 1) begin : rx_data
            IDDRX1F rx_cell (.D(rgmii_rxd[i]), .SCLK(rx_clk), .RST(1'b0),
                             .Q0(rgmii_rxd_ddr[i]), .Q1(rgmii_rxd_ddr[4 + i]));
        end
    endgenerate

    IDDRX1F rx_ctl_cell (.D(rgmii_rx_ctl), .SCLK(rx_clk), .RST(1'b0),
                         .Q0(rgmii_rxd_ddr[8]), .Q1(rgmii_rxd_ddr[9]));

    // transmit
    generate
        for (i = 0; i < 4; i = i + 1) begin : tx_data
            ODDRX1F tx_cell (.D0(rgmii_txd_ddr[i]), .D1(rgmii_txd_ddr[4 + i]), .SCLK(tx_clk),
                             .RST(1'b0), .Q(rgmii_txd[i]));
        end
    endgenerate

    ODDRX1F tx_ctl_cell (.D0(rgmii_txd_ddr[8]), .D1(rgmii_txd_ddr[9]), .SCLK(tx_clk),
                         .RST(1'b0), .Q(rgmii_tx_ctl));

    ODDRX1F txc_cell (.D0(1'b1), .D1(1'b0), .SCLK(txc_clk), .RST(1'b0), .Q(rgmii_txc));

    // management data
    assign mdio   = mdio_oe ? mdio_o : 1'bz;
    assign mdio_i = mdio;

endmodule

`default_nettype wire
