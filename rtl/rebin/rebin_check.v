// Table checks of the rebinning unit
//
// Each check is one scan of its array through the block RAM ports, a few
// cycles an entry, and it stops at the first entry that breaks a rule. The
// run list check leaves the offset range and the word count of its list,
// which production and the cross check use. A pair table's own check looks
// for the flag that its RAM keeps beside each word for rule 7. The cross
// check compares every pair index with the run lists' word counts and then
// steps the schedule through the filter's time to check the ring and the
// late bound.

`default_nettype none

module rebin_check #(
    parameter VIEWS          = 720,
    parameter CHANNELS       = 768,
    parameter RING_VIEWS     = 384,
    parameter MAX_RUNS       = 512,
    parameter GATHER_SAMPLES = 2048,
    parameter FILTER_TIME    = 1419,
    parameter LATE_BOUND     = 97280,
    parameter GUARD_VIEWS    = 1,
    parameter SCHED_AW       = 10,
    parameter PAIR_AW        = 11,
    parameter RUN_AW         = 9
) (
    input  wire                clk,
    input  wire                rst,

    input  wire                start,
    input  wire [2:0]          which,
    input  wire [4:0]          good,
    input  wire [7:0]          half_views,
    input  wire [9:0]          count_direct,
    input  wire [9:0]          count_mirrored,

    output wire                busy,
    output reg                 done,
    output reg                 pass,
    output reg  [7:0]          code,
    output reg  [15:0]         entry,

    output reg  [SCHED_AW-1:0] sched_addr,
    output reg                 sched_write,
    output reg  [15:0]         sched_wdata,
    input  wire [15:0]         sched_rdata,
    output reg  [RUN_AW:0]     run_addr,
    input  wire [23:0]         run_rdata,
    output reg  [PAIR_AW:0]    pair_addr,
    input  wire [27:0]         pair_rdata,

    // offset range and words of each run list, valid while its flag is good
    output reg  signed [8:0]   offset_min_direct,
    output reg  signed [8:0]   offset_max_direct,
    output reg  signed [8:0]   offset_min_mirrored,
    output reg  signed [8:0]   offset_max_mirrored,
    output reg  [15:0]         words_direct,
    output reg  [15:0]         words_mirrored
);

    localparam SEEN_WORDS  = (VIEWS + 15) / 16;
    localparam PAIR_LAST   = 2 * CHANNELS - 1;
    localparam HALF_ROW    = CHANNELS / 2;
    localparam TIME_W      = 24;
    localparam integer LAST_VIEW_N = VIEWS - 1;
    localparam [15:0]  LAST_VIEW = LAST_VIEW_N[15:0];

    localparam [TIME_W-1:0] FILTER  = FILTER_TIME;
    localparam [TIME_W-1:0] LATE    = LATE_BOUND;
    localparam [TIME_W-1:0] DEADLINE = 2 * VIEWS * 1024 + LATE_BOUND;
    localparam signed [12:0] VIEWS_S   = VIEWS;
    localparam signed [12:0] LAST_FAN  = 2 * VIEWS - 1;
    localparam signed [12:0] RING_LEFT = RING_VIEWS - GUARD_VIEWS;

    localparam [4:0] IDLE = 5'd0, CLEAR = 5'd1,
                     S_READ = 5'd2, S_SEEN = 5'd3, S_LOOK = 5'd4, S_TEST = 5'd5, S_MARK = 5'd18,
                     R_READ = 5'd6, R_LATCH = 5'd7, R_TEST = 5'd8,
                     P_READ = 5'd9, P_LATCH = 5'd10, P_TEST = 5'd11,
                     T_READ = 5'd12, T_LATCH = 5'd13, T_STEP = 5'd14, T_BEGIN = 5'd15,
                     T_FINISH = 5'd16, T_TEST = 5'd17, S_WAIT = 5'd19, S_WAIT_SEEN = 5'd20,
                     R_WAIT = 5'd21, T_WAIT = 5'd22;

    reg [4:0]  state;
    reg [15:0] index;
    reg        kind;
    reg        cross_check;
    reg [9:0]  count;

    assign busy = state != IDLE;

    // schedule entry
    reg [9:0]         view;
    reg               mirrored;
    reg               centre_ok;
    reg signed [12:0] centre;

    wire signed [8:0] kind_min = mirrored ? offset_min_mirrored : offset_min_direct;
    wire signed [8:0] kind_max = mirrored ? offset_max_mirrored : offset_max_direct;
    wire signed [12:0] window_low  = centre + {{4{kind_min[8]}}, kind_min};
    wire signed [12:0] window_high = centre + {{4{kind_max[8]}}, kind_max};
    wire               seen_bit = sched_rdata[view[3:0]];

    // run list entry
    reg  [8:0]        run_word;
    reg  [6:0]        run_length;
    reg  signed [8:0] run_offset;
    reg  [15:0]       total;
    reg  signed [8:0] low, high;

    wire signed [9:0] half_s = {2'b00, half_views};
    wire signed [9:0] offset_s = {run_offset[8], run_offset};
    wire [16:0]       total_next = {1'b0, total} + {10'd0, run_length};
    wire              rule_4 = offset_s > half_s || offset_s < -half_s;
    wire              rule_5 = {1'b0, run_word[5:0]} + run_length > 7'd64
                             | {1'b0, run_word} + {3'd0, run_length} > HALF_ROW;
    wire              rule_6 = {total_next, 1'b0} > GATHER_SAMPLES;

    // pair entry
    reg  [10:0] pair_index;
    reg         pair_bad;
    wire [15:0] kind_words = kind ? words_mirrored : words_direct;
    wire        rule_8 = {6'd0, pair_index} >= {kind_words, 1'b0};

    // schedule timing, in 1/1024 fan-view periods
    reg  [TIME_W-1:0] filter_free;
    reg  [TIME_W-1:0] ready, ring_limit, begin_time, finish;
    wire [TIME_W-11:0] high_views = {{(TIME_W - 23){window_high[12]}}, window_high} + 1'b1;
    wire [TIME_W-11:0] low_views  = {{(TIME_W - 23){window_low[12]}}, window_low} + RING_LEFT;

    reg         fail;
    reg [7:0]   fail_code;
    reg [15:0]  fail_entry;

    always @(posedge clk or posedge rst)
        if (rst) begin
            state <= IDLE;
            done <= 1'b0;
            pass <= 1'b0;
            code <= 8'd0;
            entry <= 16'd0;
            sched_write <= 1'b0;
            fail <= 1'b0;
        end else begin
            done <= 1'b0;
            sched_write <= 1'b0;

            // a failure found in the cycle before ends the check
            if (fail) begin
                fail <= 1'b0;
                done <= 1'b1;
                pass <= 1'b0;
                code <= fail_code;
                entry <= fail_entry;
                state <= IDLE;
            end else case (state)
                IDLE:
                    if (start) begin
                        index <= 16'd0;
                        kind <= which == 3'd3 || which == 3'd5;
                        count <= which == 3'd3 ? count_mirrored : count_direct;
                        total <= 16'd0;
                        low <= 9'sd255;
                        high <= -9'sd256;
                        fail_entry <= 16'd0;
                        case (which)
                            3'd1:
                                if (~good[1] | ~good[2]) begin
                                    fail <= 1'b1;
                                    fail_code <= 8'd11;
                                    fail_entry <= good[1] ? 16'd3 : 16'd2;
                                    state <= CLEAR;
                                end else begin
                                    sched_write <= 1'b1;
                                    sched_addr <= VIEWS;
                                    sched_wdata <= 16'd0;
                                    state <= CLEAR;
                                end
                            3'd2, 3'd3: begin
                                run_addr <= {which == 3'd3, {RUN_AW{1'b0}}};
                                state <= R_READ;
                                if ((which == 3'd3 ? count_mirrored : count_direct) == 10'd0
                                    || (which == 3'd3 ? count_mirrored : count_direct) > MAX_RUNS) begin
                                    fail <= 1'b1;
                                    fail_code <= 8'd4;
                                end
                            end
                            3'd4, 3'd5: begin
                                cross_check <= 1'b0;
                                pair_addr <= {which == 3'd5, {PAIR_AW{1'b0}}};
                                state <= P_READ;
                            end
                            3'd7:
                                if (good != 5'b11111) begin
                                    fail <= 1'b1;
                                    fail_code <= 8'd11;
                                    fail_entry <= ~good[0] ? 16'd1 : ~good[1] ? 16'd2 : ~good[2] ? 16'd3
                                                : ~good[3] ? 16'd4 : 16'd5;
                                    state <= P_READ;
                                end else begin
                                    kind <= 1'b0;
                                    cross_check <= 1'b1;
                                    pair_addr <= {(PAIR_AW + 1){1'b0}};
                                    state <= P_READ;
                                end
                            default: ;
                        endcase
                    end

                // seen bits, 16 to a word above the schedule entries
                CLEAR: begin
                    if (sched_addr == VIEWS + SEEN_WORDS - 1) begin
                        sched_addr <= {SCHED_AW{1'b0}};
                        state <= S_READ;
                    end else begin
                        sched_write <= 1'b1;
                        sched_addr <= sched_addr + 1'b1;
                    end
                end

                // schedule: rules 1, 2 and 3
                S_READ:
                    state <= S_WAIT;
                S_WAIT:
                    state <= S_SEEN;
                S_SEEN: begin
                    view <= sched_rdata[9:0];
                    mirrored <= sched_rdata[10];
                    centre_ok <= sched_rdata[11];
                    sched_addr <= VIEWS + {{(SCHED_AW - 6){1'b0}}, sched_rdata[9:4]};
                    state <= S_LOOK;
                end
                S_LOOK: begin
                    centre <= {3'd0, view} + (mirrored ? VIEWS_S : 13'sd0);
                    state <= S_WAIT_SEEN;
                end
                S_WAIT_SEEN:
                    state <= S_TEST;
                S_TEST: begin
                    fail_entry <= index;
                    if (view >= VIEWS || seen_bit) begin
                        fail <= 1'b1;
                        fail_code <= 8'd1;
                    end else if (~centre_ok) begin
                        fail <= 1'b1;
                        fail_code <= 8'd2;
                    end else if (window_low < 0 || window_high > LAST_FAN) begin
                        fail <= 1'b1;
                        fail_code <= 8'd3;
                    end else begin
                        sched_write <= 1'b1;
                        sched_wdata <= sched_rdata | (16'd1 << view[3:0]);
                        state <= S_MARK;
                    end
                end
                S_MARK:
                    if (index == LAST_VIEW) begin
                        done <= 1'b1;
                        pass <= 1'b1;
                        state <= IDLE;
                    end else begin
                        index <= index + 1'b1;
                        sched_addr <= index[SCHED_AW-1:0] + 1'b1;
                        state <= S_READ;
                    end

                // run list: rules 4, 5 and 6
                R_READ:
                    state <= R_WAIT;
                R_WAIT:
                    state <= R_LATCH;
                R_LATCH: begin
                    run_word <= run_rdata[8:0];
                    run_length <= {1'b0, run_rdata[14:9]} + 7'd1;
                    run_offset <= run_rdata[23:15];
                    state <= R_TEST;
                end
                R_TEST: begin
                    fail_entry <= index;
                    if (rule_4) begin
                        fail <= 1'b1;
                        fail_code <= 8'd4;
                    end else if (rule_5) begin
                        fail <= 1'b1;
                        fail_code <= 8'd5;
                    end else if (rule_6) begin
                        fail <= 1'b1;
                        fail_code <= 8'd6;
                    end else if (index == {6'd0, count} - 16'd1) begin
                        done <= 1'b1;
                        pass <= 1'b1;
                        state <= IDLE;
                        if (kind) begin
                            offset_min_mirrored <= run_offset < low ? run_offset : low;
                            offset_max_mirrored <= run_offset > high ? run_offset : high;
                            words_mirrored <= total_next[15:0];
                        end else begin
                            offset_min_direct <= run_offset < low ? run_offset : low;
                            offset_max_direct <= run_offset > high ? run_offset : high;
                            words_direct <= total_next[15:0];
                        end
                    end else begin
                        if (run_offset < low)
                            low <= run_offset;
                        if (run_offset > high)
                            high <= run_offset;
                        total <= total_next[15:0];
                        index <= index + 1'b1;
                        run_addr <= run_addr + 1'b1;
                        state <= R_READ;
                    end
                end

                // pair table: rule 7, and rule 8 over both tables in the cross check
                P_READ:
                    state <= P_LATCH;
                P_LATCH: begin
                    pair_index <= pair_rdata[10:0];
                    pair_bad <= pair_rdata[27];
                    state <= P_TEST;
                end
                P_TEST: begin
                    fail_entry <= {cross_check & kind, 3'd0, index[11:0]};
                    if (~cross_check & pair_bad) begin
                        fail <= 1'b1;
                        fail_code <= 8'd7;
                    end else if (cross_check & rule_8) begin
                        fail <= 1'b1;
                        fail_code <= 8'd8;
                    end else if (~cross_check & index == PAIR_LAST) begin
                        done <= 1'b1;
                        pass <= 1'b1;
                        state <= IDLE;
                    end else if (index == PAIR_LAST) begin
                        index <= 16'd0;
                        if (kind) begin
                            filter_free <= LATE;
                            sched_addr <= {SCHED_AW{1'b0}};
                            state <= T_READ;
                        end else begin
                            kind <= 1'b1;
                            pair_addr <= {1'b1, {PAIR_AW{1'b0}}};
                            state <= P_READ;
                        end
                    end else begin
                        index <= index + 1'b1;
                        pair_addr <= pair_addr + 1'b1;
                        state <= P_READ;
                    end
                end

                // cross check: rules 9 and 10, the schedule at the filter's rate
                T_READ:
                    state <= T_WAIT;
                T_WAIT:
                    state <= T_LATCH;
                T_LATCH: begin
                    view <= sched_rdata[9:0];
                    mirrored <= sched_rdata[10];
                    centre <= {3'd0, sched_rdata[9:0]} + (sched_rdata[10] ? VIEWS_S : 13'sd0);
                    state <= T_STEP;
                end
                T_STEP: begin
                    ready <= {high_views, 10'd0};
                    ring_limit <= {low_views, 10'd0};
                    state <= T_BEGIN;
                end
                T_BEGIN: begin
                    begin_time <= ready > filter_free ? ready : filter_free;
                    state <= T_FINISH;
                end
                T_FINISH: begin
                    finish <= begin_time + FILTER;
                    state <= T_TEST;
                end
                T_TEST: begin
                    fail_entry <= index;
                    if (finish >= ring_limit) begin
                        fail <= 1'b1;
                        fail_code <= 8'd9;
                    end else if (index == LAST_VIEW) begin
                        if (finish > DEADLINE) begin
                            fail <= 1'b1;
                            fail_code <= 8'd10;
                        end else begin
                            done <= 1'b1;
                            pass <= 1'b1;
                            state <= IDLE;
                        end
                    end else begin
                        filter_free <= finish;
                        index <= index + 1'b1;
                        sched_addr <= sched_addr + 1'b1;
                        state <= T_READ;
                    end
                end

                default:
                    state <= IDLE;
            endcase
        end

    // flag bits and weights that no rule reads
    wire unused_bits = &{1'b0, sched_rdata[15:12], pair_rdata[26:11]};

endmodule

`default_nettype wire
