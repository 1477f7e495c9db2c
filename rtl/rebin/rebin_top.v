// Rebinning unit of the fan-beam upgrade
//
// The host's five tables sit in block RAM behind the register port, and
// each is checked by a scan when the host asks, with the cross check last.
// With the tables good and fan-beam mode set, each rotation's schedule is
// produced in order: the rows that an entry needs are gathered from the
// fan-view ring into one half of the gather RAM while the other half is
// paired into the parallel row that goes to the filter.

`default_nettype none

module rebin_top #(
    parameter VIEWS          = 720,
    parameter CHANNELS       = 768,
    parameter DET_ROWS       = 16,
    parameter RING_VIEWS     = 384,
    parameter RING_BASE_PAGE = 27856,
    parameter MAX_RUNS       = 512,
    parameter GATHER_SAMPLES = 2048,
    parameter FILTER_TIME    = 1419,
    parameter LATE_BOUND     = 97280,
    parameter GUARD_VIEWS    = 1
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        reg_stb,
    input  wire        reg_we,
    input  wire [19:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         reg_ack,
    output reg  [31:0] reg_rdata,
    output reg         reg_err,

    input  wire        stopped,
    input  wire [3:0]  generation,
    input  wire [31:0] sat_rebin,
    output wire        tables_ready,
    output wire        fan_mode,

    input  wire        rot_start,
    input  wire [31:0] rot_base,
    input  wire [15:0] rot_number,
    input  wire        rot_drop,
    output wire        rot_done,
    output wire [15:0] rot_done_number,
    output wire        rot_overwrite,
    output wire [15:0] rot_overwrite_number,
    input  wire        late_error,
    input  wire        last_view_written,

    input  wire [31:0] fan_written,
    input  wire [31:0] fan_writing,

    output wire        gat_req_valid,
    input  wire        gat_req_ready,
    output wire [35:0] gat_req_data,
    input  wire        gat_rsp_valid,
    output wire        gat_rsp_ready,
    input  wire [35:0] gat_rsp_data,

    output wire        out_valid,
    input  wire        out_ready,
    output wire [15:0] out_sample,
    output wire        out_first,
    output wire        out_last,
    output wire        out_clip,
    output wire [9:0]  out_view,
    output wire [3:0]  out_det,
    output wire [15:0] out_rotation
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

    // the seen bits of the schedule check sit above the entries, and the
    // schedule address is never narrower than the view field
    localparam SCHED_AW = clog2(VIEWS + 64) > 10 ? clog2(VIEWS + 64) : 10;
    localparam RUN_AW   = clog2(MAX_RUNS);
    localparam PAIR_AW  = clog2(2 * CHANNELS);
    localparam [10:0] VIEWS_U = VIEWS;
    localparam integer LAST_ROW_N = DET_ROWS - 1;
    localparam [3:0]   LAST_ROW = LAST_ROW_N[3:0];

    // ------------------------------------------------------------------
    // registers

    reg        mode;
    reg [7:0]  half_views;
    reg [9:0]  count_direct, count_mirrored;
    reg [4:0]  good;
    reg        cross_ok;
    reg [7:0]  fail_code;
    reg [15:0] fail_entry;
    reg [31:0] views_written, parallel_views, gather_words, ring_overwrites, late_errors;
    reg [31:0] last_view_delay;

    assign tables_ready = &good & cross_ok;
    assign fan_mode = mode;

    reg        check_start;
    reg [2:0]  check_which;
    wire       check_busy, check_done, check_pass;
    wire [7:0] check_code;
    wire [15:0] check_entry;
    // a check counts as running until its result is in the flags
    wire       checking = check_busy | check_start | check_done;
    wire       writable = stopped & ~checking;

    // address decode
    wire control_hit = reg_addr[19:4] == 16'h0203 && reg_addr[3:0] <= 4'hc;
    wire arrays      = reg_addr[19:14] == 6'b010000;
    wire sched_hit   = arrays && reg_addr[13:12] == 2'd0 && reg_addr[11:0] < VIEWS;
    wire run_hit     = arrays && reg_addr[13:12] == 2'd1 && reg_addr[10:0] < MAX_RUNS;
    wire pair_hit    = arrays && reg_addr[13] && reg_addr[11:0] < 2 * CHANNELS;
    wire array_hit   = sched_hit | run_hit | pair_hit;
    wire read_only   = reg_addr[3:0] >= 4'h5;

    // writes that clear flags
    wire write_ok     = reg_stb & reg_we & writable;
    wire write_half   = write_ok & control_hit & reg_addr[3:0] == 4'h1;
    wire write_run_d  = write_ok & (control_hit & reg_addr[3:0] == 4'h2 | run_hit & ~reg_addr[11]);
    wire write_run_m  = write_ok & (control_hit & reg_addr[3:0] == 4'h3 | run_hit & reg_addr[11]);
    wire write_pair_d = write_ok & pair_hit & ~reg_addr[12];
    wire write_pair_m = write_ok & pair_hit & reg_addr[12];
    wire write_sched  = write_ok & sched_hit;
    wire write_check  = write_ok & control_hit & reg_addr[3:0] == 4'h4;
    wire write_mode   = write_ok & control_hit & reg_addr[3:0] == 4'h0 & (~reg_wdata[0] | tables_ready);

    reg [31:0] control_rdata;
    always @(*)
        case (reg_addr[3:0])
            4'h0: control_rdata = {31'd0, mode};
            4'h1: control_rdata = {24'd0, half_views};
            4'h2: control_rdata = {22'd0, count_direct};
            4'h3: control_rdata = {22'd0, count_mirrored};
            4'h5: control_rdata = {fail_entry, fail_code, 1'b0, cross_ok, good, checking};
            4'h6: control_rdata = views_written;
            4'h7: control_rdata = parallel_views;
            4'h8: control_rdata = gather_words;
            4'h9: control_rdata = ring_overwrites;
            4'ha: control_rdata = late_errors;
            4'hb: control_rdata = sat_rebin;
            4'hc: control_rdata = last_view_delay;
            default: control_rdata = 32'd0;
        endcase

    always @(posedge clk or posedge rst)
        if (rst) begin
            reg_ack <= 1'b0;
            reg_err <= 1'b0;
            reg_rdata <= 32'd0;
            mode <= 1'b0;
            half_views <= 8'd0;
            count_direct <= 10'd0;
            count_mirrored <= 10'd0;
            check_start <= 1'b0;
        end else begin
            reg_ack <= 1'b0;
            reg_err <= 1'b0;
            check_start <= 1'b0;
            if (reg_stb) begin
                reg_ack <= 1'b1;
                reg_rdata <= 32'd0;
                // with reg_err, reg_rdata[1:0] gives the cause: 2 refused, 3 not mapped
                if (control_hit & reg_we) begin
                    if (read_only) begin
                        reg_err <= 1'b1;
                        reg_rdata <= 32'd3;
                    end else if (~writable | reg_addr[3:0] == 4'h0 & reg_wdata[0] & ~tables_ready) begin
                        reg_err <= 1'b1;
                        reg_rdata <= 32'd2;
                    end
                end else if (control_hit)
                    reg_rdata <= control_rdata;
                else if (array_hit & reg_we & ~writable) begin
                    reg_err <= 1'b1;
                    reg_rdata <= 32'd2;
                end else if (~array_hit) begin
                    reg_err <= 1'b1;
                    reg_rdata <= 32'd3;
                end
            end

            if (write_mode)
                mode <= reg_wdata[0];
            if (write_half)
                half_views <= reg_wdata[7:0];
            if (write_ok & control_hit & reg_addr[3:0] == 4'h2)
                count_direct <= reg_wdata[9:0];
            if (write_ok & control_hit & reg_addr[3:0] == 4'h3)
                count_mirrored <= reg_wdata[9:0];
            if (write_check) begin
                check_start <= 1'b1;
                check_which <= reg_wdata[2:0];
            end
        end

    // ------------------------------------------------------------------
    // good flags: a write clears what depends on it, a passed check sets its own

    always @(posedge clk or posedge rst)
        if (rst) begin
            good <= 5'd0;
            cross_ok <= 1'b0;
            fail_code <= 8'd0;
            fail_entry <= 16'd0;
        end else begin
            if (check_start)
                case (check_which)
                    3'd1: good[0] <= 1'b0;
                    3'd2: good[1] <= 1'b0;
                    3'd3: good[2] <= 1'b0;
                    3'd4: good[3] <= 1'b0;
                    3'd5: good[4] <= 1'b0;
                    3'd7: cross_ok <= 1'b0;
                    default: ;
                endcase
            if (check_done & check_pass)
                case (check_which)
                    3'd1: good[0] <= 1'b1;
                    3'd2: good[1] <= 1'b1;
                    3'd3: good[2] <= 1'b1;
                    3'd4: good[3] <= 1'b1;
                    3'd5: good[4] <= 1'b1;
                    3'd7: cross_ok <= 1'b1;
                    default: ;
                endcase
            if (check_done & ~check_pass) begin
                fail_code <= check_code;
                fail_entry <= check_entry;
            end

            if (write_half) begin
                good <= 5'd0;
                cross_ok <= 1'b0;
            end
            if (write_run_d | write_run_m | write_sched) begin
                good[0] <= 1'b0;
                cross_ok <= 1'b0;
            end
            if (write_run_d) begin
                good[1] <= 1'b0;
                good[3] <= 1'b0;
            end
            if (write_run_m) begin
                good[2] <= 1'b0;
                good[4] <= 1'b0;
            end
            if (write_pair_d) begin
                good[3] <= 1'b0;
                cross_ok <= 1'b0;
            end
            if (write_pair_m) begin
                good[4] <= 1'b0;
                cross_ok <= 1'b0;
            end
        end

    // ------------------------------------------------------------------
    // table writes, one cycle after the access

    reg         sched_write, run_write, pair_write;
    reg [10:0]  table_addr;
    reg         table_kind;
    reg [31:0]  table_data;
    reg         centre_ok;

    always @(posedge clk or posedge rst)
        if (rst) begin
            sched_write <= 1'b0;
            run_write <= 1'b0;
            pair_write <= 1'b0;
        end else begin
            sched_write <= write_sched;
            run_write <= write_run_d & run_hit | write_run_m & run_hit;
            pair_write <= write_pair_d | write_pair_m;
        end

    always @(posedge clk) begin
        table_addr <= reg_addr[10:0];
        table_kind <= run_hit ? reg_addr[11] : reg_addr[12];
        table_data <= reg_wdata;
        centre_ok <= reg_wdata[26:16] == {1'b0, reg_wdata[9:0]} + (reg_wdata[15] ? VIEWS_U : 11'd0);
    end

    // ------------------------------------------------------------------
    // table RAMs

    wire [SCHED_AW-1:0] check_sched_addr, gather_sched_addr;
    wire [15:0]         sched_rdata, check_sched_wdata;
    wire                check_sched_write;
    wire [RUN_AW:0]     check_run_addr, gather_run_addr;
    wire [23:0]         run_rdata;
    wire [PAIR_AW:0]    check_pair_addr, pair_addr_a, pair_addr_b;
    wire [27:0]         pair_rdata_a, pair_rdata_b;
    wire                pair_enable;

    // The schedule RAM has one port: host writes, the check's reads and its
    // seen-bit writes, and production's reads never meet.
    reg  [15:0]         sched_q;
    reg  [SCHED_AW-1:0] sched_addr;
    reg  [15:0]         sched_wdata;
    wire                sched_port_write = sched_write | check_sched_write;
    reg  [15:0]         sched_mem [0:(1 << SCHED_AW)-1];

    always @(*) begin
        sched_addr = sched_write ? table_addr[SCHED_AW-1:0] : checking ? check_sched_addr : gather_sched_addr;
        sched_wdata = sched_write ? {4'd0, centre_ok, table_data[15], table_data[9:0]} : check_sched_wdata;
    end

    // Both table outputs are registered once more, as the block RAM's own
    // output is too slow to feed logic at the clock.
    reg  [15:0]         sched_q2;
    reg  [23:0]         run_q;
    wire [23:0]         run_raw;

    always @(posedge clk) begin
        if (sched_port_write)
            sched_mem[sched_addr] <= sched_wdata;
        sched_q <= sched_mem[sched_addr];
        sched_q2 <= sched_q;
        run_q <= run_raw;
    end
    assign sched_rdata = sched_q2;
    assign run_rdata = run_q;

    /* verilator lint_off PINCONNECTEMPTY */
    rebin_ram #(.WIDTH(24), .ADDR_W(RUN_AW + 1)) run_lists (
        .clk(clk),
        .a_enable(run_write), .a_write(1'b1), .a_addr({table_kind, table_addr[RUN_AW-1:0]}),
        .a_wdata({table_data[24:16], table_data[14:0]}), .a_rdata(),
        .b_enable(1'b1), .b_addr(checking ? check_run_addr : gather_run_addr), .b_rdata(run_raw)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Bit 27 keeps rule 7 for the pair table's own check: a word with any of
    // bits 15..11 set.
    rebin_ram #(.WIDTH(28), .ADDR_W(PAIR_AW + 1)) pair_tables (
        .clk(clk),
        .a_enable(pair_write | checking | pair_enable), .a_write(pair_write),
        .a_addr(pair_write ? {table_kind, table_addr[PAIR_AW-1:0]} : checking ? check_pair_addr : pair_addr_a),
        .a_wdata({|table_data[15:11], table_data[31:16], table_data[10:0]}), .a_rdata(pair_rdata_a),
        .b_enable(pair_enable), .b_addr(pair_addr_b), .b_rdata(pair_rdata_b)
    );

    // the rule 7 flag is read only by the check, on port A
    wire unused_flag = pair_rdata_b[27];

    // ------------------------------------------------------------------
    // checks

    wire signed [8:0] offset_min_direct, offset_max_direct, offset_min_mirrored, offset_max_mirrored;
    wire [15:0]       words_direct, words_mirrored;

    rebin_check #(
        .VIEWS(VIEWS), .CHANNELS(CHANNELS), .RING_VIEWS(RING_VIEWS), .MAX_RUNS(MAX_RUNS),
        .GATHER_SAMPLES(GATHER_SAMPLES), .FILTER_TIME(FILTER_TIME), .LATE_BOUND(LATE_BOUND),
        .GUARD_VIEWS(GUARD_VIEWS), .SCHED_AW(SCHED_AW), .PAIR_AW(PAIR_AW), .RUN_AW(RUN_AW)
    ) check (
        .clk(clk), .rst(rst),
        .start(check_start), .which(check_which), .good(good), .half_views(half_views),
        .count_direct(count_direct), .count_mirrored(count_mirrored),
        .busy(check_busy), .done(check_done), .pass(check_pass), .code(check_code), .entry(check_entry),
        .sched_addr(check_sched_addr), .sched_write(check_sched_write), .sched_wdata(check_sched_wdata),
        .sched_rdata(sched_rdata),
        .run_addr(check_run_addr), .run_rdata(run_rdata),
        .pair_addr(check_pair_addr), .pair_rdata(pair_rdata_a),
        .offset_min_direct(offset_min_direct), .offset_max_direct(offset_max_direct),
        .offset_min_mirrored(offset_min_mirrored), .offset_max_mirrored(offset_max_mirrored),
        .words_direct(words_direct), .words_mirrored(words_mirrored)
    );

    // ------------------------------------------------------------------
    // production and gather

    wire        gather_write, gather_half;
    wire [9:0]  gather_addr;
    wire [31:0] gather_data;
    wire [1:0]  half_full, half_live, half_kind, half_end, pair_take, pair_free;
    wire [19:0] half_view;
    wire [7:0]  half_det;
    wire [31:0] half_number;
    wire [5:0]  half_serial;
    wire        delay_valid;
    wire [31:0] delay_cycles;
    wire [2:0]  out_serial;
    wire        out_end;
    wire        out_take = out_valid & out_ready;

    rebin_gather #(
        .VIEWS(VIEWS), .CHANNELS(CHANNELS), .DET_ROWS(DET_ROWS), .RING_VIEWS(RING_VIEWS),
        .RING_BASE_PAGE(RING_BASE_PAGE), .GUARD_VIEWS(GUARD_VIEWS),
        .SCHED_AW(SCHED_AW), .RUN_AW(RUN_AW)
    ) gather (
        .clk(clk), .rst(rst),
        .enable(mode & tables_ready), .stopped(stopped), .generation(generation),
        .rot_start(rot_start), .rot_base(rot_base), .rot_number(rot_number), .rot_drop(rot_drop),
        .rot_done(rot_done), .rot_done_number(rot_done_number),
        .rot_overwrite(rot_overwrite), .rot_overwrite_number(rot_overwrite_number),
        .last_view_written(last_view_written), .delay_valid(delay_valid), .delay_cycles(delay_cycles),
        .fan_written(fan_written), .fan_writing(fan_writing),
        .count_direct(count_direct), .count_mirrored(count_mirrored),
        .offset_min_direct(offset_min_direct), .offset_max_direct(offset_max_direct),
        .offset_min_mirrored(offset_min_mirrored), .offset_max_mirrored(offset_max_mirrored),
        .words_direct(words_direct), .words_mirrored(words_mirrored),
        .sched_addr(gather_sched_addr), .sched_rdata(sched_rdata),
        .run_addr(gather_run_addr), .run_rdata(run_rdata),
        .gat_req_valid(gat_req_valid), .gat_req_ready(gat_req_ready), .gat_req_data(gat_req_data),
        .gat_rsp_valid(gat_rsp_valid), .gat_rsp_ready(gat_rsp_ready), .gat_rsp_data(gat_rsp_data),
        .gather_write(gather_write), .gather_half(gather_half), .gather_addr(gather_addr),
        .gather_data(gather_data),
        .half_full(half_full), .half_live(half_live), .half_kind(half_kind), .half_view(half_view),
        .half_det(half_det), .half_number(half_number), .half_serial(half_serial), .half_end(half_end),
        .pair_take(pair_take), .pair_free(pair_free),
        .sample_out(out_take), .sample_last(out_last),
        .sample_serial(out_serial), .sample_end(out_end)
    );

    // ------------------------------------------------------------------
    // pairing

    rebin_pair #(.CHANNELS(CHANNELS), .PAIR_AW(PAIR_AW)) pair (
        .clk(clk), .rst(rst),
        .half_full(half_full), .half_live(half_live), .half_kind(half_kind), .half_view(half_view),
        .half_det(half_det), .half_number(half_number), .half_serial(half_serial), .half_end(half_end),
        .pair_take(pair_take), .pair_free(pair_free),
        .pair_enable(pair_enable), .pair_addr_a(pair_addr_a), .pair_addr_b(pair_addr_b),
        .pair_rdata_a(pair_rdata_a[26:0]), .pair_rdata_b(pair_rdata_b[26:0]),
        .gather_write(gather_write), .gather_half(gather_half), .gather_addr(gather_addr),
        .gather_data(gather_data),
        .out_valid(out_valid), .out_ready(out_ready), .out_sample(out_sample), .out_first(out_first),
        .out_last(out_last), .out_clip(out_clip), .out_view(out_view), .out_det(out_det),
        .out_rotation(out_rotation), .out_serial(out_serial), .out_end(out_end)
    );

    // ------------------------------------------------------------------
    // counters

    always @(posedge clk or posedge rst)
        if (rst) begin
            views_written <= 32'd0;
            parallel_views <= 32'd0;
            gather_words <= 32'd0;
            ring_overwrites <= 32'd0;
            late_errors <= 32'd0;
            last_view_delay <= 32'd0;
        end else begin
            views_written <= fan_written;
            if (out_take & out_last & out_det == LAST_ROW)
                parallel_views <= parallel_views + 1'b1;
            if (gather_write)
                gather_words <= gather_words + 1'b1;
            if (rot_overwrite)
                ring_overwrites <= ring_overwrites + 1'b1;
            if (late_error)
                late_errors <= late_errors + 1'b1;
            if (delay_valid)
                last_view_delay <= delay_cycles;
        end

endmodule

`default_nettype wire
