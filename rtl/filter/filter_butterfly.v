// Butterfly sum and the first half of its difference, halved with round half to even or kept whole
module filter_butterfly #(
    parameter SCALE = 1
) (
    input  wire signed [17:0] a,
    input  wire signed [17:0] b,
    output wire signed [17:0] sum,
    output wire signed [17:0] part,
    output wire               clamp
);

    // The difference is finished a cycle later as part - b, with a
    // positive-only clamp when halving and saturation when not. When halving,
    // (a - b + e) >> 1 = ((a + b + e) >> 1) - b, so part is a second rounded
    // sum. Round half to even adds 1 before the shift only when the two low
    // bits of the sum or difference are both set, which the low bits of a
    // and b decide, so that bit enters the carry chain as a set bit below
    // both operands.
    generate
        if (SCALE) begin : g_halve
            wire even_sum  = (a[0] ^ b[0]) & (a[1] ^ b[1]);
            wire even_diff = (a[0] ^ b[0]) & (a[1] ^ b[1] ^ b[0]);

            wire signed [19:0] sum_ext  = {a[17], a, even_sum} + {b[17], b, even_sum};
            wire signed [19:0] diff_ext = {a[17], a, even_diff} + {b[17], b, even_diff};

            assign sum   = sum_ext[19:2];
            assign part  = diff_ext[19:2];
            assign clamp = 1'b0;
        end else begin : g_keep
            wire signed [18:0] whole_sum = a + b;

            assign sum  = (whole_sum[18] == whole_sum[17]) ? whole_sum[17:0]
                                                             : {whole_sum[18], {17{~whole_sum[18]}}};
            assign part  = a;
            assign clamp = whole_sum[18] != whole_sum[17];
        end
    endgenerate

endmodule
