// Transmit arbiter, frame builder and MAC
//
// ARP replies go first, then register responses, then image packets, and a
// frame is granted only when the previous one and its gap are done. The
// 42-byte Ethernet, IPv4 and UDP header (or the ARP reply) is picked byte by
// byte from the fields latched at the grant, with the header sum worked out
// during the preamble, and the payload follows from the granted source's
// words. A source answers a payload word index three cycles later and we take
// each word four cycles after asking, so no handshake is needed. Every UDP
// payload here is at least 20 bytes, so only ARP replies need padding.

`default_nettype none

module net_tx (
    input  wire        clk,
    input  wire        rst,

    input  wire [47:0] board_mac,
    input  wire [31:0] board_ip,

    input  wire        arp_valid,
    input  wire [47:0] arp_mac,
    input  wire [31:0] arp_ip,
    output reg         arp_start,

    input  wire        resp_valid,
    input  wire [47:0] resp_mac,
    input  wire [31:0] resp_ip,
    input  wire [15:0] resp_port,
    input  wire [47:0] resp_src_mac,
    input  wire [31:0] resp_src_ip,
    input  wire [15:0] resp_length,
    output reg         resp_start,
    output reg         resp_done,
    input  wire [31:0] resp_data,

    input  wire        image_valid,
    input  wire [47:0] image_mac,
    input  wire [31:0] image_ip,
    input  wire [15:0] image_port,
    input  wire [15:0] image_length,
    output reg         image_start,
    output reg         image_done,
    input  wire [31:0] image_data,

    output reg  [8:0]  pay_index,

    output wire [9:0]  rgmii_txd_ddr
);

    localparam REG_PORT   = 16'h4246;
    localparam IMAGE_PORT = 16'h4247;

    localparam IDLE = 3'd0, PRE = 3'd1, HDR = 3'd2, PAY = 3'd3, PAD = 3'd4, FCS = 3'd5, GAP = 3'd6;
    localparam SOURCE_ARP = 2'd0, SOURCE_RESP = 2'd1, SOURCE_IMAGE = 2'd2;

    localparam KIND_PRE = 2'd0, KIND_DATA = 2'd1, KIND_FCS = 2'd2;

    reg [2:0]  phase;
    reg [1:0]  source;
    reg [5:0]  count;
    reg [10:0] left;
    reg        at_end;

    // granted frame
    reg [47:0] dst_mac, src_mac;
    reg [31:0] dst_ip, src_ip;
    reg [15:0] dst_port, src_port;
    reg [15:0] length;

    // lengths and header sum, settled within the preamble
    reg [15:0] ip_length, udp_length;
    reg [8:0]  last_word;
    reg [16:0] sum_fixed, sum_src, sum_dst;
    reg [18:0] sum_all;
    reg [16:0] sum_fold;
    reg [15:0] header_sum;

    always @(posedge clk) begin
        ip_length  <= length + 16'd28;
        udp_length <= length + 16'd8;
        last_word  <= length[10:2] - 1'b1;
        sum_fixed  <= 17'h0C511 + ip_length;
        sum_src    <= src_ip[31:16] + src_ip[15:0];
        sum_dst    <= dst_ip[31:16] + dst_ip[15:0];
        sum_all    <= {2'b00, sum_fixed} + {2'b00, sum_src} + {2'b00, sum_dst};
        sum_fold   <= {1'b0, sum_all[15:0]} + {14'd0, sum_all[18:16]};
        header_sum <= ~(sum_fold[15:0] + sum_fold[16]);
    end

    wire [335:0] udp_header = {dst_mac, src_mac, 16'h0800,
                               8'h45, 8'h00, ip_length, 16'h0000, 16'h4000, 8'h40, 8'h11, header_sum,
                               src_ip, dst_ip,
                               src_port, dst_port, udp_length, 16'h0000};

    wire [335:0] arp_header = {dst_mac, src_mac, 16'h0806,
                               16'h0001, 16'h0800, 8'h06, 8'h04, 16'h0002,
                               src_mac, src_ip, dst_mac, dst_ip};

    // Header bytes are picked in two registered steps, eight bytes of each
    // group by count[2:0] and then the group by count[5:3], so the byte on
    // the wire trails count by two cycles.
    wire [383:0] udp_bytes = {udp_header, 48'd0};
    wire [383:0] arp_bytes = {arp_header, 48'd0};
    wire         is_arp    = source == SOURCE_ARP;

    reg [2:0]  group;
    reg [7:0]  header_byte;

    genvar g;
    generate
        for (g = 0; g < 6; g = g + 1) begin : header_group
            reg [7:0] group_byte;

            always @(posedge clk)
                case (count[2:0])
                    3'd0: group_byte <= is_arp ? arp_bytes[383 - 64 * g -: 8] : udp_bytes[383 - 64 * g -: 8];
                    3'd1: group_byte <= is_arp ? arp_bytes[375 - 64 * g -: 8] : udp_bytes[375 - 64 * g -: 8];
                    3'd2: group_byte <= is_arp ? arp_bytes[367 - 64 * g -: 8] : udp_bytes[367 - 64 * g -: 8];
                    3'd3: group_byte <= is_arp ? arp_bytes[359 - 64 * g -: 8] : udp_bytes[359 - 64 * g -: 8];
                    3'd4: group_byte <= is_arp ? arp_bytes[351 - 64 * g -: 8] : udp_bytes[351 - 64 * g -: 8];
                    3'd5: group_byte <= is_arp ? arp_bytes[343 - 64 * g -: 8] : udp_bytes[343 - 64 * g -: 8];
                    3'd6: group_byte <= is_arp ? arp_bytes[335 - 64 * g -: 8] : udp_bytes[335 - 64 * g -: 8];
                    3'd7: group_byte <= is_arp ? arp_bytes[327 - 64 * g -: 8] : udp_bytes[327 - 64 * g -: 8];
                endcase
        end
    endgenerate

    always @(posedge clk) begin
        group <= count[5:3];
        case (group)
            3'd0: header_byte <= header_group[0].group_byte;
            3'd1: header_byte <= header_group[1].group_byte;
            3'd2: header_byte <= header_group[2].group_byte;
            3'd3: header_byte <= header_group[3].group_byte;
            3'd4: header_byte <= header_group[4].group_byte;
            default: header_byte <= header_group[5].group_byte;
        endcase
    end

    reg [31:0] word;

    wire [31:0] pay_data  = (source == SOURCE_RESP) ? resp_data : image_data;
    wire        load_word = (phase == HDR && at_end && source != SOURCE_ARP)
                         || (phase == PAY && count[1:0] == 2'd3 && !at_end);

    // byte stream
    reg        stream_en;
    reg [1:0]  stream_kind;
    reg [7:0]  stream_byte;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            phase       <= IDLE;
            source      <= SOURCE_ARP;
            count       <= 6'd0;
            left        <= 11'd0;
            at_end      <= 1'b0;
            dst_mac     <= 48'd0;
            src_mac     <= 48'd0;
            dst_ip      <= 32'd0;
            src_ip      <= 32'd0;
            dst_port    <= 16'd0;
            src_port    <= 16'd0;
            length      <= 16'd0;
            word        <= 32'd0;
            pay_index   <= 9'd0;
            arp_start   <= 1'b0;
            resp_start  <= 1'b0;
            resp_done   <= 1'b0;
            image_start <= 1'b0;
            image_done  <= 1'b0;
            stream_en   <= 1'b0;
            stream_kind <= KIND_PRE;
            stream_byte <= 8'd0;
        end else begin
            arp_start   <= 1'b0;
            resp_start  <= 1'b0;
            resp_done   <= 1'b0;
            image_start <= 1'b0;
            image_done  <= 1'b0;
            stream_en   <= 1'b0;
            stream_kind <= KIND_DATA;
            stream_byte <= 8'd0;

            // every phase counts down, and at_end marks its last cycle
            left   <= left - 1'b1;
            at_end <= left == 11'd1;
            count  <= count + 1'b1;

            if (load_word) begin
                word      <= pay_data;
                pay_index <= pay_index + 1'b1;
                if (pay_index == last_word) begin
                    resp_done  <= source == SOURCE_RESP;
                    image_done <= source == SOURCE_IMAGE;
                end
            end

            case (phase)
                IDLE: begin
                    // count reaches zero two cycles before the header
                    count     <= 6'd58;
                    pay_index <= 9'd0;
                    left      <= 11'd7;
                    at_end    <= 1'b0;
                    if (arp_valid) begin
                        phase     <= PRE;
                        source    <= SOURCE_ARP;
                        arp_start <= 1'b1;
                        dst_mac   <= arp_mac;
                        src_mac   <= board_mac;
                        dst_ip    <= arp_ip;
                        src_ip    <= board_ip;
                        length    <= 16'd0;
                    end else if (resp_valid) begin
                        phase      <= PRE;
                        source     <= SOURCE_RESP;
                        resp_start <= 1'b1;
                        dst_mac    <= resp_mac;
                        src_mac    <= resp_src_mac;
                        dst_ip     <= resp_ip;
                        src_ip     <= resp_src_ip;
                        dst_port   <= resp_port;
                        src_port   <= REG_PORT;
                        length     <= resp_length;
                    end else if (image_valid) begin
                        phase       <= PRE;
                        source      <= SOURCE_IMAGE;
                        image_start <= 1'b1;
                        dst_mac     <= image_mac;
                        src_mac     <= board_mac;
                        dst_ip      <= image_ip;
                        src_ip      <= board_ip;
                        dst_port    <= image_port;
                        src_port    <= IMAGE_PORT;
                        length      <= image_length;
                    end
                end

                PRE: begin
                    stream_en   <= 1'b1;
                    stream_kind <= KIND_PRE;
                    stream_byte <= at_end ? 8'hD5 : 8'h55;
                    if (at_end) begin
                        phase  <= HDR;
                        left   <= 11'd41;
                        at_end <= 1'b0;
                    end
                end

                HDR: begin
                    stream_en   <= 1'b1;
                    stream_byte <= header_byte;
                    if (at_end) begin
                        phase  <= (source == SOURCE_ARP) ? PAD : PAY;
                        count  <= 6'd0;
                        left   <= (source == SOURCE_ARP) ? 11'd17 : length[10:0] - 1'b1;
                        at_end <= 1'b0;
                    end
                end

                PAY: begin
                    stream_en   <= 1'b1;
                    stream_byte <= word[31:24];
                    if (!load_word)
                        word <= {word[23:0], 8'h00};
                    if (at_end) begin
                        phase  <= FCS;
                        left   <= 11'd3;
                        at_end <= 1'b0;
                    end
                end

                PAD: begin
                    stream_en <= 1'b1;
                    if (at_end) begin
                        phase  <= FCS;
                        left   <= 11'd3;
                        at_end <= 1'b0;
                    end
                end

                FCS: begin
                    stream_en   <= 1'b1;
                    stream_kind <= KIND_FCS;
                    if (at_end) begin
                        phase  <= GAP;
                        left   <= 11'd11;
                        at_end <= 1'b0;
                    end
                end

                GAP:
                    if (at_end)
                        phase <= IDLE;

                default: phase <= IDLE;
            endcase
        end
    end

    // MAC output stage
    reg        tx_en;
    reg [7:0]  tx_byte;
    reg [31:0] crc;
    wire [31:0] crc_next;

    net_crc32 frame_check (.crc(crc), .data(stream_byte), .next(crc_next));

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            tx_en   <= 1'b0;
            tx_byte <= 8'd0;
            crc     <= 32'hFFFFFFFF;
        end else begin
            tx_en   <= stream_en;
            tx_byte <= stream_byte;
            if (stream_en) begin
                case (stream_kind)
                    KIND_PRE:  crc <= 32'hFFFFFFFF;
                    KIND_DATA: crc <= crc_next;
                    default: begin
                        tx_byte <= ~crc[7:0];
                        crc     <= {8'h00, crc[31:8]};
                    end
                endcase
            end
        end
    end

    assign rgmii_txd_ddr = {tx_en, tx_en, tx_byte[7:4], tx_byte[3:0]};

endmodule

`default_nettype wire
