// Self-checking testbench of net_top with host, PHY, register and memory models
`timescale 1ns / 1fs
`default_nettype none

module net_tb;

    parameter IMAGE = 16;
    parameter PPM   = 100;

    localparam WORDS = IMAGE / 2;

    // waits sized for the image: a row packet takes about 1,110 cycles at 512 pixels
    localparam integer IMAGE_WAIT = 200000 + 3 * IMAGE * (60 + IMAGE * 2);

    localparam [47:0] BOARD_MAC = 48'h02_00_00_00_00_01;
    localparam [31:0] BOARD_IP  = 32'hC0A8_0132;
    localparam [47:0] HOST_MAC  = 48'h02_11_22_33_44_55;
    localparam [31:0] HOST_IP   = 32'hC0A8_010A;
    localparam [15:0] HOST_PORT = 16'd50000;
    localparam [15:0] IMAGE_DST = 16'd50001;

    integer errors = 0;

    // ------------------------------------------------------------------
    // clocks and resets

    reg mem_clk = 1'b0, txc_clk = 1'b0, rx_clk = 1'b0;
    real rx_half;

    initial begin
        rx_half = 4.0 / (1.0 + PPM * 1.0e-6);
        $display("eth_rx_clk half period %0.7f ns (%0d ppm against mem_clk)", rx_half, PPM);
    end

    always #4 mem_clk = ~mem_clk;
    initial #2 forever #4 txc_clk = ~txc_clk;
    initial #1.3 forever #(rx_half) rx_clk = ~rx_clk;

    reg  tb_rst = 1'b1;
    reg  tb_rx_rst = 1'b0;
    wire net_rst;
    wire rx_rst;
    wire [4:0] rst_req;

    reset_sync net_reset (.clk(mem_clk), .arst(tb_rst), .rst(net_rst));
    reset_sync rx_reset (.clk(rx_clk), .arst(tb_rst | tb_rx_rst | rst_req[3]), .rst(rx_rst));

    // ------------------------------------------------------------------
    // unit under test

    reg        rx_ctl = 1'b0;
    reg  [3:0] rxd = 4'd0;
    wire       txc, tx_ctl;
    wire [3:0] txd;
    wire [9:0] rxd_ddr, txd_ddr;
    wire       mdc, mdio_o, mdio_oe, mdio_i, phy_rst_n;
    tri1       mdio;

    wire        reg_stb, reg_we;
    wire [19:0] reg_addr;
    wire [31:0] reg_wdata;
    wire        reg_ack;
    wire [31:0] reg_rdata;
    wire        reg_err;

    wire        rx_reg_stb, rx_reg_we, rx_reg_ack, rx_reg_err;
    wire [19:0] rx_reg_addr;
    wire [31:0] rx_reg_wdata, rx_reg_rdata;

    reg         mem_ready = 1'b1;
    reg         imgdone_valid = 1'b0;
    reg  [31:0] imgdone_data = 32'd0;
    wire        rd_req_valid;
    reg         rd_req_ready = 1'b0;
    wire [23:0] rd_req_addr;
    wire [8:0]  rd_req_count;
    reg         rd_data_valid = 1'b0;
    reg  [31:0] rd_data = 32'd0;
    wire        img_release_valid;
    wire [3:0]  img_release_slot;
    reg  [4:0]  domain_in_reset = 5'd0;

    rgmii_io io (
        .rx_clk(rx_clk), .rgmii_rx_ctl(rx_ctl), .rgmii_rxd(rxd), .rgmii_rxd_ddr(rxd_ddr),
        .tx_clk(mem_clk), .txc_clk(txc_clk), .rgmii_txd_ddr(txd_ddr),
        .rgmii_txc(txc), .rgmii_tx_ctl(tx_ctl), .rgmii_txd(txd),
        .mdio_o(mdio_o), .mdio_oe(mdio_oe), .mdio_i(mdio_i), .mdio(mdio)
    );

    net_top #(.IMAGE(IMAGE), .FAST_SIM(1)) dut (
        .clk(mem_clk), .rst(net_rst), .rx_clk(rx_clk), .rx_rst(rx_rst),
        .rgmii_rxd_ddr(rxd_ddr), .rgmii_txd_ddr(txd_ddr),
        .mdc(mdc), .mdio_o(mdio_o), .mdio_oe(mdio_oe), .mdio_i(mdio_i), .phy_rst_n(phy_rst_n),
        .reg_stb(reg_stb), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .reg_ack(reg_ack), .reg_rdata(reg_rdata), .reg_err(reg_err),
        .rx_reg_stb(rx_reg_stb), .rx_reg_we(rx_reg_we), .rx_reg_addr(rx_reg_addr),
        .rx_reg_wdata(rx_reg_wdata), .rx_reg_ack(rx_reg_ack), .rx_reg_rdata(rx_reg_rdata),
        .rx_reg_err(rx_reg_err),
        .mem_ready(mem_ready), .imgdone_valid(imgdone_valid), .imgdone_data(imgdone_data),
        .rd_req_valid(rd_req_valid), .rd_req_ready(rd_req_ready), .rd_req_addr(rd_req_addr),
        .rd_req_count(rd_req_count), .rd_data_valid(rd_data_valid), .rd_data(rd_data),
        .img_release_valid(img_release_valid), .img_release_slot(img_release_slot),
        .rst_req(rst_req), .domain_in_reset(domain_in_reset)
    );

    // ------------------------------------------------------------------
    // CRC-32 as the host computes it

    function [31:0] crc_byte;
        input [31:0] crc;
        input [7:0]  data;
        integer k;
        begin
            crc_byte = crc;
            for (k = 0; k < 8; k = k + 1)
                crc_byte = (crc_byte[0] ^ data[k]) ? ((crc_byte >> 1) ^ 32'hEDB88320) : (crc_byte >> 1);
        end
    endfunction

    // ------------------------------------------------------------------
    // host transmitter: builds frames and drives the receive pins

    reg [7:0]  frame [0:2047];
    integer    frame_len;
    integer    error_byte = -1;
    reg [7:0]  line [0:2047];
    reg [31:0] wr_words [0:255];

    task put8(input integer pos, input [7:0] value);
        frame[pos] = value;
    endtask

    task put16(input integer pos, input [15:0] value);
        begin frame[pos] = value[15:8]; frame[pos + 1] = value[7:0]; end
    endtask

    task put32(input integer pos, input [31:0] value);
        begin put16(pos, value[31:16]); put16(pos + 2, value[15:0]); end
    endtask

    task put48(input integer pos, input [47:0] value);
        begin put16(pos, value[47:32]); put32(pos + 2, value[31:0]); end
    endtask

    // Ethernet, IPv4 and UDP headers around a payload already at byte 42
    task build_udp(input [47:0] dst_mac, input [31:0] dst_ip, input [15:0] dst_port,
                   input integer payload_len, input bad_sum);
        integer k;
        reg [31:0] sum;
        begin
            put48(0, dst_mac);
            put48(6, HOST_MAC);
            put16(12, 16'h0800);
            put8(14, 8'h45);
            put8(15, 8'h00);
            put16(16, 20 + 8 + payload_len);
            put16(18, 16'h1234);
            put16(20, 16'h4000);
            put8(22, 8'd64);
            put8(23, 8'd17);
            put16(24, 16'h0000);
            put32(26, HOST_IP);
            put32(30, dst_ip);
            sum = 0;
            for (k = 14; k < 34; k = k + 2)
                sum = sum + {frame[k], frame[k + 1]};
            sum = (sum & 32'hFFFF) + (sum >> 16);
            sum = (sum & 32'hFFFF) + (sum >> 16);
            put16(24, ~sum[15:0] ^ (bad_sum ? 16'h0100 : 16'h0000));
            put16(34, HOST_PORT);
            put16(36, dst_port);
            put16(38, 8 + payload_len);
            put16(40, 16'hABCD);
            frame_len = 42 + payload_len;
        end
    endtask

    // register request; extra adds bytes that the length check must catch
    task build_request(input [7:0] op, input [7:0] count, input [31:0] session,
                       input [31:0] sequence_number, input [31:0] addr, input [15:0] magic,
                       input integer extra);
        integer k, words;
        begin
            put16(42, magic);
            put8(44, op);
            put8(45, count);
            put32(46, session);
            put32(50, sequence_number);
            put32(54, addr);
            words = (op == 8'd2) ? count + 1 : 0;
            for (k = 0; k < words; k = k + 1)
                put32(58 + 4 * k, wr_words[k]);
            for (k = 0; k < extra; k = k + 1)
                put8(58 + 4 * words + k, k[7:0]);
            build_udp(BOARD_MAC, BOARD_IP, 16'h4246, 16 + 4 * words + extra, 1'b0);
        end
    endtask

    task build_arp(input [31:0] target_ip);
        begin
            put48(0, 48'hFFFF_FFFF_FFFF);
            put48(6, HOST_MAC);
            put16(12, 16'h0806);
            put16(14, 16'h0001);
            put16(16, 16'h0800);
            put8(18, 8'h06);
            put8(19, 8'h04);
            put16(20, 16'h0001);
            put48(22, HOST_MAC);
            put32(28, HOST_IP);
            put48(32, 48'd0);
            put32(38, target_ip);
            frame_len = 42;
        end
    endtask

    // frames on the wire, logged for the crossing check while it is on
    reg        pad_frames = 1'b1;
    reg        crossing_check = 1'b0;
    reg [7:0]  sent_data [0:131071];
    integer    sent_start [0:255];
    integer    sent_length [0:255];
    reg        sent_good [0:255];
    reg        sent_seen [0:255];
    integer    sent_count = 0, sent_fill = 0;

    task log_frame(input integer entries, input good);
        integer k;
        begin
            if (sent_count == 256 || sent_fill + entries > 131072) begin
                errors = errors + 1;
                $display("%t ERROR: crossing log full", $realtime);
                sent_count = 0;
                sent_fill  = 0;
            end
            sent_start[sent_count]  = sent_fill;
            sent_length[sent_count] = entries;
            sent_good[sent_count]   = good;
            sent_seen[sent_count]   = 1'b0;
            for (k = 0; k < entries; k = k + 1)
                sent_data[sent_fill + k] = frame[k];
            sent_fill  = sent_fill + entries;
            sent_count = sent_count + 1;
        end
    endtask

    // Data are centre-aligned: each nibble is set 2 ns after the opposite edge.
    task drive_line(input integer n);
        integer k;
        begin
            @(negedge rx_clk);
            for (k = 0; k < n; k = k + 1) begin
                #2 rxd = line[k][3:0]; rx_ctl = 1'b1;
                @(posedge rx_clk);
                #2 rxd = line[k][7:4]; rx_ctl = (k != error_byte);
                @(negedge rx_clk);
            end
            #2 rxd = 4'd0; rx_ctl = 1'b0;
            repeat (12) @(posedge rx_clk);
        end
    endtask

    task send_frame(input bad_fcs);
        integer k, n;
        reg [31:0] crc;
        begin
            while (pad_frames && frame_len < 60) begin
                frame[frame_len] = 8'h00;
                frame_len = frame_len + 1;
            end
            crc = 32'hFFFFFFFF;
            for (k = 0; k < frame_len; k = k + 1)
                crc = crc_byte(crc, frame[k]);
            crc = ~crc ^ (bad_fcs ? 32'h0000_0100 : 32'h0);

            // the MAC keeps at most 1,518 bytes and none of a frame under five
            if (crossing_check && frame_len + 4 >= 5)
                log_frame(frame_len < 1518 ? frame_len : 1518,
                          !bad_fcs && error_byte < 0 && frame_len >= 60 && frame_len <= 1518);

            n = 0;
            for (k = 0; k < 7; k = k + 1) begin line[n] = 8'h55; n = n + 1; end
            line[n] = 8'hD5; n = n + 1;
            for (k = 0; k < frame_len; k = k + 1) begin line[n] = frame[k]; n = n + 1; end
            for (k = 0; k < 4; k = k + 1) begin line[n] = crc[8 * k +: 8]; n = n + 1; end
            drive_line(n);
        end
    endtask

    // a preamble of some length, the SFD if asked, then the first bytes of frame, no FCS
    task send_fragment(input integer preamble, input sfd, input integer count);
        integer k, n;
        begin
            n = 0;
            for (k = 0; k < preamble; k = k + 1) begin line[n] = 8'h55; n = n + 1; end
            if (sfd) begin line[n] = 8'hD5; n = n + 1; end
            for (k = 0; k < count; k = k + 1) begin line[n] = frame[k]; n = n + 1; end
            if (crossing_check && sfd && count >= 5)
                log_frame(count - 4, 1'b0);
            drive_line(n);
        end
    endtask

    // ------------------------------------------------------------------
    // host receiver: checks every frame on the transmit pins

    reg [7:0]  monitor [0:2047];
    integer    monitor_len = 0;
    reg        monitor_in_frame = 1'b0;
    integer    gap = 100;
    reg [3:0]  low_nibble;
    reg        low_en;

    reg [7:0]  response [0:2047];
    integer    response_len = 0;
    integer    responses_seen = 0;
    reg [31:0] response_sequence [0:255];
    reg [31:0] response_status [0:255];
    realtime   response_start [0:255];
    realtime   frame_start = 0;
    integer    responses_dropped = 0;
    integer    drop_responses = 0;
    integer    arp_seen = 0;
    integer    frames_seen = 0;

    // expected images
    reg [3:0]  expect_slot [0:63];
    reg [3:0]  expect_row [0:63];
    reg [15:0] expect_rotation [0:63];
    reg [47:0] expect_mac [0:63];
    reg [31:0] expect_ip [0:63];
    reg [15:0] expect_port [0:63];
    integer    expect_write = 0, expect_head = 0;
    reg        ignore_images = 1'b0;
    integer    images_ignored = 0;
    integer    expect_y = 0;
    integer    image_number = 0;
    integer    image_packets = 0;
    integer    images_done = 0;

    // image destination as last written to the network block
    reg [47:0] host_mac_set = HOST_MAC;
    reg [31:0] host_ip_set = HOST_IP;
    reg [15:0] host_port_set = IMAGE_DST;

    function [31:0] pattern;
        input [23:0] addr;
        pattern = {~addr[15:0], addr[15:0]} ^ {8'h00, addr[23:16], 16'h0000};
    endfunction

    task check(input condition, input [8*48-1:0] what);
        if (!condition) begin
            errors = errors + 1;
            $display("%t ERROR: %0s", $realtime, what);
        end
    endtask

    task check_image_packet;
        integer x;
        reg [23:0] base, addr;
        reg [31:0] word;
        reg [15:0] pixel;
        begin
            check(expect_head != expect_write, "image packet without a completed image");
            check({monitor[42], monitor[43]} == 16'h4249, "image magic");
            check({monitor[44], monitor[45]} == expect_rotation[expect_head % 64], "image rotation");
            check(monitor[46] == expect_row[expect_head % 64], "image detector row");
            check(monitor[47] == expect_slot[expect_head % 64], "image slot");
            check({monitor[48], monitor[49]} == expect_y, "image row y");
            check({monitor[50], monitor[51]} == IMAGE, "image width");
            check({monitor[52], monitor[53]} == IMAGE, "image height");
            check({monitor[54], monitor[55], monitor[56], monitor[57]} == image_number, "image number");
            if ({monitor[0], monitor[1], monitor[2], monitor[3], monitor[4], monitor[5]} != expect_mac[expect_head % 64]
                    || {monitor[30], monitor[31], monitor[32], monitor[33]} != expect_ip[expect_head % 64]
                    || {monitor[36], monitor[37]} != expect_port[expect_head % 64]) begin
                errors = errors + 1;
                $display("%t ERROR: image rotation %h y %0d sent to %h %h port %0d, expected %h %h port %0d",
                         $realtime, expect_rotation[expect_head % 64], expect_y,
                         {monitor[0], monitor[1], monitor[2], monitor[3], monitor[4], monitor[5]},
                         {monitor[30], monitor[31], monitor[32], monitor[33]}, {monitor[36], monitor[37]},
                         expect_mac[expect_head % 64], expect_ip[expect_head % 64], expect_port[expect_head % 64]);
            end
            check({monitor[38], monitor[39]} == 8 + 16 + 2 * IMAGE, "image UDP length");
            base = 24'd23760 * 24'd512 + 24'd131072 * expect_slot[expect_head % 64] + WORDS * expect_y;
            for (x = 0; x < IMAGE; x = x + 1) begin
                addr  = base + x / 2;
                word  = pattern(addr);
                pixel = x[0] ? word[31:16] : word[15:0];
                if ({monitor[58 + 2 * x], monitor[59 + 2 * x]} !== pixel) begin
                    errors = errors + 1;
                    $display("%t ERROR: image slot %0d y %0d x %0d pixel %h expected %h", $realtime,
                             expect_slot[expect_head % 64], expect_y, x,
                             {monitor[58 + 2 * x], monitor[59 + 2 * x]}, pixel);
                end
            end
            image_packets = image_packets + 1;
            expect_y = expect_y + 1;
            if (expect_y == IMAGE) begin
                expect_y     = 0;
                expect_head  = expect_head + 1;
                image_number = image_number + 1;
                images_done  = images_done + 1;
            end
        end
    endtask

    reg     tolerate_frames = 1'b0;
    integer frames_tolerated = 0;

    task check_frame;
        integer k, length;
        reg [31:0] crc, sum;
        if (tolerate_frames)
            frames_tolerated = frames_tolerated + 1;
        else begin
            frames_seen = frames_seen + 1;
            for (k = 0; k < 7; k = k + 1)
                check(monitor[k] == 8'h55, "preamble");
            check(monitor[7] == 8'hD5, "SFD");
            for (k = 8; k < monitor_len; k = k + 1)
                monitor[k - 8] = monitor[k];
            length = monitor_len - 8;
            check(length >= 64, "frame shorter than 64 bytes");
            crc = 32'hFFFFFFFF;
            for (k = 0; k < length; k = k + 1)
                crc = crc_byte(crc, monitor[k]);
            check(crc == 32'hDEBB20E3, "transmit FCS");

            if ({monitor[12], monitor[13]} == 16'h0806) begin
                check({monitor[0], monitor[1], monitor[2], monitor[3], monitor[4], monitor[5]} == HOST_MAC, "ARP destination");
                check({monitor[6], monitor[7], monitor[8], monitor[9], monitor[10], monitor[11]} == BOARD_MAC, "ARP source");
                check({monitor[14], monitor[15], monitor[16], monitor[17], monitor[18], monitor[19]} == 48'h0001_0800_0604, "ARP header");
                check({monitor[20], monitor[21]} == 16'h0002, "ARP operation");
                check({monitor[22], monitor[23], monitor[24], monitor[25], monitor[26], monitor[27]} == BOARD_MAC, "ARP sender MAC");
                check({monitor[28], monitor[29], monitor[30], monitor[31]} == BOARD_IP, "ARP sender IP");
                check({monitor[32], monitor[33], monitor[34], monitor[35], monitor[36], monitor[37]} == HOST_MAC, "ARP target MAC");
                check({monitor[38], monitor[39], monitor[40], monitor[41]} == HOST_IP, "ARP target IP");
                arp_seen = arp_seen + 1;
            end else if ({monitor[12], monitor[13]} == 16'h0800) begin
                if ({monitor[34], monitor[35]} != 16'h4247) begin
                    check({monitor[0], monitor[1], monitor[2], monitor[3], monitor[4], monitor[5]} == HOST_MAC, "IP destination MAC");
                    check({monitor[30], monitor[31], monitor[32], monitor[33]} == HOST_IP, "IP destination");
                end
                check({monitor[6], monitor[7], monitor[8], monitor[9], monitor[10], monitor[11]} == BOARD_MAC, "IP source MAC");
                check(monitor[14] == 8'h45 && monitor[23] == 8'd17, "IPv4 header");
                check({monitor[26], monitor[27], monitor[28], monitor[29]} == BOARD_IP, "IP source");
                sum = 0;
                for (k = 14; k < 34; k = k + 2)
                    sum = sum + {monitor[k], monitor[k + 1]};
                sum = (sum & 32'hFFFF) + (sum >> 16);
                sum = (sum & 32'hFFFF) + (sum >> 16);
                check(sum[15:0] == 16'hFFFF, "IP header sum");
                check({monitor[16], monitor[17]} == {monitor[38], monitor[39]} + 20, "IP and UDP lengths");
                check({monitor[16], monitor[17]} + 18 <= length, "IP length against frame");

                if ({monitor[34], monitor[35]} == 16'h4246) begin
                    check({monitor[36], monitor[37]} == HOST_PORT, "response destination port");
                    if (drop_responses > 0) begin
                        drop_responses    = drop_responses - 1;
                        responses_dropped = responses_dropped + 1;
                    end else begin
                        for (k = 0; k < length; k = k + 1)
                            response[k] = monitor[k];
                        response_len   = {monitor[38], monitor[39]} - 8;
                        response_sequence[responses_seen % 256] = {monitor[50], monitor[51], monitor[52], monitor[53]};
                        response_status[responses_seen % 256]   = {monitor[58], monitor[59], monitor[60], monitor[61]};
                        response_start[responses_seen % 256]    = frame_start;
                        responses_seen = responses_seen + 1;
                    end
                end else if ({monitor[34], monitor[35]} == 16'h4247) begin
                    if (ignore_images)
                        images_ignored = images_ignored + 1;
                    else
                        check_image_packet;
                end
                else
                    check(0, "UDP frame from an unknown port");
            end else
                check(0, "frame of unknown type");
        end
    endtask

    always @(posedge txc) begin
        low_nibble <= txd;
        low_en     <= tx_ctl;
    end

    always @(negedge txc) begin
        if (low_en) begin
            if (!monitor_in_frame) begin
                check(gap >= 12, "inter-frame gap under 12 bytes");
                monitor_in_frame = 1'b1;
                frame_start = $realtime;
                monitor_len = 0;
            end
            check(tx_ctl == 1'b1, "transmit error signalled");
            monitor[monitor_len] = {txd, low_nibble};
            monitor_len = monitor_len + 1;
        end else begin
            if (monitor_in_frame) begin
                monitor_in_frame = 1'b0;
                gap = 0;
                check_frame;
            end
            gap = gap + 1;
        end
    end

    // ------------------------------------------------------------------
    // receive crossing: every frame read out must be one frame sent, whole

    reg [7:0] crossing_frame [0:2047];
    integer   crossing_len = 0;
    integer   sent_next = 0, sent_skipped = 0;
    integer   crossing_min_free = 2048;
    integer   sfd_room [0:255];
    reg       sfd_open [0:255];
    integer   sfd_time [0:255];
    integer   sfd_count = 0;

    task match_crossing_frame(input good);
        integer k, j;
        reg found, same;
        begin
            found = 1'b0;
            for (j = sent_next; j < sent_count && !found; j = j + 1) begin
                same = sent_length[j] == crossing_len;
                for (k = 0; k < crossing_len && same; k = k + 1)
                    same = sent_data[sent_start[j] + k] == crossing_frame[k];
                if (same) begin
                    found = 1'b1;
                    sent_skipped = sent_skipped + j - sent_next;
                    sent_seen[j] = 1'b1;
                    sent_next = j + 1;
                    if (good !== sent_good[j]) begin
                        errors = errors + 1;
                        $display("%t ERROR: crossing frame %0d verdict %0d expected %0d", $realtime, j, good, sent_good[j]);
                    end
                end
            end
            if (!found) begin
                errors = errors + 1;
                $display("%t ERROR: crossing frame of %0d bytes (%h %h ...) matches no frame sent after %0d",
                         $realtime, crossing_len, crossing_frame[0], crossing_frame[1], sent_next);
            end
        end
    endtask

    // a frame cut by a receive reset is dropped by the parser, so the check drops it too
    always @(posedge mem_clk) begin
        if (!dut.rx_rd_open)
            crossing_len = 0;
        if (crossing_check && dut.rx_rd_valid && dut.rx_rd_ready) begin
            if (crossing_len < 2048)
                crossing_frame[crossing_len] = dut.rx_rd_data[7:0];
            crossing_len = crossing_len + 1;
            if (dut.rx_rd_data[9]) begin
                match_crossing_frame(dut.rx_rd_data[8] == 1'b0);
                crossing_len = 0;
            end
        end
    end

    always @(posedge rx_clk) begin
        if (crossing_check && dut.rx_wr_valid && !dut.rx_wr_ready) begin
            errors = errors + 1;
            $display("%t ERROR: receive MAC wrote into a full crossing", $realtime);
        end
        if (crossing_check && dut.rx_wr_free < crossing_min_free)
            crossing_min_free = dut.rx_wr_free;

        // room seen by the MAC at each SFD
        if (crossing_check && dut.receive.state == 3'd1 && dut.receive.rx_dv && dut.receive.rx_byte == 8'hD5) begin
            sfd_room[sfd_count % 256] = dut.rx_wr_free;
            sfd_open[sfd_count % 256] = dut.rx_wr_open;
            sfd_time[sfd_count % 256] = $time;
            sfd_count = sfd_count + 1;
        end
    end

    task crossing_start;
        begin
            sent_count = 0;
            sent_fill = 0;
            sent_next = 0;
            sent_skipped = 0;
            crossing_len = 0;
            crossing_min_free = 2048;
            sfd_count = 0;
            crossing_check = 1'b1;
        end
    endtask

    // ------------------------------------------------------------------
    // register bus model

    reg [31:0] proc_regs [0:4095];
    reg [31:0] mem_regs [0:255];
    integer    proc_writes = 0;
    integer    mem_writes = 0;
    integer    table_writes = 0;
    integer    stray_accesses = 0;
    reg        table_locked = 1'b0;
    reg        mem_in_reset = 1'b0;
    // with far_error set, link block offsets 0x40 to 0x7F answer reg_err with this word
    reg        far_error = 1'b0;
    reg [31:0] far_error_rdata = 32'd0;

    reg        bus_ack = 1'b0;
    reg [31:0] bus_rdata = 32'd0;
    reg        bus_err = 1'b0;
    integer    bus_wait = -1;
    integer    bus_delay = 0;

    wire [7:0] bus_block = reg_addr[19:12];
    wire       rx_block = bus_block == 8'h04;

    wire        xing_ack, xing_err;
    wire [31:0] xing_rdata;
    wire        xing_net_open, xing_far_open;

    reg_xing rx_crossing (
        .m_clk(mem_clk), .m_rst(net_rst),
        .m_stb(reg_stb & rx_block), .m_we(reg_we), .m_addr(reg_addr), .m_wdata(reg_wdata),
        .m_ack(xing_ack), .m_rdata(xing_rdata), .m_err(xing_err), .m_open(xing_net_open),
        .s_clk(rx_clk), .s_rst(rx_rst),
        .s_stb(rx_reg_stb), .s_we(rx_reg_we), .s_addr(rx_reg_addr), .s_wdata(rx_reg_wdata),
        .s_ack(rx_reg_ack), .s_rdata(rx_reg_rdata), .s_err(rx_reg_err), .s_open(xing_far_open)
    );

    // with same_cycle set, the processing block answers in the cycle of reg_stb
    reg  same_cycle = 1'b0;
    wire fast_ack   = same_cycle && reg_stb && bus_block == 8'h02;

    assign reg_ack   = bus_ack | xing_ack | fast_ack;
    assign reg_rdata = xing_ack ? xing_rdata : fast_ack ? proc_regs[reg_addr[11:0]] : bus_rdata;
    assign reg_err   = xing_ack ? xing_err : fast_ack ? 1'b0 : bus_err;

    reg        bus_we_q;
    reg [19:0] bus_addr_q;
    reg [31:0] bus_wdata_q;

    always @(posedge mem_clk) begin
        bus_ack <= 1'b0;
        bus_err <= 1'b0;
        bus_rdata <= 32'd0;

        if (fast_ack) begin
            if (reg_we) begin
                proc_regs[reg_addr[11:0]] <= reg_wdata;
                proc_writes = proc_writes + 1;
            end
        end else if (reg_stb && !rx_block) begin
            bus_wait    <= $unsigned($random) % 5 + bus_delay;
            bus_we_q    <= reg_we;
            bus_addr_q  <= reg_addr;
            bus_wdata_q <= reg_wdata;
        end else if (bus_wait > 0)
            bus_wait <= bus_wait - 1;
        else if (bus_wait == 0) begin
            bus_wait <= -1;
            bus_ack  <= 1'b1;
            case (bus_addr_q[19:12])
                8'h01:
                    if (bus_addr_q[7:0] >= 8'h80) begin
                        bus_err   <= 1'b1;
                        bus_rdata <= 32'd3;
                    end else if (far_error && bus_addr_q[7:0] >= 8'h40) begin
                        bus_err   <= 1'b1;
                        bus_rdata <= far_error_rdata;
                    end
                8'h02:
                    if (bus_we_q) begin
                        proc_regs[bus_addr_q[11:0]] <= bus_wdata_q;
                        proc_writes = proc_writes + 1;
                    end else
                        bus_rdata <= proc_regs[bus_addr_q[11:0]];
                8'h03:
                    if (mem_in_reset)
                        bus_err <= 1'b1;
                    else if (bus_we_q) begin
                        mem_regs[bus_addr_q[7:0]] <= bus_wdata_q;
                        mem_writes = mem_writes + 1;
                    end
                    else
                        bus_rdata <= mem_regs[bus_addr_q[7:0]];
                8'h10, 8'h20, 8'h21, 8'h22, 8'h30:
                    if (bus_we_q && table_locked) begin
                        bus_err   <= 1'b1;
                        bus_rdata <= 32'd2;
                    end else if (bus_we_q)
                        table_writes = table_writes + 1;
                default: begin
                    bus_err <= 1'b1;
                    stray_accesses = stray_accesses + 1;
                end
            endcase
        end
    end

    integer k0;
    initial begin
        for (k0 = 0; k0 < 4096; k0 = k0 + 1)
            proc_regs[k0] = 32'hC0DE_0000 + k0;
        for (k0 = 0; k0 < 256; k0 = k0 + 1)
            mem_regs[k0] = 32'h3E30_0000 + k0;
    end

    // ------------------------------------------------------------------
    // register-driven resets: the memory domain stays down for 30 us, the
    // link, processing and flash domains for 2 us after their pulse

    integer  reset_pulses [0:4];
    integer  reset_length [0:4];
    realtime reset_rise [0:4];
    realtime domain_back [0:4];
    reg [4:0] rst_req_q = 5'd0;
    reg [4:0] domain_down_q = 5'd0;
    integer   domain_hold [0:4];
    integer   reset_error_seen = 0;

    initial for (k0 = 0; k0 < 5; k0 = k0 + 1) begin
        reset_pulses[k0] = 0;
        reset_length[k0] = 0;
        reset_rise[k0] = 0;
        domain_back[k0] = 0;
        domain_hold[k0] = 0;
    end

    always @(posedge mem_clk) begin : reset_watch
        integer d;
        rst_req_q <= rst_req;
        for (d = 0; d < 5; d = d + 1) begin
            if (rst_req[d] && !rst_req_q[d]) begin
                reset_pulses[d] = reset_pulses[d] + 1;
                reset_length[d] = 0;
                reset_rise[d] = $realtime;
                if (!(dut.transmit.phase != 3'd0 && dut.transmit.source == 2'd1)) begin
                    errors = errors + 1;
                    $display("%t ERROR: reset pulse %0d started with no response in the transmitter", $realtime, d);
                end
            end
            if (rst_req[d])
                reset_length[d] = reset_length[d] + 1;
            if (domain_down_q[d] && !(rst_req[d] || domain_in_reset[d]))
                domain_back[d] = $realtime;
            domain_down_q[d] <= rst_req[d] || domain_in_reset[d];
        end
    end

    always @(posedge mem_clk) begin : domain_model
        integer d;
        for (d = 0; d < 5; d = d + 1)
            if (d != 2 && d != 3) begin
                if (rst_req[d]) begin
                    domain_in_reset[d] <= 1'b1;
                    domain_hold[d] = 250;
                end else if (domain_hold[d] > 0) begin
                    domain_hold[d] = domain_hold[d] - 1;
                    if (domain_hold[d] == 0)
                        domain_in_reset[d] <= 1'b0;
                end
            end
    end

    always @(posedge rst_req[2]) begin
        mem_in_reset = 1'b1;
        mem_ready    = 1'b0;
        domain_in_reset[2] = 1'b1;
        #30000;
        mem_in_reset = 1'b0;
        mem_ready    = 1'b1;
        domain_in_reset[2] = 1'b0;
    end

    // ------------------------------------------------------------------
    // no port takes a transfer while the logic behind it is in reset

    // The far side of a crossing closes two of its own cycles after the
    // reset, so the mem_clk checks start on the third.
    integer rx_reset_cycles = 0;
    integer rx_reset_accesses = 0;

    always @(posedge mem_clk) rx_reset_cycles <= rx_rst ? rx_reset_cycles + 1 : 0;

    always @(posedge rx_clk) if (rx_rst) begin
        if (dut.rx_wr_valid && dut.rx_wr_ready) begin
            errors = errors + 1;
            $display("%t ERROR: receive crossing took a byte during the receive reset", $realtime);
        end
        if (rx_reg_stb || rx_reg_ack) begin
            errors = errors + 1;
            $display("%t ERROR: receive block port active during the receive reset (stb %b ack %b)",
                     $realtime, rx_reg_stb, rx_reg_ack);
        end
    end

    always @(posedge mem_clk) begin
        if (rx_reset_cycles >= 3 && dut.rx_rd_valid && dut.rx_rd_ready) begin
            errors = errors + 1;
            $display("%t ERROR: receive crossing delivered a byte %0d cycles into the receive reset",
                     $realtime, rx_reset_cycles);
        end
        if (rx_reset_cycles >= 3 && xing_ack) begin
            rx_reset_accesses = rx_reset_accesses + 1;
            if (!xing_err) begin
                errors = errors + 1;
                $display("%t ERROR: receive block access answered without error during its reset", $realtime);
            end
        end
        if (net_rst && (reg_stb || (rd_req_valid && rd_req_ready) || img_release_valid
                        || (dut.rx_rd_valid && dut.rx_rd_ready))) begin
            errors = errors + 1;
            $display("%t ERROR: network port active during the network reset (reg %b, read %b, release %b, crossing %b)",
                     $realtime, reg_stb, rd_req_valid && rd_req_ready, img_release_valid,
                     dut.rx_rd_valid && dut.rx_rd_ready);
        end
    end

    // ------------------------------------------------------------------
    // image ring in memory

    reg [23:0] request_addr [0:15];
    integer    request_write = 0, request_read = 0, request_word = 0;
    integer    words_read [0:15];

    initial for (k0 = 0; k0 < 16; k0 = k0 + 1) words_read[k0] = 0;

    always @(posedge mem_clk) begin : memory_port
        integer slot;
        rd_req_ready <= mem_ready && ($unsigned($random) % 3 != 0);
        if (rd_req_valid && rd_req_ready) begin
            check(rd_req_count == WORDS - 1, "image read count minus one");
            request_addr[request_write % 16] = rd_req_addr;
            request_write = request_write + 1;
        end

        rd_data_valid <= 1'b0;
        if (!mem_ready || tb_rst) begin
            request_read = request_write;
            request_word = 0;
        end else if (request_read != request_write && ($unsigned($random) % 4 != 0)) begin
            rd_data_valid <= 1'b1;
            rd_data       <= pattern(request_addr[request_read % 16] + request_word);
            request_word = request_word + 1;
            if (request_word == WORDS) begin
                slot = (request_addr[request_read % 16] - 24'd23760 * 24'd512) / 24'd131072;
                words_read[slot] = words_read[slot] + WORDS;
                request_word = 0;
                request_read = request_read + 1;
            end
        end
    end

    integer releases = 0;
    reg [3:0] release_expect [0:63];
    integer release_read = 0, release_write = 0;
    reg skip_release_check = 1'b0;

    always @(posedge mem_clk) begin
        if (img_release_valid) begin
            releases = releases + 1;
            check(img_release_slot == release_expect[release_read % 64], "released slot");
            if (words_read[img_release_slot] != IMAGE * WORDS && !skip_release_check) begin
                errors = errors + 1;
                $display("%t ERROR: slot %0d released after %0d of %0d words", $realtime,
                         img_release_slot, words_read[img_release_slot], IMAGE * WORDS);
            end
            words_read[img_release_slot] = 0;
            release_read = release_read + 1;
        end
    end

    task image_done(input [3:0] slot, input [3:0] row, input [15:0] rotation, input sent);
        begin
            @(posedge mem_clk);
            imgdone_valid <= 1'b1;
            imgdone_data  <= {8'h00, rotation, row, slot};
            @(posedge mem_clk);
            imgdone_valid <= 1'b0;
            release_expect[release_write % 64] = slot;
            release_write = release_write + 1;
            if (sent) begin
                expect_slot[expect_write % 64]     = slot;
                expect_row[expect_write % 64]      = row;
                expect_rotation[expect_write % 64] = rotation;
                expect_mac[expect_write % 64]      = host_mac_set;
                expect_ip[expect_write % 64]       = host_ip_set;
                expect_port[expect_write % 64]     = host_port_set;
                expect_write = expect_write + 1;
            end
        end
    endtask


    // ------------------------------------------------------------------
    // PHY management model

    reg        phy_oe = 1'b0, phy_out = 1'b0;
    reg [15:0] phy_regs [0:31];
    integer    phy_ones = 0, phy_state = 0, phy_bits = 0;
    reg [11:0] phy_header;
    reg [17:0] phy_shift;
    integer    phy_accesses = 0;

    assign mdio = phy_oe ? phy_out : 1'bz;

    initial for (k0 = 0; k0 < 32; k0 = k0 + 1) phy_regs[k0] = 16'h0141 + k0;

    always @(posedge mdc) begin
        case (phy_state)
            0: if (mdio === 1'b1) phy_ones = phy_ones + 1;
               else begin
                   phy_state = (phy_ones >= 32) ? 1 : 0;
                   phy_ones  = 0;
               end
            1: begin phy_state = (mdio === 1'b1) ? 2 : 0; phy_bits = 0; end
            2: begin
                phy_header = {phy_header[10:0], mdio};
                phy_bits = phy_bits + 1;
                if (phy_bits == 12) begin
                    phy_bits  = 0;
                    phy_state = (phy_header[11:10] == 2'b10) ? 3 : (phy_header[11:10] == 2'b01) ? 4 : 0;
                    phy_accesses = phy_accesses + 1;
                    if (phy_header[11:10] == 2'b10)
                        phy_shift = {1'b0, phy_regs[phy_header[4:0]], 1'b0};
                end
            end
            3: begin
                // turnaround zero, then 16 data bits
                phy_bits = phy_bits + 1;
                #20;
                if (phy_bits <= 17) begin
                    phy_oe  = 1'b1;
                    phy_out = phy_shift[17];
                    phy_shift = {phy_shift[16:0], 1'b0};
                end else begin
                    phy_oe = 1'b0;
                    phy_state = 0;
                end
            end
            4: begin
                phy_shift = {phy_shift[16:0], mdio};
                phy_bits = phy_bits + 1;
                if (phy_bits == 18) begin
                    phy_regs[phy_header[4:0]] = phy_shift[15:0];
                    phy_state = 0;
                end
            end
        endcase
    end

    // ------------------------------------------------------------------
    // transactions

    reg [31:0] session = 32'h5E55_0001;
    reg [31:0] sequence_number = 32'd0;
    reg [31:0] rd_words [0:255];
    reg [31:0] last_status;

    task wait_response(input integer before);
        integer t;
        begin
            t = 0;
            while (responses_seen == before && t < 400000) begin
                @(posedge mem_clk);
                t = t + 1;
            end
            check(responses_seen == before + 1, "response within 3.2 ms");
        end
    endtask

    task check_response(input [7:0] op, input [7:0] count, input [31:0] addr, input [31:0] status);
        integer k, words;
        begin
            words = (op == 8'd1 && status != 32'h0004_0000) ? count + 1 : 0;
            check({response[42], response[43]} == 16'h4252, "response magic");
            check(response[44] == (op | 8'h80), "response operation");
            check(response[45] == count, "response count");
            check({response[46], response[47], response[48], response[49]} == session, "response session");
            check({response[50], response[51], response[52], response[53]} == sequence_number, "response sequence");
            check({response[54], response[55], response[56], response[57]} == addr, "response address");
            last_status = {response[58], response[59], response[60], response[61]};
            if (last_status !== status) begin
                errors = errors + 1;
                $display("%t ERROR: status %h expected %h", $realtime, last_status, status);
            end
            check(response_len == 20 + 4 * words, "response length");
            for (k = 0; k < words; k = k + 1)
                rd_words[k] = {response[62 + 4 * k], response[63 + 4 * k], response[64 + 4 * k], response[65 + 4 * k]};
        end
    endtask

    task transact(input [7:0] op, input [7:0] count, input [31:0] addr, input [31:0] status);
        integer before;
        begin
            sequence_number = sequence_number + 1;
            build_request(op, count, session, sequence_number, addr, 16'h4252, 0);
            before = responses_seen;
            send_frame(1'b0);
            wait_response(before);
            check_response(op, count, addr, status);
        end
    endtask

    task read_one(input [31:0] addr, output [31:0] value);
        begin
            transact(8'd1, 8'd0, addr, 32'd0);
            value = rd_words[0];
        end
    endtask

    task write_one(input [31:0] addr, input [31:0] value);
        begin
            wr_words[0] = value;
            transact(8'd2, 8'd0, addr, 32'd0);
        end
    endtask

    task expect_read(input [31:0] addr, input [31:0] value);
        reg [31:0] got;
        begin
            read_one(addr, got);
            if (got !== value) begin
                errors = errors + 1;
                $display("%t ERROR: read %h gave %h, expected %h", $realtime, addr, got, value);
            end
        end
    endtask

    task quiet(input integer cycles);
        repeat (cycles) @(posedge mem_clk);
    endtask

    // counter snapshots, two requests each
    integer ignored_base = 0, arp_base = 0, requests_base = 0, repeats_base = 0;
    integer rx_frames_base = 0, fcs_base = 0, dropped_base = 0;
    integer ignored_now, arp_now, requests_now, repeats_now, rx_frames_now, fcs_now, dropped_now;

    task count_read;
        begin
            transact(8'd1, 8'd3, 32'h00010, 32'd0);
            ignored_now  = rd_words[0];
            arp_now      = rd_words[1];
            requests_now = rd_words[2];
            repeats_now  = rd_words[3];
            transact(8'd1, 8'd2, 32'h04000, 32'd0);
            rx_frames_now = rd_words[0];
            fcs_now       = rd_words[1];
            dropped_now   = rd_words[2];
        end
    endtask

    task count_base;
        begin
            count_read;
            ignored_base   = ignored_now;
            arp_base       = arp_now;
            requests_base  = requests_now;
            repeats_base   = repeats_now;
            rx_frames_base = rx_frames_now;
            fcs_base       = fcs_now;
            dropped_base   = dropped_now;
        end
    endtask

    // The snapshot's own two requests are added to the requests and frames
    // expected, because REG_REQUESTS and RX_FRAMES count them.
    task expect_counts(input [8*24-1:0] what, input integer ignored, input integer arp,
                       input integer requests, input integer repeats, input integer rx_frames,
                       input integer fcs, input integer dropped);
        begin
            count_read;
            $display("%t %0s: ignored %0d, ARP %0d, requests %0d, repeats %0d, RX frames %0d, FCS errors %0d, dropped %0d",
                     $realtime, what, ignored_now - ignored_base, arp_now - arp_base,
                     requests_now - requests_base - 2, repeats_now - repeats_base,
                     rx_frames_now - rx_frames_base - 2, fcs_now - fcs_base, dropped_now - dropped_base);
            if (ignored_now - ignored_base != ignored || arp_now - arp_base != arp
                    || requests_now - requests_base - 2 != requests || repeats_now - repeats_base != repeats
                    || rx_frames_now - rx_frames_base - 2 != rx_frames || fcs_now - fcs_base != fcs
                    || dropped_now - dropped_base != dropped) begin
                errors = errors + 1;
                $display("%t ERROR: %0s counters, expected %0d, %0d, %0d, %0d, %0d, %0d, %0d", $realtime, what,
                         ignored, arp, requests, repeats, rx_frames, fcs, dropped);
            end
            ignored_base   = ignored_now;
            arp_base       = arp_now;
            requests_base  = requests_now;
            repeats_base   = repeats_now;
            rx_frames_base = rx_frames_now;
            fcs_base       = fcs_now;
            dropped_base   = dropped_now;
        end
    endtask

    // a frame that must not be answered, then at once a request that must be
    task answered_next(input [8*40-1:0] what, input integer responses_before, input integer arp_before);
        begin
            expect_read(32'h0, 32'h4246_5031);
            quiet(100);
            if (responses_seen != responses_before + 1 || arp_seen != arp_before
                    || response_sequence[responses_before % 256] != sequence_number) begin
                errors = errors + 1;
                $display("%t ERROR: %0s answered, or the request after it not", $realtime, what);
            end
        end
    endtask

    task send_runt(input bad_fcs);
        begin
            pad_frames = 1'b0;
            send_frame(bad_fcs);
            pad_frames = 1'b1;
        end
    endtask

    // IPv4 header sum of the frame; without the end-around carry if asked
    integer header_carry;

    task ip_header_sum(input integer header_len, input fold);
        integer k;
        reg [31:0] sum;
        begin
            put16(24, 16'h0000);
            sum = 0;
            for (k = 14; k < 14 + header_len; k = k + 2)
                sum = sum + {frame[k], frame[k + 1]};
            header_carry = sum >> 16;
            if (fold) begin
                sum = (sum & 32'hFFFF) + (sum >> 16);
                sum = (sum & 32'hFFFF) + (sum >> 16);
            end
            put16(24, ~sum[15:0]);
        end
    endtask

    // options after a 20-byte header: router alert, then no-operation bytes
    task add_ip_options(input integer words);
        integer k;
        begin
            for (k = frame_len - 1; k >= 34; k = k - 1)
                frame[k + 4 * words] = frame[k];
            put32(34, 32'h9404_0000);
            for (k = 4; k < 4 * words; k = k + 1)
                put8(34 + k, 8'h01);
            put8(14, 8'h45 + words);
            put16(16, {frame[16], frame[17]} + 4 * words);
            frame_len = frame_len + 4 * words;
            ip_header_sum(20 + 4 * words, 1'b1);
        end
    endtask

    // ------------------------------------------------------------------
    // frames of the crossing burst

    localparam BURST = 40;

    integer    burst_frame [0:BURST - 1];
    reg        burst_arp [0:BURST - 1];
    reg [31:0] burst_sequence [0:BURST - 1];
    reg [8*BURST-1:0] burst_pattern;

    function integer burst_words(input integer i);
        burst_words = (i == 1) ? 256 : (i == 24) ? 192 : 1;
    endfunction

    // the memory block for the first long write, the processing block for the rest
    function [19:0] burst_addr(input integer i);
        burst_addr = (i == 1) ? 20'h03000 : (i == 24) ? 20'h02000 : 20'h020C0 + i;
    endfunction

    function [31:0] burst_value(input integer i, input integer k);
        burst_value = 32'hB000_0000 + 256 * i + k;
    endfunction

    function integer burst_written(input integer i);
        integer k;
        reg [19:0] addr;
        begin
            burst_written = 0;
            for (k = 0; k < burst_words(i); k = k + 1) begin
                addr = burst_addr(i) + k;
                if ((addr[19:12] == 8'h03 ? mem_regs[addr[7:0]] : proc_regs[addr[11:0]]) == burst_value(i, k))
                    burst_written = burst_written + 1;
            end
        end
    endfunction

    task burst_build(input integer i);
        integer k;
        begin
            for (k = 0; k < burst_words(i); k = k + 1)
                wr_words[k] = burst_value(i, k);
            build_request(8'd2, burst_words(i) - 1, session, burst_sequence[i], burst_addr(i), 16'h4252, 0);
        end
    endtask

    // ------------------------------------------------------------------
    // test sequence

    integer k, before, phy_low;
    integer i, first_response, blocker, accepted, dropped, accepted_arp, accepted_requests;
    integer words, answered, written, resent;
    reg     seen;
    integer first_frame_dropped = 0;
    reg [31:0] value;
    reg [8*40-1:0] label;
    integer    filler, longest, reopen_wait, first_dropped, reset_time, probe_sfd, variant;
    reg [31:0] blocker_sequence, probe_sequence;

    // ------------------------------------------------------------------
    // image destination written while an image is in flight

    integer destination_packets, destination_images, skipped_before;

    task destination_change(input integer variant, input [3:0] slot);
        integer t;
        begin
            destination_packets = image_packets;
            destination_images  = images_done;
            image_done(slot, 4'd2, 16'h5400 + variant, 1'b1);
            t = 0;
            while (image_packets == destination_packets && t < IMAGE_WAIT) begin quiet(1); t = t + 1; end
            check(image_packets > destination_packets, "first packet of the image before the write");

            case (variant)
                0: write_one(32'h0000A, 32'd0);
                1: write_one(32'h0000A, IMAGE_DST + 1);
                default: begin
                    write_one(32'h00007, 32'hC0A8_0114);
                    write_one(32'h00009, 32'h6677_8899);
                end
            endcase
            $display("%t destination written with %0d of %0d packets of the image still to check",
                     $realtime, images_done == destination_images ? IMAGE - expect_y : 0, IMAGE);
            check(images_done == destination_images, "image still in flight after the destination write");
            t = 0;
            while (images_done == destination_images && t < IMAGE_WAIT) begin quiet(1); t = t + 1; end
            check(images_done == destination_images + 1, "image in flight sent whole");

            case (variant)
                0: host_port_set = 16'd0;
                1: host_port_set = IMAGE_DST + 1;
                default: begin
                    host_ip_set  = 32'hC0A8_0114;
                    host_mac_set = {HOST_MAC[47:32], 32'h6677_8899};
                end
            endcase

            // the next image goes to the new destination, or is skipped
            if (variant == 0) begin
                read_one(32'h00016, skipped_before);
                destination_packets = image_packets;
                t = releases;
                skip_release_check = 1'b1;
                image_done(slot + 1'b1, 4'd3, 16'h5410, 1'b0);
                quiet(200);
                skip_release_check = 1'b0;
                check(releases == t + 1, "image after HOST_PORT zero released");
                check(image_packets == destination_packets, "no packets after HOST_PORT zero");
                expect_read(32'h00016, skipped_before + 1);
            end else begin
                destination_images = images_done;
                image_done(slot + 1'b1, 4'd3, 16'h5410 + variant, 1'b1);
                t = 0;
                while (images_done == destination_images && t < IMAGE_WAIT) begin quiet(1); t = t + 1; end
                check(images_done == destination_images + 1, "image after the destination write");
            end

            wr_words[0] = HOST_IP;
            wr_words[1] = {16'd0, HOST_MAC[47:32]};
            wr_words[2] = HOST_MAC[31:0];
            wr_words[3] = IMAGE_DST;
            transact(8'd2, 8'd3, 32'h7, 32'd0);
            host_mac_set  = HOST_MAC;
            host_ip_set   = HOST_IP;
            host_port_set = IMAGE_DST;
        end
    endtask

    // ------------------------------------------------------------------
    // a RESET taken while another domain's pulse runs

    integer    pair_pulses [0:1];
    integer    pair_domain [0:1];
    realtime   pair_response [0:1];
    reg        pair_cleared [0:1];
    reg [31:0] pair_status;
    integer    polls;

    // The pulse starts when the transmitter takes the response frame, a few
    // cycles before the frame's first byte reaches the pins.
    localparam integer PULSE_LEAD_MAX = 16;

    task reset_pair(input integer first, input integer second, input integer spacing);
        integer j;
        real lead;
        begin
            $display("%t RESET of domain %0d while the pulse of domain %0d runs", $realtime, second, first);
            pair_domain[0] = first;
            pair_domain[1] = second;
            for (j = 0; j < 2; j = j + 1) begin
                pair_pulses[j]  = reset_pulses[pair_domain[j]];
                pair_cleared[j] = 1'b0;
            end
            write_one(32'h00002, 32'd1 << first);
            pair_response[0] = response_start[(responses_seen - 1) % 256];
            quiet(spacing);
            check(rst_req[first], "first pulse still running at the second RESET");
            write_one(32'h00002, 32'd1 << second);
            pair_response[1] = response_start[(responses_seen - 1) % 256];

            // a repeat of the second request starts nothing
            build_request(8'd2, 8'd0, session, sequence_number, 32'h2, 16'h4252, 0);
            k = responses_seen;
            send_frame(1'b0);
            wait_response(k);
            check_response(8'd2, 8'd0, 32'h2, 32'd0);

            read_one(32'h00003, pair_status);

            for (j = 0; j < 2; j = j + 1) begin
                lead = (pair_response[j] - reset_rise[pair_domain[j]]) / 8.0;
                $display("%t domain %0d: %0d pulses, the last starting %0.1f cycles before its response frame",
                         $realtime, pair_domain[j], reset_pulses[pair_domain[j]] - pair_pulses[j], lead);
                if (reset_pulses[pair_domain[j]] != pair_pulses[j] + 1 || lead < 0.0 || lead > PULSE_LEAD_MAX) begin
                    errors = errors + 1;
                    $display("%t ERROR: pulse of domain %0d not started by its own response frame", $realtime,
                             pair_domain[j]);
                end
            end
            if (!pair_status[first] || !pair_status[second]) begin
                errors = errors + 1;
                $display("%t ERROR: RESET_STATUS %h after the RESET of domain %0d and its repeat, domain %0d in its pulse",
                         $realtime, pair_status, second, first);
            end

            // Each bit must read 1 until its domain is back, then 0.
            polls = 1;
            while (!(pair_cleared[0] && pair_cleared[1]) && polls < 200) begin
                for (j = 0; j < 2; j = j + 1)
                    if (!pair_status[pair_domain[j]] && !pair_cleared[j]) begin
                        pair_cleared[j] = 1'b1;
                        if (reset_pulses[pair_domain[j]] != pair_pulses[j] + 1 || domain_down_q[pair_domain[j]]
                                || domain_back[pair_domain[j]] < reset_rise[pair_domain[j]]) begin
                            errors = errors + 1;
                            $display("%t ERROR: RESET_STATUS %h after %0d polls, domain %0d not back from its pulse",
                                     $realtime, pair_status, polls, pair_domain[j]);
                        end
                    end else if (pair_status[pair_domain[j]] && pair_cleared[j]) begin
                        errors = errors + 1;
                        $display("%t ERROR: RESET_STATUS %h sets the bit of domain %0d again", $realtime,
                                 pair_status, pair_domain[j]);
                    end
                if (!(pair_cleared[0] && pair_cleared[1])) begin
                    read_one(32'h00003, pair_status);
                    polls = polls + 1;
                end
            end
            check(pair_cleared[0] && pair_cleared[1], "RESET_STATUS clear once both domains are back");
            j = 0;
            while ((rst_req[first] || rst_req[second]) && j < 4000) begin quiet(1); j = j + 1; end
            quiet(100);
            for (j = 0; j < 2; j = j + 1)
                if (reset_pulses[pair_domain[j]] != pair_pulses[j] + 1 || reset_length[pair_domain[j]] != 1024) begin
                    errors = errors + 1;
                    $display("%t ERROR: domain %0d had %0d pulses, the last of %0d cycles, expected one of 1,024",
                             $realtime, pair_domain[j], reset_pulses[pair_domain[j]] - pair_pulses[j],
                             reset_length[pair_domain[j]]);
                end
            $display("%t both domains back after %0d polls of RESET_STATUS", $realtime, polls);
        end
    endtask

    // ------------------------------------------------------------------
    // a second RESET of a domain while its own pulse runs

    integer    restart_pulses, restart_polls, restart_offset;
    realtime   restart_response [0:1];
    realtime   restart_fall;
    reg [31:0] restart_status;
    reg        restart_cleared;

    // The restarted pulse has no rising edge of its own, so reset_watch counts
    // it as one pulse from the first rise. Both responses leave the idle
    // transmitter with the same lead, so the restart is the first rise moved
    // on by the spacing of the two response frames.
    task reset_restart(input integer domain, input integer delay);
        integer before;
        real lead;
        begin
            $display("%t RESET of domain %0d again while its own pulse runs", $realtime, domain);
            restart_pulses = reset_pulses[domain];
            write_one(32'h00002, 32'd1 << domain);
            restart_response[0] = response_start[(responses_seen - 1) % 256];
            lead = (restart_response[0] - reset_rise[domain]) / 8.0;
            if (reset_pulses[domain] != restart_pulses + 1 || lead < 0.0 || lead > PULSE_LEAD_MAX) begin
                errors = errors + 1;
                $display("%t ERROR: pulse of domain %0d not started by the first response frame", $realtime, domain);
            end

            // status during the first part of the pulse
            restart_polls = 0;
            while ($realtime - reset_rise[domain] < delay) begin
                read_one(32'h00003, restart_status);
                restart_polls = restart_polls + 1;
                check(restart_status[domain], "RESET_STATUS bit clear in the first pulse");
            end

            // second request, then its repeat
            check(rst_req[domain], "pulse still running at the second RESET");
            write_one(32'h00002, 32'd1 << domain);
            restart_response[1] = response_start[(responses_seen - 1) % 256];
            restart_offset = (restart_response[1] - restart_response[0]) / 8.0;
            restart_fall = reset_rise[domain] + 8.0 * (1024 + restart_offset);
            $display("%t second response frame %0d cycles after the first", $realtime, restart_offset);

            build_request(8'd2, 8'd0, session, sequence_number, 32'h2, 16'h4252, 0);
            before = responses_seen;
            send_frame(1'b0);
            wait_response(before);
            check_response(8'd2, 8'd0, 32'h2, 32'd0);

            // The bit must read 1 until the restarted pulse has ended and the
            // domain is back, then 0.
            restart_cleared = 1'b0;
            while (!restart_cleared && restart_polls < 200) begin
                read_one(32'h00003, restart_status);
                restart_polls = restart_polls + 1;
                if (!restart_status[domain]) begin
                    restart_cleared = 1'b1;
                    if ($realtime < restart_fall || rst_req[domain] || domain_down_q[domain]
                            || domain_back[domain] < restart_fall) begin
                        errors = errors + 1;
                        $display("%t ERROR: RESET_STATUS %h clear before domain %0d is back from its restarted pulse",
                                 $realtime, restart_status, domain);
                    end
                end
            end
            check(restart_cleared, "RESET_STATUS clear once the domain is back");

            // one pulse, 1,024 cycles from the restart
            before = 0;
            while (rst_req[domain] && before < 4000) begin quiet(1); before = before + 1; end
            quiet(100);
            if (reset_pulses[domain] != restart_pulses + 1 || reset_length[domain] != 1024 + restart_offset) begin
                errors = errors + 1;
                $display("%t ERROR: domain %0d had %0d pulses, the last of %0d cycles, expected one of %0d",
                         $realtime, domain, reset_pulses[domain] - restart_pulses, reset_length[domain],
                         1024 + restart_offset);
            end
            $display("%t domain %0d: %0d pulses, the last of %0d cycles, back after %0d polls of RESET_STATUS",
                     $realtime, domain, reset_pulses[domain] - restart_pulses, reset_length[domain], restart_polls);
        end
    endtask

    // far error answers and the status each must give
    reg [31:0] far_codes [0:7];
    initial begin
        far_codes[0] = 32'd3;
        far_codes[1] = 32'd2;
        far_codes[2] = 32'd1;
        far_codes[3] = 32'd0;
        far_codes[4] = 32'hFFFF_FFFF;
        far_codes[5] = 32'h0000_0006;
        far_codes[6] = 32'hFFFF_FFFC;
        far_codes[7] = 32'h8000_0001;
    end

    function [31:0] far_status(input [31:0] code);
        far_status = code[1:0] == 2'd3 ? 32'h0003_0001 : code[1:0] == 2'd2 ? 32'h0002_0001 : 32'h0001_0001;
    endfunction

    initial begin
        phy_low = 0;
        #200 tb_rst = 1'b0;
    end

    always @(posedge mem_clk) if (!net_rst && !phy_rst_n) phy_low = phy_low + 1;

    initial begin : sequence_main
        @(negedge tb_rst);
        wait (phy_rst_n === 1'b1);
        check(phy_low >= 125, "PHY reset held for 1 us (FAST_SIM)");
        quiet(200);

        $display("%t ARP", $realtime);
        build_arp(BOARD_IP);
        send_frame(1'b0);
        quiet(300);
        check(arp_seen == 1, "ARP reply");
        build_arp(32'hC0A8_0133);
        send_frame(1'b0);
        quiet(300);
        check(arp_seen == 1, "no ARP reply for another address");

        $display("%t reads and writes", $realtime);
        expect_read(32'h0, 32'h4246_5031);
        expect_read(32'h4, 32'h0000_0200);
        expect_read(32'h5, 32'h0000_0001);
        expect_read(32'h6, BOARD_IP);
        wr_words[0] = HOST_IP;
        wr_words[1] = {16'd0, HOST_MAC[47:32]};
        wr_words[2] = HOST_MAC[31:0];
        wr_words[3] = IMAGE_DST;
        transact(8'd2, 8'd3, 32'h7, 32'd0);
        transact(8'd1, 8'd3, 32'h7, 32'd0);
        check(rd_words[0] == HOST_IP && rd_words[1] == HOST_MAC[47:32] && rd_words[2] == HOST_MAC[31:0]
              && rd_words[3] == IMAGE_DST, "host registers read back");

        for (k = 0; k < 3; k = k + 1) wr_words[k] = 32'hA000_0000 + k;
        transact(8'd2, 8'd2, 32'h02002, 32'd0);
        transact(8'd1, 8'd2, 32'h02002, 32'd0);
        check(rd_words[0] == 32'hA000_0000 && rd_words[2] == 32'hA000_0002, "processing registers read back");

        $display("%t replay", $realtime);
        wr_words[0] = 32'h1111_1111;
        transact(8'd2, 8'd0, 32'h02010, 32'd0);
        before = proc_writes;
        wr_words[0] = 32'h2222_2222;
        build_request(8'd2, 8'd0, session, sequence_number, 32'h02010, 16'h4252, 0);
        k = responses_seen;
        send_frame(1'b0);
        wait_response(k);
        check_response(8'd2, 8'd0, 32'h02010, 32'd0);
        check(proc_writes == before, "repeat not executed");
        check(proc_regs[12'h010] == 32'h1111_1111, "repeat left the register");
        session = session + 1;
        build_request(8'd2, 8'd0, session, sequence_number, 32'h02010, 16'h4252, 0);
        k = responses_seen;
        send_frame(1'b0);
        wait_response(k);
        check_response(8'd2, 8'd0, 32'h02010, 32'd0);
        check(proc_writes == before + 1, "new session executed");
        check(proc_regs[12'h010] == 32'h2222_2222, "new session wrote the register");

        // a repeated read answers the saved data, not the new value
        transact(8'd1, 8'd0, 32'h02010, 32'd0);
        proc_regs[12'h010] = 32'h3333_3333;
        build_request(8'd1, 8'd0, session, sequence_number, 32'h02010, 16'h4252, 0);
        k = responses_seen;
        send_frame(1'b0);
        wait_response(k);
        check_response(8'd1, 8'd0, 32'h02010, 32'd0);
        check(rd_words[0] == 32'h2222_2222, "repeated read gives the saved word");

        $display("%t 256-word read and write", $realtime);
        for (k = 0; k < 256; k = k + 1) wr_words[k] = 32'h5A00_0000 + k * 3;
        transact(8'd2, 8'd255, 32'h02000, 32'd0);
        transact(8'd1, 8'd255, 32'h02000, 32'd0);
        for (k = 0; k < 256; k = k + 1)
            if (rd_words[k] !== 32'h5A00_0000 + k * 3) begin
                errors = errors + 1;
                $display("%t ERROR: long read word %0d = %h", $realtime, k, rd_words[k]);
            end

        $display("%t statuses", $realtime);
        transact(8'd1, 8'd2, 32'h0000A, 32'h0003_0001);
        check(rd_words[0] == IMAGE_DST && rd_words[1] == 0 && rd_words[2] == 0, "words after a failure read zero");
        transact(8'd1, 8'd3, 32'h0107E, 32'h0003_0002);
        transact(8'd1, 8'd1, 32'h06000, 32'h0003_0000);
        check(stray_accesses == 0, "unmapped addresses stay off the bus");
        table_locked = 1'b1;
        before = table_writes;
        for (k = 0; k < 2; k = k + 1) wr_words[k] = k;
        transact(8'd2, 8'd1, 32'h10000, 32'h0002_0000);
        table_locked = 1'b0;
        transact(8'd2, 8'd1, 32'h10000, 32'd0);
        check(table_writes == before + 2, "table writes");

        // malformed requests
        sequence_number = sequence_number + 1;
        build_request(8'd1, 8'd0, session, sequence_number, 32'h0, 16'h4253, 0);
        k = responses_seen;
        send_frame(1'b0);
        wait_response(k);
        check_response(8'd1, 8'd0, 32'h0, 32'h0004_0000);
        sequence_number = sequence_number + 1;
        build_request(8'd1, 8'd0, session, sequence_number, 32'h0, 16'h4252, 4);
        k = responses_seen;
        send_frame(1'b0);
        wait_response(k);
        check_response(8'd1, 8'd0, 32'h0, 32'h0004_0000);
        sequence_number = sequence_number + 1;
        build_request(8'd3, 8'd0, session, sequence_number, 32'h0, 16'h4252, 0);
        k = responses_seen;
        send_frame(1'b0);
        wait_response(k);
        check_response(8'd3, 8'd0, 32'h0, 32'h0004_0000);

        $display("%t dropped frames", $realtime);
        expect_read(32'h04001, 32'd0);
        sequence_number = sequence_number + 1;
        build_request(8'd1, 8'd0, session, sequence_number, 32'h0, 16'h4252, 0);
        k = responses_seen;
        send_frame(1'b1);
        quiet(2000);
        check(responses_seen == k, "no response to a bad FCS");
        expect_read(32'h04001, 32'd1);
        sequence_number = sequence_number + 1;
        build_request(8'd1, 8'd0, session, sequence_number, 32'h0, 16'h4252, 0);
        build_udp(BOARD_MAC, BOARD_IP, 16'h4246, 16, 1'b1);
        k = responses_seen;
        send_frame(1'b0);
        quiet(2000);
        check(responses_seen == k, "no response to a bad IP header sum");
        expect_read(32'h00010, 32'd2);

        $display("%t MDIO", $realtime);
        write_one(32'h0000C, {2'b00, 2'b01, 2'b00, 5'd1, 5'd4, 16'hBEEF});
        value = 32'h8000_0000;
        while (value[31]) read_one(32'h0000D, value);
        check(phy_regs[4] == 16'hBEEF, "MDIO write");
        write_one(32'h0000C, {2'b00, 2'b10, 2'b00, 5'd1, 5'd2, 16'h0000});
        value = 32'h8000_0000;
        while (value[31]) read_one(32'h0000D, value);
        if (value[15:0] !== 16'h0143) begin
            errors = errors + 1;
            $display("%t ERROR: MDIO read gave %h", $realtime, value);
        end

        $display("%t images", $realtime);
        image_done(4'd0, 4'd3, 16'd7, 1'b1);
        image_done(4'd5, 4'd4, 16'd7, 1'b1);
        expect_read(32'h0, 32'h4246_5031);
        transact(8'd1, 8'd63, 32'h02000, 32'd0);
        image_done(4'd15, 4'd15, 16'hFFFE, 1'b1);
        k = 0;
        while (images_done < 3 && k < IMAGE_WAIT) begin quiet(1); k = k + 1; end
        check(images_done == 3, "three images sent");
        quiet(100);
        check(releases == 3, "three slots released");
        expect_read(32'h00014, 3 * IMAGE);
        expect_read(32'h00015, 32'd3);

        // no destination port: released and not sent
        write_one(32'h0000A, 32'd0);
        skip_release_check = 1'b1;
        image_done(4'd9, 4'd0, 16'd8, 1'b0);
        quiet(200);
        skip_release_check = 1'b0;
        check(releases == 4, "image with no destination released");
        check(image_packets == 3 * IMAGE, "no packets without a destination");
        write_one(32'h0000A, IMAGE_DST);

        $display("%t memory reset, response dropped and request resent", $realtime);
        drop_responses = 1;
        before = responses_seen;
        sequence_number = sequence_number + 1;
        wr_words[0] = 32'h4;
        build_request(8'd2, 8'd0, session, sequence_number, 32'h2, 16'h4252, 0);
        send_frame(1'b0);
        k = 0;
        while (responses_dropped == 0 && k < 100000) begin quiet(1); k = k + 1; end
        check(responses_dropped == 1 && responses_seen == before, "first reset response dropped");
        check(reset_pulses[2] == 1, "one memory reset pulse");
        build_request(8'd2, 8'd0, session, sequence_number, 32'h2, 16'h4252, 0);
        send_frame(1'b0);
        wait_response(before);
        check_response(8'd2, 8'd0, 32'h2, 32'd0);
        transact(8'd1, 8'd0, 32'h03000, 32'h0001_0000);
        expect_read(32'h00003, 32'h4);
        while (mem_in_reset) quiet(10);
        quiet(100);
        check(reset_pulses[2] == 1, "still one memory reset pulse");
        check(reset_length[2] == 1024, "reset pulse of 1,024 cycles");
        check(reset_pulses[0] == 0 && reset_pulses[1] == 0 && reset_pulses[3] == 0 && reset_pulses[4] == 0,
              "no other reset");
        expect_read(32'h03000, 32'h3E30_0000);
        expect_read(32'h00003, 32'h0);
        expect_read(32'h00013, 32'd3);

        $display("%t memory reset during an image", $realtime);
        image_done(4'd2, 4'd1, 16'd9, 1'b0);
        quiet(60);
        skip_release_check = 1'b1;
        ignore_images = 1'b1;
        mem_ready = 1'b0;
        quiet(20);
        check(releases == 5, "slot released on memory reset");
        mem_ready = 1'b1;
        skip_release_check = 1'b0;
        k = 0;
        while (dut.images.state != 2'd0 && k < 100000) begin quiet(1); k = k + 1; end
        quiet(500);
        ignore_images = 1'b0;
        words_read[2] = 0;
        image_done(4'd3, 4'd2, 16'd10, 1'b1);
        k = 0;
        while (images_done < 4 && k < IMAGE_WAIT) begin quiet(1); k = k + 1; end
        check(images_done == 4, "image after a memory reset");

        $display("%t Ethernet receive reset", $realtime);
        wr_words[0] = 32'h8;
        transact(8'd2, 8'd0, 32'h2, 32'd0);
        quiet(1400);
        check(reset_pulses[3] == 1, "one receive reset pulse");
        // the request that reads the counter is the first frame since the reset
        expect_read(32'h04000, 32'd1);
        expect_read(32'h0, 32'h4246_5031);
        build_arp(BOARD_IP);
        send_frame(1'b0);
        quiet(300);
        check(arp_seen == 2, "ARP after the receive reset");

        $display("%t receive reset in the middle of a frame", $realtime);
        before = proc_writes;
        value = proc_regs[12'h020];
        k = responses_seen;
        wr_words[0] = 32'h7777_7777;
        sequence_number = sequence_number + 1;
        build_request(8'd2, 8'd0, session, sequence_number, 32'h02020, 16'h4252, 0);
        fork
            send_frame(1'b0);
            begin
                #300 tb_rx_rst = 1'b1;
                #40 tb_rx_rst = 1'b0;
            end
        join
        quiet(2000);
        check(responses_seen == k, "no response to a frame cut by a receive reset");
        check(proc_writes == before, "cut frame not executed");
        expect_read(32'h02020, value);

        // a request sent the moment the receive reset ends
        k = responses_seen;
        tb_rx_rst = 1'b1;
        #40 tb_rx_rst = 1'b0;
        @(negedge rx_rst);
        sequence_number = sequence_number + 1;
        build_request(8'd1, 8'd0, session, sequence_number, 32'h0, 16'h4252, 0);
        send_frame(1'b0);
        quiet(3000);
        if (responses_seen == k) begin
            $display("%t first frame after the receive reset was dropped, resending", $realtime);
            first_frame_dropped = 1;
            send_frame(1'b0);
            wait_response(k);
        end
        check(responses_seen == k + 1, "request after the receive reset answered");
        check_response(8'd1, 8'd0, 32'h0, 32'd0);
        check(rd_words[0] == 32'h4246_5031, "ID after the receive reset");

        $display("%t counters", $realtime);
        expect_read(32'h00011, 32'd2);
        transact(8'd1, 8'd2, 32'h04000, 32'd0);
        check(rd_words[1] == 0 && rd_words[2] == 0, "receive counters after reset");

        $display("%t same-cycle answers", $realtime);
        same_cycle = 1'b1;
        for (k = 0; k < 16; k = k + 1) wr_words[k] = 32'h6600_0000 + k;
        transact(8'd2, 8'd15, 32'h02040, 32'd0);
        transact(8'd1, 8'd15, 32'h02040, 32'd0);
        for (k = 0; k < 16; k = k + 1)
            check(rd_words[k] == 32'h6600_0000 + k, "same-cycle read back");
        same_cycle = 1'b0;

        $display("%t receive error and long frame", $realtime);
        read_one(32'h04002, value);
        before = responses_seen;
        sequence_number = sequence_number + 1;
        build_request(8'd1, 8'd0, session, sequence_number, 32'h0, 16'h4252, 0);
        error_byte = 30;
        send_frame(1'b0);
        error_byte = -1;
        sequence_number = sequence_number + 1;
        build_request(8'd1, 8'd0, session, sequence_number, 32'h0, 16'h4252, 1472);
        check(frame_len == 1530, "long frame built");
        send_frame(1'b0);
        quiet(2000);
        check(responses_seen == before, "no response to RX_ER or a long frame");
        expect_read(32'h04002, value + 2);

        $display("%t runts and bad FCS", $realtime);
        crossing_start;
        count_base;

        // register read requests of 62 and 63 bytes, then an ARP request of 46
        before = responses_seen;
        value = arp_seen;
        sequence_number = sequence_number + 1;
        build_request(8'd1, 8'd0, session, sequence_number, 32'h0, 16'h4252, 0);
        send_runt(1'b0);
        answered_next("62-byte runt with a good FCS", before, value);
        before = responses_seen;
        sequence_number = sequence_number + 1;
        build_request(8'd1, 8'd0, session, sequence_number, 32'h0, 16'h4252, 0);
        send_runt(1'b1);
        answered_next("62-byte runt with a bad FCS", before, value);
        before = responses_seen;
        sequence_number = sequence_number + 1;
        build_request(8'd1, 8'd0, session, sequence_number, 32'h0, 16'h4252, 0);
        put8(58, 8'h00);
        frame_len = 59;
        send_runt(1'b0);
        answered_next("63-byte runt with a good FCS", before, value);
        before = responses_seen;
        build_arp(BOARD_IP);
        send_runt(1'b0);
        answered_next("46-byte ARP request", before, value);

        // fragments with no FCS: four to six bytes, the SFD alone, a preamble alone
        before = responses_seen;
        send_fragment(7, 1'b1, 4);
        answered_next("four bytes after the SFD", before, value);
        before = responses_seen;
        send_fragment(7, 1'b1, 5);
        answered_next("five bytes after the SFD", before, value);
        before = responses_seen;
        send_fragment(7, 1'b1, 6);
        answered_next("six bytes after the SFD", before, value);
        before = responses_seen;
        send_fragment(7, 1'b1, 0);
        answered_next("SFD alone", before, value);
        before = responses_seen;
        send_fragment(7, 1'b0, 0);
        answered_next("preamble alone", before, value);

        // bad FCS of legal length: an ARP request and a 256-word write
        before = responses_seen;
        build_arp(BOARD_IP);
        send_frame(1'b1);
        answered_next("ARP request with a bad FCS", before, value);
        before = responses_seen;
        k = mem_writes;
        for (i = 0; i < 256; i = i + 1) wr_words[i] = 32'hBAD0_0000 + i;
        sequence_number = sequence_number + 1;
        build_request(8'd2, 8'd255, session, sequence_number, 32'h03000, 16'h4252, 0);
        send_frame(1'b1);
        answered_next("256-word write with a bad FCS", before, value);
        check(mem_writes == k && mem_regs[0] == 32'h3E30_0000 && mem_regs[255] == 32'h3E30_00FF,
              "write with a bad FCS not executed");

        // the preamble alone is no frame and is not counted
        expect_counts("runts and bad FCS", 0, 0, 11, 0, 11, 2, 8);
        check(sent_skipped == 0 && sent_next == sent_count, "runt case lost for crossing room");

        $display("%t IPv4 options, fragments and other addresses", $realtime);
        crossing_start;
        count_base;

        before = responses_seen;
        sequence_number = sequence_number + 1;
        build_request(8'd1, 8'd0, session, sequence_number, 32'h0, 16'h4252, 0);
        add_ip_options(1);
        send_frame(1'b0);
        answered_next("request with IHL 6", before, value);
        before = responses_seen;
        sequence_number = sequence_number + 1;
        build_request(8'd1, 8'd0, session, sequence_number, 32'h0, 16'h4252, 0);
        add_ip_options(10);
        send_frame(1'b0);
        answered_next("request with IHL 15", before, value);

        before = responses_seen;
        sequence_number = sequence_number + 1;
        build_request(8'd1, 8'd0, session, sequence_number, 32'h0, 16'h4252, 0);
        ip_header_sum(20, 1'b0);
        check(header_carry != 0, "header sum without a carry to drop");
        send_frame(1'b0);
        answered_next("header sum without end-around carry", before, value);

        before = responses_seen;
        sequence_number = sequence_number + 1;
        build_request(8'd1, 8'd0, session, sequence_number, 32'h0, 16'h4252, 0);
        put16(20, 16'h2000);
        ip_header_sum(20, 1'b1);
        send_frame(1'b0);
        answered_next("first fragment (MF)", before, value);
        before = responses_seen;
        sequence_number = sequence_number + 1;
        build_request(8'd1, 8'd0, session, sequence_number, 32'h0, 16'h4252, 0);
        put16(20, 16'h00B9);
        ip_header_sum(20, 1'b1);
        send_frame(1'b0);
        answered_next("last fragment (offset 1,480)", before, value);

        before = responses_seen;
        sequence_number = sequence_number + 1;
        build_request(8'd1, 8'd0, session, sequence_number, 32'h0, 16'h4252, 0);
        put16(36, 16'h4247);
        send_frame(1'b0);
        answered_next("request to UDP port 16967", before, value);
        before = responses_seen;
        sequence_number = sequence_number + 1;
        build_request(8'd1, 8'd0, session, sequence_number, 32'h0, 16'h4252, 0);
        put16(16, 16'd52);
        put16(38, 16'd32);
        ip_header_sum(20, 1'b1);
        send_frame(1'b0);
        answered_next("IP length past the frame end", before, value);

        before = responses_seen;
        build_arp(32'hC0A8_0133);
        send_frame(1'b0);
        answered_next("ARP request for another address", before, value);
        before = responses_seen;
        build_arp(BOARD_IP);
        put16(20, 16'h0002);
        send_frame(1'b0);
        answered_next("ARP reply to the board's address", before, value);
        before = responses_seen;
        build_arp(BOARD_IP);
        put48(0, 48'h02_00_00_00_00_02);
        send_frame(1'b0);
        answered_next("ARP request to another MAC", before, value);

        expect_counts("IPv4 and ARP", 10, 0, 10, 0, 20, 0, 0);
        check(sent_skipped == 0 && sent_next == sent_count, "IPv4 case lost for crossing room");

        // A 256-word read holds the parser off while frames follow at the
        // minimum gap, small writes with two 256-word writes and two ARP
        // requests among them.
        $display("%t receive crossing full", $realtime);
        crossing_start;
        count_base;
        before = proc_writes + mem_writes;
        first_response = responses_seen;
        value = arp_seen;

        sequence_number = sequence_number + 1;
        build_request(8'd1, 8'd255, session, sequence_number, 32'h02000, 16'h4252, 0);
        blocker = sent_count;
        send_frame(1'b0);
        for (i = 0; i < BURST; i = i + 1) begin
            burst_frame[i] = sent_count;
            burst_arp[i]   = i == 8 || i == 30;
            if (burst_arp[i])
                build_arp(BOARD_IP);
            else begin
                sequence_number = sequence_number + 1;
                burst_sequence[i] = sequence_number;
                burst_build(i);
            end
            send_frame(1'b0);
        end

        // the longest wait between two answers is a 256-word request
        k = -1;
        while (k != responses_seen + arp_seen) begin
            k = responses_seen + arp_seen;
            quiet(2500);
        end

        check(sent_seen[blocker], "blocking read lost");
        check(sfd_count == sent_count, "an SFD for every burst frame");
        accepted = 0;
        dropped = 0;
        accepted_arp = 0;
        accepted_requests = 0;
        words = 0;
        for (i = 0; i < BURST; i = i + 1) begin
            seen = sent_seen[burst_frame[i]];
            if (seen != (sfd_room[burst_frame[i]] >= 1519)) begin
                errors = errors + 1;
                $display("%t ERROR: burst frame %0d through the crossing %0d with room %0d at its SFD",
                         $realtime, i, seen, sfd_room[burst_frame[i]]);
            end
            burst_pattern[8 * (BURST - 1 - i) +: 8] = seen ? (burst_arp[i] ? "A" : "+") : "-";
            if (seen)
                accepted = accepted + 1;
            else
                dropped = dropped + 1;
            if (burst_arp[i])
                accepted_arp = accepted_arp + seen;
            else begin
                answered = 0;
                for (k = first_response; k < responses_seen; k = k + 1)
                    if (response_sequence[k % 256] == burst_sequence[i])
                        answered = answered + (response_status[k % 256] == 32'd0 ? 1 : 2);
                written = burst_written(i);
                if (answered != seen || written != (seen ? burst_words(i) : 0)) begin
                    errors = errors + 1;
                    $display("%t ERROR: burst frame %0d through the crossing %0d, answered %0d, %0d words written",
                             $realtime, i, seen, answered, written);
                end
                if (seen) begin
                    accepted_requests = accepted_requests + 1;
                    words = words + burst_words(i);
                end
            end
        end
        $display("%t burst of %0d after a 256-word read: %0s (+ taken, A ARP taken, - dropped), least room %0d",
                 $realtime, BURST, burst_pattern, crossing_min_free);
        for (k = first_response + 1; k < responses_seen; k = k + 1)
            check(response_sequence[k % 256] > response_sequence[(k - 1) % 256], "responses out of order");
        check(responses_seen - first_response == 1 + accepted_requests, "burst responses");
        check(arp_seen - value == accepted_arp, "burst ARP replies");
        check(proc_writes + mem_writes - before == words, "burst register writes");
        check(dropped > 0, "no burst frame dropped");
        check(crossing_min_free < 1519, "crossing never short of a frame's room");
        expect_counts("receive crossing full", 0, accepted_arp, 1 + accepted_requests, 0, 1 + accepted, 0, dropped);

        // the host resends what was lost, then repeats the last resend
        $display("%t dropped requests resent", $realtime);
        before = proc_writes + mem_writes;
        resent = 0;
        words = 0;
        for (i = 0; i < BURST; i = i + 1)
            if (!burst_arp[i] && !sent_seen[burst_frame[i]]) begin
                burst_build(i);
                k = responses_seen;
                send_frame(1'b0);
                wait_response(k);
                check(response_sequence[k % 256] == burst_sequence[i] && response_status[k % 256] == 32'd0,
                      "resent request answered");
                resent = resent + 1;
                words = words + burst_words(i);
            end
        for (i = 0; i < BURST; i = i + 1)
            if (!burst_arp[i] && burst_written(i) != burst_words(i)) begin
                errors = errors + 1;
                $display("%t ERROR: burst request %0d not written after the resend", $realtime, i);
            end
        check(proc_writes + mem_writes - before == words, "resent register writes");
        check(resent > 0, "no request to resend");
        before = proc_writes + mem_writes;
        k = responses_seen;
        send_frame(1'b0);
        wait_response(k);
        check(proc_writes + mem_writes == before, "repeat after the burst executed");
        value = arp_seen;
        build_arp(BOARD_IP);
        send_frame(1'b0);
        quiet(300);
        check(arp_seen == value + 1, "ARP reply after the burst");
        expect_counts("after the resend", 0, 1, resent, 1, resent + 2, 0, 0);
        crossing_check = 1'b0;

        // IHL 0 to 4 in an otherwise good request, header sum over 20 bytes
        $display("%t IPv4 header length under five words", $realtime);
        crossing_start;
        count_base;
        value = arp_seen;
        for (i = 0; i < 5; i = i + 1) begin
            before = responses_seen;
            sequence_number = sequence_number + 1;
            build_request(8'd1, 8'd0, session, sequence_number, 32'h0, 16'h4252, 0);
            put8(14, 8'h40 + i);
            ip_header_sum(20, 1'b1);
            send_frame(1'b0);
            $sformat(label, "request with IHL %0d", i);
            answered_next(label, before, value);
        end
        expect_counts("IHL under 5", 5, 0, 5, 0, 10, 0, 0);
        check(sent_skipped == 0 && sent_next == sent_count, "IHL case lost for crossing room");

        // A slow 256-word read holds the parser off while a 526-byte and a
        // 1,518-byte frame fill the crossing to its last entries. The receive
        // domain alone is then reset, once while the parser waits and once
        // 100 bytes into its read of the full crossing, and a request follows
        // at once.
        for (variant = 0; variant < 2; variant = variant + 1) begin
            $display("%t receive reset with the crossing full, %0s", $realtime,
                     variant ? "parser reading" : "parser waiting");
            crossing_start;
            before = proc_writes + mem_writes;
            first_response = responses_seen;
            bus_delay = 40;
            sequence_number = sequence_number + 1;
            blocker_sequence = sequence_number;
            build_request(8'd1, 8'd255, session, sequence_number, 32'h02000, 16'h4252, 0);
            send_frame(1'b0);
            quiet(20);

            for (k = 0; k < 117; k = k + 1) wr_words[k] = 32'hF111_0000 + k;
            sequence_number = sequence_number + 1;
            build_request(8'd2, 8'd116, session, sequence_number, 32'h02100, 16'h4252, 0);
            filler = sent_count;
            send_frame(1'b0);
            for (k = 0; k < 256; k = k + 1) wr_words[k] = 32'hF222_0000 + k;
            sequence_number = sequence_number + 1;
            build_request(8'd2, 8'd255, session, sequence_number, 32'h02300, 16'h4252, 436);
            check(frame_len == 1518, "longest frame built");
            longest = sent_count;
            send_frame(1'b0);
            quiet(50);
            check(sfd_room[filler] >= 1519 && sfd_room[longest] >= 1519, "both frames taken into the crossing");
            check(crossing_min_free < 60, "crossing full");
            check(responses_seen == first_response, "blocking read still running");
            $display("%t crossing full: room %0d and %0d at the SFDs, %0d entries free", $realtime,
                     sfd_room[filler], sfd_room[longest], crossing_min_free);

            if (variant) begin
                bus_delay = 0;
                wait (dut.rx_rd_valid && dut.rx_rd_ready);
                quiet(100);
            end
            tb_rx_rst = 1'b1;
            #200 tb_rx_rst = 1'b0;
            bus_delay = 0;
            @(negedge rx_rst);
            reset_time = $time;
            sequence_number = sequence_number + 1;
            probe_sequence = sequence_number;
            build_request(8'd1, 8'd0, session, sequence_number, 32'h0, 16'h4252, 0);
            probe_sfd = sfd_count;
            send_frame(1'b0);
            k = 0;
            while (responses_seen < first_response + 2 && k < 40000) begin quiet(1); k = k + 1; end

            // a frame whose SFD came before the crossing reopened is dropped, and the resend is answered
            check(sfd_count == probe_sfd + 1, "SFD of the request after the reset seen");
            first_dropped = !(sfd_open[probe_sfd % 256] && sfd_room[probe_sfd % 256] >= 1519);
            $display("%t request SFD %0d ns after the receive reset ended: crossing %0s, room %0d, %0d responses",
                     $realtime, sfd_time[probe_sfd % 256] - reset_time, first_dropped ? "closed" : "open",
                     sfd_room[probe_sfd % 256], responses_seen - first_response);
            if (first_dropped && responses_seen == first_response + 1) begin
                send_frame(1'b0);
                wait_response(first_response + 1);
            end
            check(responses_seen == first_response + 2, "blocking read and the request after the reset answered");
            check(response_sequence[first_response % 256] == blocker_sequence
                  && response_status[first_response % 256] == 32'd0, "blocking read answered");
            check(response_sequence[(first_response + 1) % 256] == probe_sequence, "request after the reset answered");
            check_response(8'd1, 8'd0, 32'h0, 32'd0);
            check(rd_words[0] == 32'h4246_5031, "ID read after the receive reset");
            check(proc_writes + mem_writes == before, "frames in the crossing at the reset not executed");
            check(!sent_seen[filler] && !sent_seen[longest], "frames in the crossing at the reset not read out whole");
            transact(8'd1, 8'd2, 32'h04000, 32'd0);
            check(rd_words[0] == 2 && rd_words[1] == 0 && rd_words[2] == first_dropped,
                  "receive counters after the reset with the crossing full");
        end

        // a request sent as soon as the crossing reopens
        tb_rx_rst = 1'b1;
        #200 tb_rx_rst = 1'b0;
        @(negedge rx_rst);
        reset_time = $time;
        wait (dut.rx_wr_open === 1'b1);
        reopen_wait = $time - reset_time;
        k = responses_seen;
        sequence_number = sequence_number + 1;
        build_request(8'd1, 8'd0, session, sequence_number, 32'h0, 16'h4252, 0);
        send_frame(1'b0);
        wait_response(k);
        check_response(8'd1, 8'd0, 32'h0, 32'd0);
        check(rd_words[0] == 32'h4246_5031, "ID read right after the crossing reopened");
        $display("%t crossing reopened %0d ns after the receive reset ended", $realtime, reopen_wait);

        // a read of the receive block whose first word meets the reset
        $display("%t receive reset under a receive block read", $realtime);
        sequence_number = sequence_number + 1;
        build_request(8'd1, 8'd2, session, sequence_number, 32'h04000, 16'h4252, 0);
        k = responses_seen;
        before = rx_reset_accesses;
        fork
            send_frame(1'b0);
            begin
                wait (reg_stb && rx_block);
                tb_rx_rst = 1'b1;
                #2000 tb_rx_rst = 1'b0;
            end
        join
        wait_response(k);
        check_response(8'd1, 8'd2, 32'h04000, 32'h0001_0000);
        check(rd_words[0] == 0 && rd_words[1] == 0 && rd_words[2] == 0, "no data from a block in reset");
        wait (rx_rst === 1'b0);
        quiet(50);
        transact(8'd1, 8'd2, 32'h04000, 32'd0);
        check(rd_words[0] == 1 && rd_words[1] == 0 && rd_words[2] == 0, "receive counters after the cut read");
        $display("%t receive block answers during its reset: %0d", $realtime, rx_reset_accesses - before);
        crossing_check = 1'b0;

        $display("%t network reset during an image and a request", $realtime);
        tolerate_frames = 1'b1;
        image_done(4'd6, 4'd5, 16'd11, 1'b0);
        quiet(400);
        sequence_number = sequence_number + 1;
        build_request(8'd1, 8'd255, session, sequence_number, 32'h02000, 16'h4252, 0);
        phy_low = 0;
        fork
            send_frame(1'b0);
            begin
                #2000 tb_rst = 1'b1;
                #100 tb_rst = 1'b0;
            end
        join
        quiet(2000);
        wait (phy_rst_n === 1'b1);
        check(phy_low >= 125, "PHY reset again after the network reset");
        tolerate_frames = 1'b0;
        expect_head = expect_write;
        expect_y = 0;
        image_number = 0;
        release_read = release_write;
        for (k = 0; k < 16; k = k + 1) words_read[k] = 0;
        quiet(200);

        // the replay state went with the reset, so the numbers of the cut
        // request run again
        before = proc_writes;
        wr_words[0] = 32'h8888_8888;
        build_request(8'd2, 8'd0, session, sequence_number, 32'h02030, 16'h4252, 0);
        k = responses_seen;
        send_frame(1'b0);
        wait_response(k);
        check_response(8'd2, 8'd0, 32'h02030, 32'd0);
        check(proc_writes == before + 1, "request after a network reset executed");
        expect_read(32'h0, 32'h4246_5031);
        expect_read(32'h00015, 32'd0);
        wr_words[0] = HOST_IP;
        wr_words[1] = {16'd0, HOST_MAC[47:32]};
        wr_words[2] = HOST_MAC[31:0];
        wr_words[3] = IMAGE_DST;
        transact(8'd2, 8'd3, 32'h7, 32'd0);
        k = images_done;
        image_done(4'd7, 4'd6, 16'd12, 1'b1);
        before = 0;
        while (images_done == k && before < IMAGE_WAIT) begin quiet(1); before = before + 1; end
        check(images_done == k + 1, "image after a network reset, numbered from zero");

        $display("%t image destination changed during an image", $realtime);
        destination_change(0, 4'd8);
        destination_change(1, 4'd10);
        destination_change(2, 4'd12);

        reset_pair(1, 4, 0);
        reset_pair(0, 2, 250);
        reset_pair(2, 1, 0);
        reset_restart(4, 3000);
        check(reset_pulses[3] == 1, "no further receive reset pulse");

        $display("%t far error answers", $realtime);
        far_error = 1'b1;
        for (i = 0; i < 8; i = i + 1) begin
            far_error_rdata = far_codes[i];
            transact(8'd1, 8'd1, 32'h0103F, far_status(far_codes[i]));
            wr_words[0] = 32'd0;
            wr_words[1] = 32'd0;
            transact(8'd2, 8'd1, 32'h0103F, far_status(far_codes[i]));
        end
        far_error = 1'b0;
        transact(8'd1, 8'd1, 32'h0103F, 32'd0);

        quiet(1000);
        $display("frames with a reset in the middle, not checked: %0d", frames_tolerated);
        $display("first frame after a receive reset dropped: %0d", first_frame_dropped);
        $display("frames %0d, responses %0d, images %0d, image packets %0d, releases %0d, PHY accesses %0d",
                 frames_seen, responses_seen, images_done, image_packets, releases, phy_accesses);
        if (errors == 0)
            $display("PASS net_tb IMAGE=%0d PPM=%0d", IMAGE, PPM);
        else
            $display("FAIL net_tb IMAGE=%0d PPM=%0d: %0d errors", IMAGE, PPM, errors);
        $finish;
    end

    initial begin
        #(2_000_000.0 + 10.0 * IMAGE * (60 + IMAGE * 2) * 8.0 * 1.5);
        $display("FAIL net_tb: time-out");
        $finish;
    end

endmodule

`default_nettype wire
