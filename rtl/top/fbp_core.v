// Everything behind the I/O cells, the PLLs and the link receiver: the
// processing, memory and network units and every crossing between them.
// The full-length simulation drives this module directly with link words,
// because the 400 Mb/s link pins would dominate its run time.

`default_nettype none

module fbp_core #(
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
    input  wire        proc_clk,
    input  wire        proc_rst,
    input  wire        mem_clk,
    input  wire        mem_rst,
    input  wire        net_rst,
    input  wire        eth_rx_clk,
    input  wire        eth_rx_rst,
    input  wire        link_clk,
    input  wire        link_rst,
    input  wire        flash_rst,
    output wire [4:0]  rst_req,

    // link words from the receiver, on link_clk
    input  wire        lw_wr_valid,
    output wire        lw_wr_ready,
    input  wire [35:0] lw_wr_data,
    output wire [10:0] lw_wr_free,

    // link receiver's register port, on link_clk
    output wire        link_reg_stb,
    output wire        link_reg_we,
    output wire [19:0] link_reg_addr,
    output wire [31:0] link_reg_wdata,
    input  wire        link_reg_ack,
    input  wire [31:0] link_reg_rdata,
    input  wire        link_reg_err,

    output wire        sdram_cke,
    output wire        sdram_cs_n,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire [1:0]  sdram_ba,
    output wire [12:0] sdram_a,
    output wire [3:0]  sdram_dqm,
    output wire [31:0] sdram_dq_o,
    output wire [31:0] sdram_dq_oe_n,
    input  wire [31:0] sdram_dq_i,

    input  wire [9:0]  rgmii_rxd_ddr,
    output wire [9:0]  rgmii_txd_ddr,
    output wire        mdc,
    output wire        mdio_o,
    output wire        mdio_oe,
    input  wire        mdio_i,
    output wire        phy_rst_n,

    // configuration flash, the clock to USRMCLK
    output wire        flash_sck,
    output wire        flash_cs_n,
    output wire        flash_mosi,
    input  wire        flash_miso,

    output wire        mem_initialised,
    output wire        pipeline_running
);

    localparam STORED = CHANNELS + 2 * PAD;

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
                   || reg_block == 8'h21 || reg_block == 8'h22 || reg_block == 8'h30
                   || FANBEAM != 0 && reg_block[7:2] == 6'b010000;
    wire sel_mem    = reg_block == 8'h03;
    wire sel_eth_rx = reg_block == 8'h04;
    wire sel_flash  = reg_block == 8'h05;
    wire sel_none   = ~(sel_link | sel_proc | sel_mem | sel_eth_rx | sel_flash);

    // The crossings sit far apart on the die, so the decoded strobe and the
    // access are registered once here, and the bridge waits one cycle more.
    reg        link_stb, proc_stb, mem_stb, rx_stb, flash_stb, none_stb;
    reg        bus_we;
    reg [19:0] bus_addr;
    reg [31:0] bus_wdata;

    always @(posedge mem_clk or posedge net_rst)
        if (net_rst) begin
            link_stb  <= 1'b0;
            proc_stb  <= 1'b0;
            mem_stb   <= 1'b0;
            rx_stb    <= 1'b0;
            flash_stb <= 1'b0;
            none_stb  <= 1'b0;
        end else begin
            link_stb  <= reg_stb & sel_link;
            proc_stb  <= reg_stb & sel_proc;
            mem_stb   <= reg_stb & sel_mem;
            rx_stb    <= reg_stb & sel_eth_rx;
            flash_stb <= reg_stb & sel_flash;
            none_stb  <= reg_stb & sel_none;
        end

    always @(posedge mem_clk) begin
        bus_we    <= reg_we;
        bus_addr  <= reg_addr;
        bus_wdata <= reg_wdata;
    end

    wire        link_xreg_ack, link_xreg_err;
    wire [31:0] link_xreg_rdata;
    wire        proc_reg_stb, proc_reg_we, proc_xreg_ack, proc_xreg_err;
    wire        proc_reg_ack, proc_reg_err;
    wire [19:0] proc_reg_addr;
    wire [31:0] proc_reg_wdata, proc_reg_rdata, proc_xreg_rdata;
    wire        mem_reg_stb, mem_reg_we, mem_reg_ack, mem_reg_err, mem_xreg_ack, mem_xreg_err;
    wire [19:0] mem_reg_addr;
    wire [31:0] mem_reg_wdata, mem_reg_rdata, mem_xreg_rdata;
    wire        rx_reg_stb, rx_reg_we, rx_reg_ack, rx_reg_err, rx_xreg_ack, rx_xreg_err;
    wire [19:0] rx_reg_addr;
    wire [31:0] rx_reg_wdata, rx_reg_rdata, rx_xreg_rdata;
    wire        flash_reg_stb, flash_reg_we, flash_reg_ack, flash_reg_err, flash_xreg_ack, flash_xreg_err;
    wire [19:0] flash_reg_addr;
    wire [31:0] flash_reg_wdata, flash_reg_rdata, flash_xreg_rdata;

    reg_xing link_reg_xing (
        .m_clk(mem_clk), .m_rst(net_rst),
        .m_stb(link_stb), .m_we(bus_we), .m_addr(bus_addr), .m_wdata(bus_wdata),
        .m_ack(link_xreg_ack), .m_rdata(link_xreg_rdata), .m_err(link_xreg_err),
        .s_clk(link_clk), .s_rst(link_rst),
        .s_stb(link_reg_stb), .s_we(link_reg_we), .s_addr(link_reg_addr), .s_wdata(link_reg_wdata),
        .s_ack(link_reg_ack), .s_rdata(link_reg_rdata), .s_err(link_reg_err),
        .m_open(), .s_open()
    );

    reg_xing proc_reg_xing (
        .m_clk(mem_clk), .m_rst(net_rst),
        .m_stb(proc_stb), .m_we(bus_we), .m_addr(bus_addr), .m_wdata(bus_wdata),
        .m_ack(proc_xreg_ack), .m_rdata(proc_xreg_rdata), .m_err(proc_xreg_err),
        .s_clk(proc_clk), .s_rst(proc_rst),
        .s_stb(proc_reg_stb), .s_we(proc_reg_we), .s_addr(proc_reg_addr), .s_wdata(proc_reg_wdata),
        .s_ack(proc_reg_ack), .s_rdata(proc_reg_rdata), .s_err(proc_reg_err),
        .m_open(), .s_open()
    );

    reg_xing mem_reg_xing (
        .m_clk(mem_clk), .m_rst(net_rst),
        .m_stb(mem_stb), .m_we(bus_we), .m_addr(bus_addr), .m_wdata(bus_wdata),
        .m_ack(mem_xreg_ack), .m_rdata(mem_xreg_rdata), .m_err(mem_xreg_err),
        .s_clk(mem_clk), .s_rst(mem_rst),
        .s_stb(mem_reg_stb), .s_we(mem_reg_we), .s_addr(mem_reg_addr), .s_wdata(mem_reg_wdata),
        .s_ack(mem_reg_ack), .s_rdata(mem_reg_rdata), .s_err(mem_reg_err),
        .m_open(), .s_open()
    );

    reg_xing rx_reg_xing (
        .m_clk(mem_clk), .m_rst(net_rst),
        .m_stb(rx_stb), .m_we(bus_we), .m_addr(bus_addr), .m_wdata(bus_wdata),
        .m_ack(rx_xreg_ack), .m_rdata(rx_xreg_rdata), .m_err(rx_xreg_err),
        .s_clk(eth_rx_clk), .s_rst(eth_rx_rst),
        .s_stb(rx_reg_stb), .s_we(rx_reg_we), .s_addr(rx_reg_addr), .s_wdata(rx_reg_wdata),
        .s_ack(rx_reg_ack), .s_rdata(rx_reg_rdata), .s_err(rx_reg_err),
        .m_open(), .s_open()
    );

    // the flash domain shares mem_clk, like the memory domain
    reg_xing flash_reg_xing (
        .m_clk(mem_clk), .m_rst(net_rst),
        .m_stb(flash_stb), .m_we(bus_we), .m_addr(bus_addr), .m_wdata(bus_wdata),
        .m_ack(flash_xreg_ack), .m_rdata(flash_xreg_rdata), .m_err(flash_xreg_err),
        .s_clk(mem_clk), .s_rst(flash_rst),
        .s_stb(flash_reg_stb), .s_we(flash_reg_we), .s_addr(flash_reg_addr), .s_wdata(flash_reg_wdata),
        .s_ack(flash_reg_ack), .s_rdata(flash_reg_rdata), .s_err(flash_reg_err),
        .m_open(), .s_open()
    );

    always @(posedge mem_clk or posedge net_rst) begin
        if (net_rst) begin
            reg_ack <= 1'b0;
            reg_err <= 1'b0;
            reg_rdata <= 32'd0;
        end else begin
            reg_ack <= link_xreg_ack | proc_xreg_ack | mem_xreg_ack | rx_xreg_ack | flash_xreg_ack
                     | none_stb;
            reg_err <= (link_xreg_ack & link_xreg_err) | (proc_xreg_ack & proc_xreg_err)
                     | (mem_xreg_ack & mem_xreg_err) | (rx_xreg_ack & rx_xreg_err)
                     | (flash_xreg_ack & flash_xreg_err) | none_stb;
            reg_rdata <= ({32{link_xreg_ack}} & link_xreg_rdata) | ({32{proc_xreg_ack}} & proc_xreg_rdata)
                       | ({32{mem_xreg_ack}} & mem_xreg_rdata) | ({32{rx_xreg_ack}} & rx_xreg_rdata)
                       | ({32{flash_xreg_ack}} & flash_xreg_rdata) | {30'd0, {2{none_stb}}};
        end
    end

    // ------------------------------------------------------------------
    // link crossing into the processing domain

    wire        lw_wr_open;
    wire        lw_gate_valid, lw_gate_ready;
    wire [35:0] lw_gate_data;

    // A crossing whose writer is not reset with its reader passes entries
    // only from a START on after each reset (design review R5)
    xing_start_gate link_gate (
        .clk(link_clk), .rst(link_rst), .open(lw_wr_open),
        .in_valid(lw_wr_valid), .in_ready(lw_wr_ready), .in_data(lw_wr_data),
        .out_valid(lw_gate_valid), .out_ready(lw_gate_ready), .out_data(lw_gate_data)
    );

    wire        lw_rd_valid, lw_rd_ready, lw_rd_open;
    wire [35:0] lw_rd_data;

    // deep enough for one whole frame at full size (774 entries)
    cdc_fifo #(.WIDTH(36), .DEPTH_LOG2(10)) link_xing (
        .wr_clk(link_clk), .wr_rst(link_rst),
        .wr_valid(lw_gate_valid), .wr_ready(lw_gate_ready), .wr_data(lw_gate_data),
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

    // clamp reports
    wire [3:0]  flt_row_a, flt_row_b;
    wire        flt_clip_a, flt_clip_b;
    wire        sat_valid, sat_flag, slice_valid, cmd_filter_clamp;
    wire [3:0]  sat_row, slice_row;
    wire [99:0] sat_counts;
    wire [15:0] slice_rotation;
    wire [19:0] slice_clamps;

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
    reg         seg_open_q, img_open_q, rep_open_q;
    wire        bp_busy, bp_stat_update, bp_stat_load_wait, bp_stat_drain_wait, bp_stat_flush;
`ifndef SYNTHESIS
    wire        bp_stat_inject;
