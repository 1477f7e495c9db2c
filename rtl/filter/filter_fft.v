// Radix-2^2 single-path delay feedback transform of 2^LOG2N points, one
// sample per cycle with no stall. The caller gives the index of each input
// sample in its frame, and the output leaves fft_latency(LOG2N) cycles later
// in bit-reversed order. The first UNSCALED butterflies keep their sums and
// every later one halves.
module filter_fft #(
    parameter LOG2N       = 10,
    parameter UNSCALED    = 0,
    parameter TWIDDLE_DIR = "rtl/filter",
    parameter FRAMES      = 3,
    parameter FLOP_DEPTH  = 15,
    parameter BLOCK_DEPTH = 63
) (
    input  wire                 clk,
    input  wire [LOG2N-1:0]     in_index,

    // step of the input sample within a run of FRAMES frames, with in_index,
    // and the clamp events of the run's samples per cycle
    input  wire                 in_run,
    input  wire [LOG2N+2:0]     in_step,
    output reg  [5:0]           events,

    input  wire signed [17:0]   in_re,
    input  wire signed [17:0]   in_im,
    output wire signed [17:0]   out_re,
    output wire signed [17:0]   out_im,

    // twiddle table of the first stage pair when filter_top holds it
    output wire [LOG2N-1:0]     table_address,
    input  wire [35:0]          table_entry
);

    `include "filter_fft.vh"

    localparam PAIRS = LOG2N / 2;

    // cycles from the input register to stage pair k
    function integer pair_offset;
        input integer k;
        integer j;
        begin
            pair_offset = 0;
            for (j = 0; j < k; j = j + 1)
                pair_offset = pair_offset + fft_stage_latency(LOG2N - 2 * j);
        end
    endfunction

    // input register
    reg signed [17:0] first_re, first_im;

    always @(posedge clk) begin
        first_re    <= in_re;
        first_im    <= in_im;
    end

    wire [4*PAIRS-1:0] stage_events;
    wire signed [17:0] chain_re [0:PAIRS];
    wire signed [17:0] chain_im [0:PAIRS];

    assign chain_re[0] = first_re;
    assign chain_im[0] = first_im;

    genvar k;
    generate
        for (k = 0; k < PAIRS; k = k + 1) begin : g_pair
            localparam SPAN_LOG2 = LOG2N - 2 * k;
            localparam SPAN      = 1 << SPAN_LOG2;

            localparam [31:0] OFFSET = pair_offset(k);
            wire [SPAN_LOG2-1:0] address;

            if (k == 0) begin : g_first
                assign table_address = address;
            end
            wire [LOG2N-1:0] index = in_index - OFFSET[LOG2N-1:0];
            wire [LOG2N+2:0] step  = in_step - OFFSET[LOG2N+2:0];

            localparam [31:0] DIGITS = {fft_digit(SPAN / 1000), fft_digit(SPAN / 100),
                                        fft_digit(SPAN / 10), fft_digit(SPAN)};

            filter_fft_stage #(
                .SPAN_LOG2(SPAN_LOG2),
                .SCALE_FIRST(2 * k >= UNSCALED),
                .SCALE_SECOND(2 * k + 1 >= UNSCALED),
                .TWIDDLE_FILE({TWIDDLE_DIR, "/twiddle_", DIGITS, ".hex"}),
                .STEP_BITS(LOG2N + 3),
                .LIMIT(FRAMES << LOG2N),
                .FLOP_DEPTH(FLOP_DEPTH),
                .BLOCK_DEPTH(BLOCK_DEPTH)
            ) stage (
                .clk(clk),
                .pos_early(index[SPAN_LOG2-1:0]),
                .run(in_run),
                .step_early(step),
                .events(stage_events[4*k +: 4]),
                .in_re(chain_re[k]),
                .in_im(chain_im[k]),
                .out_re(chain_re[k+1]),
                .out_im(chain_im[k+1]),
                .table_address(address),
                .table_entry(table_entry)
            );
        end
    endgenerate

    // events of all stage pairs, summed
    integer j;
    reg [5:0] event_sum;

    always @(*) begin
        event_sum = 6'd0;
        for (j = 0; j < PAIRS; j = j + 1)
            event_sum = event_sum + {2'b00, stage_events[4*j +: 4]};
    end

    always @(posedge clk)
        events <= event_sum;

    assign out_re = chain_re[PAIRS];
    assign out_im = chain_im[PAIRS];

endmodule
