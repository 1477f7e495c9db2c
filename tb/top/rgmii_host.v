// Ethernet PHY and host: register requests out, responses and image rows in
`timescale 1ns / 1ps

// The PHY side drives RXC at 125 MHz offset by +rxc_ppm, with a triangular
// drift of +rxc_drift_ppm peak over +rxc_drift_us, and the data a quarter
// period ahead of each clock edge, as a PHY with its receive delay on does.
// Frames from the board are sampled on both edges of its TXC and checked
// for preamble, FCS, IPv4 header checksum and UDP length and checksum.
// Image rows are compared pixel by pixel with images.hex as they arrive.
// A case sent again comes back with its rotation numbers raised by a
// multiple of ROTATIONS, and its images are filed under that pass.
module rgmii_host #(
    parameter IMAGE = 16,
    parameter IMAGES = 3,
    parameter ROTATIONS = 3,
    parameter IMAGES_FILE = "images.hex",
    parameter IMAGE_LIST = "images.txt",
    parameter PASSES = 4
) (
    output reg       rgmii_rxc,
    output reg       rgmii_rx_ctl,
    output reg [3:0] rgmii_rxd,
    input            rgmii_txc,
    input            rgmii_tx_ctl,
    input      [3:0] rgmii_txd,
    input            phy_rst_n
);
    localparam [47:0] HOST_MAC   = 48'h02_00_00_00_00_AA;
    localparam [31:0] HOST_IP    = 32'hC0A8_010A;
    localparam [15:0] HOST_PORT  = 16'd40000;
    localparam [15:0] REG_PORT   = 16'd16966;
    localparam [15:0] IMAGE_PORT = 16'd16967;
    localparam [15:0] HOST_REG_PORT = 16'd40001;

    reg [47:0] board_mac;
    reg [31:0] board_ip;

    // expected images
    reg [15:0] expected [0:IMAGES*IMAGE*IMAGE-1];
    integer    expected_rotation [0:IMAGES-1];
    integer    expected_row      [0:IMAGES-1];
    integer    expected_flags    [0:IMAGES-1];
    reg        row_seen [0:PASSES*IMAGES*IMAGE-1];
    integer    rows_in_image [0:PASSES*IMAGES-1];
    integer    rows_to_second [0:PASSES*IMAGES-1];

    // A second image destination on the same wire, which a scenario can
    // move the board to. It equals the host's own until a scenario sets it.
    reg [47:0] second_mac;
    reg [31:0] second_ip;
    reg [15:0] second_port;
    integer    second_packets;

    // results for the bench
    integer images_complete;
    integer image_rows;
    integer pixel_errors;
    integer packet_errors;
    integer duplicate_rows;
    integer unexpected_rows;
    integer flag_errors;
    integer flagged_rows;
    integer responses;
    integer frames_received;
    integer last_image_sequence;
    integer sequence_rows;
    integer sequence_wanted;
    integer arp_replies;
    reg     strict_sequence;
    integer dropped_rotation;

    integer list_file, scanned, k, rotation_value, row_value, flags_value;
    integer character;
    integer first_rotation;

    initial begin
        board_mac = 48'h02_00_00_00_00_01;
        first_rotation = 0;
        second_mac = HOST_MAC;
        second_ip = HOST_IP;
        second_port = HOST_PORT;
        second_packets = 0;
        board_ip = 32'hC0A8_0132;
        $readmemh(IMAGES_FILE, expected);
        list_file = $fopen(IMAGE_LIST, "r");
        if (list_file == 0) begin
            $display("FATAL rgmii_host: cannot open %0s", IMAGE_LIST);
            $finish;
        end
        // rotation, detector row and header flags in decimal, one image per
        // line; lines starting with '/' are comments
        k = 0;
        character = $fgetc(list_file);
        while (k < IMAGES && character != -1) begin
            if (character == "/") begin
                while (character != -1 && character != 10)
                    character = $fgetc(list_file);
            end else if (character >= "0" && character <= "9") begin
                rotation_value = 0;
                while (character >= "0" && character <= "9") begin
                    rotation_value = 10 * rotation_value + character - "0";
                    character = $fgetc(list_file);
                end
                while (character == " ")
                    character = $fgetc(list_file);
                row_value = 0;
                while (character >= "0" && character <= "9") begin
                    row_value = 10 * row_value + character - "0";
                    character = $fgetc(list_file);
                end
                while (character == " ")
                    character = $fgetc(list_file);
                if (character < "0" || character > "9") begin
                    $display("FATAL rgmii_host: %0s line %0d has no header flags", IMAGE_LIST, k + 2);
                    $finish;
                end
                flags_value = 0;
                while (character >= "0" && character <= "9") begin
                    flags_value = 10 * flags_value + character - "0";
                    character = $fgetc(list_file);
                end
                expected_rotation[k] = rotation_value;
                expected_row[k] = row_value;
                expected_flags[k] = flags_value;
                k = k + 1;
            end else begin
                character = $fgetc(list_file);
            end
        end
        if (k != IMAGES) begin
            $display("FATAL rgmii_host: %0s has fewer than %0d images", IMAGE_LIST, IMAGES);
            $finish;
        end
        $fclose(list_file);
        clear_images;
        pixel_errors = 0;
        packet_errors = 0;
        unexpected_rows = 0;
        flag_errors = 0;
        flagged_rows = 0;
        responses = 0;
        frames_received = 0;
        last_image_sequence = -1;
        sequence_rows = 0;
        arp_replies = 0;
        strict_sequence = 1'b1;
        dropped_rotation = -1;
    end

    task clear_images;
        integer n;
        begin
            for (n = 0; n < PASSES * IMAGES * IMAGE; n = n + 1)
                row_seen[n] = 1'b0;
            for (n = 0; n < PASSES * IMAGES; n = n + 1) begin
                rows_in_image[n] = 0;
                rows_to_second[n] = 0;
            end
            images_complete = 0;
            image_rows = 0;
            duplicate_rows = 0;
        end
    endtask

    // images of one pass, all complete
    function integer pass_complete(input integer pass);
        integer n;
        begin
            pass_complete = 1;
            for (n = 0; n < IMAGES; n = n + 1)
                if (rows_in_image[pass * IMAGES + n] != IMAGE && expected_rotation[n] + pass * ROTATIONS != dropped_rotation)
                    pass_complete = 0;
        end
    endfunction

    // ------------------------------------------------------------------
    // CRC-32 of Ethernet, reflected, one byte at a time

    function [31:0] crc_byte(input [31:0] crc, input [7:0] value);
        integer b;
        reg [31:0] c;
        begin
            c = crc;
            for (b = 0; b < 8; b = b + 1)
                c = (c[0] ^ value[b]) ? (c >> 1) ^ 32'hEDB88320 : c >> 1;
            crc_byte = c;
        end
    endfunction

    // ------------------------------------------------------------------
    // PHY receive side (host to board)

    reg [7:0] tx_frame [0:2047];
    integer   tx_length;
    reg       tx_pending;
    reg [7:0] wire_bytes [0:2047];
    integer   wire_length;

    real rxc_ppm, rxc_drift_ppm, rxc_drift_us;
    real half_period;

    function real rxc_offset(input real t);
        real phase;
        begin
            if (rxc_drift_ppm == 0.0) begin
                rxc_offset = rxc_ppm;
            end else begin
                phase = t / (rxc_drift_us * 1000.0);
                phase = phase - $floor(phase);
                if (phase < 0.5)
                    rxc_offset = rxc_ppm - rxc_drift_ppm + 4.0 * rxc_drift_ppm * phase;
                else
                    rxc_offset = rxc_ppm + 3.0 * rxc_drift_ppm - 4.0 * rxc_drift_ppm * phase;
            end
        end
    endfunction

    integer wire_index;
    integer gap;
    integer gap_bytes;
    real    frame_start_time;
    reg [7:0] byte_now;
    reg       dv_now;
    reg [31:0] fcs;

    initial begin
        if (!$value$plusargs("rxc_ppm=%f", rxc_ppm)) rxc_ppm = 0.0;
        if (!$value$plusargs("rxc_drift_ppm=%f", rxc_drift_ppm)) rxc_drift_ppm = 0.0;
        if (!$value$plusargs("rxc_drift_us=%f", rxc_drift_us)) rxc_drift_us = 300.0;
        rgmii_rxc = 1'b0;
        rgmii_rx_ctl = 1'b0;
        rgmii_rxd = 4'd0;
        tx_pending = 1'b0;
        wire_length = 0;
        wire_index = 0;
        gap = 12;
        gap_bytes = 12;
        #3;
        forever begin
            // next byte on the wire
            if (wire_index == wire_length && tx_pending && gap >= gap_bytes && phy_rst_n) begin
                wire_length = 0;
                for (k = 0; k < 7; k = k + 1) begin
                    wire_bytes[wire_length] = 8'h55;
                    wire_length = wire_length + 1;
                end
                wire_bytes[wire_length] = 8'hD5;
                wire_length = wire_length + 1;
                fcs = 32'hFFFFFFFF;
                for (k = 0; k < tx_length; k = k + 1) begin
                    wire_bytes[wire_length] = tx_frame[k];
                    fcs = crc_byte(fcs, tx_frame[k]);
                    wire_length = wire_length + 1;
                end
                for (k = tx_length; k < 60; k = k + 1) begin
                    wire_bytes[wire_length] = 8'h00;
                    fcs = crc_byte(fcs, 8'h00);
                    wire_length = wire_length + 1;
                end
                fcs = ~fcs;
                for (k = 0; k < 4; k = k + 1) begin
                    wire_bytes[wire_length] = fcs[8*k +: 8];
                    wire_length = wire_length + 1;
                end
                wire_index = 0;
                frame_start_time = $realtime;
                tx_pending = 1'b0;
            end
            if (wire_index < wire_length) begin
                byte_now = wire_bytes[wire_index];
                dv_now = 1'b1;
                wire_index = wire_index + 1;
                gap = 0;
            end else begin
                byte_now = 8'h00;
                dv_now = 1'b0;
                if (gap < 100000)
                    gap = gap + 1;
            end

            // low nibble and RX_DV before the rising edge, high nibble and
            // RX_DV xor RX_ER before the falling edge
            half_period = 4.0 / (1.0 + rxc_offset($realtime) * 1.0e-6);
            rgmii_rxd = byte_now[3:0];
            rgmii_rx_ctl = dv_now;
            #(half_period / 2.0);
            rgmii_rxc = 1'b1;
            #(half_period / 2.0);
            rgmii_rxd = byte_now[7:4];
            rgmii_rx_ctl = dv_now;
            #(half_period / 2.0);
            rgmii_rxc = 1'b0;
            #(half_period / 2.0);
        end
    end

    task send_frame;
        begin
            wait (!tx_pending && wire_index == wire_length);
            tx_pending = 1'b1;
            wait (!tx_pending);
        end
    endtask

    // ------------------------------------------------------------------
    // frame building

    reg [15:0] ip_id;
    initial ip_id = 16'h1000;

    function [15:0] fold(input [31:0] sum);
        reg [31:0] s;
        begin
            s = sum;
            s = (s & 32'hFFFF) + (s >> 16);
            s = (s & 32'hFFFF) + (s >> 16);
            fold = s[15:0];
        end
    endfunction

    // UDP to the board from the host register port, payload already in
    // tx_frame[42 ..]
    task build_udp(input integer payload_length, input [15:0] destination_port);
        integer n;
        reg [31:0] sum;
        reg [15:0] checksum;
        begin
            for (n = 0; n < 6; n = n + 1) begin
                tx_frame[n] = board_mac[47 - 8*n -: 8];
                tx_frame[6 + n] = HOST_MAC[47 - 8*n -: 8];
            end
            tx_frame[12] = 8'h08;
            tx_frame[13] = 8'h00;

            // IPv4 header
            tx_frame[14] = 8'h45;
            tx_frame[15] = 8'h00;
            {tx_frame[16], tx_frame[17]} = 20 + 8 + payload_length;
            {tx_frame[18], tx_frame[19]} = ip_id;
            ip_id = ip_id + 1;
            tx_frame[20] = 8'h40;
            tx_frame[21] = 8'h00;
            tx_frame[22] = 8'd64;
            tx_frame[23] = 8'd17;
            tx_frame[24] = 8'h00;
            tx_frame[25] = 8'h00;
            {tx_frame[26], tx_frame[27], tx_frame[28], tx_frame[29]} = HOST_IP;
            {tx_frame[30], tx_frame[31], tx_frame[32], tx_frame[33]} = board_ip;
            sum = 0;
            for (n = 14; n < 34; n = n + 2)
                sum = sum + {tx_frame[n], tx_frame[n + 1]};
            checksum = ~fold(sum);
            {tx_frame[24], tx_frame[25]} = checksum;

            // UDP header and checksum over the pseudo-header
            {tx_frame[34], tx_frame[35]} = HOST_REG_PORT;
            {tx_frame[36], tx_frame[37]} = destination_port;
            {tx_frame[38], tx_frame[39]} = 8 + payload_length;
            tx_frame[40] = 8'h00;
            tx_frame[41] = 8'h00;
            if (payload_length % 2)
                tx_frame[42 + payload_length] = 8'h00;
            sum = HOST_IP[31:16] + HOST_IP[15:0] + board_ip[31:16] + board_ip[15:0] + 17 + 8 + payload_length;
            for (n = 34; n < 42 + payload_length; n = n + 2)
                sum = sum + {tx_frame[n], tx_frame[n + 1]};
            checksum = ~fold(sum);
            if (checksum == 16'h0000)
                checksum = 16'hFFFF;
            {tx_frame[40], tx_frame[41]} = checksum;
            tx_length = 42 + payload_length;
        end
    endtask

    // ------------------------------------------------------------------
    // register requests

    reg  [31:0] session;
    reg  [31:0] sequence_number;
    reg  [31:0] request_words  [0:255];
    reg  [31:0] response_words [0:255];
    reg  [7:0]  response_bytes [0:1100];
    integer     response_length;
    reg  [7:0]  saved_bytes [0:1100];
    integer     saved_length;
    reg         drop_responses;
    integer     dropped_responses;
    reg  [31:0] response_status;
    reg  [7:0]  response_operation;
    reg  [31:0] response_session;
    reg  [31:0] response_sequence;
    integer     timeout_us;
    reg         response_valid [0:15];
    reg  [31:0] response_table_session [0:15];
    reg  [31:0] response_table_sequence [0:15];
    reg  [31:0] response_table_status [0:15];
    real        response_time [0:15];
    real        response_start_time [0:15];

    initial begin
        if (!$value$plusargs("session=%h", session)) session = 32'h5EED_0001;
        sequence_number = 32'd1;
        drop_responses = 1'b0;
        dropped_responses = 0;
        response_length = 0;
        timeout_us = 200;
        for (k = 0; k < 16; k = k + 1)
            response_valid[k] = 1'b0;
    end

    // one request on the wire; returns once its first byte is sent
    task send_request_body(input [7:0] operation, input [19:0] first_address, input integer count,
                      input [31:0] request_session, input [31:0] request_sequence);
        integer n;
        begin
            tx_frame[42] = 8'h42;
            tx_frame[43] = 8'h52;
            tx_frame[44] = operation;
            tx_frame[45] = count - 1;
            {tx_frame[46], tx_frame[47], tx_frame[48], tx_frame[49]} = request_session;
            {tx_frame[50], tx_frame[51], tx_frame[52], tx_frame[53]} = request_sequence;
            {tx_frame[54], tx_frame[55], tx_frame[56], tx_frame[57]} = {12'd0, first_address};
            if (operation == 8'd2)
                for (n = 0; n < count; n = n + 1)
                    {tx_frame[58 + 4*n], tx_frame[59 + 4*n], tx_frame[60 + 4*n], tx_frame[61 + 4*n]} = request_words[n];
            build_udp(operation == 8'd2 ? 16 + 4 * count : 16, REG_PORT);
            send_frame;
        end
    endtask

    // the response with these numbers, received since the request was sent
    task wait_response_body(input [31:0] request_session, input [31:0] request_sequence, input real since,
                       output [31:0] status, output reg ok);
        integer slot;
        real started;
        begin
            slot = request_sequence % 16;
            ok = 1'b0;
            status = 32'hFFFF_FFFF;
            started = $realtime;
            while (!ok && $realtime - started < timeout_us * 1000.0) begin
                if (response_valid[slot] && response_table_session[slot] == request_session &&
                    response_table_sequence[slot] == request_sequence && response_time[slot] >= since)
                    ok = 1'b1;
                else
                    #20;
            end
            if (ok)
                status = response_table_status[slot];
        end
    endtask

    // request and response, resent after each time-out
    task request_body(input [7:0] operation, input [19:0] first_address, input integer count,
                      input [31:0] request_session, input [31:0] request_sequence,
                      input integer tries, output [31:0] status, output reg ok);
        integer attempt;
        real sent;
        begin
            ok = 1'b0;
            status = 32'hFFFF_FFFF;
            for (attempt = 0; attempt < tries && !ok; attempt = attempt + 1) begin
                sent = $realtime;
                send_request_body(operation, first_address, count, request_session, request_sequence);
                wait_response_body(request_session, request_sequence, sent, status, ok);
            end
            if (ok && response_operation != (operation | 8'h80)) begin
                $display("ERROR rgmii_host: response operation %h to request %h", response_operation, operation);
                packet_errors = packet_errors + 1;
            end
        end
    endtask

    // ------------------------------------------------------------------
    // frames from the board

    reg [7:0] rx_bytes [0:2047];
    integer   rx_count;
    reg       rx_active;
    reg [3:0] low_nibble;
    reg       low_enable;
    reg       high_enable;
    reg       txc_running;
    real      rx_start_time;

    initial begin
        rx_count = 0;
        rx_active = 1'b0;
    end

    always @(posedge rgmii_txc) begin
        low_nibble = rgmii_txd;
        low_enable = rgmii_tx_ctl;
    end

    always @(negedge rgmii_txc) begin
        high_enable = low_enable ^ rgmii_tx_ctl;
        if (^{low_enable, rgmii_tx_ctl} === 1'bx) begin
            if (rx_active || frames_received > 0) begin
                $display("ERROR rgmii_host: TX_CTL is X or Z at %0.1f ns", $realtime);
                packet_errors = packet_errors + 1;
            end
        end else if (low_enable) begin
            if (high_enable)
                packet_errors = packet_errors + 1;
            if (!rx_active)
                rx_start_time = $realtime;
            if (rx_count < 2048)
                rx_bytes[rx_count] = {rgmii_txd, low_nibble};
            rx_count = rx_count + 1;
            rx_active = 1'b1;
        end else if (rx_active) begin
            rx_active = 1'b0;
            take_frame;
            rx_count = 0;
        end else begin
            rx_count = 0;
        end
    end

    reg [31:0] check_fcs;
    integer    start, n, length, ip_length, udp_length, payload;
    reg [31:0] sum;
    reg [15:0] source_port, destination_port, ethertype;
    reg [47:0] frame_mac;
    reg [31:0] frame_ip;
    integer    image_destination;

    task packet_error(input [8*64-1:0] what);
        begin
            packet_errors = packet_errors + 1;
            $display("ERROR rgmii_host at %0.1f ns: %0s", $realtime, what);
        end
    endtask

    task take_frame;
        begin
            frames_received = frames_received + 1;
            start = 0;
            while (start < rx_count && rx_bytes[start] == 8'h55)
                start = start + 1;
            if (start != 7 || rx_bytes[start] != 8'hD5) begin
                packet_error("bad preamble or start of frame");
            end else begin
                start = start + 1;
                length = rx_count - start;
                check_fcs = 32'hFFFFFFFF;
                for (n = 0; n < length - 4; n = n + 1)
                    check_fcs = crc_byte(check_fcs, rx_bytes[start + n]);
                check_fcs = ~check_fcs;
                if (length < 64)
                    packet_error("frame shorter than 64 bytes");
                else if ({rx_bytes[start + length - 1], rx_bytes[start + length - 2],
                          rx_bytes[start + length - 3], rx_bytes[start + length - 4]} != check_fcs)
                    packet_error("bad FCS");
                else
                    take_ethernet;
            end
        end
    endtask

    task take_ethernet;
        begin
            ethertype = {rx_bytes[start + 12], rx_bytes[start + 13]};
            if (ethertype == 16'h0806) begin
                // ARP reply: sender MAC and IP must be the board's
                if ({rx_bytes[start + 20], rx_bytes[start + 21]} == 16'd2 &&
                    {rx_bytes[start + 22], rx_bytes[start + 23], rx_bytes[start + 24],
                     rx_bytes[start + 25], rx_bytes[start + 26], rx_bytes[start + 27]} == board_mac &&
                    {rx_bytes[start + 28], rx_bytes[start + 29], rx_bytes[start + 30], rx_bytes[start + 31]} == board_ip)
                    arp_replies = arp_replies + 1;
                else
                    packet_error("ARP frame that is not a correct reply");
            end else if (ethertype != 16'h0800) begin
                packet_error("frame that is neither IPv4 nor ARP");
            end else begin
                for (n = 0; n < 6; n = n + 1)
                    frame_mac[47 - 8*n -: 8] = rx_bytes[start + n];
                frame_ip = {rx_bytes[start + 30], rx_bytes[start + 31], rx_bytes[start + 32], rx_bytes[start + 33]};
                source_port = {rx_bytes[start + 34], rx_bytes[start + 35]};
                destination_port = {rx_bytes[start + 36], rx_bytes[start + 37]};

                // image packets go to the host or to the second destination
                image_destination = -1;
                if (source_port == IMAGE_PORT && frame_mac == HOST_MAC && frame_ip == HOST_IP && destination_port == HOST_PORT)
                    image_destination = 0;
                else if (source_port == IMAGE_PORT && frame_mac == second_mac && frame_ip == second_ip &&
                         destination_port == second_port)
                    image_destination = 1;

                sum = 0;
                for (n = 14; n < 34; n = n + 2)
                    sum = sum + {rx_bytes[start + n], rx_bytes[start + n + 1]};
                ip_length = {rx_bytes[start + 16], rx_bytes[start + 17]};
                udp_length = {rx_bytes[start + 38], rx_bytes[start + 39]};
                if (source_port == IMAGE_PORT && image_destination < 0) begin
                    $display("ERROR rgmii_host: image packet to MAC %h, IP %h, port %0d", frame_mac, frame_ip, destination_port);
                    packet_error("image packet to neither host destination");
                end else if (image_destination < 0 && frame_mac != HOST_MAC)
                    packet_error("destination MAC is not the host's");
                else if (rx_bytes[start + 14] != 8'h45 || rx_bytes[start + 23] != 8'd17)
                    packet_error("not an IPv4 UDP packet without options");
                else if (fold(sum) != 16'hFFFF)
                    packet_error("bad IPv4 header checksum");
                else if (ip_length + 14 + 4 > length || udp_length != ip_length - 20)
                    packet_error("IPv4 and UDP lengths disagree");
                else if (image_destination < 0 && frame_ip != HOST_IP)
                    packet_error("destination IP is not the host's");
                else begin
                    if ({rx_bytes[start + 40], rx_bytes[start + 41]} != 16'h0000) begin
                        sum = frame_ip[31:16] + frame_ip[15:0] + board_ip[31:16] + board_ip[15:0] + 17 + udp_length;
                        for (n = 34; n < 34 + udp_length; n = n + 2)
                            sum = sum + {rx_bytes[start + n], (n + 1 < 34 + udp_length) ? rx_bytes[start + n + 1] : 8'h00};
                        if (fold(sum) != 16'hFFFF)
                            packet_error("bad UDP checksum");
                    end
                    payload = start + 42;
                    if (source_port == REG_PORT && destination_port == HOST_REG_PORT)
                        take_response(udp_length - 8);
                    else if (image_destination >= 0)
                        take_image_row(udp_length - 8);
                    else
                        packet_error("UDP packet on unexpected ports");
                end
            end
        end
    endtask

    task take_response(input integer payload_length);
        begin
            if ({rx_bytes[payload], rx_bytes[payload + 1]} != 16'h4252 || payload_length < 20) begin
                packet_error("malformed register response");
            end else if (drop_responses) begin
                dropped_responses = dropped_responses + 1;
                saved_length = payload_length;
                for (n = 0; n < payload_length && n < 1100; n = n + 1)
                    saved_bytes[n] = rx_bytes[payload + n];
            end else begin
                response_length = payload_length;
                for (n = 0; n < payload_length && n < 1100; n = n + 1)
                    response_bytes[n] = rx_bytes[payload + n];
                response_operation = rx_bytes[payload + 2];
                response_session = {rx_bytes[payload + 4], rx_bytes[payload + 5], rx_bytes[payload + 6], rx_bytes[payload + 7]};
                response_sequence = {rx_bytes[payload + 8], rx_bytes[payload + 9], rx_bytes[payload + 10], rx_bytes[payload + 11]};
                response_status = {rx_bytes[payload + 16], rx_bytes[payload + 17], rx_bytes[payload + 18], rx_bytes[payload + 19]};
                for (n = 0; 20 + 4*n + 3 < payload_length && n < 256; n = n + 1)
                    response_words[n] = {rx_bytes[payload + 20 + 4*n], rx_bytes[payload + 21 + 4*n],
                                         rx_bytes[payload + 22 + 4*n], rx_bytes[payload + 23 + 4*n]};
                response_valid[response_sequence % 16] = 1'b1;
                response_table_session[response_sequence % 16] = response_session;
                response_table_sequence[response_sequence % 16] = response_sequence;
                response_table_status[response_sequence % 16] = response_status;
                response_time[response_sequence % 16] = $realtime;
                response_start_time[response_sequence % 16] = rx_start_time;
                responses = responses + 1;
            end
        end
    endtask

    // image rows
    integer rotation, detector_row, image_y, width, height, image_sequence, pass, index, x;
    integer pixel_base, seen_index, header_flags;
    reg [15:0] pixel;

    task take_image_row(input integer payload_length);
        begin
            rotation = {rx_bytes[payload + 2], rx_bytes[payload + 3]};
            // byte 4: clamp flags in bits 7 and 6, the slice below them
            detector_row = rx_bytes[payload + 4] & 8'h3F;
            header_flags = rx_bytes[payload + 4] & 8'hC0;
            image_y = {rx_bytes[payload + 6], rx_bytes[payload + 7]};
            width = {rx_bytes[payload + 8], rx_bytes[payload + 9]};
            height = {rx_bytes[payload + 10], rx_bytes[payload + 11]};
            image_sequence = {rx_bytes[payload + 12], rx_bytes[payload + 13], rx_bytes[payload + 14], rx_bytes[payload + 15]};
            pass = rotation >= first_rotation ? (rotation - first_rotation) / ROTATIONS : PASSES;
            index = -1;
            for (n = 0; n < IMAGES; n = n + 1)
                if (expected_rotation[n] == first_rotation + (rotation - first_rotation) % ROTATIONS &&
                    expected_row[n] == detector_row)
                    index = n;
            image_rows = image_rows + 1;
            if (image_destination == 1)
                second_packets = second_packets + 1;
            // The board counts only images whose rows were all sent, so the
            // image after one cut short by a memory reset keeps its number.
            sequence_wanted = last_image_sequence + (sequence_rows == IMAGE ? 1 : 0);
            if (image_y == 0 && last_image_sequence >= 0 && image_sequence < sequence_wanted) begin
                $display("ERROR rgmii_host: image sequence %0d after %0d (rotation %0d detector row %0d)",
                         image_sequence, last_image_sequence, rotation, detector_row);
                packet_error("image sequence number did not increase");
            end
            if (image_y == 0 && last_image_sequence >= 0 && image_sequence != sequence_wanted && strict_sequence)
                packet_error("image sequence number skipped");
            if (image_y == 0) begin
                last_image_sequence = image_sequence;
                sequence_rows = 0;
            end
            if (image_sequence == last_image_sequence)
                sequence_rows = sequence_rows + 1;
            if ({rx_bytes[payload], rx_bytes[payload + 1]} != 16'h4249)
                packet_error("bad image magic");
            else if (width != IMAGE || height != IMAGE || image_y >= IMAGE || payload_length != 16 + 2 * IMAGE)
                packet_error("image row of the wrong size");
            else if (index < 0 || pass >= PASSES || rotation == dropped_rotation) begin
                unexpected_rows = unexpected_rows + 1;
                if (unexpected_rows < 5)
                    $display("ERROR rgmii_host: image row of rotation %0d detector row %0d is not expected",
                             rotation, detector_row);
            end else begin
                if (header_flags != 0)
                    flagged_rows = flagged_rows + 1;
                if (header_flags != expected_flags[index]) begin
                    flag_errors = flag_errors + 1;
                    if (flag_errors <= 5)
                        $display("ERROR rgmii_host: rotation %0d detector row %0d image row %0d has header flags %h, expected %h",
                                 rotation, detector_row, image_y, header_flags, expected_flags[index]);
                end
                pixel_base = (index * IMAGE + image_y) * IMAGE;
                for (x = 0; x < IMAGE; x = x + 1) begin
                    pixel = {rx_bytes[payload + 16 + 2*x], rx_bytes[payload + 17 + 2*x]};
                    if (pixel !== expected[pixel_base + x]) begin
                        pixel_errors = pixel_errors + 1;
                        if (pixel_errors <= 10)
                            $display("ERROR rgmii_host: rotation %0d row %0d pixel (%0d, %0d) is %h, expected %h",
                                     rotation, detector_row, x, image_y, pixel, expected[pixel_base + x]);
                    end
                end
                seen_index = (pass * IMAGES + index) * IMAGE + image_y;
                if (row_seen[seen_index]) begin
                    duplicate_rows = duplicate_rows + 1;
                    if (duplicate_rows <= 5)
                        $display("ERROR rgmii_host: rotation %0d detector row %0d image row %0d received again (image sequence %0d)",
                                 rotation, detector_row, image_y, image_sequence);
                end else begin
                    row_seen[seen_index] = 1'b1;
                    rows_in_image[pass * IMAGES + index] = rows_in_image[pass * IMAGES + index] + 1;
                    if (image_destination == 1)
                        rows_to_second[pass * IMAGES + index] = rows_to_second[pass * IMAGES + index] + 1;
                    if (rows_in_image[pass * IMAGES + index] == IMAGE)
                        images_complete = images_complete + 1;
                end
            end
        end
    endtask

    // ------------------------------------------------------------------
    // ARP request for the board's address

    task send_arp_body;
        integer n;
        begin
            for (n = 0; n < 6; n = n + 1) begin
                tx_frame[n] = 8'hFF;
                tx_frame[6 + n] = HOST_MAC[47 - 8*n -: 8];
                tx_frame[22 + n] = HOST_MAC[47 - 8*n -: 8];
                tx_frame[32 + n] = 8'h00;
            end
            {tx_frame[12], tx_frame[13]} = 16'h0806;
            {tx_frame[14], tx_frame[15]} = 16'd1;
            {tx_frame[16], tx_frame[17]} = 16'h0800;
            tx_frame[18] = 8'd6;
            tx_frame[19] = 8'd4;
            {tx_frame[20], tx_frame[21]} = 16'd1;
            {tx_frame[28], tx_frame[29], tx_frame[30], tx_frame[31]} = HOST_IP;
            {tx_frame[38], tx_frame[39], tx_frame[40], tx_frame[41]} = board_ip;
            tx_length = 42;
            send_frame;
        end
    endtask

    // ------------------------------------------------------------------
    // The bench calls the thin tasks below. They hand the work to one
    // server loop, because Verilator inlines a task at every call site and
    // the bodies above are large.

    reg  [2:0]  command;
    reg  [7:0]  command_operation;
    reg  [19:0] command_address;
    integer     command_count;
    reg  [31:0] command_session;
    reg  [31:0] command_sequence;
    integer     command_tries;
    real        command_since;
    reg  [31:0] command_status;
    reg         command_ok;

    initial begin
        command = 3'd0;
        forever begin
            wait (command != 3'd0);
            case (command)
                3'd1: send_request_body(command_operation, command_address, command_count,
                                        command_session, command_sequence);
                3'd2: wait_response_body(command_session, command_sequence, command_since,
                                         command_status, command_ok);
                3'd3: request_body(command_operation, command_address, command_count,
                                   command_session, command_sequence, command_tries,
                                   command_status, command_ok);
                default: send_arp_body;
            endcase
            command = 3'd0;
        end
    end

    task automatic run_command(input [2:0] which);
        begin
            wait (command == 3'd0);
            command = which;
            #0;
            wait (command == 3'd0);
        end
    endtask

    task send_request(input [7:0] operation, input [19:0] first_address, input integer count,
                      input [31:0] request_session, input [31:0] request_sequence);
        begin
            command_operation = operation;
            command_address = first_address;
            command_count = count;
            command_session = request_session;
            command_sequence = request_sequence;
            run_command(3'd1);
        end
    endtask

    task wait_response(input [31:0] request_session, input [31:0] request_sequence, input real since,
                       output [31:0] status, output reg ok);
        begin
            command_session = request_session;
            command_sequence = request_sequence;
            command_since = since;
            run_command(3'd2);
            status = command_status;
            ok = command_ok;
        end
    endtask

    task request(input [7:0] operation, input [19:0] first_address, input integer count,
                 input [31:0] request_session, input [31:0] request_sequence,
                 input integer tries, output [31:0] status, output reg ok);
        begin
            command_operation = operation;
            command_address = first_address;
            command_count = count;
            command_session = request_session;
            command_sequence = request_sequence;
            command_tries = tries;
            run_command(3'd3);
            status = command_status;
            ok = command_ok;
        end
    endtask

    task send_arp;
        run_command(3'd4);
    endtask
endmodule