`endif

    // fan-beam mode: fan rows to the writer, rebinned rows back in
    wire        fan_mode, tables_ready, pipeline_stopped;
    wire        fan_row_valid, fan_row_ready, fan_row_last, fan_sample_valid;
    wire [31:0] fan_row_position;
    wire [3:0]  fan_row_det;
    wire [15:0] fan_sample;
    wire        rb_valid, rb_ready, rb_first, rb_last, rb_clip;
    wire [15:0] rb_sample, rb_rotation;
    wire [9:0]  rb_view;
    wire [3:0]  rb_det;
    wire        par_valid, par_ready, par_accept;
    wire        seq_reg_stb, seq_reg_ack, seq_reg_err;
    wire [31:0] seq_reg_rdata;
    wire [31:0] par_data, par_tag;
    wire [3:0]  slot_bad;
    wire        rot_start, rot_drop, rot_done, rot_overwrite, late_error;
    wire [31:0] rot_base;
    wire [15:0] rot_start_number, rot_done_number, rot_overwrite_number;
    wire        fan_clamp_valid, rebin_clamp_valid;
    wire [10:0] fan_clamp_count, rebin_clamp_count;
    wire [1:0]  rebin_clamp_slot;
    wire [3:0]  rebin_clamp_row;
    wire [31:0] sat_rebin;

    front_top #(.DET_ROWS(DET_ROWS), .CHANNELS(CHANNELS), .VIEWS(VIEWS), .FANBEAM(FANBEAM)) front (
        .clk(proc_clk), .rst(proc_rst),
        .lw_valid(lw_rd_valid), .lw_ready(lw_rd_ready), .lw_data(lw_rd_data), .lw_open(lw_rd_open),
        .hdr_valid(hdr_valid), .hdr_ready(hdr_ready), .hdr_data(hdr_data),
        .hdr_accept(hdr_accept), .hdr_tag(hdr_tag),
        .row_end_valid(row_end_valid), .row_end_status(row_end_status),
        .event_valid(event_valid), .event_data(event_data),
        .flt_start(flt_start), .flt_tag_a(flt_tag_a), .flt_tag_b(flt_tag_b), .flt_b_valid(flt_b_valid),
        .flt_valid(flt_valid), .flt_a(flt_a), .flt_b(flt_b), .flt_ready(flt_ready),
        .flt_row_a(flt_row_a), .flt_row_b(flt_row_b), .flt_clip_a(flt_clip_a), .flt_clip_b(flt_clip_b),
        .tbl_we(front_tbl_we), .tbl_addr(front_tbl_addr), .tbl_data(front_tbl_data),
        .fan_mode(fan_mode), .fan_row_valid(fan_row_valid), .fan_row_ready(fan_row_ready),
        .fan_row_position(fan_row_position), .fan_row_det(fan_row_det), .fan_row_last(fan_row_last),
        .fan_sample_valid(fan_sample_valid), .fan_sample(fan_sample),
        .rb_valid(rb_valid), .rb_ready(rb_ready), .rb_sample(rb_sample), .rb_first(rb_first),
        .rb_last(rb_last), .rb_clip(rb_clip), .rb_view(rb_view), .rb_det(rb_det), .rb_rotation(rb_rotation),
        .par_valid(par_valid), .par_ready(par_ready), .par_data(par_data),
        .par_accept(par_accept), .par_tag(par_tag), .slot_bad(slot_bad),
        .fan_clamp_valid(fan_clamp_valid), .fan_clamp_count(fan_clamp_count),
        .rebin_clamp_valid(rebin_clamp_valid), .rebin_clamp_slot(rebin_clamp_slot),
        .rebin_clamp_row(rebin_clamp_row), .rebin_clamp_count(rebin_clamp_count)
    );

    filter_top #(.CHANNELS(CHANNELS), .PAD(PAD), .FFT_LOG2(FFT_LOG2), .FLOP_DEPTH(FANBEAM != 0 ? 6 : 15),
                 .BLOCK_DEPTH(FANBEAM != 0 ? 14 : 63)) filter (
        .clk(proc_clk), .rst(proc_rst),
        .flt_start(flt_start), .flt_tag_a(flt_tag_a), .flt_tag_b(flt_tag_b), .flt_b_valid(flt_b_valid),
        .flt_valid(flt_valid), .flt_a(flt_a), .flt_b(flt_b), .flt_ready(flt_ready),
        .flt_row_a(flt_row_a), .flt_row_b(flt_row_b), .flt_clip_a(flt_clip_a), .flt_clip_b(flt_clip_b),
        .out_start(fo_start), .out_tag(fo_tag), .out_valid(fo_valid), .out_data(fo_data), .out_last(fo_last),
        .sat_valid(sat_valid), .sat_row(sat_row), .sat_flag(sat_flag), .sat_counts(sat_counts),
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
              .IMAGE(IMAGE), .AREAS(AREAS), .FANBEAM(FANBEAM)) sequencer (
        .clk(proc_clk), .rst(proc_rst),
        .hdr_valid(hdr_valid), .hdr_ready(hdr_ready), .hdr_data(hdr_data),
        .hdr_accept(hdr_accept), .hdr_tag(hdr_tag),
        .row_end_valid(row_end_valid), .row_end_status(row_end_status),
        .event_valid(event_valid), .event_data(event_data), .lw_open(lw_rd_open),
        .fo_start(fo_start), .fo_tag(fo_tag), .fo_valid(fo_valid), .fo_data(fo_data), .fo_last(fo_last),
        .row_valid(row_wr_valid), .row_ready(row_wr_ready), .row_data(row_wr_data),
        .row_free(row_wr_free), .row_open(row_wr_open),
        .rep_valid(rep_rd_valid), .rep_data(rep_rd_data), .rep_open(rep_open_q),
        .rel_valid(rel_rd_valid), .rel_slot(rel_rd_data),
        .seg_open(seg_open_q), .img_open(img_open_q),
        .cmd_valid(cmd_valid), .cmd_ready(cmd_ready), .cmd_page(cmd_page), .cmd_slot(cmd_slot),
        .cmd_row(cmd_row), .cmd_rotation(cmd_rotation),
        .area_done_valid(area_done_valid), .area_done_page(area_done_page),
        .generation(generation),
        .scale_shift(scale_shift), .scale_gain(scale_gain), .scale_offset(scale_offset),
        .bp_busy(bp_busy), .bp_stat_update(bp_stat_update), .bp_stat_load_wait(bp_stat_load_wait),
        .bp_stat_drain_wait(bp_stat_drain_wait), .bp_stat_flush(bp_stat_flush),
`ifndef SYNTHESIS
        .bp_stat_inject(bp_stat_inject),
