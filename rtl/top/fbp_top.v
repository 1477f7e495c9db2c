// CT reconstruction image, top level
//
// Clocks, resets and I/O cells live here, and every clock crossing between
// the units is instantiated here so that the crossing list in the
// specification can be checked against one file. Each domain's reset is
// asserted asynchronously and released by its own synchronizer.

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
    parameter FAST_SIM = 0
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
    output wire        phy_rst_n
);

    localparam STORED = CHANNELS + 2 * PAD;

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
        .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1),
        .PHASESTEP(1'b1), .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0)
    );

    // 25 MHz x 5 = 125 MHz, VCO 625 MHz; CLKOS is the SDRAM clock, whose
    // phase is set by the I/O budget, and CLKOS2 the RGMII transmit clock
    // at 90 degrees (1.25 VCO periods: one coarse step and two fine steps)
    (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "125", FREQUENCY_PIN_CLKOS = "125", FREQUENCY_PIN_CLKOS2 = "125", ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"), .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5), .CLKOP_CPHASE(4), .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(5), .CLKOS_CPHASE(4), .CLKOS_FPHASE(0),
        .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(5), .CLKOS2_CPHASE(5), .CLKOS2_FPHASE(2)
    ) mem_pll (
        .CLKI(clk_25m), .CLKFB(mem_clk), .CLKOP(mem_clk), .CLKOS(sdram_clk_src),
        .CLKOS2(txc_clk), .LOCK(mem_lock),
        .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1),
        .PHASESTEP(1'b1), .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0)
    );

    assign eth_rx_clk = rgmii_rxc;

    // ------------------------------------------------------------------
    // resets

    wire       locks_ok = proc_lock & mem_lock;
    wire [3:0] rst_req;
    wire       link_clk_bad;
    wire       rst_pin_sync_n;

    wire net_rst, mem_rst, proc_rst, link_rst, eth_rx_rst;

    reset_sync net_reset (.clk(mem_clk), .arst(~rst_n | ~mem_lock), .rst(net_rst));
    reset_sync mem_reset (.clk(mem_clk), .arst(~rst_n | ~mem_lock | rst_req[2]), .rst(mem_rst));
    reset_sync proc_reset (.clk(proc_clk), .arst(~rst_n | ~locks_ok | rst_req[1]), .rst(proc_rst));
    reset_sync link_reset (.clk(link_clk), .arst(~rst_n | ~locks_ok | rst_req[0] | link_clk_bad), .rst(link_rst));
    reset_sync eth_rx_reset (.clk(eth_rx_clk), .arst(~rst_n | ~locks_ok | rst_req[3]), .rst(eth_rx_rst));

    // ------------------------------------------------------------------
    // register bus: the network unit answers its own block and passes the
    // rest here, where the top eight address bits pick the domain

    wire        reg_stb, reg_we;
    wire [19:0] reg_addr;
    wire [31:0] reg_wdata;
    reg         reg_ack;
    reg  [31:0] reg_rdata;
    reg         reg_err;

    wire [7:0] reg_block = reg_addr[19:12];
    wire sel_link   = reg_block == 8'h01;
    wire sel_proc   = reg_block == 8'h02 || reg_block == 8'h10 || reg_block == 8'h20
                   || reg_block == 8'h21 || reg_block == 8'h22 || reg_block == 8'h30;
    wire sel_mem    = reg_block == 8'h03;
    wire sel_eth_rx = reg_block == 8'h04;
    wire sel_none   = ~(sel_link | sel_proc | sel_mem | sel_eth_rx);

    wire        link_reg_stb, link_reg_we, link_reg_ack, link_reg_err, link_xreg_ack, link_xreg_err;
    wire [19:0] link_reg_addr;
    wire [31:0] link_reg_wdata, link_reg_rdata, link_xreg_rdata;
    wire        proc_reg_stb, proc_reg_we, proc_reg_ack, proc_reg_err, proc_xreg_ack, proc_xreg_err;
    wire [19:0] proc_reg_addr;
    wire [31:0] proc_reg_wdata, proc_reg_rdata, proc_xreg_rdata;
    wire        mem_reg_stb, mem_reg_we, mem_reg_ack, mem_reg_err, mem_xreg_ack, mem_xreg_err;
    wire [19:0] mem_reg_addr;
    wire [31:0] mem_reg_wdata, mem_reg_rdata, mem_xreg_rdata;
    wire        rx_reg_stb, rx_reg_we, rx_reg_ack, rx_reg_err, rx_xreg_ack, rx_xreg_err;
    wire [19:0] rx_reg_addr;
    wire [31:0] rx_reg_wdata, rx_reg_rdata, rx_xreg_rdata;

    reg_xing link_reg_xing (
        .m_clk(mem_clk), .m_rst(net_rst),
        .m_stb(reg_stb & sel_link), .m_we(reg_we), .m_addr(reg_addr), .m_wdata(reg_wdata),
        .m_ack(link_xreg_ack), .m_rdata(link_xreg_rdata), .m_err(link_xreg_err),
        .s_clk(link_clk), .s_rst(link_rst),
        .s_stb(link_reg_stb), .s_we(link_reg_we), .s_addr(link_reg_addr), .s_wdata(link_reg_wdata),
        .s_ack(link_reg_ack), .s_rdata(link_reg_rdata), .s_err(link_reg_err)
    );

    reg_xing proc_reg_xing (
        .m_clk(mem_clk), .m_rst(net_rst),
        .m_stb(reg_stb & sel_proc), .m_we(reg_we), .m_addr(reg_addr), .m_wdata(reg_wdata),
        .m_ack(proc_xreg_ack), .m_rdata(proc_xreg_rdata), .m_err(proc_xreg_err),
        .s_clk(proc_clk), .s_rst(proc_rst),
        .s_stb(proc_reg_stb), .s_we(proc_reg_we), .s_addr(proc_reg_addr), .s_wdata(proc_reg_wdata),
        .s_ack(proc_reg_ack), .s_rdata(proc_reg_rdata), .s_err(proc_reg_err)
    );

    reg_xing mem_reg_xing (
        .m_clk(mem_clk), .m_rst(net_rst),
        .m_stb(reg_stb & sel_mem), .m_we(reg_we), .m_addr(reg_addr), .m_wdata(reg_wdata),
        .m_ack(mem_xreg_ack), .m_rdata(mem_xreg_rdata), .m_err(mem_xreg_err),
        .s_clk(mem_clk), .s_rst(mem_rst),
        .s_stb(mem_reg_stb), .s_we(mem_reg_we), .s_addr(mem_reg_addr), .s_wdata(mem_reg_wdata),
        .s_ack(mem_reg_ack), .s_rdata(mem_reg_rdata), .s_err(mem_reg_err)
    );

    reg_xing rx_reg_xing (
        .m_clk(mem_clk), .m_rst(net_rst),
        .m_stb(reg_stb & sel_eth_rx), .m_we(reg_we), .m_addr(reg_addr), .m_wdata(reg_wdata),
        .m_ack(rx_xreg_ack), .m_rdata(rx_xreg_rdata), .m_err(rx_xreg_err),
        .s_clk(eth_rx_clk), .s_rst(eth_rx_rst),
        .s_stb(rx_reg_stb), .s_we(rx_reg_we), .s_addr(rx_reg_addr), .s_wdata(rx_reg_wdata),
        .s_ack(rx_reg_ack), .s_rdata(rx_reg_rdata), .s_err(rx_reg_err)
    );

    always @(posedge mem_clk or posedge net_rst) begin
        if (net_rst) begin
            reg_ack <= 1'b0;
            reg_err <= 1'b0;
            reg_rdata <= 32'd0;
        end else begin
            reg_ack <= link_xreg_ack | proc_xreg_ack | mem_xreg_ack | rx_xreg_ack
                     | (reg_stb & sel_none);
            reg_err <= (link_xreg_ack & link_xreg_err) | (proc_xreg_ack & proc_xreg_err)
                     | (mem_xreg_ack & mem_xreg_err) | (rx_xreg_ack & rx_xreg_err)
                     | (reg_stb & sel_none);
            reg_rdata <= ({32{link_xreg_ack}} & link_xreg_rdata) | ({32{proc_xreg_ack}} & proc_xreg_rdata)
                       | ({32{mem_xreg_ack}} & mem_xreg_rdata) | ({32{rx_xreg_ack}} & rx_xreg_rdata);
        end
    end

    // ------------------------------------------------------------------
    // link receiver and its crossing into the processing domain

    wire        lw_wr_valid, lw_wr_ready, lw_wr_open;
    wire [35:0] lw_wr_data;
    wire [9:0]  lw_wr_free;
    wire        lw_rd_valid, lw_rd_ready, lw_rd_open;
    wire [35:0] lw_rd_data;
    wire        link_locked;

    link_top #(.CHANNELS(CHANNELS), .FAST_SIM(FAST_SIM)) link (
        .clk(link_clk), .rst(link_rst), .ref_clk(clk_25m), .ref_rst(~rst_n),
        .link_clk_in(link_clk_p), .link_frame_in(link_frame_p), .link_data_in(link_data_p),
        .link_clk(link_clk), .link_clk_bad(link_clk_bad), .locked(link_locked),
        .lw_valid(lw_wr_valid), .lw_ready(lw_wr_ready), .lw_data(lw_wr_data), .lw_free(lw_wr_free),
        .reg_stb(link_reg_stb), .reg_we(link_reg_we), .reg_addr(link_reg_addr), .reg_wdata(link_reg_wdata),
        .reg_ack(link_reg_ack), .reg_rdata(link_reg_rdata), .reg_err(link_reg_err)
    );

    cdc_fifo #(.WIDTH(36), .DEPTH_LOG2(9)) link_xing (
        .wr_clk(link_clk), .wr_rst(link_rst),
        .wr_valid(lw_wr_valid), .wr_ready(lw_wr_ready), .wr_data(lw_wr_data),
        .wr_free(lw_wr_free), .wr_open(lw_wr_open),
        .rd_clk(proc_clk), .rd_rst(proc_rst),
        .rd_valid(lw_rd_valid), .rd_ready(lw_rd_ready), .rd_data(lw_rd_data), .rd_open(lw_rd_open)
    );

    // ------------------------------------------------------------------
    // processing domain: front end, filter, sequencer, backprojector

    wire        hdr_valid, hdr_ready, hdr_accept;
    wire [31:0] hdr_data, hdr_tag;
    wire        row_end_valid;
    wire [1:0]  row_end_status;
    wire        event_valid;
    wire [2:0]  event_data;

    wire        flt_start, flt_b_valid, flt_valid, flt_ready;
    wire [31:0] flt_tag_a, flt_tag_b;
    wire [15:0] flt_a, flt_b;

    wire        fo_start, fo_valid, fo_last;
    wire [31:0] fo_tag, fo_data;

    wire        front_tbl_we, filter_tbl_we, bp_tbl_we;
    wire [13:0] front_tbl_addr;
    wire [11:0] filter_tbl_addr, bp_tbl_addr;
    wire [31:0] front_tbl_data, filter_tbl_data, bp_tbl_data;

    wire        cmd_valid, cmd_ready;
    wire [14:0] cmd_page;
    wire [3:0]  cmd_slot, cmd_row;
    wire [15:0] cmd_rotation;
    wire        area_done_valid;
    wire [14:0] area_done_page;
    wire [3:0]  generation;
    wire [4:0]  scale_shift;
    wire [15:0] scale_gain, scale_offset;
    wire        bp_busy, bp_stat_update, bp_stat_load_wait, bp_stat_drain_wait, bp_stat_flush;
    wire        pipeline_running;

    front_top #(.DET_ROWS(DET_ROWS), .CHANNELS(CHANNELS)) front (
        .clk(proc_clk), .rst(proc_rst),
        .lw_valid(lw_rd_valid), .lw_ready(lw_rd_ready), .lw_data(lw_rd_data), .lw_open(lw_rd_open),
        .hdr_valid(hdr_valid), .hdr_ready(hdr_ready), .hdr_data(hdr_data),
        .hdr_accept(hdr_accept), .hdr_tag(hdr_tag),
        .row_end_valid(row_end_valid), .row_end_status(row_end_status),
        .event_valid(event_valid), .event_data(event_data),
        .flt_start(flt_start), .flt_tag_a(flt_tag_a), .flt_tag_b(flt_tag_b), .flt_b_valid(flt_b_valid),
        .flt_valid(flt_valid), .flt_a(flt_a), .flt_b(flt_b), .flt_ready(flt_ready),
        .tbl_we(front_tbl_we), .tbl_addr(front_tbl_addr), .tbl_data(front_tbl_data)
    );

    filter_top #(.CHANNELS(CHANNELS), .PAD(PAD), .FFT_LOG2(FFT_LOG2)) filter (
        .clk(proc_clk), .rst(proc_rst),
        .flt_start(flt_start), .flt_tag_a(flt_tag_a), .flt_tag_b(flt_tag_b), .flt_b_valid(flt_b_valid),
        .flt_valid(flt_valid), .flt_a(flt_a), .flt_b(flt_b), .flt_ready(flt_ready),
        .out_start(fo_start), .out_tag(fo_tag), .out_valid(fo_valid), .out_data(fo_data), .out_last(fo_last),
        .tbl_we(filter_tbl_we), .tbl_addr(filter_tbl_addr), .tbl_data(filter_tbl_data)
    );

    // row write crossing and row reports
    wire        row_wr_valid, row_wr_ready, row_wr_open;
    wire [35:0] row_wr_data;
    wire [9:0]  row_wr_free;
    wire        row_rd_valid, row_rd_ready, row_rd_open;
    wire [35:0] row_rd_data;

    wire        rep_valid;
    wire [7:0]  rep_data;
    wire        rep_wr_ready, rep_wr_open, rep_rd_valid, rep_rd_open;
    wire [7:0]  rep_rd_data;
    wire [4:0]  rep_wr_free;

    // segment requests and responses
    wire        sq_wr_valid, sq_wr_ready, sq_wr_open, sq_rd_valid, sq_rd_ready, sq_rd_open;
    wire [35:0] sq_wr_data, sq_rd_data;
    wire [4:0]  sq_wr_free;
    wire        sr_wr_valid, sr_wr_ready, sr_wr_open, sr_rd_valid, sr_rd_ready, sr_rd_open;
    wire [35:0] sr_wr_data, sr_rd_data;
    wire [9:0]  sr_wr_free;

    // image writes
    wire        im_wr_valid, im_wr_ready, im_wr_open, im_rd_valid, im_rd_ready, im_rd_open;
    wire [35:0] im_wr_data, im_rd_data;
    wire [9:0]  im_wr_free;

    // image slot releases from the network domain
    wire        rel_valid;
    wire [3:0]  rel_slot;
    wire        rel_wr_ready, rel_wr_open, rel_rd_valid, rel_rd_open;
    wire [3:0]  rel_rd_data;
    wire [4:0]  rel_wr_free;

    seq_top #(.DET_ROWS(DET_ROWS), .VIEWS(VIEWS), .CHANNELS(CHANNELS), .PAD(PAD),
              .IMAGE(IMAGE), .AREAS(AREAS)) sequencer (
        .clk(proc_clk), .rst(proc_rst),
        .hdr_valid(hdr_valid), .hdr_ready(hdr_ready), .hdr_data(hdr_data),
        .hdr_accept(hdr_accept), .hdr_tag(hdr_tag),
        .row_end_valid(row_end_valid), .row_end_status(row_end_status),
        .event_valid(event_valid), .event_data(event_data), .lw_open(lw_rd_open),
        .fo_start(fo_start), .fo_tag(fo_tag), .fo_valid(fo_valid), .fo_data(fo_data), .fo_last(fo_last),
        .row_valid(row_wr_valid), .row_ready(row_wr_ready), .row_data(row_wr_data),
        .row_free(row_wr_free), .row_open(row_wr_open),
        .rep_valid(rep_rd_valid), .rep_data(rep_rd_data), .rep_open(rep_rd_open),
        .rel_valid(rel_rd_valid), .rel_slot(rel_rd_data),
        .seg_open(sq_wr_open & sr_rd_open), .img_open(im_wr_open),
        .cmd_valid(cmd_valid), .cmd_ready(cmd_ready), .cmd_page(cmd_page), .cmd_slot(cmd_slot),
        .cmd_row(cmd_row), .cmd_rotation(cmd_rotation),
        .area_done_valid(area_done_valid), .area_done_page(area_done_page),
        .generation(generation),
        .scale_shift(scale_shift), .scale_gain(scale_gain), .scale_offset(scale_offset),
        .bp_busy(bp_busy), .bp_stat_update(bp_stat_update), .bp_stat_load_wait(bp_stat_load_wait),
        .bp_stat_drain_wait(bp_stat_drain_wait), .bp_stat_flush(bp_stat_flush),
        .front_tbl_we(front_tbl_we), .front_tbl_addr(front_tbl_addr), .front_tbl_data(front_tbl_data),
        .filter_tbl_we(filter_tbl_we), .filter_tbl_addr(filter_tbl_addr), .filter_tbl_data(filter_tbl_data),
        .bp_tbl_we(bp_tbl_we), .bp_tbl_addr(bp_tbl_addr), .bp_tbl_data(bp_tbl_data),
        .running(pipeline_running),
        .reg_stb(proc_reg_stb), .reg_we(proc_reg_we), .reg_addr(proc_reg_addr), .reg_wdata(proc_reg_wdata),
        .reg_ack(proc_reg_ack), .reg_rdata(proc_reg_rdata), .reg_err(proc_reg_err)
    );

    // A memory reset closes the segment crossing, and the backprojector is
    // held in reset until it reopens, so no segment of the old generation
    // can complete a slice.
    reg bp_rst;
    always @(posedge proc_clk or posedge proc_rst)
        if (proc_rst)
            bp_rst <= 1'b1;
        else
            bp_rst <= ~(sq_wr_open & sr_rd_open & im_wr_open);

    bp_top #(.IMAGE(IMAGE), .BLOCK(BLOCK), .VIEWS(VIEWS), .STORED(STORED)) backprojector (
        .clk(proc_clk), .rst(bp_rst),
        .cmd_valid(cmd_valid), .cmd_ready(cmd_ready), .cmd_page(cmd_page), .cmd_slot(cmd_slot),
        .cmd_row(cmd_row), .cmd_rotation(cmd_rotation),
        .area_done_valid(area_done_valid), .area_done_page(area_done_page),
        .seg_req_valid(sq_wr_valid), .seg_req_ready(sq_wr_ready), .seg_req_data(sq_wr_data),
        .seg_rsp_valid(sr_rd_valid), .seg_rsp_ready(sr_rd_ready), .seg_rsp_data(sr_rd_data),
        .generation(generation),
        .img_valid(im_wr_valid), .img_ready(im_wr_ready), .img_data(im_wr_data), .img_free(im_wr_free),
        .scale_shift(scale_shift), .scale_gain(scale_gain), .scale_offset(scale_offset),
        .tbl_we(bp_tbl_we), .tbl_addr(bp_tbl_addr), .tbl_data(bp_tbl_data),
        .busy(bp_busy), .stat_update(bp_stat_update), .stat_load_wait(bp_stat_load_wait),
        .stat_drain_wait(bp_stat_drain_wait), .stat_flush(bp_stat_flush)
    );

    // ------------------------------------------------------------------
    // crossings between processing and memory

    cdc_fifo #(.WIDTH(36), .DEPTH_LOG2(9)) row_xing (
        .wr_clk(proc_clk), .wr_rst(proc_rst),
        .wr_valid(row_wr_valid), .wr_ready(row_wr_ready), .wr_data(row_wr_data),
        .wr_free(row_wr_free), .wr_open(row_wr_open),
        .rd_clk(mem_clk), .rd_rst(mem_rst),
        .rd_valid(row_rd_valid), .rd_ready(row_rd_ready), .rd_data(row_rd_data), .rd_open(row_rd_open)
    );

    cdc_fifo #(.WIDTH(8), .DEPTH_LOG2(4)) report_xing (
        .wr_clk(mem_clk), .wr_rst(mem_rst),
        .wr_valid(rep_valid), .wr_ready(rep_wr_ready), .wr_data(rep_data),
        .wr_free(rep_wr_free), .wr_open(rep_wr_open),
        .rd_clk(proc_clk), .rd_rst(proc_rst),
        .rd_valid(rep_rd_valid), .rd_ready(1'b1), .rd_data(rep_rd_data), .rd_open(rep_rd_open)
    );

    cdc_fifo #(.WIDTH(36), .DEPTH_LOG2(4)) seg_req_xing (
        .wr_clk(proc_clk), .wr_rst(proc_rst),
        .wr_valid(sq_wr_valid), .wr_ready(sq_wr_ready), .wr_data(sq_wr_data),
        .wr_free(sq_wr_free), .wr_open(sq_wr_open),
        .rd_clk(mem_clk), .rd_rst(mem_rst),
        .rd_valid(sq_rd_valid), .rd_ready(sq_rd_ready), .rd_data(sq_rd_data), .rd_open(sq_rd_open)
    );

    cdc_fifo #(.WIDTH(36), .DEPTH_LOG2(9)) seg_rsp_xing (
        .wr_clk(mem_clk), .wr_rst(mem_rst),
        .wr_valid(sr_wr_valid), .wr_ready(sr_wr_ready), .wr_data(sr_wr_data),
        .wr_free(sr_wr_free), .wr_open(sr_wr_open),
        .rd_clk(proc_clk), .rd_rst(proc_rst),
        .rd_valid(sr_rd_valid), .rd_ready(sr_rd_ready), .rd_data(sr_rd_data), .rd_open(sr_rd_open)
    );

    cdc_fifo #(.WIDTH(36), .DEPTH_LOG2(9)) image_xing (
        .wr_clk(proc_clk), .wr_rst(proc_rst),
        .wr_valid(im_wr_valid), .wr_ready(im_wr_ready), .wr_data(im_wr_data),
        .wr_free(im_wr_free), .wr_open(im_wr_open),
        .rd_clk(mem_clk), .rd_rst(mem_rst),
        .rd_valid(im_rd_valid), .rd_ready(im_rd_ready), .rd_data(im_rd_data), .rd_open(im_rd_open)
    );

    cdc_fifo #(.WIDTH(4), .DEPTH_LOG2(4)) release_xing (
        .wr_clk(mem_clk), .wr_rst(net_rst),
        .wr_valid(rel_valid), .wr_ready(rel_wr_ready), .wr_data(rel_slot),
        .wr_free(rel_wr_free), .wr_open(rel_wr_open),
        .rd_clk(proc_clk), .rd_rst(proc_rst),
        .rd_valid(rel_rd_valid), .rd_ready(1'b1), .rd_data(rel_rd_data), .rd_open(rel_rd_open)
    );

    // ------------------------------------------------------------------
    // memory

    wire [31:0] dq_o, dq_i;
    wire        dq_oe;
    wire        mem_initialised;

    wire        imgdone_valid;
    wire [31:0] imgdone_data;
    wire        rd_req_valid, rd_req_ready, rd_data_valid;
    wire [23:0] rd_req_addr;
    wire [8:0]  rd_req_count;
    wire [31:0] rd_data;

    mem_top #(.FAST_SIM(FAST_SIM)) memory (
        .clk(mem_clk), .rst(mem_rst),
        .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n),
        .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n), .sdram_ba(sdram_ba), .sdram_a(sdram_a),
        .sdram_dqm(sdram_dqm), .sdram_dq_o(dq_o), .sdram_dq_oe(dq_oe), .sdram_dq_i(dq_i),
        .initialised(mem_initialised),
        .row_valid(row_rd_valid), .row_ready(row_rd_ready), .row_data(row_rd_data),
        .rep_valid(rep_valid), .rep_data(rep_data),
        .seg_req_valid(sq_rd_valid), .seg_req_ready(sq_rd_ready), .seg_req_data(sq_rd_data),
        .seg_rsp_valid(sr_wr_valid), .seg_rsp_ready(sr_wr_ready), .seg_rsp_data(sr_wr_data),
        .img_valid(im_rd_valid), .img_ready(im_rd_ready), .img_data(im_rd_data),
        .imgdone_valid(imgdone_valid), .imgdone_data(imgdone_data),
        .rd_req_valid(rd_req_valid), .rd_req_ready(rd_req_ready), .rd_req_addr(rd_req_addr),
        .rd_req_count(rd_req_count), .rd_data_valid(rd_data_valid), .rd_data(rd_data),
        .reg_stb(mem_reg_stb), .reg_we(mem_reg_we), .reg_addr(mem_reg_addr), .reg_wdata(mem_reg_wdata),
        .reg_ack(mem_reg_ack), .reg_rdata(mem_reg_rdata), .reg_err(mem_reg_err)
    );

    genvar i;
    generate
        for (i = 0; i < 32; i = i + 1) begin : dq_pad
            assign sdram_dq[i] = dq_oe ? dq_o[i] : 1'bz;
        end
    endgenerate
    assign dq_i = sdram_dq;

    // the SDRAM clock leaves through an output DDR cell so that it has the
    // same output path as the control and data flops
    ODDRX1F sdram_clk_oddr (.SCLK(sdram_clk_src), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sdram_clk));

    // ------------------------------------------------------------------
    // network

    net_top #(.IMAGE(IMAGE), .FAST_SIM(FAST_SIM)) network (
        .clk(mem_clk), .rst(net_rst), .txc_clk(txc_clk),
        .rx_clk(eth_rx_clk), .rx_rst(eth_rx_rst),
        .rgmii_rxc(rgmii_rxc), .rgmii_rx_ctl(rgmii_rx_ctl), .rgmii_rxd(rgmii_rxd),
        .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
        .mdc(mdc), .mdio(mdio), .phy_rst_n(phy_rst_n),
        .reg_stb(reg_stb), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .reg_ack(reg_ack), .reg_rdata(reg_rdata), .reg_err(reg_err),
        .rx_reg_stb(rx_reg_stb), .rx_reg_we(rx_reg_we), .rx_reg_addr(rx_reg_addr), .rx_reg_wdata(rx_reg_wdata),
        .rx_reg_ack(rx_reg_ack), .rx_reg_rdata(rx_reg_rdata), .rx_reg_err(rx_reg_err),
        .mem_ready(~mem_rst & mem_initialised),
        .imgdone_valid(imgdone_valid), .imgdone_data(imgdone_data),
        .rd_req_valid(rd_req_valid), .rd_req_ready(rd_req_ready), .rd_req_addr(rd_req_addr),
        .rd_req_count(rd_req_count), .rd_data_valid(rd_data_valid), .rd_data(rd_data),
        .img_release_valid(rel_valid), .img_release_slot(rel_slot),
        .rst_req(rst_req), .domain_in_reset({eth_rx_rst, mem_rst, proc_rst, link_rst})
    );

    // ------------------------------------------------------------------
    // status lights

    assign led = {pipeline_running, mem_initialised, link_locked, locks_ok};

endmodule

`default_nettype wire
