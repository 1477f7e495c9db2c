// LVDS link receiver: the I/O cells and the receiver logic.
//
// The forwarded clock drives the edge clock through ECLKSYNCB and is divided
// by two in CLKDIVF to give link_clk. Each lane passes a DELAYF and is geared
// 1:4 by an IDDRX2F, so every link_clk cycle brings one nibble per lane.
// link_rx holds the rest: tap search and alignment, framing, the clock
// monitor on the board oscillator, and the local registers.
module link_top #(
    parameter        CHANNELS      = 768,
    parameter        FAST_SIM      = 0,
    parameter        LW_DEPTH_LOG2 = 10,
    parameter [15:0] TRAINING      = 16'h36C9
) (
    input                        clk,
    input                        rst,
    input                        ref_clk,
    input                        ref_rst,

    input                        link_clk_in,
    input                        link_frame_in,
    input      [3:0]             link_data_in,
    output                       link_clk,
    output                       link_clk_bad,
    output                       locked,

    output                       lw_valid,
    input                        lw_ready,
    output     [35:0]            lw_data,
    input      [LW_DEPTH_LOG2:0] lw_free,

    input                        reg_stb,
    input                        reg_we,
    input      [19:0]            reg_addr,
    input      [31:0]            reg_wdata,
    output                       reg_ack,
    output     [31:0]            reg_rdata,
    output                       reg_err
);

    wire        eclk_stop;
    wire        div_rst;
    wire        gear_rst;
    wire        eclk;
    wire [4:0]  delay_loadn;
    wire [4:0]  delay_move;
    wire [19:0] gear_out;

    // clocking
    ECLKSYNCB edge_sync (.ECLKI(link_clk_in), .STOP(eclk_stop), .ECLKO(eclk));

    CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk), .RST(div_rst), .ALIGNWD(1'b0), .CDIVX(link_clk));

    // lanes 0..3 data, lane 4 frame
    wire [4:0] lane_in = {link_frame_in, link_data_in};
    wire [4:0] delayed;

    genvar lane;
    generate
        for (lane = 0; lane < 5; lane = lane + 1) begin : lanes
            DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
                .A(lane_in[lane]), .LOADN(delay_loadn[lane]), .MOVE(delay_move[lane]),
                .DIRECTION(1'b0), .Z(delayed[lane]), .CFLAG()
            );

            IDDRX2F gear (
                .D(delayed[lane]), .SCLK(link_clk), .ECLK(eclk), .RST(gear_rst), .ALIGNWD(1'b0),
                .Q0(gear_out[4 * lane + 3]), .Q1(gear_out[4 * lane + 2]),
                .Q2(gear_out[4 * lane + 1]), .Q3(gear_out[4 * lane])
            );
        end
    endgenerate

    link_rx #(.CHANNELS(CHANNELS), .FAST_SIM(FAST_SIM), .LW_DEPTH_LOG2(LW_DEPTH_LOG2),
              .TRAINING(TRAINING)) receiver (
        .clk(clk), .rst(rst), .ref_clk(ref_clk), .ref_rst(ref_rst),
        .gear_out(gear_out), .delay_loadn(delay_loadn), .delay_move(delay_move),
        .eclk_stop(eclk_stop), .div_rst(div_rst), .gear_rst(gear_rst),
        .link_clk_bad(link_clk_bad), .locked(locked),
        .lw_valid(lw_valid), .lw_ready(lw_ready), .lw_data(lw_data), .lw_free(lw_free),
        .reg_stb(reg_stb), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .reg_ack(reg_ack), .reg_rdata(reg_rdata), .reg_err(reg_err)
    );

endmodule
