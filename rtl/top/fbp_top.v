// CT reconstruction image, top level
//
// Clocks, resets, I/O cells and the link receiver live here. Everything
// behind them, with every clock crossing between units, is in fbp_core.
// Each domain's reset is asserted asynchronously and released by its own
// synchronizer.

`default_nettype none

module fbp_top #(
    parameter DET_ROWS = 16,
    parameter VIEWS    = 720,
    parameter CHANNELS = 768,
    parameter PAD      = 16,
    parameter FFT_LOG2 = 10,
    parameter IMAGE    = 512,
    parameter BLOCK    = 128,
    parameter AREAS    = 33,
    parameter FAST_SIM = 0,
    parameter FANBEAM  = 0,
    parameter RING_VIEWS  = 384,
    parameter FILTER_TIME = 1419,
    parameter LATE_BOUND  = 97280
) (
    input  wire        clk_25m,
    input  wire        rst_n,
    output wire [3:0]  led,

    input  wire        link_clk_p,
    input  wire        link_frame_p,
    input  wire [3:0]  link_data_p,

    output wire        sdram_clk,
    output wire        sdram_cke,
    output wire        sdram_cs_n,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire [1:0]  sdram_ba,
    output wire [12:0] sdram_a,
    output wire [3:0]  sdram_dqm,
    inout  wire [31:0] sdram_dq,

    input  wire        rgmii_rxc,
    input  wire        rgmii_rx_ctl,
    input  wire [3:0]  rgmii_rxd,
    output wire        rgmii_txc,
    output wire        rgmii_tx_ctl,
    output wire [3:0]  rgmii_txd,
    output wire        mdc,
    inout  wire        mdio,
    output wire        phy_rst_n,

    output wire        flash_cs_n,
    output wire        flash_mosi,
    input  wire        flash_miso,
    output wire        flash_wp_n,
    output wire        flash_hold_n
);

    // ------------------------------------------------------------------
    // clocks

    wire proc_clk, proc_lock;
    wire mem_clk, sdram_clk_src, txc_clk, mem_lock;
    wire link_clk;
    wire eth_rx_clk;

    // 25 MHz / 5 x 18 = 90 MHz, VCO 720 MHz
    (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "90", ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"), .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(5), .CLKFB_DIV(18), .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(8), .CLKOP_CPHASE(7), .CLKOP_FPHASE(0)
    ) proc_pll (
        .CLKI(clk_25m), .CLKFB(proc_clk), .CLKOP(proc_clk), .LOCK(proc_lock),
        .CLKOS(), .CLKOS2(),
        .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1),
        .PHASESTEP(1'b1), .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOS3(), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    // 25 MHz x 5 = 125 MHz, VCO 625 MHz; CLKOS is the SDRAM clock at 180
    // degrees, as the I/O budget needs (2.5 VCO periods: two coarse steps and
    // four fine steps), and CLKOS2 the RGMII transmit clock at 90 degrees
    // (1.25 VCO periods: one coarse step and two fine steps)
    (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "125", FREQUENCY_PIN_CLKOS = "125", FREQUENCY_PIN_CLKOS2 = "125", ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"), .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5), .CLKOP_CPHASE(4), .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(5), .CLKOS_CPHASE(6), .CLKOS_FPHASE(4),
        .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(5), .CLKOS2_CPHASE(5), .CLKOS2_FPHASE(2)
    ) mem_pll (
        .CLKI(clk_25m), .CLKFB(mem_clk), .CLKOP(mem_clk), .CLKOS(sdram_clk_src),
        .CLKOS2(txc_clk), .LOCK(mem_lock),
        .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1),
        .PHASESTEP(1'b1), .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOS3(), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    assign eth_rx_clk = rgmii_rxc;

    // ------------------------------------------------------------------
    // resets

    wire       locks_ok = proc_lock & mem_lock;
    wire [4:0] rst_req;
    wire       link_clk_bad;

    wire net_rst, mem_rst, proc_rst, link_rst, eth_rx_rst, flash_rst;

    reset_sync net_reset (.clk(mem_clk), .arst(~rst_n | ~mem_lock), .rst(net_rst));
    reset_sync mem_reset (.clk(mem_clk), .arst(~rst_n | ~mem_lock | rst_req[2]), .rst(mem_rst));
    reset_sync proc_reset (.clk(proc_clk), .arst(~rst_n | ~locks_ok | rst_req[1]), .rst(proc_rst));
    reset_sync link_reset (.clk(link_clk), .arst(~rst_n | ~locks_ok | rst_req[0] | link_clk_bad), .rst(link_rst));
    reset_sync eth_rx_reset (.clk(eth_rx_clk), .arst(~rst_n | ~locks_ok | rst_req[3]), .rst(eth_rx_rst));
    reset_sync flash_reset (.clk(mem_clk), .arst(~rst_n | ~mem_lock | rst_req[4]), .rst(flash_rst));

    // ------------------------------------------------------------------
    // link receiver

    wire        lw_wr_valid, lw_wr_ready;
    wire [35:0] lw_wr_data;
    wire [10:0] lw_wr_free;
    wire        link_locked;
    wire        link_reg_stb, link_reg_we, link_reg_ack, link_reg_err;
    wire [19:0] link_reg_addr;
    wire [31:0] link_reg_wdata, link_reg_rdata;

    link_top #(.CHANNELS(CHANNELS), .FAST_SIM(FAST_SIM), .LW_DEPTH_LOG2(10)) link (
        .clk(link_clk), .rst(link_rst), .ref_clk(clk_25m), .ref_rst(~rst_n),
        .link_clk_in(link_clk_p), .link_frame_in(link_frame_p), .link_data_in(link_data_p),
        .link_clk(link_clk), .link_clk_bad(link_clk_bad), .locked(link_locked),
        .lw_valid(lw_wr_valid), .lw_ready(lw_wr_ready), .lw_data(lw_wr_data), .lw_free(lw_wr_free),
        .reg_stb(link_reg_stb), .reg_we(link_reg_we), .reg_addr(link_reg_addr), .reg_wdata(link_reg_wdata),
        .reg_ack(link_reg_ack), .reg_rdata(link_reg_rdata), .reg_err(link_reg_err)
    );

    // ------------------------------------------------------------------
    // everything behind the I/O cells

    wire [31:0] dq_o, dq_i, dq_oe_n;
    wire [9:0]  rgmii_rxd_ddr, rgmii_txd_ddr;
    wire        mdio_o, mdio_oe, mdio_i;
    wire        mem_initialised, pipeline_running;
    wire        flash_sck;

    fbp_core #(.DET_ROWS(DET_ROWS), .VIEWS(VIEWS), .CHANNELS(CHANNELS), .PAD(PAD),
               .FFT_LOG2(FFT_LOG2), .IMAGE(IMAGE), .BLOCK(BLOCK), .AREAS(AREAS),
               .FAST_SIM(FAST_SIM), .FANBEAM(FANBEAM), .RING_VIEWS(RING_VIEWS),
               .FILTER_TIME(FILTER_TIME), .LATE_BOUND(LATE_BOUND)) core (
        .proc_clk(proc_clk), .proc_rst(proc_rst), .mem_clk(mem_clk), .mem_rst(mem_rst),
        .net_rst(net_rst), .eth_rx_clk(eth_rx_clk), .eth_rx_rst(eth_rx_rst),
        .link_clk(link_clk), .link_rst(link_rst), .flash_rst(flash_rst), .rst_req(rst_req),
        .lw_wr_valid(lw_wr_valid), .lw_wr_ready(lw_wr_ready), .lw_wr_data(lw_wr_data),
        .lw_wr_free(lw_wr_free),
        .link_reg_stb(link_reg_stb), .link_reg_we(link_reg_we), .link_reg_addr(link_reg_addr),
        .link_reg_wdata(link_reg_wdata), .link_reg_ack(link_reg_ack),
        .link_reg_rdata(link_reg_rdata), .link_reg_err(link_reg_err),
        .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n),
        .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n), .sdram_ba(sdram_ba), .sdram_a(sdram_a),
        .sdram_dqm(sdram_dqm), .sdram_dq_o(dq_o), .sdram_dq_oe_n(dq_oe_n), .sdram_dq_i(dq_i),
        .rgmii_rxd_ddr(rgmii_rxd_ddr), .rgmii_txd_ddr(rgmii_txd_ddr),
        .mdc(mdc), .mdio_o(mdio_o), .mdio_oe(mdio_oe), .mdio_i(mdio_i), .phy_rst_n(phy_rst_n),
        .flash_sck(flash_sck), .flash_cs_n(flash_cs_n), .flash_mosi(flash_mosi), .flash_miso(flash_miso),
        .mem_initialised(mem_initialised), .pipeline_running(pipeline_running)
    );

    // one bidirectional cell per data pin, its tristate driven straight
    // from the memory unit's per-pin enable flop so that the flop packs
    // into the I/O logic
    genvar i;
    generate
        for (i = 0; i < 32; i = i + 1) begin : dq_pad
            BB pad (.I(dq_o[i]), .T(dq_oe_n[i]), .O(dq_i[i]), .B(sdram_dq[i]));
        end
    endgenerate

    // the SDRAM clock leaves through an output DDR cell so that it has the
    // same output path as the control and data flops
    ODDRX1F sdram_clk_oddr (.SCLK(sdram_clk_src), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sdram_clk));

    // ------------------------------------------------------------------
    // RGMII and MDIO cells

    rgmii_io rgmii_cells (
        .rx_clk(eth_rx_clk), .rgmii_rx_ctl(rgmii_rx_ctl), .rgmii_rxd(rgmii_rxd),
        .rgmii_rxd_ddr(rgmii_rxd_ddr),
        .tx_clk(mem_clk), .txc_clk(txc_clk), .rgmii_txd_ddr(rgmii_txd_ddr),
        .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
        .mdio_o(mdio_o), .mdio_oe(mdio_oe), .mdio_i(mdio_i), .mdio(mdio)
    );

    // ------------------------------------------------------------------
    // configuration flash

    // The flash clock pin is the configuration clock, which the fabric can
    // only reach through USRMCLK once the device has configured.
    USRMCLK flash_clock (.USRMCLKI(flash_sck), .USRMCLKTS(1'b0));

    // no quad transfers, and the status register is never written
    assign flash_wp_n   = 1'b1;
    assign flash_hold_n = 1'b1;

    // ------------------------------------------------------------------
    // status lights

    assign led = {pipeline_running, mem_initialised, link_locked, locks_ok};

endmodule

`default_nettype wire
