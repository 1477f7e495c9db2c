// Pairing of the rebinning unit
//
// A full half of the gather RAM is paired channel by channel: the pair table
// gives two sample indices and weights, both samples are read in one cycle
// on the two ports of the half, and the weighted sum is rounded and clamped
// to 16 bits. The whole pipeline holds when the output skid buffer is full,
// so a half is released only when its last sample has left the pipeline.

`default_nettype none

module rebin_pair #(
    parameter CHANNELS = 768,
    parameter PAIR_AW  = 11
) (
    input  wire               clk,
    input  wire               rst,

    input  wire [1:0]         half_full,
    input  wire [1:0]         half_live,
    input  wire [1:0]         half_kind,
    input  wire [19:0]        half_view,
    input  wire [7:0]         half_det,
    input  wire [31:0]        half_number,
    input  wire [5:0]         half_serial,
    input  wire [1:0]         half_end,
    output reg  [1:0]         pair_take,
    output reg  [1:0]         pair_free,

    output wire               pair_enable,
    output wire [PAIR_AW:0]   pair_addr_a,
    output wire [PAIR_AW:0]   pair_addr_b,
    input  wire [26:0]        pair_rdata_a,
    input  wire [26:0]        pair_rdata_b,

    input  wire               gather_write,
    input  wire               gather_half,
    input  wire [9:0]         gather_addr,
    input  wire [31:0]        gather_data,

    output wire               out_valid,
    input  wire               out_ready,
    output wire [15:0]        out_sample,
    output wire               out_first,
    output wire               out_last,
    output wire               out_clip,
    output wire [9:0]         out_view,
    output wire [3:0]         out_det,
    output wire [15:0]        out_rotation,
    output wire [2:0]         out_serial,
    output wire               out_end
);

    localparam CH_W = PAIR_AW - 1;
    localparam [CH_W-1:0] LAST_CHANNEL = CHANNELS - 1;

    wire advance;

    // ------------------------------------------------------------------
    // row issue

    reg            p_half;
    reg            i_active;
    reg            i_half;
    reg            i_kind;
    reg [CH_W-1:0] i_channel;

    always @(posedge clk or posedge rst)
        if (rst) begin
            p_half <= 1'b0;
            i_active <= 1'b0;
            pair_take <= 2'b00;
        end else begin
            pair_take <= 2'b00;
            if (i_active) begin
                if (advance) begin
                    i_channel <= i_channel + 1'b1;
                    if (i_channel == LAST_CHANNEL)
                        i_active <= 1'b0;
                end
            end else if (half_full[p_half] & ~pair_take[p_half]) begin
                // a row of a dropped rotation is skipped unpaired
                p_half <= ~p_half;
                if (half_live[p_half]) begin
                    pair_take[p_half] <= 1'b1;
                    i_active <= 1'b1;
                    i_half <= p_half;
                    i_kind <= half_kind[p_half];
                    i_channel <= {CH_W{1'b0}};
                end
            end
        end

    assign pair_enable = advance;
    assign pair_addr_a = {i_kind, i_channel, 1'b0};
    assign pair_addr_b = {i_kind, i_channel, 1'b1};

    // ------------------------------------------------------------------
    // gather RAM, even and odd samples of each half apart

    reg         v1, v2, v3, v4, v5, v6, v7, v8;
    reg         h1, h2, h3, h4, h5, h6, h7, h8;
    reg         f1, f2, f3, f4, f5, f6, f7, f8;
    reg         l1, l2, l3, l4, l5, l6, l7, l8;
    reg  [10:0] index_a, index_b;
    reg  [15:0] weight_a2, weight_b2, weight_a3, weight_b3;
    reg         odd_a, odd_b;

    wire [15:0] even_a [0:1];
    wire [15:0] even_b [0:1];
    wire [15:0] odd_sample_a [0:1];
    wire [15:0] odd_sample_b [0:1];

    genvar h;
    generate
        for (h = 0; h < 2; h = h + 1) begin : halves
            wire write = gather_write & gather_half == h;
            wire [9:0] addr_a = write ? gather_addr : index_a[10:1];

            rebin_ram #(.WIDTH(16), .ADDR_W(10)) even (
                .clk(clk),
                .a_enable(write | advance), .a_write(write), .a_addr(addr_a),
                .a_wdata(gather_data[15:0]), .a_rdata(even_a[h]),
                .b_enable(advance), .b_addr(index_b[10:1]), .b_rdata(even_b[h])
            );

            rebin_ram #(.WIDTH(16), .ADDR_W(10)) odd (
                .clk(clk),
                .a_enable(write | advance), .a_write(write), .a_addr(addr_a),
                .a_wdata(gather_data[31:16]), .a_rdata(odd_sample_a[h]),
                .b_enable(advance), .b_addr(index_b[10:1]), .b_rdata(odd_sample_b[h])
            );
        end
    endgenerate

    // ------------------------------------------------------------------
    // q = sat16(round(wA gA + wB gB, 15))

    reg signed [15:0] sample_a, sample_b;
    reg        [15:0] weight_a4, weight_b4;
    reg signed [31:0] product_a, product_b;
    reg signed [32:0] sum;
    reg signed [15:0] result;
    reg               clip;

    reg  signed [18:0] rounded;
    wire signed [33:0] sum_wide = {sum[32], sum};
    wire signed [33:0] sum_round = sum_wide + 34'sd16384;

    always @(posedge clk or posedge rst)
        if (rst) begin
            v1 <= 1'b0;
            v2 <= 1'b0;
            v3 <= 1'b0;
            v4 <= 1'b0;
            v5 <= 1'b0;
            v6 <= 1'b0;
            v7 <= 1'b0;
            v8 <= 1'b0;
        end else if (advance) begin
            v1 <= i_active;
            v2 <= v1;
            v3 <= v2;
            v4 <= v3;
            v5 <= v4;
            v6 <= v5;
            v7 <= v6;
            v8 <= v7;
        end

    always @(posedge clk)
        if (advance) begin
            h1 <= i_half;
            f1 <= i_channel == {CH_W{1'b0}};
            l1 <= i_channel == LAST_CHANNEL;

            h2 <= h1;
            f2 <= f1;
            l2 <= l1;
            index_a <= pair_rdata_a[10:0];
            index_b <= pair_rdata_b[10:0];
            weight_a2 <= pair_rdata_a[26:11];
            weight_b2 <= pair_rdata_b[26:11];

            h3 <= h2;
            f3 <= f2;
            l3 <= l2;
            odd_a <= index_a[0];
            odd_b <= index_b[0];
            weight_a3 <= weight_a2;
            weight_b3 <= weight_b2;

            h4 <= h3;
            f4 <= f3;
            l4 <= l3;
            sample_a <= odd_a ? odd_sample_a[h3] : even_a[h3];
            sample_b <= odd_b ? odd_sample_b[h3] : even_b[h3];
            weight_a4 <= weight_a3;
            weight_b4 <= weight_b3;

            h5 <= h4;
            f5 <= f4;
            l5 <= l4;
            product_a <= sample_a * $signed({1'b0, weight_a4});
            product_b <= sample_b * $signed({1'b0, weight_b4});

            h6 <= h5;
            f6 <= f5;
            l6 <= l5;
            sum <= product_a + product_b;

            h7 <= h6;
            f7 <= f6;
            l7 <= l6;
            rounded <= sum_round[33:15];

            h8 <= h7;
            f8 <= f7;
            l8 <= l7;
            clip <= rounded > 19'sd32767 || rounded < -19'sd32768;
            if (rounded > 19'sd32767)
                result <= 16'sd32767;
            else if (rounded < -19'sd32768)
                result <= -16'sd32768;
            else
                result <= rounded[15:0];
        end

    // a half is free once its last sample is in the skid buffer
    always @(posedge clk or posedge rst)
        if (rst)
            pair_free <= 2'b00;
        else begin
            pair_free <= 2'b00;
            if (~i_active & half_full[p_half] & ~pair_take[p_half] & ~half_live[p_half])
                pair_free[p_half] <= 1'b1;
            if (v8 & l8 & advance)
                pair_free[h8] <= 1'b1;
        end

    // ------------------------------------------------------------------
    // output

    wire [52:0] out_data;

    skid_buffer #(.WIDTH(53)) output_buffer (
        .clk(clk),
        .rst(rst),
        .in_valid(v8),
        .in_ready(advance),
        .in_data({half_end[h8], half_serial[3*h8 +: 3], half_number[16*h8 +: 16], half_det[4*h8 +: 4],
                  half_view[10*h8 +: 10], clip, l8, f8, result}),
        .out_valid(out_valid),
        .out_ready(out_ready),
        .out_data(out_data)
    );

    assign out_sample   = out_data[15:0];
    assign out_first    = out_data[16];
    assign out_last     = out_data[17];
    assign out_clip     = out_data[18];
    assign out_view     = out_data[28:19];
    assign out_det      = out_data[32:29];
    assign out_rotation = out_data[48:33];
    assign out_serial   = out_data[51:49];
    assign out_end      = out_data[52];

    // bits below the rounding point
    wire unused_bits = &{1'b0, sum_round[14:0]};

endmodule

`default_nettype wire
