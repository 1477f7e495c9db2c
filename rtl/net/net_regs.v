// Network block registers, counters, reset pulses and PHY management
//
// A RESET write only marks the domains. Their pulses start when the
// transmitter takes the response frame of the request, so the response
// is always queued before any domain goes down.

`default_nettype none

module net_regs #(
    parameter FAST_SIM = 0
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        local_stb,
    input  wire        local_we,
    input  wire [7:0]  local_addr,
    input  wire [31:0] local_wdata,
    output reg         local_ack,
    output reg  [31:0] local_rdata,
    output reg         local_err,

    output wire [47:0] board_mac,
    output reg  [31:0] board_ip,
    output wire [47:0] host_mac,
    output reg  [31:0] host_ip,
    output reg  [15:0] host_port,

    input  wire        response_queued,
    output reg  [4:0]  rst_req,
    input  wire [4:0]  domain_in_reset,

    input  wire        count_ignored,
    input  wire        count_arp,
    input  wire        count_request,
    input  wire        count_repeat,
    input  wire        count_packet,
    input  wire        count_image,
    input  wire        count_skipped,

    output wire        mdc,
    output wire        mdio_o,
    output wire        mdio_oe,
    input  wire        mdio_i,
    output reg         phy_rst_n
);

    localparam [31:0] DEVICE_ID   = 32'h4246_5031;
    // long enough for a host request sent right behind the reset write to
    // meet the domain still in reset (8.2 us)
    localparam        RESET_PULSE = 1024;
    localparam [9:0]  PULSE_LAST  = 10'd1023;
    localparam        PHY_RESET   = FAST_SIM ? 125 : 1250000;

    // addresses
    localparam A_RESET = 8'h02;
    localparam A_MAC_HI = 8'h04, A_MAC_LO = 8'h05, A_IP = 8'h06, A_HOST_IP = 8'h07;
    localparam A_HOST_MAC_HI = 8'h08, A_HOST_MAC_LO = 8'h09, A_HOST_PORT = 8'h0A;
    localparam A_MDIO_CONTROL = 8'h0C;

    reg [15:0] mac_hi, host_mac_hi;
    reg [31:0] mac_lo, host_mac_lo;
    reg [29:0] mdio_control;
    reg        mdio_start;

    assign board_mac = {mac_hi, mac_lo};
    assign host_mac  = {host_mac_hi, host_mac_lo};

    reg [31:0] ignored, arp_replies, requests, repeats, packets, images, skipped;

    wire        mdio_busy;
    wire [15:0] mdio_rdata;

    // domain reset state, synchronized
    reg [4:0] in_reset_meta, in_reset;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            in_reset_meta <= 5'h1F;
            in_reset      <= 5'h1F;
        end else begin
            in_reset_meta <= domain_in_reset;
            in_reset      <= in_reset_meta;
        end
    end

    // read multiplexer, controls and counters apart
    reg [31:0] control_value, counter_value;
    reg        control_mapped;

    always @(*) begin
        control_mapped = 1'b1;
        case (local_addr[3:0])
            4'h0: control_value = DEVICE_ID;
            4'h2: control_value = 32'd0;
            4'h3: control_value = {27'd0, in_reset | rst_req};
            4'h4: control_value = {16'd0, mac_hi};
            4'h5: control_value = mac_lo;
            4'h6: control_value = board_ip;
            4'h7: control_value = host_ip;
            4'h8: control_value = {16'd0, host_mac_hi};
            4'h9: control_value = host_mac_lo;
            4'hA: control_value = {16'd0, host_port};
            4'hC: control_value = {mdio_busy | mdio_start, 1'b0, mdio_control};
            4'hD: control_value = {mdio_busy | mdio_start, 15'd0, mdio_rdata};
            default: begin
                control_value  = 32'd0;
                control_mapped = 1'b0;
            end
        endcase

        case (local_addr[2:0])
            3'd0: counter_value = ignored;
            3'd1: counter_value = arp_replies;
            3'd2: counter_value = requests;
            3'd3: counter_value = repeats;
            3'd4: counter_value = packets;
            3'd5: counter_value = images;
            default: counter_value = skipped;
        endcase
    end

    // reads take two cycles, the first one registering both halves
    reg        read_pending, read_mapped, read_counter;
    reg [31:0] control_q, counter_q;

    always @(posedge clk) begin
        control_q    <= control_value;
        counter_q    <= counter_value;
        read_counter <= local_addr[4];
        read_mapped  <= (local_addr[7:4] == 4'h0 && control_mapped)
                     || (local_addr[7:4] == 4'h1 && local_addr[3:0] <= 4'h6);
    end

    // register access
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            local_ack    <= 1'b0;
            read_pending <= 1'b0;
            local_rdata  <= 32'd0;
            local_err    <= 1'b0;
            mac_hi       <= 16'h0200;
            mac_lo       <= 32'h0000_0001;
            board_ip     <= 32'hC0A8_0132;
            host_ip      <= 32'd0;
            host_mac_hi  <= 16'd0;
            host_mac_lo  <= 32'd0;
            host_port    <= 16'd0;
            mdio_control <= 30'd0;
            mdio_start   <= 1'b0;
        end else begin
            read_pending <= local_stb;
            local_ack    <= read_pending;
            local_err    <= 1'b0;
            local_rdata  <= 32'd0;
            mdio_start   <= 1'b0;

            if (local_stb && local_we) begin
                case (local_addr)
                    A_MAC_HI:      mac_hi <= local_wdata[15:0];
                    A_MAC_LO:      mac_lo <= local_wdata;
                    A_IP:          board_ip <= local_wdata;
                    A_HOST_IP:     host_ip <= local_wdata;
                    A_HOST_MAC_HI: host_mac_hi <= local_wdata[15:0];
                    A_HOST_MAC_LO: host_mac_lo <= local_wdata;
                    A_HOST_PORT:   host_port <= local_wdata[15:0];
                    A_MDIO_CONTROL:
                        if (!mdio_busy) begin
                            mdio_control <= local_wdata[29:0];
                            mdio_start   <= local_wdata[29:28] == 2'b01 || local_wdata[29:28] == 2'b10;
                        end
                    default: ;
                endcase
            end

            if (read_pending) begin
                local_rdata <= !read_mapped ? 32'd3 : read_counter ? counter_q : control_q;
                local_err   <= !read_mapped;
            end
        end
    end

    // Reset pulses, one counter per domain. A domain's pulse starts at the
    // response of its own request, even while another domain's pulse runs,
    // and a request for a domain whose pulse runs starts it again from there.
    reg [4:0] reset_pending;
    reg [49:0] pulse_count;

    integer domain;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            reset_pending <= 5'd0;
            rst_req       <= 5'd0;
            pulse_count   <= 50'd0;
        end else begin
            if (local_stb && local_we && local_addr == A_RESET)
                reset_pending <= (response_queued ? 5'd0 : reset_pending) | local_wdata[4:0];
            else if (response_queued)
                reset_pending <= 5'd0;

            for (domain = 0; domain < 5; domain = domain + 1)
                if (response_queued && reset_pending[domain]) begin
                    rst_req[domain]     <= 1'b1;
                    pulse_count[10 * domain +: 10] <= PULSE_LAST;
                end else if (pulse_count[10 * domain +: 10] != 10'd0)
                    pulse_count[10 * domain +: 10] <= pulse_count[10 * domain +: 10] - 1'b1;
                else
                    rst_req[domain] <= 1'b0;
        end
    end

    // counters
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            ignored     <= 32'd0;
            arp_replies <= 32'd0;
            requests    <= 32'd0;
            repeats     <= 32'd0;
            packets     <= 32'd0;
            images      <= 32'd0;
            skipped     <= 32'd0;
        end else begin
            ignored     <= ignored + count_ignored;
            arp_replies <= arp_replies + count_arp;
            requests    <= requests + count_request;
            repeats     <= repeats + count_repeat;
            packets     <= packets + count_packet;
            images      <= images + count_image;
            skipped     <= skipped + count_skipped;
        end
    end

    // PHY management
    net_mdio mdio_master (
        .clk(clk), .rst(rst),
        .start(mdio_start), .op(mdio_control[29:28]), .phy(mdio_control[25:21]),
        .register(mdio_control[20:16]), .wdata(mdio_control[15:0]),
        .busy(mdio_busy), .rdata(mdio_rdata),
        .mdc(mdc), .mdio_o(mdio_o), .mdio_oe(mdio_oe), .mdio_i(mdio_i)
    );

    reg [20:0] phy_reset_count;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            phy_reset_count <= 21'd0;
            phy_rst_n       <= 1'b0;
        end else if (phy_reset_count == PHY_RESET - 1)
            phy_rst_n <= 1'b1;
        else
            phy_reset_count <= phy_reset_count + 1'b1;
    end

endmodule

`default_nettype wire
