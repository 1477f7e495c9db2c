// Pinned wrapper of rgmii_io for the I/O cell packing check, with a loopback in fabric
module io_check (
    input  wire       rgmii_rxc,
    input  wire       rgmii_rx_ctl,
    input  wire [3:0] rgmii_rxd,
    output wire       rgmii_txc,
    output wire       rgmii_tx_ctl,
    output wire [3:0] rgmii_txd,
    inout  wire       mdio,
    output wire       mdc
);

    wire [9:0] receive;
    reg  [9:0] transmit;
    wire       mdio_in;
    reg        mdio_out, mdio_enable;

    // txc_clk is rgmii_rxc here, because the check is of packing, not of the phase
    always @(posedge rgmii_rxc) begin
        transmit    <= receive;
        mdio_out    <= mdio_in ^ receive[0];
        mdio_enable <= receive[1];
    end

    assign mdc = mdio_out;

    rgmii_io phy_io (
        .rx_clk(rgmii_rxc), .rgmii_rx_ctl(rgmii_rx_ctl), .rgmii_rxd(rgmii_rxd), .rgmii_rxd_ddr(receive),
        .tx_clk(rgmii_rxc), .txc_clk(rgmii_rxc), .rgmii_txd_ddr(transmit),
        .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
        .mdio_o(mdio_out), .mdio_oe(mdio_enable), .mdio_i(mdio_in), .mdio(mdio)
    );

endmodule
