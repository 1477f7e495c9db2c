// Receive MAC on eth_rx_clk
//
// Strips preamble and SFD, checks the FCS and the frame length, and writes
// the frame without its FCS into the receive crossing, one byte per entry.
// The last byte carries the verdict, so the network side can drop a bad
// frame that it has already partly parsed. A frame starts only when the
// crossing has room for the longest frame, so no frame is ever cut short
// for lack of room, and 'fifo_ready' is not needed.
// The receive counters and their register port live here.

`default_nettype none

module net_rx_mac (
    input  wire        clk,
    input  wire        rst,

    input  wire [9:0]  rgmii_rxd_ddr,

    output reg         fifo_valid,
    input  wire        fifo_ready,
    output reg  [9:0]  fifo_data,
    input  wire [11:0] fifo_free,
    input  wire        fifo_open,

    input  wire        reg_stb,
    input  wire        reg_we,
    input  wire [19:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         reg_ack,
    output reg  [31:0] reg_rdata,
    output reg         reg_err
);

    // the counters are read-only and writes are ignored
    wire unused_inputs = &{1'b0, reg_we, reg_addr[19:8], reg_wdata, fifo_ready};

    localparam MIN_FRAME   = 64;
    localparam MAX_FRAME   = 1522;
    localparam MAX_ENTRIES = MAX_FRAME - 3;

    localparam KIND_DATA = 2'b01;
    localparam KIND_GOOD = 2'b10;
    localparam KIND_BAD  = 2'b11;

    localparam IDLE = 3'd0, PREAMBLE = 3'd1, DATA = 3'd2, SKIP = 3'd3, FINISH = 3'd4;

    // input register
    reg       rx_dv, rx_er;
    reg [7:0] rx_byte;

    always @(posedge clk) begin
        rx_byte <= rgmii_rxd_ddr[7:0];
        rx_dv   <= rgmii_rxd_ddr[8];
        rx_er   <= rgmii_rxd_ddr[8] ^ rgmii_rxd_ddr[9];
    end

    // frame state
    reg [2:0]  state;
    reg        keep;
    reg        error_seen;
    reg [10:0] length;
    reg [31:0] crc;
    reg [39:0] hold;

    reg [31:0] frames, fcs_errors, dropped;

    wire [31:0] crc_next;

    net_crc32 frame_check (.crc(crc), .data(rx_byte), .next(crc_next));

    // verdict, registered in the first idle cycle and used in the next
    reg        fcs_good, length_good, forward_last, lost;
    reg        count_frame, count_fcs_error, count_drop;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state      <= IDLE;
            keep       <= 1'b0;
            error_seen <= 1'b0;
            length     <= 11'd0;
            crc        <= 32'hFFFFFFFF;
            hold       <= 40'd0;
            fifo_valid <= 1'b0;
            fifo_data  <= 10'd0;
            fcs_good        <= 1'b0;
            length_good     <= 1'b0;
            forward_last    <= 1'b0;
            lost            <= 1'b0;
            count_frame     <= 1'b0;
            count_fcs_error <= 1'b0;
            count_drop      <= 1'b0;
        end else begin
            fifo_valid      <= 1'b0;
            count_frame     <= 1'b0;
            count_fcs_error <= 1'b0;
            count_drop      <= 1'b0;

            case (state)
                IDLE:
                    if (rx_dv) begin
                        if (rx_byte == 8'h55)
                            state <= PREAMBLE;
                        else begin
                            state      <= SKIP;
                            count_drop <= 1'b1;
                        end
                    end

                PREAMBLE:
                    if (!rx_dv)
                        state <= IDLE;
                    else if (rx_byte == 8'hD5) begin
                        state      <= DATA;
                        keep       <= fifo_open && fifo_free >= MAX_ENTRIES;
                        error_seen <= 1'b0;
                        length     <= 11'd0;
                        crc        <= 32'hFFFFFFFF;
                    end else if (rx_byte != 8'h55) begin
                        state      <= SKIP;
                        count_drop <= 1'b1;
                    end

                DATA:
                    if (rx_dv) begin
                        // a crossing that closes under a frame has lost part
                        // of it, so the rest is dropped too
                        if (!fifo_open)
                            keep <= 1'b0;
                        crc  <= crc_next;
                        hold <= {hold[31:0], rx_byte};
                        if (length != 11'h7FF)
                            length <= length + 1'b1;
                        if (rx_er)
                            error_seen <= 1'b1;

                        // bytes leave five behind, so the FCS is never forwarded
                        if (keep && fifo_open && length >= 5 && length < MAX_FRAME) begin
                            fifo_valid <= 1'b1;
                            fifo_data  <= {KIND_DATA, hold[39:32]};
                        end
                    end else begin
                        state        <= FINISH;
                        fcs_good     <= crc == 32'hDEBB20E3;
                        length_good  <= length >= MIN_FRAME && length <= MAX_FRAME;
                        forward_last <= keep && fifo_open && length >= 5;
                        lost         <= !keep || !fifo_open;
                    end

                FINISH: begin
                    state <= IDLE;
                    if (forward_last) begin
                        fifo_valid <= 1'b1;
                        fifo_data  <= {(fcs_good && length_good && !error_seen) ? KIND_GOOD : KIND_BAD,
                                       hold[39:32]};
                    end

                    if (lost || !length_good || error_seen)
                        count_drop <= 1'b1;
                    else if (!fcs_good)
                        count_fcs_error <= 1'b1;
                    else
                        count_frame <= 1'b1;
                end

                SKIP:
                    if (!rx_dv)
                        state <= IDLE;

                default: state <= IDLE;
            endcase
        end
    end

    // counters
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            frames     <= 32'd0;
            fcs_errors <= 32'd0;
            dropped    <= 32'd0;
        end else begin
            frames     <= frames + {31'd0, count_frame};
            fcs_errors <= fcs_errors + {31'd0, count_fcs_error};
            dropped    <= dropped + {31'd0, count_drop};
        end
    end

    // counter registers
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            reg_ack   <= 1'b0;
            reg_rdata <= 32'd0;
            reg_err   <= 1'b0;
        end else begin
            reg_ack   <= reg_stb;
            reg_err   <= 1'b0;
            reg_rdata <= 32'd0;
            if (reg_stb) begin
                case (reg_addr[7:0])
                    8'h00: reg_rdata <= frames;
                    8'h01: reg_rdata <= fcs_errors;
                    8'h02: reg_rdata <= dropped;
                    default: begin
                        reg_err   <= 1'b1;
                        reg_rdata <= 32'd3;
                    end
                endcase
            end
        end
    end

endmodule

`default_nettype wire
