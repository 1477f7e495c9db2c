// Network unit: gigabit MAC, ARP, UDP, register bridge and image sender
//
// The receive MAC runs on eth_rx_clk in the Ethernet receive reset domain
// and hands whole frames to mem_clk through a cdc_fifo. Everything else is
// on mem_clk in the network reset domain, which only the pin and PLL lock
// reset, so the bridge's replay state outlives every register-driven reset.

`default_nettype none

module net_top #(
    parameter IMAGE    = 512,
    parameter FAST_SIM = 0,
    parameter FANBEAM  = 0
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        rx_clk,
    input  wire        rx_rst,

    input  wire [9:0]  rgmii_rxd_ddr,
    output wire [9:0]  rgmii_txd_ddr,
    output wire        mdc,
    output wire        mdio_o,
    output wire        mdio_oe,
    input  wire        mdio_i,
    output wire        phy_rst_n,

    output wire        reg_stb,
    output wire        reg_we,
    output wire [19:0] reg_addr,
    output wire [31:0] reg_wdata,
    input  wire        reg_ack,
    input  wire [31:0] reg_rdata,
    input  wire        reg_err,

    input  wire        rx_reg_stb,
    input  wire        rx_reg_we,
    input  wire [19:0] rx_reg_addr,
    input  wire [31:0] rx_reg_wdata,
    output wire        rx_reg_ack,
    output wire [31:0] rx_reg_rdata,
    output wire        rx_reg_err,

    input  wire        mem_ready,
    input  wire        imgdone_valid,
    input  wire [31:0] imgdone_data,
    output wire        rd_req_valid,
    input  wire        rd_req_ready,
    output wire [23:0] rd_req_addr,
    output wire [8:0]  rd_req_count,
    input  wire        rd_data_valid,
    input  wire [31:0] rd_data,

    output wire        img_release_valid,
    output wire [3:0]  img_release_slot,

    output wire [4:0]  rst_req,
    input  wire [4:0]  domain_in_reset
);

    // receive MAC and crossing
    wire        rx_wr_valid, rx_wr_ready, rx_wr_open;
    wire [9:0]  rx_wr_data;
    wire [11:0] rx_wr_free;
    wire        rx_rd_valid, rx_rd_ready, rx_rd_open;
    wire [9:0]  rx_rd_data;

    net_rx_mac receive (
        .clk(rx_clk), .rst(rx_rst),
        .rgmii_rxd_ddr(rgmii_rxd_ddr),
        .fifo_valid(rx_wr_valid), .fifo_ready(rx_wr_ready), .fifo_data(rx_wr_data),
        .fifo_free(rx_wr_free), .fifo_open(rx_wr_open),
        .reg_stb(rx_reg_stb), .reg_we(rx_reg_we), .reg_addr(rx_reg_addr), .reg_wdata(rx_reg_wdata),
        .reg_ack(rx_reg_ack), .reg_rdata(rx_reg_rdata), .reg_err(rx_reg_err)
    );

    cdc_fifo #(.WIDTH(10), .DEPTH_LOG2(11)) receive_fifo (
        .wr_clk(rx_clk), .wr_rst(rx_rst),
        .wr_valid(rx_wr_valid), .wr_ready(rx_wr_ready), .wr_data(rx_wr_data),
        .wr_free(rx_wr_free), .wr_open(rx_wr_open),
        .rd_clk(clk), .rd_rst(rst),
        .rd_valid(rx_rd_valid), .rd_ready(rx_rd_ready), .rd_data(rx_rd_data),
        .rd_open(rx_rd_open)
    );

    // registers
    wire [47:0] board_mac, host_mac;
    wire [31:0] board_ip, host_ip;
    wire [15:0] host_port;

    wire        local_stb, local_ack, local_err;
    wire [31:0] local_rdata;

    wire count_ignored, count_request, count_repeat, count_packet, count_image, count_skipped;

    wire arp_start, resp_start;

    net_regs #(.FAST_SIM(FAST_SIM)) registers (
        .clk(clk), .rst(rst),
        .local_stb(local_stb), .local_we(reg_we), .local_addr(reg_addr[7:0]), .local_wdata(reg_wdata),
        .local_ack(local_ack), .local_rdata(local_rdata), .local_err(local_err),
        .board_mac(board_mac), .board_ip(board_ip),
        .host_mac(host_mac), .host_ip(host_ip), .host_port(host_port),
        .response_queued(resp_start), .rst_req(rst_req), .domain_in_reset(domain_in_reset),
        .count_ignored(count_ignored), .count_arp(arp_start), .count_request(count_request),
        .count_repeat(count_repeat), .count_packet(count_packet), .count_image(count_image),
        .count_skipped(count_skipped),
        .mdc(mdc), .mdio_o(mdio_o), .mdio_oe(mdio_oe), .mdio_i(mdio_i), .phy_rst_n(phy_rst_n)
    );

    // frame parser
    wire        bridge_busy;
    reg         arp_pending;
    wire        parsed_arp;
    wire [47:0] parsed_arp_mac;
    wire [31:0] parsed_arp_ip;

    wire        req_valid, req_malformed;
    wire [47:0] req_mac;
    wire [31:0] req_ip;
    wire [15:0] req_port;
    wire [7:0]  req_op, req_count;
    wire [31:0] req_session, req_sequence, req_addr;
    wire        data_we;
    wire [7:0]  data_addr;
    wire [31:0] data_word;

    net_rx_parse parser (
        .clk(clk), .rst(rst),
        .fifo_valid(rx_rd_valid), .fifo_ready(rx_rd_ready), .fifo_data(rx_rd_data), .fifo_open(rx_rd_open),
        .accept(!bridge_busy && !arp_pending), .board_mac(board_mac), .board_ip(board_ip),
        .arp_valid(parsed_arp), .arp_mac(parsed_arp_mac), .arp_ip(parsed_arp_ip),
        .req_valid(req_valid), .req_malformed(req_malformed), .req_mac(req_mac), .req_ip(req_ip),
        .req_port(req_port), .req_op(req_op), .req_count(req_count), .req_session(req_session),
        .req_sequence(req_sequence), .req_addr(req_addr),
        .data_we(data_we), .data_addr(data_addr), .data_word(data_word),
        .ignored(count_ignored)
    );

    // ARP reply waiting for the transmitter
    reg [47:0] arp_mac;
    reg [31:0] arp_ip;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            arp_pending <= 1'b0;
            arp_mac     <= 48'd0;
            arp_ip      <= 32'd0;
        end else if (parsed_arp) begin
            arp_pending <= 1'b1;
            arp_mac     <= parsed_arp_mac;
            arp_ip      <= parsed_arp_ip;
        end else if (arp_start)
            arp_pending <= 1'b0;
    end

    // register bridge
    wire        resp_valid, resp_done;
    wire [47:0] resp_mac, resp_src_mac;
    wire [31:0] resp_ip, resp_src_ip;
    wire [15:0] resp_port, resp_length;
    wire [31:0] resp_data;
    wire [8:0]  pay_index;

    net_bridge #(.FANBEAM(FANBEAM)) bridge (
        .clk(clk), .rst(rst),
        .req_valid(req_valid), .req_malformed(req_malformed), .req_mac(req_mac), .req_ip(req_ip),
        .req_port(req_port), .req_op(req_op), .req_count(req_count), .req_session(req_session),
        .req_sequence(req_sequence), .req_addr(req_addr),
        .board_mac(board_mac), .board_ip(board_ip),
        .data_we(data_we), .data_addr(data_addr), .data_word(data_word),
        .busy(bridge_busy),
        .reg_stb(reg_stb), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .reg_ack(reg_ack), .reg_rdata(reg_rdata), .reg_err(reg_err),
        .local_stb(local_stb), .local_ack(local_ack), .local_rdata(local_rdata), .local_err(local_err),
        .resp_valid(resp_valid), .resp_start(resp_start), .resp_done(resp_done),
        .resp_mac(resp_mac), .resp_ip(resp_ip), .resp_port(resp_port),
        .resp_src_mac(resp_src_mac), .resp_src_ip(resp_src_ip), .resp_length(resp_length),
        .pay_index(pay_index), .pay_data(resp_data),
        .count_request(count_request), .count_repeat(count_repeat)
    );

    // image sender
    wire        image_valid, image_start, image_done;
    wire [15:0] image_length;
    wire [31:0] image_data;
    wire [47:0] image_mac;
    wire [31:0] image_ip;
    wire [15:0] image_port;

    net_image #(.IMAGE(IMAGE)) images (
        .clk(clk), .rst(rst),
        .imgdone_valid(imgdone_valid), .imgdone_data(imgdone_data),
        .host_mac(host_mac), .host_ip(host_ip), .host_port(host_port), .mem_ready(mem_ready),
        .rd_req_valid(rd_req_valid), .rd_req_ready(rd_req_ready), .rd_req_addr(rd_req_addr),
        .rd_req_count(rd_req_count), .rd_data_valid(rd_data_valid), .rd_data(rd_data),
        .img_release_valid(img_release_valid), .img_release_slot(img_release_slot),
        .image_valid(image_valid), .image_mac(image_mac), .image_ip(image_ip), .image_port(image_port),
        .image_length(image_length), .image_start(image_start), .image_done(image_done),
        .pay_index(pay_index), .image_data(image_data),
        .count_packet(count_packet), .count_image(count_image), .count_skipped(count_skipped)
    );

    // transmitter
    net_tx transmit (
        .clk(clk), .rst(rst),
        .board_mac(board_mac), .board_ip(board_ip),
        .arp_valid(arp_pending), .arp_mac(arp_mac), .arp_ip(arp_ip), .arp_start(arp_start),
        .resp_valid(resp_valid), .resp_mac(resp_mac), .resp_ip(resp_ip), .resp_port(resp_port),
        .resp_src_mac(resp_src_mac), .resp_src_ip(resp_src_ip), .resp_length(resp_length),
        .resp_start(resp_start), .resp_done(resp_done), .resp_data(resp_data),
        .image_valid(image_valid), .image_mac(image_mac), .image_ip(image_ip), .image_port(image_port),
        .image_length(image_length), .image_start(image_start), .image_done(image_done), .image_data(image_data),
        .pay_index(pay_index),
        .rgmii_txd_ddr(rgmii_txd_ddr)
    );

endmodule

`default_nettype wire