`endif
        .front_tbl_we(front_tbl_we), .front_tbl_addr(front_tbl_addr), .front_tbl_data(front_tbl_data),
        .filter_tbl_we(filter_tbl_we), .filter_tbl_addr(filter_tbl_addr), .filter_tbl_data(filter_tbl_data),
        .bp_tbl_we(bp_tbl_we), .bp_tbl_addr(bp_tbl_addr), .bp_tbl_data(bp_tbl_data),
        .running(pipeline_running),
        .sat_valid(sat_valid), .sat_row(sat_row), .sat_flag(sat_flag), .sat_counts(sat_counts),
        .slice_valid(slice_valid), .slice_rotation(slice_rotation), .slice_row(slice_row),
        .slice_clamps(slice_clamps), .cmd_filter_clamp(cmd_filter_clamp),
        .reg_stb(seq_reg_stb), .reg_we(proc_reg_we), .reg_addr(proc_reg_addr), .reg_wdata(proc_reg_wdata),
        .reg_ack(seq_reg_ack), .reg_rdata(seq_reg_rdata), .reg_err(seq_reg_err),
        .fan_mode(fan_mode), .tables_ready(tables_ready), .pipeline_stopped(pipeline_stopped),
        .par_valid(par_valid), .par_ready(par_ready), .par_data(par_data),
        .par_accept(par_accept), .par_tag(par_tag), .slot_bad(slot_bad),
        .rot_start(rot_start), .rot_base(rot_base), .rot_start_number(rot_start_number), .rot_drop(rot_drop),
        .rot_done(rot_done), .rot_done_number(rot_done_number),
        .rot_overwrite(rot_overwrite), .rot_overwrite_number(rot_overwrite_number),
        .late_error(late_error),
        .fan_clamp_valid(fan_clamp_valid), .fan_clamp_count(fan_clamp_count),
        .rebin_clamp_valid(rebin_clamp_valid), .rebin_clamp_slot(rebin_clamp_slot),
        .rebin_clamp_row(rebin_clamp_row), .rebin_clamp_count(rebin_clamp_count),
        .sat_rebin(sat_rebin)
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

    // The sequencer sees the memory side's segment, image and report ports
    // one cycle late, in step with the backprojector's reset above. The crossings sit beside the
    // memory unit, far from the sequencer, and a direct view put their
    // open flags at the head of the processing clock's worst path.
    always @(posedge proc_clk or posedge proc_rst)
        if (proc_rst) begin
            seg_open_q <= 1'b0;
            img_open_q <= 1'b0;
            rep_open_q <= 1'b0;
        end else begin
            seg_open_q <= sq_wr_open & sr_rd_open;
            img_open_q <= im_wr_open;
            rep_open_q <= rep_rd_open;
        end

    bp_top #(.IMAGE(IMAGE), .BLOCK(BLOCK), .VIEWS(VIEWS), .STORED(STORED), .MULT_REGS(FANBEAM != 0)) backprojector (
        .clk(proc_clk), .rst(bp_rst),
        .cmd_valid(cmd_valid), .cmd_ready(cmd_ready), .cmd_page(cmd_page), .cmd_slot(cmd_slot),
        .cmd_row(cmd_row), .cmd_rotation(cmd_rotation),
        .area_done_valid(area_done_valid), .area_done_page(area_done_page),
        .cmd_filter_clamp(cmd_filter_clamp), .slice_valid(slice_valid), .slice_rotation(slice_rotation),
        .slice_row(slice_row), .slice_clamps(slice_clamps),
        .seg_req_valid(sq_wr_valid), .seg_req_ready(sq_wr_ready), .seg_req_data(sq_wr_data),
        .seg_rsp_valid(sr_rd_valid), .seg_rsp_ready(sr_rd_ready), .seg_rsp_data(sr_rd_data),
        .generation(generation),
        .img_valid(im_wr_valid), .img_ready(im_wr_ready), .img_data(im_wr_data), .img_free(im_wr_free),
        .scale_shift(scale_shift), .scale_gain(scale_gain), .scale_offset(scale_offset),
        .tbl_we(bp_tbl_we), .tbl_addr(bp_tbl_addr), .tbl_data(bp_tbl_data),
        .busy(bp_busy), .stat_update(bp_stat_update), .stat_load_wait(bp_stat_load_wait),
        .stat_drain_wait(bp_stat_drain_wait),
`ifndef SYNTHESIS
        .stat_inject(bp_stat_inject),
