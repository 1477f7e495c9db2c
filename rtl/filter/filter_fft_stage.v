// One radix-2^2 stage pair of the single-path delay feedback transform.
// Samples stream in at one per cycle, and pos_early gives, one cycle ahead,
// the index of the sample at the input within its group of 2^SPAN_LOG2.
// Both butterflies keep their first half in a feedback delay, and the
// twiddle product follows them.
module filter_fft_stage #(
    parameter SPAN_LOG2    = 10,
    parameter SCALE_FIRST  = 1,
    parameter SCALE_SECOND = 1,
    parameter TWIDDLE_FILE = "twiddle_1024.hex",
    parameter STEP_BITS    = 13,
    parameter LIMIT        = 3072,
    parameter FLOP_DEPTH   = 15,
    parameter BLOCK_DEPTH  = 63
) (
    input  wire                     clk,
    input  wire [SPAN_LOG2-1:0]     pos_early,

    // step of the sample at the input within its run, with pos_early; a
    // sample counts for the clamp events only when its step is below LIMIT
    input  wire                     run,
    input  wire [STEP_BITS-1:0]     step_early,
    output reg  [3:0]               events,

    input  wire signed [17:0]       in_re,
    input  wire signed [17:0]       in_im,
    output wire signed [17:0]       out_re,
    output wire signed [17:0]       out_im,

    // shared twiddle table, used only by spans beyond 682
    output wire [SPAN_LOG2-1:0]     table_address,
    input  wire [35:0]              table_entry
);

    localparam SPAN    = 1 << SPAN_LOG2;
    localparam HALF    = SPAN / 2;
    localparam QUARTER = SPAN / 4;

    // whether finish() changes the value
    function finish_clamp;
        input signed [17:0] part;
        input signed [17:0] b;
        input               scale;
        reg signed [18:0]   rest;
        begin
            rest = part - b;
            finish_clamp = scale ? ~rest[18] & rest[17] : rest[18] != rest[17];
        end
    endfunction

    // the difference's second half, part - b, then clamp or saturate
    function [17:0] finish;
        input signed [17:0] part;
        input signed [17:0] b;
        input               scale;
        reg signed [18:0]   rest;
        begin
            rest = part - b;
            if (scale)
                // a halved difference can only overflow upwards, at +2^17
                finish = {rest[17] & ~(~rest[18] & rest[17]), rest[16:0] | {17{~rest[18] & rest[17]}}};
            else
                finish = (rest[18] == rest[17]) ? rest[17:0] : {rest[18], {17{~rest[18]}}};
        end
    endfunction

    // positions at the two butterflies and the twiddle product
    localparam [31:0]          DELAY2  = HALF + 1;
    localparam [31:0]          DELAY3  = HALF + 1 + QUARTER + 2;
    localparam [SPAN_LOG2-1:0] OFFSET2 = DELAY2[SPAN_LOG2-1:0];
    localparam [SPAN_LOG2-1:0] OFFSET3 = DELAY3[SPAN_LOG2-1:0];

    wire [SPAN_LOG2-1:0] pos2_early = pos_early - OFFSET2;
    reg  [SPAN_LOG2-1:0] pos1, pos2, pos3;

    always @(posedge clk) begin
        pos1 <= pos_early;
        pos2 <= pos2_early;
        pos3 <= pos_early - OFFSET3;
    end

    // Samples of the run at the same three positions. The windows are
    // compared in place rather than after a subtraction, which keeps one
    // carry chain between the step register and these flags. A step before
    // the run wraps to above 2^STEP_BITS - 2N, far beyond every window end.
    localparam [31:0]          LIMIT32    = LIMIT;
    localparam [31:0]          END2       = LIMIT + DELAY2;
    localparam [31:0]          END3       = LIMIT + DELAY3;
    localparam [STEP_BITS-1:0] STEP_LIMIT = LIMIT32[STEP_BITS-1:0];
    localparam [STEP_BITS-1:0] STEP2      = DELAY2[STEP_BITS-1:0];
    localparam [STEP_BITS-1:0] STEP3      = DELAY3[STEP_BITS-1:0];
    localparam [STEP_BITS-1:0] STEP2_END  = END2[STEP_BITS-1:0];
    localparam [STEP_BITS-1:0] STEP3_END  = END3[STEP_BITS-1:0];
    reg                  valid1, valid2, valid3;

    always @(posedge clk) begin
        valid1 <= run & (step_early < STEP_LIMIT);
        valid2 <= run & (step_early >= STEP2) & (step_early < STEP2_END);
        valid3 <= run & (step_early >= STEP3) & (step_early < STEP3_END);
    end

    // First butterfly. Its difference takes two cycles on the way into the
    // feedback delay, and both registers count as cycles of the delay.
    wire [35:0]        head1;
    wire signed [17:0] sum1_re, sum1_im, part1_re, part1_im;
    wire               clamp1_re, clamp1_im;
    wire               upper1 = pos1[SPAN_LOG2-1];
    reg  [35:0]        part1_q, in1_q;
    reg                upper1_q;
    reg  [35:0]        feed1;
    reg  signed [17:0] bf1_re, bf1_im;

    filter_butterfly #(.SCALE(SCALE_FIRST)) butterfly1_re (
        .a(head1[35:18]), .b(in_re), .sum(sum1_re), .part(part1_re), .clamp(clamp1_re));
    filter_butterfly #(.SCALE(SCALE_FIRST)) butterfly1_im (
        .a(head1[17:0]), .b(in_im), .sum(sum1_im), .part(part1_im), .clamp(clamp1_im));

    wire signed [17:0] out1_re = upper1 ? sum1_re : head1[35:18];
    wire signed [17:0] out1_im = upper1 ? sum1_im : head1[17:0];

    // The -j of the second butterfly, on the last quarter of each group
    // (k1 = 1, n2 = 1), starts here as a swap of the parts, which keeps a
    // multiplexer and a wide select off the second butterfly's adders.
    wire swap1 = pos2_early[SPAN_LOG2-1] & pos2_early[SPAN_LOG2-2];

    always @(posedge clk) begin
        bf1_re   <= swap1 ? out1_im : out1_re;
        bf1_im   <= swap1 ? out1_re : out1_im;
        part1_q  <= {part1_re, part1_im};
        in1_q    <= {in_re, in_im};
        upper1_q <= upper1;
        feed1    <= upper1_q ? {finish(part1_q[35:18], in1_q[35:18], SCALE_FIRST),
                                finish(part1_q[17:0], in1_q[17:0], SCALE_FIRST)} : in1_q;
    end

    generate
        if (HALF == 2) begin : g_feed1_only
            assign head1 = feed1;
        end else begin : g_delay1
            filter_delay #(.WIDTH(36), .DEPTH(HALF - 2), .FLOP_DEPTH(FLOP_DEPTH),
                         .BLOCK_DEPTH(BLOCK_DEPTH)) delay1 (.clk(clk), .din(feed1), .dout(head1));
        end
    endgenerate

    // Second butterfly, a cycle deeper than the first so that its
    // differences, which its output needs when it rotates, have two cycles.
    // The parts of a rotated input arrive swapped, and the -j is completed
    // by exchanging the sum and difference of the imaginary part.
    wire [35:0]          head2;
    wire signed [17:0]   plus2_re, plus2_im, part2_re, part2_im;
    wire                 clamp2_re, clamp2_im;
    reg  [35:0]          plus2_q, part2_q, in2_q, head2_q;
    reg                  upper2_q, rotate2_q;
    reg  signed [17:0]   bf2_re, bf2_im;

    // With a delay of one the head in an upper cycle is simply the previous
    // input, taken from its register to keep the difference's second half
    // off the adders' path.
    wire [35:0] first2 = (QUARTER == 1) ? in2_q : head2;

    filter_butterfly #(.SCALE(SCALE_SECOND)) butterfly2_re (
        .a(first2[35:18]), .b(bf1_re), .sum(plus2_re), .part(part2_re), .clamp(clamp2_re));
    filter_butterfly #(.SCALE(SCALE_SECOND)) butterfly2_im (
        .a(first2[17:0]), .b(bf1_im), .sum(plus2_im), .part(part2_im), .clamp(clamp2_im));

    always @(posedge clk) begin
        plus2_q   <= {plus2_re, plus2_im};
        part2_q   <= {part2_re, part2_im};
        in2_q     <= {bf1_re, bf1_im};
        head2_q   <= head2;
        upper2_q  <= pos2[SPAN_LOG2-2];
        rotate2_q <= pos2[SPAN_LOG2-1];
    end

    wire signed [17:0] minus2_re = finish(part2_q[35:18], in2_q[35:18], SCALE_SECOND);
    wire signed [17:0] minus2_im = finish(part2_q[17:0], in2_q[17:0], SCALE_SECOND);
    wire [35:0]        feed2 = upper2_q ? {minus2_re, rotate2_q ? plus2_q[17:0] : minus2_im} : in2_q;

    always @(posedge clk) begin
        bf2_re <= upper2_q ? plus2_q[35:18] : head2_q[35:18];
        bf2_im <= upper2_q ? (rotate2_q ? minus2_im : plus2_q[17:0]) : head2_q[17:0];
    end

    // Clamp events. A butterfly's sum and difference are used only in the
    // upper half of a group, so each is counted there, once per part.
    reg       valid1_q, valid2_q;
    reg [1:0] plus2_clamp_q;
    reg [1:0] sum1_event, feed1_event, plus2_event, minus2_event;
    wire      take1 = valid1 & pos1[SPAN_LOG2-1];

    always @(posedge clk) begin
        valid1_q      <= take1;
        valid2_q      <= valid2 & pos2[SPAN_LOG2-2];
        plus2_clamp_q <= {clamp2_re, clamp2_im};
        sum1_event    <= {2{take1}} & {clamp1_re, clamp1_im};
        feed1_event   <= {2{valid1_q}} & {finish_clamp(part1_q[35:18], in1_q[35:18], SCALE_FIRST),
                                          finish_clamp(part1_q[17:0], in1_q[17:0], SCALE_FIRST)};
        plus2_event   <= {2{valid2_q}} & plus2_clamp_q;
        minus2_event  <= {2{valid2_q}} & {finish_clamp(part2_q[35:18], in2_q[35:18], SCALE_SECOND),
                                          finish_clamp(part2_q[17:0], in2_q[17:0], SCALE_SECOND)};
    end

    wire [1:0] twiddle_event;

    // set bits of a pair, 0 to 2
    function [3:0] pair_count;
        input [1:0] bits;
        pair_count = {2'b00, bits[1] & bits[0], bits[1] ^ bits[0]};
    endfunction

    always @(posedge clk)
        events <= pair_count(sum1_event) + pair_count(feed1_event) + pair_count(plus2_event)
                + pair_count(minus2_event) + pair_count(twiddle_event);

    // with a delay of one the feedback is the next cycle's head itself
    generate
        if (QUARTER == 1) begin : g_feed2_direct
            assign head2 = feed2;
        end else begin : g_delay2
            reg [35:0] feed2_q;

            always @(posedge clk)
                feed2_q <= feed2;

            if (QUARTER == 2) begin : g_feed2_only
                assign head2 = feed2_q;
            end else begin : g_line2
                filter_delay #(.WIDTH(36), .DEPTH(QUARTER - 2), .FLOP_DEPTH(FLOP_DEPTH),
                         .BLOCK_DEPTH(BLOCK_DEPTH)) delay2 (.clk(clk), .din(feed2_q), .dout(head2));
            end
        end
    endgenerate

    generate
        if (SPAN_LOG2 == 2) begin : g_last
            assign out_re = bf2_re;
            assign out_im = bf2_im;
            assign table_address = {SPAN_LOG2{1'b0}};
            assign twiddle_event = 2'b00;
        end else begin : g_twiddle
            // exponent n3 (k1 + 2 k2) of the sample leaving the second butterfly
            wire [SPAN_LOG2-1:0] n3 = {2'b00, pos3[SPAN_LOG2-3:0]};
            wire [SPAN_LOG2-1:0] exponent = (pos3[SPAN_LOG2-1] ? n3 : {SPAN_LOG2{1'b0}})
                                          + (pos3[SPAN_LOG2-2] ? {n3[SPAN_LOG2-2:0], 1'b0} : {SPAN_LOG2{1'b0}});

            // Table of W^e, e < 3 SPAN/4, as {real, imaginary}. Beyond 512
            // entries it is one block RAM shared by both transforms in
            // filter_top, read through table_address and table_entry with
            // the same one-cycle read.
            localparam SHARED = 3 * QUARTER > 512;

            reg  [35:0]        entry;
            reg signed [17:0]  d0_re, d0_im;

            if (SHARED) begin : g_shared
                assign table_address = exponent;

                always @(*)
                    entry = table_entry;
            end else begin : g_local
                reg [35:0] table_rom [0:3*QUARTER-1];
                initial $readmemh(TWIDDLE_FILE, table_rom);

                assign table_address = {SPAN_LOG2{1'b0}};

                always @(posedge clk)
                    entry <= table_rom[exponent];
            end

            always @(posedge clk) begin
                d0_re <= bf2_re;
                d0_im <= bf2_im;
            end

            // table output register
            reg signed [17:0] w_re, w_im;
            reg signed [17:0] d1_re, d1_im;

            always @(posedge clk) begin
                w_re  <= entry[35:18];
                w_im  <= entry[17:0];
                d1_re <= d0_re;
                d1_im <= d0_im;
            end

            // four exact products, each at most 2^33 in magnitude
            reg signed [34:0] p_rr, p_ii, p_ri, p_ir;

            always @(posedge clk) begin
                p_rr <= d1_re * w_re;
                p_ii <= d1_im * w_im;
                p_ri <= d1_re * w_im;
                p_ir <= d1_im * w_re;
            end

            // complex product
            reg signed [35:0] sum_re, sum_im;

            always @(posedge clk) begin
                sum_re <= p_rr - p_ii;
                sum_im <= p_ri + p_ir;
            end

            // Round by 16 bits as ((sum >> 15) + 1) >> 1, which equals
            // (sum + 2^15) >> 16 and maps onto one short carry chain.
            wire signed [20:0] top_re = sum_re[35:15];
            wire signed [20:0] top_im = sum_im[35:15];
            wire signed [21:0] up_re  = top_re + 22'sd1;
            wire signed [21:0] up_im  = top_im + 22'sd1;
            wire signed [20:0] shifted_re = up_re[21:1];
            wire signed [20:0] shifted_im = up_im[21:1];
            reg  signed [17:0] tw_re, tw_im;
            reg  [3:0]         valid3_pipe;
            reg  [1:0]         tw_event;

            // valid3 is aligned with bf2, four registers ahead of the sum
            always @(posedge clk) begin
                valid3_pipe <= {valid3_pipe[2:0], valid3};
                tw_event    <= {2{valid3_pipe[3]}}
                             & {~(&shifted_re[20:17] || ~|shifted_re[20:17]),
                                ~(&shifted_im[20:17] || ~|shifted_im[20:17])};
            end

            assign twiddle_event = tw_event;

            always @(posedge clk) begin
                tw_re <= (&shifted_re[20:17] || ~|shifted_re[20:17]) ? shifted_re[17:0]
                                                                     : {shifted_re[20], {17{~shifted_re[20]}}};
                tw_im <= (&shifted_im[20:17] || ~|shifted_im[20:17]) ? shifted_im[17:0]
                                                                     : {shifted_im[20], {17{~shifted_im[20]}}};
            end

            assign out_re = tw_re;
            assign out_im = tw_im;
        end
    endgenerate

endmodule
