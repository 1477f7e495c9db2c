// bp_scaler with clamp counts worked out by hand
`timescale 1ns / 1ps
module tb_scaler;
    reg clk = 1'b0;
    always #5 clk = ~clk;
    reg rst = 1'b1;

    reg  [4:0]   scale_shift = 0;
    reg  [15:0]  scale_gain = 0;
    reg  [15:0]  scale_offset = 0;
    reg          in_valid = 1'b0;
    reg  [143:0] in_sums = 0;
    reg  [12:0]  in_side = 0;
    wire         out_valid, out_half;
    wire [12:0]  out_side;
    wire [31:0]  out_pixels;
    wire [2:0]   out_clamps;

    bp_scaler scaler (
        .clk(clk), .rst(rst),
        .scale_shift(scale_shift), .scale_gain(scale_gain), .scale_offset(scale_offset),
        .in_valid(in_valid), .in_sums(in_sums), .in_side(in_side),
        .out_valid(out_valid), .out_half(out_half), .out_side(out_side),
        .out_pixels(out_pixels), .out_clamps(out_clamps)
    );

    integer errors = 0;
    integer halves = 0;
    integer clamps = 0;

    // expected pixels and clamps per half, in issue order
    reg [15:0] want_pixel [0:63];
    integer    want_clamps [0:31];
    integer    want_count = 0;

    always @(posedge clk)
        if (!rst && out_valid) begin
            if (halves >= want_count) begin
                $display("ERROR: output half %0d not expected", halves);
                errors = errors + 1;
            end else begin
                // the first engine of the half in bits 15..0
                if (out_pixels != {want_pixel[2 * halves + 1], want_pixel[2 * halves]}) begin
                    $display("ERROR: half %0d pixels %0d %0d, by hand %0d %0d", halves, out_pixels[15:0],
                             out_pixels[31:16], want_pixel[2 * halves], want_pixel[2 * halves + 1]);
                    errors = errors + 1;
                end
                if (out_clamps != want_clamps[halves]) begin
                    $display("ERROR: half %0d has %0d clamps, by hand %0d", halves, out_clamps, want_clamps[halves]);
                    errors = errors + 1;
                end
                if (out_half !== halves[0]) begin
                    $display("ERROR: half %0d marked %b", halves, out_half);
                    errors = errors + 1;
                end
            end
            clamps = clamps + out_clamps;
            halves = halves + 1;
        end

    task expect_half(input [15:0] first, input [15:0] second, input integer events);
        begin
            want_pixel[2 * want_count] = first;
            want_pixel[2 * want_count + 1] = second;
            want_clamps[want_count] = events;
            want_count = want_count + 1;
        end
    endtask

    task issue(input signed [35:0] a0, input signed [35:0] a1, input signed [35:0] a2, input signed [35:0] a3);
        begin
            @(negedge clk);
            in_valid = 1'b1;
            in_sums = {a3, a2, a1, a0};
            in_side = want_count;
            @(negedge clk);
            in_valid = 1'b0;
            repeat (2) @(negedge clk);
        end
    endtask

    task drain;
        repeat (20) @(negedge clk);
    endtask

    initial begin
        repeat (4) @(negedge clk);
        rst = 1'b0;
        repeat (2) @(negedge clk);

        // Shift 4, gain 0.5, offset 8192, so a = sat18(A >> 4),
        // q = round(a / 2) half up, pixel = clamp(q + 8192, 0, 65535).
        scale_shift = 5'd4;
        scale_gain = 16'd32768;
        scale_offset = 16'd8192;
        repeat (2) @(negedge clk);

        // 0 gives 8192. 2^21 gives a = 131072, saturated to 131071 (one
        // clamp), q = 65536 and 73728, clamped to 65535 (two in all).
        // 131071 x 16 gives a = 131071, no saturation, but the pixel clamps.
        // -2^21 - 16 gives a = -131073, saturated to -131072, q = -65536,
        // clamped to 0 (two).
        expect_half(16'd8192, 16'd65535, 2);
        expect_half(16'd65535, 16'd0, 3);
        issue(36'sd0, 36'sd2097152, 36'sd2097136, -36'sd2097168);

        // a = -16386 gives q = -8193 and -1, clamped (one). a = -16385 gives
        // -8192.5, rounded up to -8192, so exactly 0 and no clamp.
        // a = 114685 (A = 1834975, floor of the shift) gives q = 57343 and
        // exactly 65535. a = 114687 gives 57343.5, rounded to 57344, and
        // 65536, clamped (one).
        expect_half(16'd0, 16'd0, 1);
        expect_half(16'd65535, 16'd65535, 1);
        issue(-36'sd262176, -36'sd262160, 36'sd1834975, 36'sd1834992);
        drain;

        // Gain 1 / 65536, offset 100, for the 18-bit saturation alone.
        // 2^34 gives a = 2^30, saturated to 131071 (one), q = 2 and 102.
        // -2^35 gives a = -2^31, saturated to -131072 (one), q = -2 and 98.
        // 0 and 1,000 (a = 62, q = 0) give 100.
        scale_gain = 16'd1;
        scale_offset = 16'd100;
        repeat (2) @(negedge clk);
        expect_half(16'd102, 16'd98, 2);
        expect_half(16'd100, 16'd100, 0);
        issue(36'sd17179869184, -36'sd34359738368, 36'sd0, 36'sd1000);
        drain;

        // Shift 31, offset -5: -2^35 gives a = -16 and 2^35 - 1 gives 15,
        // both q = 0, so every pixel is -5 and clamps to 0 (four).
        scale_shift = 5'd31;
        scale_offset = -16'sd5;
        repeat (2) @(negedge clk);
        expect_half(16'd0, 16'd0, 2);
        expect_half(16'd0, 16'd0, 2);
        issue(-36'sd34359738368, 36'sd34359738367, 36'sd0, 36'sd0);
        drain;

        if (halves != want_count) begin
            $display("ERROR: %0d output halves, %0d by hand", halves, want_count);
            errors = errors + 1;
        end
        // 5 + 2 + 2 + 4 events, 5 of them high and 8 low
        if (clamps != 13) begin
            $display("ERROR: %0d scaler clamps in all, 13 by hand", clamps);
            errors = errors + 1;
        end
        if (errors == 0)
            $display("PASS tb_scaler: %0d halves, %0d clamps", halves, clamps);
        else
            $display("FAIL tb_scaler: %0d errors", errors);
        $finish;
    end
endmodule