`endif
        .stat_flush(bp_stat_flush)
    );

    // ------------------------------------------------------------------
    // start gates in front of the crossings between processing and memory

    wire        row_gate_valid, row_gate_ready, sr_gate_valid, sr_gate_ready;
    wire        im_gate_valid, im_gate_ready;
    wire [35:0] row_gate_data, sr_gate_data, im_gate_data;

    xing_start_gate row_gate (
        .clk(proc_clk), .rst(proc_rst), .open(row_wr_open),
        .in_valid(row_wr_valid), .in_ready(row_wr_ready), .in_data(row_wr_data),
        .out_valid(row_gate_valid), .out_ready(row_gate_ready), .out_data(row_gate_data)
    );

    // The gate's ready follows the crossing's open flag, and the memory unit's
    // response count adds it up at once, which left no slack at full size.
    wire        sr_skid_valid, sr_skid_ready;
    wire [35:0] sr_skid_data;

    skid_buffer #(.WIDTH(36)) segment_skid (
        .clk(mem_clk), .rst(mem_rst),
        .in_valid(sr_wr_valid), .in_ready(sr_wr_ready), .in_data(sr_wr_data),
        .out_valid(sr_skid_valid), .out_ready(sr_skid_ready), .out_data(sr_skid_data)
    );

    xing_start_gate segment_gate (
        .clk(mem_clk), .rst(mem_rst), .open(sr_wr_open),
        .in_valid(sr_skid_valid), .in_ready(sr_skid_ready), .in_data(sr_skid_data),
        .out_valid(sr_gate_valid), .out_ready(sr_gate_ready), .out_data(sr_gate_data)
    );

    xing_start_gate image_gate (
        .clk(proc_clk), .rst(proc_rst), .open(im_wr_open),
        .in_valid(im_wr_valid), .in_ready(im_wr_ready), .in_data(im_wr_data),
        .out_valid(im_gate_valid), .out_ready(im_gate_ready), .out_data(im_gate_data)
    );

    // ------------------------------------------------------------------
    // crossings between processing and memory

    cdc_fifo #(.WIDTH(36), .DEPTH_LOG2(9)) row_xing (
        .wr_clk(proc_clk), .wr_rst(proc_rst),
        .wr_valid(row_gate_valid), .wr_ready(row_gate_ready), .wr_data(row_gate_data),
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
        .wr_valid(sr_gate_valid), .wr_ready(sr_gate_ready), .wr_data(sr_gate_data),
        .wr_free(sr_wr_free), .wr_open(sr_wr_open),
        .rd_clk(proc_clk), .rd_rst(proc_rst),
        .rd_valid(sr_rd_valid), .rd_ready(sr_rd_ready), .rd_data(sr_rd_data), .rd_open(sr_rd_open)
    );

    cdc_fifo #(.WIDTH(36), .DEPTH_LOG2(9)) image_xing (
        .wr_clk(proc_clk), .wr_rst(proc_rst),
        .wr_valid(im_gate_valid), .wr_ready(im_gate_ready), .wr_data(im_gate_data),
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
    // fan-beam upgrade: the rebinning unit's registers, the fan-row writer,
    // the rebinning unit and their crossings, absent from the shipping image

    wire        fan_mem_valid, fan_mem_ready, fanrep_valid;
    wire [35:0] fan_mem_data;
    wire [7:0]  fanrep_tag;
    wire        gq_mem_valid, gq_mem_ready, gr_mem_valid, gr_mem_ready;
    wire [35:0] gq_mem_data, gr_mem_data;

    generate
        if (FANBEAM != 0) begin : fanbeam
            // the rebinning unit answers 0x02030 to 0x0203F and its arrays
            wire rebin_sel = proc_reg_addr[19:4] == 16'h0203 || proc_reg_addr[19:14] == 6'b010000;
            wire        rebin_reg_ack, rebin_reg_err;
            wire [31:0] rebin_reg_rdata;

            assign seq_reg_stb    = proc_reg_stb & ~rebin_sel;
            assign proc_reg_ack   = seq_reg_ack | rebin_reg_ack;
            assign proc_reg_err   = seq_reg_ack & seq_reg_err | rebin_reg_ack & rebin_reg_err;
            assign proc_reg_rdata = ({32{seq_reg_ack}} & seq_reg_rdata) | ({32{rebin_reg_ack}} & rebin_reg_rdata);

            wire        gq_valid, gq_ready;
            wire [35:0] gq_data;
            wire        last_view_written;
            wire [31:0] fan_written, fan_writing;
            wire        gr_gate_valid, gr_gate_ready, gr_wr_open, gr_rd_valid, gr_rd_ready, gr_rd_open;
            wire [35:0] gr_gate_data, gr_rd_data;
            wire [9:0]  gr_wr_free;

            rebin_top #(.VIEWS(VIEWS), .CHANNELS(CHANNELS), .DET_ROWS(DET_ROWS), .RING_VIEWS(RING_VIEWS),
                        .FILTER_TIME(FILTER_TIME), .LATE_BOUND(LATE_BOUND)) rebin (
                .clk(proc_clk), .rst(proc_rst),
                .reg_stb(proc_reg_stb & rebin_sel), .reg_we(proc_reg_we), .reg_addr(proc_reg_addr),
                .reg_wdata(proc_reg_wdata), .reg_ack(rebin_reg_ack), .reg_rdata(rebin_reg_rdata),
                .reg_err(rebin_reg_err),
                .stopped(pipeline_stopped), .generation(generation), .sat_rebin(sat_rebin),
                .tables_ready(tables_ready), .fan_mode(fan_mode),
                .rot_start(rot_start), .rot_base(rot_base), .rot_number(rot_start_number), .rot_drop(rot_drop),
                .rot_done(rot_done), .rot_done_number(rot_done_number),
                .rot_overwrite(rot_overwrite), .rot_overwrite_number(rot_overwrite_number),
                .late_error(late_error), .last_view_written(last_view_written),
                .fan_written(fan_written), .fan_writing(fan_writing),
                .gat_req_valid(gq_valid), .gat_req_ready(gq_ready), .gat_req_data(gq_data),
                .gat_rsp_valid(gr_rd_valid), .gat_rsp_ready(gr_rd_ready), .gat_rsp_data(gr_rd_data),
                .out_valid(rb_valid), .out_ready(rb_ready), .out_sample(rb_sample), .out_first(rb_first),
                .out_last(rb_last), .out_clip(rb_clip), .out_view(rb_view), .out_det(rb_det),
                .out_rotation(rb_rotation)
            );

            // fan rows to the memory side and their write reports back
            wire        fan_valid, fan_ready, fan_gate_valid, fan_gate_ready, fan_wr_open;
            wire [35:0] fan_data, fan_gate_data;
            wire [9:0]  fan_wr_free;
            wire        fanrep_rd_valid, fanrep_rd_open, fanrep_wr_ready, fanrep_wr_open;
            wire [7:0]  fanrep_rd_data;
            wire [4:0]  fanrep_wr_free;
            wire        fan_rd_open;

            fan_writer #(.DET_ROWS(DET_ROWS), .CHANNELS(CHANNELS), .RING_VIEWS(RING_VIEWS)) fan_rows (
                .clk(proc_clk), .rst(proc_rst), .fan_mode(fan_mode),
                .row_valid(fan_row_valid), .row_ready(fan_row_ready), .row_position(fan_row_position),
                .row_det(fan_row_det), .row_last(fan_row_last), .sample_valid(fan_sample_valid), .sample(fan_sample),
                .fan_valid(fan_valid), .fan_ready(fan_ready), .fan_data(fan_data),
                .fan_free(fan_wr_free), .fan_open(fan_wr_open),
                .rep_valid(fanrep_rd_valid), .rep_tag(fanrep_rd_data), .rep_open(fanrep_rd_open),
                .fan_written(fan_written), .fan_writing(fan_writing),
                .last_view_written(last_view_written)
            );

            xing_start_gate fan_gate (
                .clk(proc_clk), .rst(proc_rst), .open(fan_wr_open),
                .in_valid(fan_valid), .in_ready(fan_ready), .in_data(fan_data),
                .out_valid(fan_gate_valid), .out_ready(fan_gate_ready), .out_data(fan_gate_data)
            );

            // one whole fan row (391 entries at full size) every 28.9 us,
            // the memory side staging two more
            cdc_fifo #(.WIDTH(36), .DEPTH_LOG2(9)) fan_xing (
                .wr_clk(proc_clk), .wr_rst(proc_rst),
                .wr_valid(fan_gate_valid), .wr_ready(fan_gate_ready), .wr_data(fan_gate_data),
                .wr_free(fan_wr_free), .wr_open(fan_wr_open),
                .rd_clk(mem_clk), .rd_rst(mem_rst),
                .rd_valid(fan_mem_valid), .rd_ready(fan_mem_ready), .rd_data(fan_mem_data), .rd_open(fan_rd_open)
            );

            cdc_fifo #(.WIDTH(8), .DEPTH_LOG2(4)) fan_report_xing (
                .wr_clk(mem_clk), .wr_rst(mem_rst),
                .wr_valid(fanrep_valid), .wr_ready(fanrep_wr_ready), .wr_data(fanrep_tag),
                .wr_free(fanrep_wr_free), .wr_open(fanrep_wr_open),
                .rd_clk(proc_clk), .rd_rst(proc_rst),
                .rd_valid(fanrep_rd_valid), .rd_ready(1'b1), .rd_data(fanrep_rd_data), .rd_open(fanrep_rd_open)
            );

            // gather requests, one access of up to 16 runs and its START
            wire        gq_gate_valid, gq_gate_ready, gq_wr_open, gq_rd_open;
            wire [35:0] gq_gate_data;
            wire [5:0]  gq_wr_free;

            xing_start_gate gather_request_gate (
                .clk(proc_clk), .rst(proc_rst), .open(gq_wr_open),
                .in_valid(gq_valid), .in_ready(gq_ready), .in_data(gq_data),
                .out_valid(gq_gate_valid), .out_ready(gq_gate_ready), .out_data(gq_gate_data)
            );

            cdc_fifo #(.WIDTH(36), .DEPTH_LOG2(5)) gather_request_xing (
                .wr_clk(proc_clk), .wr_rst(proc_rst),
                .wr_valid(gq_gate_valid), .wr_ready(gq_gate_ready), .wr_data(gq_gate_data),
                .wr_free(gq_wr_free), .wr_open(gq_wr_open),
                .rd_clk(mem_clk), .rd_rst(mem_rst),
                .rd_valid(gq_mem_valid), .rd_ready(gq_mem_ready), .rd_data(gq_mem_data), .rd_open(gq_rd_open)
            );

            // gather responses: an access is a START and at most 512 words
            xing_start_gate gather_response_gate (
                .clk(mem_clk), .rst(mem_rst), .open(gr_wr_open),
                .in_valid(gr_mem_valid), .in_ready(gr_mem_ready), .in_data(gr_mem_data),
                .out_valid(gr_gate_valid), .out_ready(gr_gate_ready), .out_data(gr_gate_data)
            );

            cdc_fifo #(.WIDTH(36), .DEPTH_LOG2(9)) gather_response_xing (
                .wr_clk(mem_clk), .wr_rst(mem_rst),
                .wr_valid(gr_gate_valid), .wr_ready(gr_gate_ready), .wr_data(gr_gate_data),
                .wr_free(gr_wr_free), .wr_open(gr_wr_open),
                .rd_clk(proc_clk), .rd_rst(proc_rst),
                .rd_valid(gr_rd_valid), .rd_ready(gr_rd_ready), .rd_data(gr_rd_data), .rd_open(gr_rd_open)
            );

            wire unused_fan = &{1'b0, fan_rd_open, fanrep_wr_ready, fanrep_wr_open, fanrep_wr_free,
                                gq_wr_free, gq_rd_open, gr_wr_free, gr_rd_open};
        end else begin : shipping
            assign seq_reg_stb = proc_reg_stb;
            assign proc_reg_ack = seq_reg_ack;
            assign proc_reg_err = seq_reg_err;
            assign proc_reg_rdata = seq_reg_rdata;
            assign fan_mode = 1'b0;
            assign tables_ready = 1'b0;
            assign fan_row_ready = 1'b0;
            assign rb_valid = 1'b0;
            assign rb_sample = 16'd0;
            assign rb_first = 1'b0;
            assign rb_last = 1'b0;
            assign rb_clip = 1'b0;
            assign rb_view = 10'd0;
            assign rb_det = 4'd0;
            assign rb_rotation = 16'd0;
            assign rot_done = 1'b0;
            assign rot_done_number = 16'd0;
            assign rot_overwrite = 1'b0;
            assign rot_overwrite_number = 16'd0;
            assign fan_mem_valid = 1'b0;
            assign fan_mem_data = 36'd0;
            assign gq_mem_valid = 1'b0;
            assign gq_mem_data = 36'd0;
            assign gr_mem_ready = 1'b0;

            wire unused_fan = &{1'b0, pipeline_stopped, fan_row_valid, sat_rebin, fan_row_position, fan_row_det,
                                fan_row_last, fan_clamp_valid, fan_clamp_count, rebin_clamp_valid,
                                rebin_clamp_slot, rebin_clamp_row, rebin_clamp_count,
                                fan_sample_valid, fan_sample, rb_ready, rot_start, rot_base,
                                rot_start_number, rot_drop, late_error,
                                fan_mem_ready, fanrep_valid, fanrep_tag, gq_mem_ready, gr_mem_valid,
                                gr_mem_data};
        end
    endgenerate

    // ------------------------------------------------------------------
    // memory


    wire        imgdone_valid;
    wire [31:0] imgdone_data;
    wire        rd_req_valid, rd_req_ready, rd_data_valid;
    wire [23:0] rd_req_addr;
    wire [8:0]  rd_req_count;
    wire [31:0] rd_data;

    // The image crossing's read side forms its valid from the open flag, and
    // the image stage decodes it at once, which left no slack at full size.
    // The row crossing feeds the row stage the same way and gets the same cell.
    wire        im_mem_valid, im_mem_ready;
    wire [35:0] im_mem_data;
    wire        row_mem_valid, row_mem_ready;
    wire [35:0] row_mem_data;

    skid_buffer #(.WIDTH(36)) row_skid (
        .clk(mem_clk), .rst(mem_rst),
        .in_valid(row_rd_valid), .in_ready(row_rd_ready), .in_data(row_rd_data),
        .out_valid(row_mem_valid), .out_ready(row_mem_ready), .out_data(row_mem_data)
    );

    skid_buffer #(.WIDTH(36)) image_skid (
        .clk(mem_clk), .rst(mem_rst),
        .in_valid(im_rd_valid), .in_ready(im_rd_ready), .in_data(im_rd_data),
        .out_valid(im_mem_valid), .out_ready(im_mem_ready), .out_data(im_mem_data)
    );

    mem_top #(.FAST_SIM(FAST_SIM), .FANBEAM(FANBEAM)) memory (
        .clk(mem_clk), .rst(mem_rst),
        .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n),
        .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n), .sdram_ba(sdram_ba), .sdram_a(sdram_a),
        .sdram_dqm(sdram_dqm), .sdram_dq_o(sdram_dq_o), .sdram_dq_oe_n(sdram_dq_oe_n), .sdram_dq_i(sdram_dq_i),
        .initialised(mem_initialised),
        .row_valid(row_mem_valid), .row_ready(row_mem_ready), .row_data(row_mem_data),
        .rep_valid(rep_valid), .rep_data(rep_data),
        .seg_req_valid(sq_rd_valid), .seg_req_ready(sq_rd_ready), .seg_req_data(sq_rd_data),
        .seg_rsp_valid(sr_wr_valid), .seg_rsp_ready(sr_wr_ready), .seg_rsp_data(sr_wr_data),
        .img_valid(im_mem_valid), .img_ready(im_mem_ready), .img_data(im_mem_data),
        .imgdone_valid(imgdone_valid), .imgdone_data(imgdone_data),
        .rd_req_valid(rd_req_valid), .rd_req_ready(rd_req_ready), .rd_req_addr(rd_req_addr),
        .rd_req_count(rd_req_count), .rd_data_valid(rd_data_valid), .rd_data(rd_data),
        .fan_valid(fan_mem_valid), .fan_ready(fan_mem_ready), .fan_data(fan_mem_data),
        .fanrep_valid(fanrep_valid), .fanrep_tag(fanrep_tag),
        .gat_req_valid(gq_mem_valid), .gat_req_ready(gq_mem_ready), .gat_req_data(gq_mem_data),
        .gat_rsp_valid(gr_mem_valid), .gat_rsp_ready(gr_mem_ready), .gat_rsp_data(gr_mem_data),
        .reg_stb(mem_reg_stb), .reg_we(mem_reg_we), .reg_addr(mem_reg_addr), .reg_wdata(mem_reg_wdata),
        .reg_ack(mem_reg_ack), .reg_rdata(mem_reg_rdata), .reg_err(mem_reg_err)
    );

    // ------------------------------------------------------------------
    // network

    net_top #(.IMAGE(IMAGE), .FAST_SIM(FAST_SIM), .FANBEAM(FANBEAM)) network (
        .clk(mem_clk), .rst(net_rst),
        .rx_clk(eth_rx_clk), .rx_rst(eth_rx_rst),
        .rgmii_rxd_ddr(rgmii_rxd_ddr), .rgmii_txd_ddr(rgmii_txd_ddr),
        .mdc(mdc), .mdio_o(mdio_o), .mdio_oe(mdio_oe), .mdio_i(mdio_i), .phy_rst_n(phy_rst_n),
        .reg_stb(reg_stb), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .reg_ack(reg_ack), .reg_rdata(reg_rdata), .reg_err(reg_err),
        .rx_reg_stb(rx_reg_stb), .rx_reg_we(rx_reg_we), .rx_reg_addr(rx_reg_addr), .rx_reg_wdata(rx_reg_wdata),
        .rx_reg_ack(rx_reg_ack), .rx_reg_rdata(rx_reg_rdata), .rx_reg_err(rx_reg_err),
        .mem_ready(~mem_rst & mem_initialised),
        .imgdone_valid(imgdone_valid), .imgdone_data(imgdone_data),
        .rd_req_valid(rd_req_valid), .rd_req_ready(rd_req_ready), .rd_req_addr(rd_req_addr),
        .rd_req_count(rd_req_count), .rd_data_valid(rd_data_valid), .rd_data(rd_data),
        .img_release_valid(rel_valid), .img_release_slot(rel_slot),
        .rst_req(rst_req), .domain_in_reset({flash_rst, eth_rx_rst, mem_rst, proc_rst, link_rst})
    );

    // ------------------------------------------------------------------
    // configuration flash writer

    flash_writer flash (
        .clk(mem_clk), .rst(flash_rst),
        .reg_stb(flash_reg_stb), .reg_we(flash_reg_we), .reg_addr(flash_reg_addr), .reg_wdata(flash_reg_wdata),
        .reg_ack(flash_reg_ack), .reg_rdata(flash_reg_rdata), .reg_err(flash_reg_err),
        .spi_sck(flash_sck), .spi_cs_n(flash_cs_n), .spi_mosi(flash_mosi), .spi_miso(flash_miso)
    );

endmodule

`default_nettype wire
