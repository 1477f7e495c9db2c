// Issue stage. It starts a group when the loader hands over a fully loaded
// one, walks the quadrant pixels in raster order and tells every lane and
// accumulator what to do with each. The first group of a block replaces the
// finished sums and sends them to the scaler, and then a pixel is issued
// only on a registered grant from the packer's free space, at most every
// other cycle. With no further group on its way, a flush pass drains the
// last block.
module bp_issue #(
    parameter QUAD = 64,
    parameter PIXEL_BITS = 12,
    parameter QUAD_BITS = 6,
    parameter DESC_BITS = 31
) (
    input  wire                  clk,
    input  wire                  rst,

    input  wire                  group_valid,
    output wire                  group_take,
    input  wire [DESC_BITS-1:0]  group_desc,
    input  wire                  loader_idle,

    // engine control
    output reg                   load,
    output reg                   fire,
    output reg                   row_end,
    output reg                   slot,
    output reg  [PIXEL_BITS-1:0] pixel,
    output reg                   contrib,
    output reg                   replace,
    output reg                   drain,
    output reg  [QUAD_BITS-1:0]  column,
    output reg  [QUAD_BITS-1:0]  line,
    output reg                   tag_select,

    // block tags of the two most recent drains
    output reg  [2*(DESC_BITS-2)-1:0] drain_tags,
    input  wire                  release_row,

    output reg                   busy,
    output reg                   stat_update,
    output reg                   stat_load_wait,
    output reg                   stat_drain_wait,
`ifndef SYNTHESIS
    output reg                   stat_inject,
`endif
    output reg                   stat_flush
);

    localparam TAG_BITS = DESC_BITS - 2;
    localparam S_IDLE = 2'd0, S_RUN = 2'd1, S_FLUSH = 2'd2;

    reg [1:0]            state;
    reg                  acc_full;
    reg [TAG_BITS-1:0]   acc_tag;
    reg [TAG_BITS-1:0]   run_tag;
    reg                  run_last;
    reg                  run_drain;
    reg                  run_replace;
    reg                  group_slot;
    reg                  select;
    reg [PIXEL_BITS-1:0] count;
    reg [QUAD_BITS-1:0]  x, y;
    reg                  idle_q;
    reg                  grant;
    reg [PIXEL_BITS+1:0] credits;

    wire desc_first = group_desc[0];
    wire desc_last  = group_desc[1];
    wire [TAG_BITS-1:0] desc_tag = group_desc[DESC_BITS-1:2];

    assign group_take = state == S_IDLE && group_valid && !rst;
    wire start_flush = state == S_IDLE && !group_valid && acc_full && idle_q;
    wire running = state == S_RUN || state == S_FLUSH;
    wire issue_ready = running && (!run_drain || grant);

`ifndef SYNTHESIS
    // stall injector, simulation builds only
    //
    // It holds issue in N of every million cycles in which a group pixel is
    // ready (+stall_inject_ppm=N, zero without the plusarg). A phase
    // accumulator spreads the holds evenly and keeps the fraction exact over
    // a run. Synthesis never sees any of it, and flow/check_injector.py
    // fails a netlist that holds one of its names.
    integer     inject_value;
    reg  [19:0] inject_ppm;
    reg  [20:0] inject_phase;
    wire [20:0] inject_sum = inject_phase + {1'b0, inject_ppm};
    wire        inject_turn = inject_sum >= 21'd1000000;
    wire        inject_hold = state == S_RUN && issue_ready && inject_turn;

    initial begin
        inject_value = 0;
        if ($value$plusargs("stall_inject_ppm=%d", inject_value) && (inject_value < 0 || inject_value >= 1000000)) begin
            $display("bp_issue: +stall_inject_ppm=%0d is not in 0 to 999999", inject_value);
            $finish;
        end
        inject_ppm = inject_value[19:0];
    end

    always @(posedge clk or posedge rst)
        if (rst)
            inject_phase <= 21'd0;
        else if (state == S_RUN && issue_ready)
            inject_phase <= inject_turn ? inject_sum - 21'd1000000 : inject_sum;

    wire fire_now = issue_ready && !inject_hold;
`else
    wire fire_now = issue_ready;
`endif
    wire final_pixel = count == QUAD * QUAD - 1;
    wire starts_drain = (group_take && desc_first && acc_full) || start_flush;

    always @(posedge clk or posedge rst)
        if (rst) begin
            state      <= S_IDLE;
            acc_full   <= 1'b0;
            group_slot <= 1'b0;
            select     <= 1'b0;
            idle_q     <= 1'b0;
        end else begin
            idle_q <= loader_idle;

            if (group_take) begin
                state       <= S_RUN;
                run_tag     <= desc_tag;
                run_last    <= desc_last;
                run_replace <= desc_first;
                run_drain   <= desc_first && acc_full;
            end else if (start_flush) begin
                state       <= S_FLUSH;
                run_last    <= 1'b0;
                run_replace <= 1'b1;
                run_drain   <= 1'b1;
            end

            if (starts_drain) begin
                acc_full <= 1'b0;
                select   <= !select;
            end

            if (fire_now && final_pixel) begin
                state <= S_IDLE;
                if (state == S_RUN)
                    group_slot <= !group_slot;
                if (run_last) begin
                    acc_full <= 1'b1;
                    acc_tag  <= run_tag;
                end
            end
        end

    always @(posedge clk)
        if (starts_drain)
            drain_tags[TAG_BITS*!select +: TAG_BITS] <= acc_tag;

    // pixel walk
    always @(posedge clk)
        if (group_take || start_flush) begin
            count <= 0;
            x     <= 0;
            y     <= 0;
        end else if (fire_now) begin
            count <= count + 1'b1;
            x     <= x == QUAD - 1 ? 0 : x + 1'b1;
            if (x == QUAD - 1)
                y <= y + 1'b1;
        end

    // drain grant, in units of one issue (four pixels)
    wire [PIXEL_BITS+1:0] credits_next = credits - (fire_now && run_drain) + (release_row ? QUAD : 0);

    always @(posedge clk or posedge rst)
        if (rst) begin
            credits <= 2 * QUAD;
            grant   <= 1'b0;
        end else begin
            credits <= credits_next;
            grant   <= credits_next != 0 && !(fire_now && run_drain);
        end

    // registered engine control
    always @(posedge clk or posedge rst)
        if (rst) begin
            load <= 1'b0;
            fire <= 1'b0;
        end else begin
            load <= group_take;
            fire <= fire_now;
        end

    always @(posedge clk) begin
        row_end    <= x == QUAD - 1;
        slot       <= group_slot;
        pixel      <= count;
        contrib    <= state == S_RUN;
        replace    <= run_replace;
        drain      <= run_drain;
        column     <= x;
        line       <= y;
        tag_select <= select;
    end

    // stall causes, exactly one per cycle while work is held
    wire holding = !loader_idle || group_valid || state != S_IDLE || acc_full;

    always @(posedge clk or posedge rst)
        if (rst) begin
            busy            <= 1'b0;
            stat_update     <= 1'b0;
            stat_load_wait  <= 1'b0;
            stat_drain_wait <= 1'b0;
            stat_flush      <= 1'b0;
        end else begin
            busy            <= holding;
            stat_update     <= state == S_RUN && fire_now;
            stat_load_wait  <= holding && state == S_IDLE;
            stat_drain_wait <= state == S_RUN && !issue_ready;
            stat_flush      <= state == S_FLUSH;
        end

`ifndef SYNTHESIS
    always @(posedge clk or posedge rst)
        if (rst)
            stat_inject <= 1'b0;
        else
            stat_inject <= inject_hold;
`endif

endmodule
