// Frame parser on the network side of the receive crossing
//
// Takes one byte per cycle, keeps the header fields it needs, checks the
// IPv4 header sum on the fly and stores the write data of a register
// request in the bridge's request buffer. When the frame's verdict arrives
// it hands an ARP request or a register request on, or counts the frame
// as ignored. A new frame is started only while 'accept' is high, so the
// request buffer is never written while the bridge still reads it.

`default_nettype none

module net_rx_parse (
    input  wire        clk,
    input  wire        rst,

    input  wire        fifo_valid,
    output wire        fifo_ready,
    input  wire [9:0]  fifo_data,
    input  wire        fifo_open,

    input  wire        accept,
    input  wire [47:0] board_mac,
    input  wire [31:0] board_ip,

    output reg         arp_valid,
    output wire [47:0] arp_mac,
    output wire [31:0] arp_ip,

    output reg         req_valid,
    output reg         req_malformed,
    output wire [47:0] req_mac,
    output wire [31:0] req_ip,
    output wire [15:0] req_port,
    output wire [7:0]  req_op,
    output wire [7:0]  req_count,
    output wire [31:0] req_session,
    output wire [31:0] req_sequence,
    output wire [31:0] req_addr,

    output reg         data_we,
    output reg  [7:0]  data_addr,
    output reg  [31:0] data_word,

    output reg         ignored
);

    localparam REG_PORT = 16'h4246;

    localparam IDLE = 3'd0, FRAME = 3'd1, SETTLE = 3'd2;
    localparam CHECK = 3'd3, CHECK_MORE = 3'd4, DECIDE = 3'd5;

    reg  [2:0]  state;
    reg  [10:0] index;
    reg  [39:0] shift;
    reg         verdict_good;

    // Two-entry input buffer. The crossing's RAM output is slow, so it goes
    // straight into registers, and the frame boundary is decoded from them.
    reg  [9:0]  entry_a, entry_b;
    reg         write_b, read_b;
    reg  [1:0]  level;
    wire        parse_ready;

    wire        in_valid = level != 2'd0;
    wire [9:0]  in_data  = read_b ? entry_b : entry_a;
    wire        fill     = fifo_valid & fifo_ready;
    wire        take     = in_valid & parse_ready;

    assign fifo_ready = level != 2'd2;

    always @(posedge clk) begin
        if (fill && !write_b)
            entry_a <= fifo_data;
        if (fill && write_b)
            entry_b <= fifo_data;
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            level   <= 2'd0;
            write_b <= 1'b0;
            read_b  <= 1'b0;
        end else if (!fifo_open) begin
            level   <= 2'd0;
            write_b <= 1'b0;
            read_b  <= 1'b0;
        end else begin
            level <= level + {1'b0, fill} - {1'b0, take};
            if (fill)
                write_b <= !write_b;
            if (take)
                read_b <= !read_b;
        end
    end

    wire        last_in  = in_data[9];
    wire        good_in  = in_data[9:8] == 2'b10;

    // bytes are registered once more and the fields taken a cycle later
    reg         byte_valid;
    reg  [7:0]  byte_in;
    reg  [10:0] position;

    always @(posedge clk) begin
        byte_valid <= take;
        byte_in    <= in_data[7:0];
        position   <= (state == IDLE) ? 11'd0 : index;
    end

    wire [47:0] field = {shift, byte_in};

    // hold off for the cycle of a hand-over too, before 'accept' has fallen
    assign parse_ready = (state == FRAME) || (state == IDLE && accept && !arp_valid && !req_valid);

    // header fields
    reg [47:0] dst_mac, src_mac;
    reg [15:0] ether_type;
    reg        arp_header_ok;
    reg [15:0] arp_oper;
    reg [47:0] arp_sha;
    reg [31:0] arp_spa, arp_tpa;
    reg [7:0]  ip_version;
    reg [15:0] ip_length;
    reg [13:0] ip_fragment;
    reg [7:0]  ip_protocol;
    reg [31:0] ip_src, ip_dst;
    reg [19:0] ip_sum;
    reg [16:0] ip_sum_fold;
    reg [15:0] ip_sum_folded;
    reg [15:0] udp_src, udp_dst, udp_length;
    reg [15:0] magic;
    reg [7:0]  op, count;
    reg [31:0] session, sequence_number, address;

    // the fields stay put until the next frame, which waits for the bridge
    assign arp_mac      = arp_sha;
    assign arp_ip       = arp_spa;
    assign req_mac      = src_mac;
    assign req_ip       = ip_src;
    assign req_port     = udp_src;
    assign req_op       = op;
    assign req_count    = count;
    assign req_session  = session;
    assign req_sequence = sequence_number;
    assign req_addr     = address;

    always @(posedge clk) begin
        if (byte_valid) begin
            shift <= field[39:0];

            case (position)
                11'd5:  dst_mac <= field;
                11'd11: src_mac <= field;
                11'd13: ether_type <= field[15:0];
                11'd17: arp_header_ok <= field[31:0] == 32'h0001_0800;
                11'd19: arp_header_ok <= arp_header_ok && field[15:0] == 16'h0604;
                11'd21: arp_oper <= field[15:0];
                11'd27: arp_sha <= field;
                11'd31: arp_spa <= field[31:0];
                11'd41: arp_tpa <= field[31:0];
                default: ;
            endcase

            case (position)
                11'd14: ip_version <= byte_in;
                11'd17: ip_length <= field[15:0];
                11'd21: ip_fragment <= field[13:0];
                11'd23: ip_protocol <= byte_in;
                11'd29: ip_src <= field[31:0];
                11'd33: ip_dst <= field[31:0];
                11'd35: udp_src <= field[15:0];
                11'd37: udp_dst <= field[15:0];
                11'd39: udp_length <= field[15:0];
                11'd43: magic <= field[15:0];
                11'd44: op <= byte_in;
                11'd45: count <= byte_in;
                11'd49: session <= field[31:0];
                11'd53: sequence_number <= field[31:0];
                11'd57: address <= field[31:0];
                default: ;
            endcase

            // header sum, folded once the header is in
            if (position == 11'd15)
                ip_sum <= {4'd0, shift[7:0], byte_in};
            else if (position > 11'd15 && position <= 11'd33 && position[0])
                ip_sum <= ip_sum + {4'd0, shift[7:0], byte_in};
        end

        ip_sum_fold   <= {1'b0, ip_sum[15:0]} + {13'd0, ip_sum[19:16]};
        ip_sum_folded <= ip_sum_fold[15:0] + {15'd0, ip_sum_fold[16]};
    end

    // write data
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            data_we   <= 1'b0;
            data_addr <= 8'd0;
            data_word <= 32'd0;
        end else begin
            data_we <= 1'b0;
            if (byte_valid && position >= 11'd58 && position < 11'd58 + 11'd1024 && position[1:0] == 2'b01) begin
                data_we   <= 1'b1;
                data_addr <= (position == 11'd61) ? 8'd0 : data_addr + 1'b1;
                data_word <= field[31:0];
            end
        end
    end

    // verdict
    wire [15:0] payload_length = udp_length - 16'd8;
    wire [15:0] write_length   = 16'd20 + {6'd0, count, 2'b00};

    // verdict in two registered steps after the last field has settled
    reg arp_fields, arp_address, request_header, request_address, request_ports;
    reg lengths_agree, length_fits, magic_good, read_length, write_length_good, op_known;
    reg is_arp, is_request, malformed;

    always @(posedge clk) begin
        arp_fields        <= ether_type == 16'h0806 && arp_header_ok && arp_oper == 16'h0001 && index >= 11'd42;
        arp_address       <= arp_tpa == board_ip && (dst_mac == 48'hFFFF_FFFF_FFFF || dst_mac == board_mac);
        request_header    <= ether_type == 16'h0800 && ip_version == 8'h45 && ip_fragment == 14'd0
                          && ip_protocol == 8'd17 && ip_sum_folded == 16'hFFFF;
        request_address   <= dst_mac == board_mac && ip_dst == board_ip;
        request_ports     <= udp_dst == REG_PORT && udp_length >= 16'd24;
        lengths_agree     <= ip_length == udp_length + 16'd20;
        length_fits       <= {5'd0, index} >= ip_length + 16'd14;
        magic_good        <= magic == 16'h4252;
        read_length       <= payload_length == 16'd16;
        write_length_good <= payload_length == write_length;
        op_known          <= op == 8'd1 || op == 8'd2;

        is_arp     <= arp_fields && arp_address;
        is_request <= request_header && request_address && request_ports && lengths_agree && length_fits;
        malformed  <= !magic_good || !op_known || (op == 8'd1 && !read_length) || (op == 8'd2 && !write_length_good);
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state         <= IDLE;
            index         <= 11'd0;
            verdict_good  <= 1'b0;
            arp_valid     <= 1'b0;
            req_valid     <= 1'b0;
            req_malformed <= 1'b0;
            ignored       <= 1'b0;
        end else begin
            arp_valid <= 1'b0;
            req_valid <= 1'b0;
            ignored   <= 1'b0;

            case (state)
                IDLE:
                    if (take) begin
                        index <= 11'd1;
                        state <= last_in ? SETTLE : FRAME;
                        verdict_good <= good_in;
                    end

                FRAME:
                    if (!fifo_open)
                        state <= IDLE;
                    else if (take) begin
                        if (index != 11'h7FF)
                            index <= index + 1'b1;
                        if (last_in) begin
                            state        <= SETTLE;
                            verdict_good <= good_in;
                        end
                    end

                SETTLE:
                    state <= CHECK;

                CHECK:
                    state <= CHECK_MORE;

                CHECK_MORE:
                    state <= DECIDE;

                DECIDE: begin
                    state <= IDLE;
                    if (verdict_good) begin
                        if (is_arp)
                            arp_valid <= 1'b1;
                        else if (is_request) begin
                            req_valid     <= 1'b1;
                            req_malformed <= malformed;
                        end else
                            ignored <= 1'b1;
                    end
                end

                default: state <= IDLE;
            endcase
        end
    end

endmodule

`default_nettype wire
