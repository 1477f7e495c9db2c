// Link receiver logic in the fabric: everything of link_top but the I/O cells.
//
// It takes the four-bit outputs of the five IDDRX2F cells and drives their
// DELAYF controls and the gearing start-up. Kept apart from the cells so that
// it can be placed and timed out of context.
module link_rx #(
    parameter        CHANNELS      = 768,
    parameter        FAST_SIM      = 0,
    parameter        LW_DEPTH_LOG2 = 10,
    parameter [15:0] TRAINING      = 16'h36C9
) (
    input                        clk,
    input                        rst,
    input                        ref_clk,
    input                        ref_rst,

    input      [19:0]            gear_out,
    output     [4:0]             delay_loadn,
    output     [4:0]             delay_move,
    output                       eclk_stop,
    output                       div_rst,
    output                       gear_rst,
    output                       link_clk_bad,
    output                       locked,

    output                       lw_valid,
    input                        lw_ready,
    output     [35:0]            lw_data,
    input      [LW_DEPTH_LOG2:0] lw_free,

    input                        reg_stb,
    input                        reg_we,
    input      [19:0]            reg_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input      [31:0]            reg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg                   reg_ack,
    output reg [31:0]            reg_rdata,
    output reg                   reg_err
);

    // A whole frame (START, C samples, END) and one event must fit in the
    // crossing, or every frame would be dropped.
    generate
        if (CHANNELS + 3 > (1 << LW_DEPTH_LOG2)) begin : crossing_too_small_for_a_frame
            link_crossing_must_hold_a_whole_frame check ();
        end
    endgenerate

    // clock monitor and gearing start-up
    wire [15:0] clock_losses_gray;

    link_monitor #(.FAST_SIM(FAST_SIM)) monitor (
        .ref_clk(ref_clk), .ref_rst(ref_rst), .link_clk(clk),
        .link_clk_bad(link_clk_bad), .eclk_stop(eclk_stop), .div_rst(div_rst),
        .gear_rst(gear_rst), .clock_losses_gray(clock_losses_gray)
    );

    // gearing outputs, oldest bit of each lane highest
    reg [19:0] raw;

    always @(posedge clk)
        raw <= gear_out;

    // training and framing
    reg         retrain;
    reg  [4:0]  override_enable;
    reg  [34:0] override_tap;
    wire        lock_lost;
    wire        lock_gained;
    wire        training;
    wire [15:0] word;
    wire [3:0]  frame_nibble;
    wire [34:0] lane_tap;
    wire [39:0] lane_eye;
    wire [19:0] lane_offset;

    link_train #(.CHANNELS(CHANNELS), .TRAINING(TRAINING)) train (
        .clk(clk), .rst(rst), .raw(raw), .retrain(retrain),
        .override_enable(override_enable), .override_tap(override_tap),
        .delay_loadn(delay_loadn), .delay_move(delay_move),
        .locked(locked), .lock_lost(lock_lost), .lock_gained(lock_gained), .training(training),
        .word(word), .frame_nibble(frame_nibble),
        .lane_tap(lane_tap), .lane_eye(lane_eye), .lane_offset(lane_offset)
    );

    wire count_frame;
    wire count_crc_error;
    wire count_length_error;
    wire count_dropped;
    wire in_frame;

    link_frame #(.CHANNELS(CHANNELS), .LW_DEPTH_LOG2(LW_DEPTH_LOG2)) frame (
        .clk(clk), .rst(rst), .locked(locked), .lock_lost(lock_lost), .lock_gained(lock_gained),
        .word(word), .frame_nibble(frame_nibble),
        .lw_valid(lw_valid), .lw_ready(lw_ready), .lw_data(lw_data), .lw_free(lw_free),
        .count_frame(count_frame), .count_crc_error(count_crc_error),
        .count_length_error(count_length_error), .count_dropped(count_dropped), .in_frame(in_frame)
    );

    // counters
    reg [31:0] frames;
    reg [31:0] crc_errors;
    reg [31:0] length_errors;
    reg [31:0] lock_losses;
    reg [31:0] dropped;

    always @(posedge clk or posedge rst)
        if (rst) begin
            frames        <= 32'd0;
            crc_errors    <= 32'd0;
            length_errors <= 32'd0;
            lock_losses   <= 32'd0;
            dropped       <= 32'd0;
        end else begin
            frames        <= frames + {31'd0, count_frame};
            crc_errors    <= crc_errors + {31'd0, count_crc_error};
            length_errors <= length_errors + {31'd0, count_length_error};
            lock_losses   <= lock_losses + {31'd0, lock_lost};
            dropped       <= dropped + {31'd0, count_dropped};
        end

    // clock losses, counted on the oscillator and brought over as Gray code
    reg [15:0] losses_sync_0;
    reg [15:0] losses_sync;
    reg [15:0] clock_losses;
    integer    bit_index;

    reg [15:0] losses_binary;

    always @(*) begin
        losses_binary[15] = losses_sync[15];
        for (bit_index = 14; bit_index >= 0; bit_index = bit_index - 1)
            losses_binary[bit_index] = losses_binary[bit_index + 1] ^ losses_sync[bit_index];
    end

    always @(posedge clk) begin
        losses_sync_0 <= clock_losses_gray;
        losses_sync   <= losses_sync_0;
        clock_losses  <= losses_binary;
    end

    // local registers
    wire [7:0] offset = reg_addr[7:0];
    wire       in_block = reg_addr[19:8] == 12'h010;
    wire       lane_status = offset >= 8'h10 && offset <= 8'h14;
    wire       lane_override = offset >= 8'h18 && offset <= 8'h1C;
    wire [2:0] lane_index = offset[2:0];
    wire       read_only = offset == 8'h00 || offset >= 8'h02 && offset <= 8'h08 || lane_status;

    always @(posedge clk or posedge rst)
        if (rst) begin
            reg_ack         <= 1'b0;
            reg_err         <= 1'b0;
            reg_rdata       <= 32'd0;
            retrain         <= 1'b0;
            override_enable <= 5'd0;
            override_tap    <= 35'd0;
        end else begin
            reg_ack <= reg_stb;
            reg_err <= 1'b0;
            retrain <= 1'b0;
            // with reg_err, reg_rdata[1:0] = 3 tells the bridge the address is not mapped
            if (reg_stb) begin
                reg_rdata <= 32'd0;
                if (!in_block || reg_we && read_only) begin
                    reg_err   <= 1'b1;
                    reg_rdata <= 32'd3;
                end else if (lane_status)
                    reg_rdata <= {12'd0, lane_offset[4 * lane_index +: 4], lane_eye[8 * lane_index +: 8],
                                  1'b0, lane_tap[7 * lane_index +: 7]};
                else if (lane_override) begin
                    if (reg_we) begin
                        override_enable[lane_index]        <= reg_wdata[31];
                        override_tap[7 * lane_index +: 7]  <= reg_wdata[6:0];
                    end
                    reg_rdata <= {override_enable[lane_index], 24'd0, override_tap[7 * lane_index +: 7]};
                end else
                    case (offset)
                        8'h00: reg_rdata <= {29'd0, in_frame, training, locked};
                        8'h01: if (reg_we) retrain <= reg_wdata[0];
                        8'h02: reg_rdata <= frames;
                        8'h03: reg_rdata <= crc_errors;
                        8'h04: reg_rdata <= length_errors;
                        8'h05: reg_rdata <= lock_losses;
                        8'h06: reg_rdata <= dropped;
                        8'h07: reg_rdata <= {16'd0, clock_losses};
                        8'h08: reg_rdata <= {16'd0, TRAINING};
                        default: begin
                            reg_err   <= 1'b1;
                            reg_rdata <= 32'd3;
                        end
                    endcase
            end
        end

endmodule
