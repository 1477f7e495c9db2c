// Production and gather of the rebinning unit
//
// Rotations wait in two records, the one being produced and one behind it.
// For each schedule entry we wait until its newest fan view is written, then
// for each detector row check the ring guard, claim a half of the gather
// RAM and walk the run list. Each run's page and column come out of a short
// pipeline into a FIFO, and the emitter groups consecutive runs of one page
// into one access. Response words fill the halves in the order they were
// claimed, so the next row is gathered while the pairing reads this one.
// Requests carry the sequencer's generation, and responses of another
// generation are dropped whole. A step of the generation outside our own
// reset is a memory reset, which loses every access in flight, so we then
// abandon the rotations and the rows being gathered.

`default_nettype none

module rebin_gather #(
    parameter VIEWS          = 720,
    parameter CHANNELS       = 768,
    parameter DET_ROWS       = 16,
    parameter RING_VIEWS     = 384,
    parameter RING_BASE_PAGE = 27856,
    parameter GUARD_VIEWS    = 1,
    parameter SCHED_AW       = 10,
    parameter RUN_AW         = 9
) (
    input  wire                clk,
    input  wire                rst,

    input  wire                enable,
    input  wire                stopped,
    input  wire [3:0]          generation,

    input  wire                rot_start,
    input  wire [31:0]         rot_base,
    input  wire [15:0]         rot_number,
    input  wire                rot_drop,
    output reg                 rot_done,
    output reg  [15:0]         rot_done_number,
    output reg                 rot_overwrite,
    output reg  [15:0]         rot_overwrite_number,
    input  wire                last_view_written,
    output reg                 delay_valid,
    output reg  [31:0]         delay_cycles,

    input  wire [31:0]         fan_written,
    input  wire [31:0]         fan_writing,

    input  wire [9:0]          count_direct,
    input  wire [9:0]          count_mirrored,
    input  wire signed [8:0]   offset_min_direct,
    input  wire signed [8:0]   offset_max_direct,
    input  wire signed [8:0]   offset_min_mirrored,
    input  wire signed [8:0]   offset_max_mirrored,
    input  wire [15:0]         words_direct,
    input  wire [15:0]         words_mirrored,

    output wire [SCHED_AW-1:0] sched_addr,
    input  wire [15:0]         sched_rdata,
    output wire [RUN_AW:0]     run_addr,
    input  wire [23:0]         run_rdata,

    output reg                 gat_req_valid,
    input  wire                gat_req_ready,
    output reg  [35:0]         gat_req_data,
    input  wire                gat_rsp_valid,
    output reg                 gat_rsp_ready,
    input  wire [35:0]         gat_rsp_data,

    output reg                 gather_write,
    output reg                 gather_half,
    output reg  [9:0]          gather_addr,
    output reg  [31:0]         gather_data,

    // halves of the gather RAM and the rows in them
    output wire [1:0]          half_full,
    output wire [1:0]          half_live,
    output wire [1:0]          half_kind,
    output wire [19:0]         half_view,
    output wire [7:0]          half_det,
    output wire [31:0]         half_number,
    output wire [5:0]          half_serial,
    output wire [1:0]          half_end,
    input  wire [1:0]          pair_take,
    input  wire [1:0]          pair_free,

    // samples taken at the output
    input  wire                sample_out,
    input  wire                sample_last,
    input  wire [2:0]          sample_serial,
    input  wire                sample_end
);

    function integer clog2;
        input integer value;
        integer v;
        begin
            clog2 = 0;
            for (v = value - 1; v > 0; v = v >> 1)
                clog2 = clog2 + 1;
        end
    endfunction

    localparam SLOT_W     = clog2(RING_VIEWS);
    localparam RING_TILE  = RING_VIEWS / 8;
    localparam TILES      = (CHANNELS + 127) / 128;
    localparam ROW_STEP   = TILES * RING_TILE;
    localparam integer LAST_VIEW_N = VIEWS - 1;
    localparam integer LAST_ROW_N  = DET_ROWS - 1;
    localparam [9:0]   LAST_VIEW = LAST_VIEW_N[9:0];
    localparam [3:0]   LAST_ROW  = LAST_ROW_N[3:0];
    localparam [SLOT_W+1:0] RING_WIDE = RING_VIEWS;

    localparam [12:0] RING     = RING_VIEWS;
    localparam [15:0] LAG_VIEWS = 4 * VIEWS;
    localparam [12:0] VIEWS_U  = VIEWS;
    localparam [12:0] RING_LEFT = RING_VIEWS - GUARD_VIEWS;
    localparam [14:0] BASE_PAGE = RING_BASE_PAGE;
    localparam [14:0] ROW_PAGES = ROW_STEP;

    localparam [1:0] FREE = 2'd0, FILL = 2'd1, FULL = 2'd2, PAIR = 2'd3;

    // pages from the ring base to channel tile t of a tile row
    /* verilator lint_off UNUSEDSIGNAL */
    function [14:0] tile_offset;
        input [2:0] tile;
        integer t, pages;
        begin
            tile_offset = 15'd0;
            for (t = 0; t < 8; t = t + 1) begin
                pages = t * RING_TILE;
                if (tile == t[2:0])
                    tile_offset = pages[14:0];
            end
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    integer n0;

    // ------------------------------------------------------------------
    // inputs from the fan-row writer

    // Positions are compared through the low 16 bits of their difference.
    // The guard, the wait for a window and the drop of a lagging rotation
    // keep the writer within 4 V views of every base and window we use, far
    // below 32,768.
    reg [15:0] written_q, writing_q;
    always @(posedge clk) begin
        written_q <= fan_written[15:0];
        writing_q <= fan_writing[15:0];
    end

    reg [31:0] cycle;
    always @(posedge clk or posedge rst)
        if (rst)
            cycle <= 32'd0;
        else
            cycle <= cycle + 1'b1;

    // The sequencer steps the generation in the first cycle after a
    // processing reset, which is ours too, so only a later step means that
    // the memory side was reset.
    reg [3:0] generation_q;
    reg       generation_known;
    always @(posedge clk)
        generation_q <= generation;
    always @(posedge clk or posedge rst)
        if (rst)
            generation_known <= 1'b0;
        else
            generation_known <= 1'b1;
    wire abandon = generation_known & generation_q != generation;

    // ------------------------------------------------------------------
    // rotation records

    reg [1:0]  rec_valid;
    reg [1:0]  rec_gathered;
    reg [1:0]  rec_last_seen;
    reg [15:0] rec_number [0:1];
    reg [31:0] rec_base   [0:1];
    reg [2:0]  rec_serial [0:1];
    reg [31:0] rec_stamp  [0:1];
    reg        head;
    reg [2:0]  serial_next;
    reg        orphan;

    reg        g_slot;
    reg [2:0]  g_serial;
    wire       engine_finished;
    wire       engine_overwrite;
    wire       engine_lagging;

    wire done_now = sample_out & sample_last & sample_end & rec_valid[head] & rec_serial[head] == sample_serial;
    wire ring_drop = engine_overwrite | engine_lagging;

    always @(posedge clk or posedge rst)
        if (rst) begin
            rec_valid <= 2'b00;
            rec_gathered <= 2'b00;
            rec_last_seen <= 2'b00;
            head <= 1'b0;
            serial_next <= 3'd0;
            orphan <= 1'b0;
            rot_done <= 1'b0;
            rot_overwrite <= 1'b0;
            delay_valid <= 1'b0;
        end else begin : records
            reg [1:0] valid_n, seen_n;
            reg       head_n, newest, slot, taken, to_head;

            rot_done <= 1'b0;
            rot_overwrite <= 1'b0;
            delay_valid <= 1'b0;
            valid_n = rec_valid;
            seen_n = rec_last_seen;
            head_n = head;
            to_head = 1'b0;

            // last fan view written: the oldest rotation still waiting for it
            if (last_view_written) begin
                if (orphan)
                    orphan <= 1'b0;
                else if (rec_valid[head] & ~rec_last_seen[head]) begin
                    seen_n[head] = 1'b1;
                    to_head = 1'b1;
                    rec_stamp[head] <= cycle;
                end else if (rec_valid[~head] & ~rec_last_seen[~head]) begin
                    seen_n[~head] = 1'b1;
                    rec_stamp[~head] <= cycle;
                end
            end

            // A rotation can end before its last fan view is written. The
            // pulse that follows is its own, so it is kept from the next one.
            if (done_now) begin
                valid_n[head] = 1'b0;
                rot_done <= 1'b1;
                rot_done_number <= rec_number[head];
                delay_valid <= 1'b1;
                delay_cycles <= seen_n[head] & ~to_head ? cycle - rec_stamp[head] : 32'd0;
                if (~seen_n[head])
                    orphan <= 1'b1;
            end

            if (ring_drop) begin
                valid_n[g_slot] = 1'b0;
                rot_overwrite <= 1'b1;
                rot_overwrite_number <= rec_number[g_slot];
            end

            // a drop hits the rotation being filled, the newest
            newest = rec_valid[~head] ? ~head : head;
            if (rot_drop & rec_valid[newest])
                valid_n[newest] = 1'b0;

            if (engine_finished)
                rec_gathered[g_slot] <= 1'b1;

            if (stopped | abandon) begin
                valid_n = 2'b00;
                orphan <= 1'b0;
            end
            if (~valid_n[head_n])
                head_n = ~head_n;

            taken = 1'b0;
            slot = head_n;
            if (rot_start & enable & ~stopped) begin
                if (~valid_n[head_n]) begin
                    slot = head_n;
                    taken = 1'b1;
                end else if (~valid_n[~head_n]) begin
                    slot = ~head_n;
                    taken = 1'b1;
                end
            end
            if (taken) begin
                valid_n[slot] = 1'b1;
                seen_n[slot] = 1'b0;
                rec_gathered[slot] <= 1'b0;
                rec_number[slot] <= rot_number;
                rec_base[slot] <= rot_base;
                rec_serial[slot] <= serial_next;
                serial_next <= serial_next + 1'b1;
            end

            rec_valid <= valid_n;
            rec_last_seen <= seen_n;
            head <= head_n;
        end

`ifndef SYNTHESIS
    // verilator lint_off SYNCASYNCNET
    always @(posedge clk)
        if (!rst && rot_start && enable && !stopped && rec_valid == 2'b11 && !done_now && !rot_drop)
            $display("REBIN ERROR: rotation %0d started with two rotations held", rot_number);
    // verilator lint_on SYNCASYNCNET
`endif

    // ------------------------------------------------------------------
    // halves of the gather RAM

    reg [1:0]  half_state [0:1];
    reg [9:0]  meta_view   [0:1];
    reg [3:0]  meta_det    [0:1];
    reg [15:0] meta_number [0:1];
    reg [2:0]  meta_serial [0:1];
    reg        meta_kind   [0:1];
    reg        meta_end    [0:1];
    reg [10:0] meta_words  [0:1];

    genvar h;
    generate
        for (h = 0; h < 2; h = h + 1) begin : halves
            assign half_full[h] = half_state[h] == FULL;
            assign half_live[h] = rec_valid[0] & rec_serial[0] == meta_serial[h]
                                | rec_valid[1] & rec_serial[1] == meta_serial[h];
            assign half_kind[h] = meta_kind[h];
            assign half_view[10*h +: 10] = meta_view[h];
            assign half_det[4*h +: 4] = meta_det[h];
            assign half_number[16*h +: 16] = meta_number[h];
            assign half_serial[3*h +: 3] = meta_serial[h];
            assign half_end[h] = meta_end[h];
        end
    endgenerate

    reg        g_half;
    wire       claim;
    reg        r_half;
    reg [10:0] r_count;
    wire       filled;

    always @(posedge clk or posedge rst)
        if (rst) begin
            half_state[0] <= FREE;
            half_state[1] <= FREE;
        end else begin
            for (n0 = 0; n0 < 2; n0 = n0 + 1) begin
                if (claim & g_half == n0[0])
                    half_state[n0] <= FILL;
                if (filled & r_half == n0[0])
                    half_state[n0] <= FULL;
                if (pair_take[n0])
                    half_state[n0] <= PAIR;
                if (pair_free[n0])
                    half_state[n0] <= FREE;
                if (abandon & half_state[n0] == FILL)
                    half_state[n0] <= FREE;
            end
        end

    // ------------------------------------------------------------------
    // production

    localparam [3:0] G_IDLE = 4'd0, G_BASE = 4'd1, G_ENTRY = 4'd2, G_FETCH = 4'd3, G_SUMS = 4'd4,
                     G_POS = 4'd5, G_WRAP = 4'd6, G_READY = 4'd7, G_ROW = 4'd8, G_RUNS = 4'd9,
                     G_DRAIN = 4'd10, G_WAIT = 4'd11;

    reg [3:0]          g_state;
    reg [4:0]          bit_count;
    reg [31:0]         base_shift;
    reg [SLOT_W:0]     remainder;
    reg [9:0]          entry_index;
    reg [3:0]          det;
    reg [9:0]          run_index;
    reg [9:0]          view;
    reg                kind;
    reg [12:0]         centre;
    reg [12:0]         low_view, need_view, limit_view;
    reg [15:0]         need, guard_limit;
    reg [12:0]         window_slot;
    reg [14:0]         row_base;
    reg signed [8:0]   kind_min;
    reg [15:0]         g_base;
    reg                lag_far, lag_check;
    reg                guard_fail;

    wire [9:0]        kind_count = kind ? count_mirrored : count_direct;
    wire [SLOT_W+1:0] remainder_shift = {remainder, base_shift[31]};
    wire [15:0]       need_gap = written_q - need;
    wire              need_met = ~need_gap[15];
    wire [15:0]       guard_gap = guard_limit - writing_q;
    wire [15:0]       lag_gap = writing_q - g_base;
    wire              rec_live = rec_valid[g_slot] & rec_serial[g_slot] == g_serial;
    wire              row_go = g_state == G_ROW & rec_live & half_state[g_half] == FREE & ~abandon;

    assign sched_addr = {{(SCHED_AW - 10){1'b0}}, entry_index};

    // run pipeline state, declared here for the drain test
    reg [3:0] outstanding;
    reg       p1, p2, p3, p4, p5, p6;
    wire      pipe_empty = ~(p1 | p2 | p3 | p4 | p5 | p6);
    wire      issue = g_state == G_RUNS & run_index != kind_count & outstanding != 4'd8 & ~abandon;

    assign run_addr = {kind, run_index[RUN_AW-1:0]};

    assign claim = row_go & ~guard_fail;
    assign engine_overwrite = row_go & guard_fail;

    // Both compares are registered to keep their carry chains off the record
    // loads, so the guard sees the writer two cycles late. The guard limit is
    // set at least two cycles before the first row of its entry.
    always @(posedge clk) begin
        guard_fail <= guard_gap[15] | guard_gap == 16'd0;
        lag_far <= ~lag_gap[15] & lag_gap >= LAG_VIEWS;
        lag_check <= g_state != G_IDLE;
    end

    // The rotation being gathered is dropped once the writer takes a row of
    // the rotation two after it. The guard alone misses this when the
    // rotation between passed in silence, because the writer's position then
    // stands still while the slots come round. The compare is a cycle old, so
    // it waits a cycle after a new rotation is picked.
    assign engine_lagging = lag_check & g_state != G_IDLE & rec_live & lag_far;
    assign engine_finished = g_state == G_DRAIN & pipe_empty & det == LAST_ROW & entry_index == LAST_VIEW;

    always @(posedge clk or posedge rst)
        if (rst) begin
            g_state <= G_IDLE;
            g_half <= 1'b0;
        end else if (abandon) begin
            g_state <= G_IDLE;
            // The pairing takes the halves in the order they were claimed, so
            // the next claim goes to the half whose words were awaited, the
            // oldest one that the abandon frees (r_half equals g_half when no
            // half is filling). The other half would swap every later pair of
            // rows, and a rotation's last row would overtake the one before.
            g_half <= r_half;
        end else begin
            case (g_state)
                G_IDLE: begin
                    if (rec_valid[head] & ~rec_gathered[head]) begin
                        g_slot <= head;
                        g_serial <= rec_serial[head];
                        base_shift <= rec_base[head];
                        g_base <= rec_base[head][15:0];
                        g_state <= G_BASE;
                    end else if (rec_valid[~head] & ~rec_gathered[~head]) begin
                        g_slot <= ~head;
                        g_serial <= rec_serial[~head];
                        base_shift <= rec_base[~head];
                        g_base <= rec_base[~head][15:0];
                        g_state <= G_BASE;
                    end
                    remainder <= 0;
                    bit_count <= 5'd31;
                end

                // slot of the rotation's fan view 0, one bit a cycle
                G_BASE: begin
                    if (remainder_shift >= RING_WIDE)
                        remainder <= remainder_shift[SLOT_W:0] - RING_WIDE[SLOT_W:0];
                    else
                        remainder <= remainder_shift[SLOT_W:0];
                    base_shift <= {base_shift[30:0], 1'b0};
                    bit_count <= bit_count - 1'b1;
                    if (bit_count == 0) begin
                        entry_index <= 10'd0;
                        g_state <= G_ENTRY;
                    end
                end

                G_ENTRY:
                    g_state <= rec_live ? G_WAIT : G_IDLE;
                G_WAIT:
                    g_state <= G_FETCH;
                G_FETCH: begin
                    view <= sched_rdata[9:0];
                    kind <= sched_rdata[10];
                    centre <= {3'd0, sched_rdata[9:0]} + (sched_rdata[10] ? VIEWS_U : 13'd0);
                    kind_min <= sched_rdata[10] ? offset_min_mirrored : offset_min_direct;
                    g_state <= G_SUMS;
                end
                G_SUMS: begin
                    low_view <= centre + {{4{kind_min[8]}}, kind_min};
                    limit_view <= centre + {{4{kind_min[8]}}, kind_min} + RING_LEFT;
                    need_view <= centre + 13'd1 + (kind ? {{4{offset_max_mirrored[8]}}, offset_max_mirrored}
                                                        : {{4{offset_max_direct[8]}}, offset_max_direct});
                    g_state <= G_POS;
                end
                G_POS: begin
                    need <= g_base + {3'd0, need_view};
                    guard_limit <= g_base + {3'd0, limit_view};
                    window_slot <= {{(12 - SLOT_W){1'b0}}, remainder} + low_view;
                    g_state <= G_WRAP;
                end
                G_WRAP:
                    if (window_slot >= RING)
                        window_slot <= window_slot - RING;
                    else
                        g_state <= G_READY;

                // the entry waits for its newest fan view
                G_READY:
                    if (~rec_live)
                        g_state <= G_IDLE;
                    else if (need_met) begin
                        det <= 4'd0;
                        row_base <= BASE_PAGE;
                        g_state <= G_ROW;
                    end

                // guard, then claim a half for the row
                G_ROW:
                    if (~rec_live)
                        g_state <= G_IDLE;
                    else if (row_go) begin
                        if (guard_fail)
                            g_state <= G_IDLE;
                        else begin
                            g_half <= ~g_half;
                            meta_view[g_half] <= view;
                            meta_det[g_half] <= det;
                            meta_number[g_half] <= rec_number[g_slot];
                            meta_serial[g_half] <= rec_serial[g_slot];
                            meta_kind[g_half] <= kind;
                            meta_end[g_half] <= entry_index == LAST_VIEW && det == LAST_ROW;
                            meta_words[g_half] <= kind ? words_mirrored[10:0] : words_direct[10:0];
                            run_index <= 10'd0;
                            g_state <= G_RUNS;
                        end
                    end

                G_RUNS: begin
                    if (issue)
                        run_index <= run_index + 1'b1;
                    if (run_index == kind_count)
                        g_state <= G_DRAIN;
                end

                // page arithmetic uses the row's base, so the pipeline empties first
                G_DRAIN:
                    if (pipe_empty) begin
                        if (det != LAST_ROW) begin
                            det <= det + 1'b1;
                            row_base <= row_base + ROW_PAGES;
                            g_state <= G_ROW;
                        end else if (entry_index != LAST_VIEW) begin
                            entry_index <= entry_index + 1'b1;
                            g_state <= G_ENTRY;
                        end else
                            g_state <= G_IDLE;
                    end

                default:
                    g_state <= G_IDLE;
            endcase
        end

    // ------------------------------------------------------------------
    // run pipeline: view offset, ring slot, page and column

    reg [9:0]        s1_offset;
    reg [8:0]        s1_word, s2_word, s3_word;
    reg [5:0]        s1_length, s2_length, s3_length, s4_length;
    reg              l1, l2, s1_last, s2_last, s3_last, s4_last;
    reg [SLOT_W:0]   s2_slot;
    reg [SLOT_W-1:0] s3_slot;
    reg [14:0]       s4_part;
    reg [8:0]        s4_column;

    wire signed [9:0] run_offset = $signed(run_rdata[23:15]) - kind_min;

    always @(posedge clk or posedge rst)
        if (rst) begin
            p1 <= 1'b0;
            p2 <= 1'b0;
            p3 <= 1'b0;
            p4 <= 1'b0;
            p5 <= 1'b0;
            p6 <= 1'b0;
        end else if (abandon) begin
            p1 <= 1'b0;
            p2 <= 1'b0;
            p3 <= 1'b0;
            p4 <= 1'b0;
            p5 <= 1'b0;
            p6 <= 1'b0;
        end else begin
            p1 <= issue;
            p2 <= p1;
            p3 <= p2;
            p4 <= p3;
            p5 <= p4;
            p6 <= p5;
        end

    always @(posedge clk) begin
        l1 <= run_index == kind_count - 10'd1;
        l2 <= l1;

        s1_offset <= run_offset;
        s1_word <= run_rdata[8:0];
        s1_length <= run_rdata[14:9];
        s1_last <= l2;

        s2_slot <= window_slot[SLOT_W:0] + s1_offset[SLOT_W:0];
        s2_word <= s1_word;
        s2_length <= s1_length;
        s2_last <= s1_last;

        if (s2_slot >= RING_WIDE[SLOT_W:0])
            s3_slot <= s2_slot[SLOT_W-1:0] - RING_WIDE[SLOT_W-1:0];
        else
            s3_slot <= s2_slot[SLOT_W-1:0];
        s3_word <= s2_word;
        s3_length <= s2_length;
        s3_last <= s2_last;

        s4_part <= tile_offset(s3_word[8:6]) + {{(18 - SLOT_W){1'b0}}, s3_slot[SLOT_W-1:3]};
        s4_column <= {s3_slot[2:0], s3_word[5:0]};
        s4_length <= s3_length;
        s4_last <= s3_last;
    end

    // ------------------------------------------------------------------
    // run FIFO, with room for every run in flight

    reg [30:0] fifo [0:7];
    reg [3:0]  fifo_write, fifo_read;
    wire       fifo_any = fifo_write != fifo_read;
    wire [30:0] fifo_head = fifo[fifo_read[2:0]];
    wire [14:0] head_page = fifo_head[14:0];
    reg        pop;

    always @(posedge clk)
        if (p6)
            fifo[fifo_write[2:0]] <= {s4_last, s4_length, s4_column, row_base + s4_part};

    always @(posedge clk or posedge rst)
        if (rst) begin
            fifo_write <= 4'd0;
            fifo_read <= 4'd0;
            outstanding <= 4'd0;
        end else if (abandon) begin
            fifo_write <= 4'd0;
            fifo_read <= 4'd0;
            outstanding <= 4'd0;
        end else begin
            if (p6)
                fifo_write <= fifo_write + 1'b1;
            if (pop)
                fifo_read <= fifo_read + 1'b1;
            outstanding <= outstanding + {3'd0, issue} - {3'd0, pop};
        end

    // ------------------------------------------------------------------
    // access emitter: START, then DATA for each run and LAST for the final one

    reg        held_valid;
    reg [30:0] held;
    reg [4:0]  access_runs;
    wire       held_last = held[30];
    wire       out_free = ~gat_req_valid | gat_req_ready;
    wire       same_page = head_page == held[14:0] & access_runs != 5'd16;

    always @(*)
        pop = out_free & fifo_any & (held_valid ? ~held_last & same_page : 1'b1);

    always @(posedge clk or posedge rst)
        if (rst) begin
            gat_req_valid <= 1'b0;
            held_valid <= 1'b0;
        end else if (abandon) begin
            gat_req_valid <= 1'b0;
            held_valid <= 1'b0;
        end else if (out_free) begin
            gat_req_valid <= 1'b0;
            if (held_valid & (held_last | fifo_any)) begin
                gat_req_valid <= 1'b1;
                gat_req_data <= {pop ? 4'd2 : 4'd3, 17'd0, held[29:15]};
                if (pop) begin
                    held <= fifo_head;
                    access_runs <= access_runs + 1'b1;
                end else
                    held_valid <= 1'b0;
            end else if (~held_valid & fifo_any) begin
                gat_req_valid <= 1'b1;
                gat_req_data <= {4'd1, generation, 13'd0, head_page};
                held_valid <= 1'b1;
                held <= fifo_head;
                access_runs <= 5'd1;
            end
        end

    // ------------------------------------------------------------------
    // responses fill the halves in the order they were claimed

    // START opens a response, and its words are kept only if its generation
    // is ours
    wire rsp_entry = gat_rsp_valid & gat_rsp_ready;
    wire rsp_start = gat_rsp_data[35:32] == 4'd1;
    reg  rsp_keep;
    // rsp_keep clears at the end of the abandon's cycle, so a word of the old
    // generation in that cycle is refused here
    wire take_word = rsp_entry & gat_rsp_data[35:33] == 3'b001 & rsp_keep & ~abandon;
    wire fill_word = take_word & half_state[r_half] == FILL;
    assign filled = fill_word & r_count + 11'd1 == meta_words[r_half];

    always @(posedge clk or posedge rst)
        if (rst) begin
            gat_rsp_ready <= 1'b0;
            rsp_keep <= 1'b0;
            gather_write <= 1'b0;
            r_half <= 1'b0;
            r_count <= 11'd0;
        end else begin
            gat_rsp_ready <= 1'b1;
            if (abandon)
                rsp_keep <= 1'b0;
            else if (rsp_entry & rsp_start)
                rsp_keep <= gat_rsp_data[3:0] == generation;
            else if (rsp_entry & gat_rsp_data[35:32] == 4'd3)
                rsp_keep <= 1'b0;
            gather_write <= fill_word;
            if (abandon)
                r_count <= 11'd0;
            else if (filled) begin
                r_half <= ~r_half;
                r_count <= 11'd0;
            end else if (fill_word)
                r_count <= r_count + 1'b1;
        end

    always @(posedge clk) begin
        gather_half <= r_half;
        gather_addr <= r_count[9:0];
        gather_data <= gat_rsp_data[31:0];
    end

`ifndef SYNTHESIS
    // verilator lint_off SYNCASYNCNET
    always @(posedge clk)
        if (!rst && take_word && half_state[r_half] != FILL)
            $display("REBIN ERROR: gather word with no row being gathered");
    // verilator lint_on SYNCASYNCNET
`endif

    // widths beyond the gather RAM and the centre flag
    wire unused_bits = &{1'b0, words_direct[15:11], words_mirrored[15:11], sched_rdata[15:11],
                         need_gap[14:0], fan_written[31:16], fan_writing[31:16]};

endmodule

`default_nettype wire
