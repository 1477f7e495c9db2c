// Scaler: four finished sums per issue, two pixels per cycle
module bp_scaler #(
    parameter SIDE_BITS = 13
) (
    input  wire                 clk,
    input  wire                 rst,

    input  wire [4:0]           scale_shift,
    input  wire [15:0]          scale_gain,
    input  wire [15:0]          scale_offset,

    input  wire                 in_valid,
    input  wire [4*36-1:0]      in_sums,
    input  wire [SIDE_BITS-1:0] in_side,

    output wire                 out_valid,
    output wire                 out_half,
    output wire [SIDE_BITS-1:0] out_side,
    output reg  [31:0]          out_pixels,
    output reg  [2:0]           out_clamps
);

    // Issues come at most every other cycle, so the lower pair is scaled in
    // the first cycle and the upper pair in the second.
    reg [2*36-1:0]      upper;
    reg                 second;
    reg [SIDE_BITS-1:0] side_hold;
    reg [2*36-1:0]      pair;
    reg                 pair_valid, pair_half;

    always @(posedge clk) begin
        if (in_valid) begin
            upper     <= in_sums[143:72];
            side_hold <= in_side;
        end
        pair <= in_valid ? in_sums[71:0] : upper;
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            second     <= 1'b0;
            pair_valid <= 1'b0;
            pair_half  <= 1'b0;
        end else begin
            second     <= in_valid;
            pair_valid <= in_valid || second;
            pair_half  <= second;
        end

    reg [SIDE_BITS-1:0] side_1;

    always @(posedge clk)
        side_1 <= in_valid ? in_side : side_hold;

    // shift, saturate, gain, round, offset and clamp
    reg signed [35:0] shifted [0:1];
    reg signed [17:0] clipped [0:1];
    reg signed [34:0] product [0:1];
    reg signed [19:0] biased [0:1];
    reg [1:0]         clip_1, clip_2, clip_3;
    wire signed [34:0] rounded_0 = product[0] + 35'sd32768;
    wire signed [34:0] rounded_1 = product[1] + 35'sd32768;
    integer k;

    always @(posedge clk) begin
        for (k = 0; k < 2; k = k + 1) begin
            shifted[k] <= $signed(pair[36*k +: 36]) >>> scale_shift;
            clipped[k] <= shifted[k] > 36'sd131071 ? 18'sd131071 :
                          shifted[k] < -36'sd131072 ? -18'sd131072 : shifted[k][17:0];
            product[k] <= clipped[k] * $signed({1'b0, scale_gain});
        end
        biased[0] <= $signed(rounded_0[34:16]) + $signed(scale_offset);
        biased[1] <= $signed(rounded_1[34:16]) + $signed(scale_offset);
        for (k = 0; k < 2; k = k + 1)
            out_pixels[16*k +: 16] <= biased[k] < 0 ? 16'd0 :
                                      biased[k] > 20'sd65535 ? 16'hffff : biased[k][15:0];
    end

    // clamp events of both pixels, alongside the pixels
    wire [1:0] clip_top = {biased[1] < 0 || biased[1] > 20'sd65535, biased[0] < 0 || biased[0] > 20'sd65535};

    always @(posedge clk) begin
        for (k = 0; k < 2; k = k + 1)
            clip_1[k] <= shifted[k] > 36'sd131071 || shifted[k] < -36'sd131072;
        clip_2     <= clip_1;
        clip_3     <= clip_2;
        out_clamps <= {2'b00, clip_3[1]} + {2'b00, clip_3[0]} + {2'b00, clip_top[1]} + {2'b00, clip_top[0]};
    end

    reg [5:1]           valid_pipe;
    reg [5:1]           half_pipe;
    reg [SIDE_BITS-1:0] side_pipe [1:5];
    integer j;

    always @(posedge clk) begin
        valid_pipe   <= {valid_pipe[4:1], pair_valid};
        half_pipe    <= {half_pipe[4:1], pair_half};
        side_pipe[1] <= side_1;
        for (j = 2; j <= 5; j = j + 1)
            side_pipe[j] <= side_pipe[j-1];
        if (rst)
            valid_pipe <= 5'd0;
    end

    assign out_valid = valid_pipe[5];
    assign out_half  = half_pipe[5];
    assign out_side  = side_pipe[5];

endmodule
