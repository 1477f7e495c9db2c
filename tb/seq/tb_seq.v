// seq_top testbench: directed cases against models of the front end, filter, memory and backprojector
`timescale 1ns/1ps

module tb_seq;

    localparam DET_ROWS = 2;
    localparam VIEWS    = 2;
    localparam CHANNELS = 6;
    localparam PAD      = 1;
    localparam IMAGE    = 4;
    localparam AREAS    = 5;
    localparam WORDS    = (CHANNELS + 2 * PAD) / 2;
    localparam ROW_ENTRIES = WORDS + 1;
    localparam CROSSING = 512;
    localparam PAGES    = AREAS * VIEWS;

    reg clk = 1'b0;
    always #5.555 clk = ~clk;
    reg rst = 1'b1;

    integer errors = 0;
    integer cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    task fail;
        input [8*80-1:0] text;
        begin
            $display("ERROR at cycle %0d: %0s", cycle, text);
            errors = errors + 1;
        end
    endtask

    // ------------------------------------------------------------------
    // ports

    reg         hdr_valid = 0;
    wire        hdr_ready, hdr_accept;
    reg  [31:0] hdr_data = 0;
    wire [31:0] hdr_tag;
    reg         row_end_valid = 0;
    reg  [1:0]  row_end_status = 0;
    reg         event_valid = 0;
    reg  [2:0]  event_data = 0;
    reg         lw_open = 1;

    reg         fo_start = 0, fo_valid = 0, fo_last = 0;
    reg  [31:0] fo_tag = 0, fo_data = 0;

    wire        row_valid;
    wire [35:0] row_data;
    reg         row_open = 1;
    wire        row_ready;
    wire [9:0]  row_free;
    reg         rep_valid = 0;
    reg  [7:0]  rep_data = 0;
    reg         rep_open = 1;
    reg         rel_valid = 0;
    reg  [3:0]  rel_slot = 0;
    reg         seg_open = 1, img_open = 1;

    wire        cmd_valid;
    reg         cmd_ready = 0;
    wire [14:0] cmd_page;
    wire [3:0]  cmd_slot, cmd_row;
    wire [15:0] cmd_rotation;
    reg         area_done_valid = 0;
    reg  [14:0] area_done_page = 0;
    wire [3:0]  generation;

    wire [4:0]  scale_shift;
    wire [15:0] scale_gain, scale_offset;
    reg         bp_busy = 0, bp_stat_update = 0, bp_stat_load_wait = 0, bp_stat_drain_wait = 0, bp_stat_flush = 0;
    reg         bp_stat_inject = 0;

    wire        front_tbl_we, filter_tbl_we, bp_tbl_we;
    wire [13:0] front_tbl_addr;
    wire [11:0] filter_tbl_addr, bp_tbl_addr;
    wire [31:0] front_tbl_data, filter_tbl_data, bp_tbl_data;
    wire        running;

    reg         reg_stb = 0, reg_we = 0;
    reg  [19:0] reg_addr = 0;
    reg  [31:0] reg_wdata = 0;
    wire        reg_ack, reg_err;
    wire [31:0] reg_rdata;

    seq_top #(.DET_ROWS(DET_ROWS), .VIEWS(VIEWS), .CHANNELS(CHANNELS), .PAD(PAD),
              .IMAGE(IMAGE), .AREAS(AREAS)) dut (
        .clk(clk), .rst(rst),
        .hdr_valid(hdr_valid), .hdr_ready(hdr_ready), .hdr_data(hdr_data),
        .hdr_accept(hdr_accept), .hdr_tag(hdr_tag),
        .row_end_valid(row_end_valid), .row_end_status(row_end_status),
        .event_valid(event_valid), .event_data(event_data), .lw_open(lw_open),
        .fo_start(fo_start), .fo_tag(fo_tag), .fo_valid(fo_valid), .fo_data(fo_data), .fo_last(fo_last),
        .row_valid(row_valid), .row_ready(row_ready), .row_data(row_data),
        .row_free(row_free), .row_open(row_open),
        .rep_valid(rep_valid), .rep_data(rep_data), .rep_open(rep_open),
        .rel_valid(rel_valid), .rel_slot(rel_slot),
        .seg_open(seg_open), .img_open(img_open),
        .cmd_valid(cmd_valid), .cmd_ready(cmd_ready), .cmd_page(cmd_page), .cmd_slot(cmd_slot),
        .cmd_row(cmd_row), .cmd_rotation(cmd_rotation),
        .area_done_valid(area_done_valid), .area_done_page(area_done_page),
        .generation(generation),
        .scale_shift(scale_shift), .scale_gain(scale_gain), .scale_offset(scale_offset),
        .bp_busy(bp_busy), .bp_stat_update(bp_stat_update), .bp_stat_load_wait(bp_stat_load_wait),
        .bp_stat_drain_wait(bp_stat_drain_wait), .bp_stat_flush(bp_stat_flush),
        .bp_stat_inject(bp_stat_inject),
        .front_tbl_we(front_tbl_we), .front_tbl_addr(front_tbl_addr), .front_tbl_data(front_tbl_data),
        .filter_tbl_we(filter_tbl_we), .filter_tbl_addr(filter_tbl_addr), .filter_tbl_data(filter_tbl_data),
        .bp_tbl_we(bp_tbl_we), .bp_tbl_addr(bp_tbl_addr), .bp_tbl_data(bp_tbl_data),
        .running(running),
        .sat_valid(1'b0), .sat_row(4'd0), .sat_flag(1'b0), .sat_counts(100'd0),
        .slice_valid(1'b0), .slice_rotation(16'd0), .slice_row(4'd0), .slice_clamps(20'd0),
        .cmd_filter_clamp(),
        .reg_stb(reg_stb), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .reg_ack(reg_ack), .reg_rdata(reg_rdata), .reg_err(reg_err),
        .fan_mode(1'b0), .tables_ready(1'b0), .pipeline_stopped(),
        .par_valid(1'b0), .par_ready(), .par_data(32'd0), .par_accept(), .par_tag(), .slot_bad(),
        .rot_start(), .rot_base(), .rot_start_number(), .rot_drop(),
        .rot_done(1'b0), .rot_done_number(16'd0), .rot_overwrite(1'b0), .rot_overwrite_number(16'd0),
        .late_error(),
        .fan_clamp_valid(1'b0), .fan_clamp_count(11'd0), .rebin_clamp_valid(1'b0), .rebin_clamp_slot(2'd0),
        .rebin_clamp_row(4'd0), .rebin_clamp_count(11'd0), .sat_rebin()
    );

    // ------------------------------------------------------------------
    // register access

    reg [31:0] read_value;
    reg        last_err;

    task reg_access;
        input        write;
        input [19:0] address;
        input [31:0] value;
        begin
            @(negedge clk);
            reg_stb = 1; reg_we = write; reg_addr = address; reg_wdata = value;
            @(negedge clk);
            reg_stb = 0;
            while (!reg_ack) @(negedge clk);
            read_value = reg_rdata;
            last_err = reg_err;
            @(negedge clk);
        end
    endtask

    task expect_register;
        input [19:0] address;
        input [31:0] value;
        input [8*40-1:0] name;
        begin
            reg_access(0, address, 0);
            if (read_value !== value || last_err) begin
                $display("ERROR at cycle %0d: %0s reads %0d, expected %0d", cycle, name, read_value, value);
                errors = errors + 1;
            end
        end
    endtask

    // ------------------------------------------------------------------
    // front end side: headers, row ends, events; accepted rows wait in
    // the filter queue until the test lets them out

    reg [31:0] filter_tag [0:63];
    reg [15:0] filter_rot [0:63];
    reg        filter_good [0:63];
    integer    filter_head = 0, filter_tail = 0;
    reg        last_accept;
    reg [31:0] last_tag;

    task header;
        input [15:0] rotation;
        input [10:0] view;
        input [3:0]  row;
        input        good;
        begin
            @(negedge clk);
            hdr_valid = 1;
            hdr_data = {rotation, view == 0, row, view};
            while (!hdr_ready) @(negedge clk);
            last_accept = hdr_accept;
            last_tag = hdr_tag;
            @(negedge clk);
            hdr_valid = 0;
            if (hdr_accept) begin
                filter_tag[filter_tail % 64] = hdr_tag;
                filter_rot[filter_tail % 64] = rotation;
                filter_good[filter_tail % 64] = good;
                filter_tail = filter_tail + 1;
            end
            repeat (3) @(negedge clk);
            if (hdr_accept) begin
                row_end_valid = 1;
                row_end_status = good ? 2'b11 : 2'b10;
                @(negedge clk);
                row_end_valid = 0;
            end
            repeat (2) @(negedge clk);
        end
    endtask

    task rotation_rows;
        input [15:0] rotation;
        input integer first;
        input integer count;
        integer n;
        begin
            for (n = first; n < first + count; n = n + 1)
                header(rotation, n / DET_ROWS, n % DET_ROWS, 1);
        end
    endtask

    task link_event;
        input [2:0] data;
        begin
            @(negedge clk);
            event_valid = 1; event_data = data;
            @(negedge clk);
            event_valid = 0;
            repeat (2) @(negedge clk);
        end
    endtask

    // the filter lets rows out in order; data words carry the rotation so
    // the memory model knows what each page really holds. With filter_gap at
    // 0 a row starts right after the last word of the row before, as in a pair.
    integer filter_gap = 3;

    task filter_out;
        input integer count;
        integer n, w;
        begin
            @(negedge clk);
            for (n = 0; n < count; n = n + 1) begin
                if (filter_head == filter_tail) fail("filter queue empty");
                fo_start = 1; fo_tag = filter_tag[filter_head % 64];
                @(negedge clk);
                fo_start = 0;
                for (w = 0; w < WORDS; w = w + 1) begin
                    fo_valid = 1; fo_last = w == WORDS - 1;
                    fo_data = {filter_good[filter_head % 64], 15'd0, filter_rot[filter_head % 64]};
                    @(negedge clk);
                end
                fo_valid = 0; fo_last = 0;
                filter_head = filter_head + 1;
                repeat (filter_gap) @(negedge clk);
            end
        end
    endtask

    // ------------------------------------------------------------------
    // row crossing
    //
    // The write side is timed as the cell's: the free count and the room flag
    // are registered and include a take in the same cycle, each side sees the
    // other's count through synchronizer stages, and the free count reads 0
    // while the port is closed. A closed port empties the crossing.
    // drain_period sets cycles per entry read (0 stops the reader), and
    // crossing_fill puts filler entries in that the memory never sees.

    reg  [36:0] crossing [0:CROSSING-1];
    integer     crossing_in = 0, crossing_out = 0;
    integer     in_seen_0 = 0, in_seen = 0;
    integer     out_seen_0 = 0, out_seen_1 = 0, out_seen = 0;
    reg  [9:0]  crossing_free = CROSSING;
    reg         crossing_room = 1;
    integer     drain_period = 1, drain_wait = 0;
    integer     fill_entries = 0;
    reg         out_valid = 0;
    reg  [35:0] out_data;

    // the start gate sits between the row writer and the crossing, as in the core
    wire        gate_valid, gate_ready;
    wire [35:0] gate_data;

    xing_start_gate row_gate (
        .clk(clk), .rst(rst), .open(row_open),
        .in_valid(row_valid), .in_ready(row_ready), .in_data(row_data),
        .out_valid(gate_valid), .out_ready(gate_ready), .out_data(gate_data)
    );

    assign gate_ready = row_open & crossing_room;
    assign row_free   = row_open ? crossing_free : 10'd0;
    wire   crossing_take = gate_valid & gate_ready;

    always @(posedge clk) begin : crossing_model
        integer in_next, k;
        out_valid <= 0;
        if (!row_open) begin
            crossing_in <= 0; crossing_out <= 0;
            in_seen_0 <= 0; in_seen <= 0;
            out_seen_0 <= 0; out_seen_1 <= 0; out_seen <= 0;
            crossing_free <= CROSSING;
            crossing_room <= 1;
            drain_wait <= 0;
        end else begin
            in_next = crossing_in + crossing_take + fill_entries;
            if (in_next - out_seen > CROSSING) fail("crossing model overfilled");
            if (crossing_take)
                crossing[crossing_in % CROSSING] <= {1'b0, gate_data};
            for (k = 0; k < fill_entries; k = k + 1)
                crossing[(crossing_in + crossing_take + k) % CROSSING] <= {1'b1, 36'd0};
            crossing_in <= in_next;
            crossing_free <= CROSSING - (in_next - out_seen);
            crossing_room <= in_next - out_seen != CROSSING;

            in_seen_0 <= crossing_in;
            in_seen <= in_seen_0;
            out_seen_0 <= crossing_out;
            out_seen_1 <= out_seen_0;
            out_seen <= out_seen_1;

            if (drain_period > 0 && crossing_out != in_seen) begin
                if (drain_wait + 1 >= drain_period) begin
                    out_valid <= !crossing[crossing_out % CROSSING][36];
                    out_data <= crossing[crossing_out % CROSSING][35:0];
                    crossing_out <= crossing_out + 1;
                    drain_wait <= 0;
                end else
                    drain_wait <= drain_wait + 1;
            end
        end
    end

    // reader stopped first, so the free count is settled when the row starts
    task crossing_fill;
        input integer free;
        begin
            drain_period = 0;
            wait_cycles(6);
            fill_entries = CROSSING - free - (crossing_in - crossing_out);
            if (fill_entries < 0) begin
                fail("crossing already fuller than asked");
                fill_entries = 0;
            end
            @(negedge clk);
            fill_entries = 0;
            wait_cycles(3);
        end
    endtask

    task crossing_drain;
        input integer period;
        integer guard;
        begin
            drain_period = period;
            guard = 0;
            while (crossing_out != crossing_in && guard < 4 * CROSSING * period) begin
                @(negedge clk);
                guard = guard + 1;
            end
            if (crossing_out != crossing_in) fail("crossing did not drain");
            wait_cycles(6);
        end
    endtask

    // a row enters whole: its header, WORDS words and the last one marked.
    // Only a closing port may cut it, and the generation step drops that row.
    integer row_words = -1;
    integer rows_whole = 0;

    always @(posedge clk)
        if (!row_open)
            row_words <= -1;
        else if (crossing_take)
            case (gate_data[35:32])
                4'd1: begin
                    if (row_words >= 0) fail("row cut in the crossing");
                    row_words <= 0;
                end
                4'd2:
                    if (row_words < 0 || row_words >= WORDS - 1) fail("row word outside a row");
                    else row_words <= row_words + 1;
                4'd3:
                    if (row_words != WORDS - 1) fail("row cut in the crossing");
                    else begin
                        row_words <= -1;
                        rows_whole <= rows_whole + 1;
                    end
                default: fail("unexpected row entry type");
            endcase

    // ------------------------------------------------------------------
    // memory: pages, write reports after a delay, reset

    reg        page_valid [0:PAGES-1];
    reg [15:0] page_rot [0:PAGES-1];
    reg        page_good [0:PAGES-1];
    reg [14:0] write_page;
    reg [7:0]  write_tag;
    reg [15:0] write_rot;
    reg        write_good;
    reg        hold_reports = 0;
    integer    report_credit = -1;
    reg        inject_pending = 0;
    reg [7:0]  inject_data;
    reg [7:0]  report_queue [0:63];
    reg [14:0] report_page [0:63];
    reg [15:0] report_rot [0:63];
    reg        report_good [0:63];
    integer    report_head = 0, report_tail = 0, report_delay = 0;
    integer    rows_seen_written = 0;
    integer    p;

    initial
        for (p = 0; p < PAGES; p = p + 1)
            page_valid[p] = 0;

    always @(posedge clk) begin
        if (out_valid) begin
            case (out_data[35:32])
                4'd1: begin
                    write_page <= out_data[23:9];
                    write_tag <= out_data[31:24];
                    if (out_data[8:0] != 0) fail("row address not at a page start");
                end
                4'd2, 4'd3: begin
                    write_rot <= out_data[15:0];
                    write_good <= out_data[31];
                    // the page counts as written when its report leaves
                    if (out_data[35:32] == 4'd3) begin
                        report_page[report_tail % 64] <= write_page;
                        report_rot[report_tail % 64] <= out_data[15:0];
                        report_good[report_tail % 64] <= out_data[31];
                        report_queue[report_tail % 64] <= write_tag;
                        report_tail <= report_tail + 1;
                        rows_seen_written <= rows_seen_written + 1;
                    end
                end
                default: fail("unexpected row entry type");
            endcase
        end
    end

    always @(negedge clk) begin
        rep_valid = 0;
        if (inject_pending) begin
            rep_valid = 1;
            rep_data = inject_data;
            inject_pending = 0;
        end else if (report_head != report_tail && !hold_reports && rep_open && report_credit != 0) begin
            report_delay = report_delay + 1;
            if (report_delay >= 8) begin
                rep_valid = 1;
                rep_data = report_queue[report_head % 64];
                page_valid[report_page[report_head % 64]] = 1;
                page_rot[report_page[report_head % 64]] = report_rot[report_head % 64];
                page_good[report_page[report_head % 64]] = report_good[report_head % 64];
                report_head = report_head + 1;
                report_delay = 0;
                if (report_credit > 0)
                    report_credit = report_credit - 1;
            end
        end
    end

    task inject_report;
        input [7:0] data;
        begin
            @(negedge clk);
            inject_data = data;
            inject_pending = 1;
            @(negedge clk);
            @(negedge clk);
        end
    endtask

    // a memory reset closes every crossing to the memory side, and loses
    // whatever it holds
    task memory_reset;
        input integer closed_cycles;
        begin
            @(negedge clk);
            row_open = 0;
            @(negedge clk);
            rep_open = 0; seg_open = 0; img_open = 0;
            report_head = report_tail;
            for (p = 0; p < PAGES; p = p + 1)
                page_valid[p] = 0;
            repeat (closed_cycles) @(negedge clk);
            row_open = 1; rep_open = 1; seg_open = 1; img_open = 1;
            @(negedge clk);
        end
    endtask

    // ------------------------------------------------------------------
    // backprojector: takes commands, checks that every page of the area
    // holds a good row of that rotation, and finishes when told

    reg        bp_auto = 1;
    reg [14:0] bp_page_q [0:15];
    reg [3:0]  bp_slot_q [0:15];
    integer    bp_head = 0, bp_tail = 0;
    integer    commands = 0;
    reg [15:0] last_command_rotation;
    reg [3:0]  last_command_row;
    reg        command_seen = 0;
    integer    v;

    always @(negedge clk) begin
        cmd_ready = 0;
        if (cmd_valid && bp_tail - bp_head < 2) begin
            cmd_ready = 1;
        end
    end

    always @(posedge clk)
        if (cmd_valid & cmd_ready) begin
            commands <= commands + 1;
            for (v = 0; v < VIEWS; v = v + 1)
                if (!page_valid[cmd_page + v] || page_rot[cmd_page + v] !== cmd_rotation
                        || !page_good[cmd_page + v]) begin
                    $display("ERROR at cycle %0d: slice of rotation %0d row %0d reads page %0d holding %0s rotation %0d",
                             cycle, cmd_rotation, cmd_row, cmd_page + v,
                             page_valid[cmd_page + v] ? "" : "nothing from", page_rot[cmd_page + v]);
                    errors = errors + 1;
                end
            if (command_seen && cmd_rotation == last_command_rotation && cmd_row != last_command_row + 1)
                fail("slices of a rotation out of order");
            if (cmd_row == 0 && command_seen && cmd_rotation != last_command_rotation
                    && cmd_rotation < last_command_rotation)
                fail("rotations out of order");
            command_seen <= 1;
            last_command_rotation <= cmd_rotation;
            last_command_row <= cmd_row;
            bp_page_q[bp_tail % 16] <= cmd_page;
            bp_slot_q[bp_tail % 16] <= cmd_slot;
            bp_tail <= bp_tail + 1;
        end

    task bp_finish;
        begin
            @(negedge clk);
            if (bp_head == bp_tail) fail("no slice to finish");
            area_done_valid = 1;
            area_done_page = bp_page_q[bp_head % 16];
            @(negedge clk);
            area_done_valid = 0;
            rel_valid = 1;
            rel_slot = bp_slot_q[bp_head % 16];
            @(negedge clk);
            rel_valid = 0;
            bp_head = bp_head + 1;
        end
    endtask

    always @(negedge clk)
        if (bp_auto && bp_head != bp_tail && !area_done_valid && !rel_valid) begin
            area_done_valid = 1;
            area_done_page = bp_page_q[bp_head % 16];
            @(negedge clk);
            area_done_valid = 0;
            rel_valid = 1;
            rel_slot = bp_slot_q[bp_head % 16];
            @(negedge clk);
            rel_valid = 0;
            bp_head = bp_head + 1;
        end

    // bp_reset: the top level holds the backprojector in reset while the
    // memory side is closed, so it forgets its slices
    always @(negedge clk)
        if (!seg_open) bp_head = bp_tail;

    // ------------------------------------------------------------------
    // checks that hold in every cycle

    reg [AREAS-1:0] free_seen;
    always @(posedge clk)
        if (!rst) begin
            if (hdr_ready && !hdr_valid) fail("answer without a header");
            if (row_valid && !row_ready && row_open) fail("row entry refused while open");
        end

    task wait_cycles;
        input integer n;
        repeat (n) @(negedge clk);
    endtask

    task settle;
        begin
            wait_cycles(80);
        end
    endtask

    // ------------------------------------------------------------------
    // cases

    integer base_commands, base_written;
    integer step, base_lost, base_whole, lost, whole;
    reg [3:0] generation_before;

    task full_rotation;
        input [15:0] rotation;
        begin
            rotation_rows(rotation, 0, DET_ROWS * VIEWS);
        end
    endtask

    initial begin
        $display("tb_seq: DET_ROWS %0d VIEWS %0d AREAS %0d", DET_ROWS, VIEWS, AREAS);
        repeat (5) @(negedge clk);
        generation_before = generation;
        rst = 0;
        wait_cycles(5);
        if (generation == generation_before) fail("generation did not change after reset");

        // stopped: tables writable, control readable
        reg_access(1, 20'h20003, 32'h1234_5678);
        if (last_err) fail("correction table write refused while stopped");
        reg_access(1, 20'h30001, 32'h1);
        if (last_err) fail("kernel write refused while stopped");
        reg_access(1, 20'h10002, 32'h1);
        if (last_err) fail("trigonometric write refused while stopped");
        reg_access(0, 20'h02077, 0);
        if (!last_err || read_value[1:0] != 3) fail("unmapped register answered without error 3");
        reg_access(1, 20'h02000, 1);
        reg_access(1, 20'h20003, 32'h1);
        if (!last_err || read_value[1:0] != 2) fail("table write accepted while RUN is set");
        reg_access(1, 20'h02003, 32'h0000_8000);
        if (scale_gain !== 16'h8000) fail("SCALE_GAIN not written");

        // the image slots are held for a while after reset
        wait_cycles(32 * IMAGE * IMAGE + 40);

        // case normal: two rotations back to back, written, commanded in order
        $display("case normal");
        full_rotation(16'd10);
        filter_out(DET_ROWS * VIEWS);
        full_rotation(16'd11);
        filter_out(DET_ROWS * VIEWS);
        settle;
        if (commands != 2 * DET_ROWS) fail("normal: not every slice commanded");
        expect_register(20'h02018, 2, "READY_ROTATIONS");
        expect_register(20'h02016, 0, "DROPPED_ROTATIONS");
        expect_register(20'h02012, 2 * DET_ROWS * VIEWS, "ROWS_WRITTEN");

        // case A: rows lost at the row port while it is closed
        $display("case A: row port closed");
        base_commands = commands;
        row_open = 0;
        full_rotation(16'd12);
        filter_out(2);
        row_open = 1;
        filter_out(DET_ROWS * VIEWS - 2);
        settle;
        if (commands != base_commands) fail("case A: rotation with lost rows was commanded");
        expect_register(20'h02013, 1, "ROWS_LOST");
        expect_register(20'h02016, 1, "DROPPED_ROTATIONS");

        // case A: crossing without room for a whole row
        $display("case A: crossing full");
        crossing_fill(WORDS);
        full_rotation(16'd13);
        filter_out(1);
        crossing_drain(1);
        filter_out(DET_ROWS * VIEWS - 1);
        settle;
        if (commands != base_commands) fail("case A: rotation with a row lost to a full crossing was commanded");
        expect_register(20'h02013, 2, "ROWS_LOST");

        // the next rotation is fine
        full_rotation(16'd14);
        filter_out(DET_ROWS * VIEWS);
        settle;
        if (commands != base_commands + DET_ROWS) fail("rotation after case A not commanded");

        // case B: lock lost after the last row, before it is written
        $display("case B: link error after the rotation is received");
        base_commands = commands;
        full_rotation(16'd15);
        link_event(3'b001);
        lw_open = 0;
        wait_cycles(3);
        lw_open = 1;
        // a CRC error in the first row of the next rotation
        header(16'd16, 0, 0, 0);
        filter_out(DET_ROWS * VIEWS + 1);
        settle;
        if (commands != base_commands + DET_ROWS) fail("case B: received rotation dropped by a later link error");
        expect_register(20'h02016, 3, "DROPPED_ROTATIONS");

        // resume at the next index pulse after a drop
        base_commands = commands;
        full_rotation(16'd17);
        filter_out(DET_ROWS * VIEWS);
        settle;
        if (commands != base_commands + DET_ROWS) fail("no resume at the next index pulse");

        // missing row: dropped, then resume
        $display("case missing row");
        base_commands = commands;
        rotation_rows(16'd18, 0, 1);
        rotation_rows(16'd18, 2, DET_ROWS * VIEWS - 2);
        filter_out(1);
        full_rotation(16'd19);
        filter_out(DET_ROWS * VIEWS);
        settle;
        if (commands != base_commands + DET_ROWS) fail("missing row: wrong slices commanded");
        expect_register(20'h02016, 4, "DROPPED_ROTATIONS");

        // overrun: the backprojector holds its slices, so areas run out
        $display("case overrun");
        bp_auto = 0;
        base_commands = commands;
        full_rotation(16'd20);
        filter_out(DET_ROWS * VIEWS);
        full_rotation(16'd21);
        filter_out(DET_ROWS * VIEWS);
        settle;
        full_rotation(16'd22);
        expect_register(20'h02017, 1, "OVERRUNS");
        while (bp_head != bp_tail) bp_finish;
        settle;
        while (bp_head != bp_tail) bp_finish;
        settle;
        bp_auto = 1;
        full_rotation(16'd23);
        filter_out(DET_ROWS * VIEWS);
        settle;
        if (commands != base_commands + 3 * DET_ROWS) fail("overrun: wrong slices commanded");

        // end word after a memory reset: the slot must wait for it
        $display("case memory reset between header and end word");
        base_commands = commands;
        generation_before = generation;
        @(negedge clk);
        hdr_valid = 1;
        hdr_data = {16'd24, 1'b1, 4'd0, 11'd0};
        while (!hdr_ready) @(negedge clk);
        if (!hdr_accept) fail("index row refused");
        @(negedge clk);
        hdr_valid = 0;
        memory_reset(20);
        if (generation == generation_before) fail("generation did not change at the memory reset");
        row_end_valid = 1; row_end_status = 2'b01;
        @(negedge clk);
        row_end_valid = 0;
        settle;
        // stale report from before the reset must be ignored
        @(negedge clk);
        rep_valid = 1; rep_data = {generation_before[2:0], 5'd0};
        @(negedge clk);
        rep_valid = 0;
        // the row still in the filter carries the old generation
        filter_tag[filter_tail % 64] = {generation_before[2:0], 29'd0};
        filter_rot[filter_tail % 64] = 24;
        filter_good[filter_tail % 64] = 0;
        filter_tail = filter_tail + 1;
        filter_out(1);
        wait_cycles(32 * IMAGE * IMAGE + 40);
        full_rotation(16'd25);
        filter_out(DET_ROWS * VIEWS);
        settle;
        if (commands != base_commands + DET_ROWS) fail("memory reset: next rotation not commanded");

        // a write report of the old generation arrives late and must not count
        $display("case stale write report");
        base_commands = commands;
        hold_reports = 1;
        full_rotation(16'd40);
        filter_out(DET_ROWS * VIEWS);
        settle;
        inject_report({generation_before[2:0], 3'd0, last_tag[25:24]});
        report_credit = DET_ROWS * VIEWS - 1;
        hold_reports = 0;
        settle;
        settle;
        report_credit = -1;
        settle;
        if (commands != base_commands + DET_ROWS) fail("stale report: rotation not commanded");

        // reports of a dropped rotation arrive after a new rotation is admitted
        $display("case reports of a dropped rotation");
        base_commands = commands;
        hold_reports = 1;
        rotation_rows(16'd41, 0, DET_ROWS * VIEWS - 1);
        filter_out(DET_ROWS * VIEWS - 1);
        header(16'd41, VIEWS - 1, DET_ROWS - 1, 0);
        filter_out(1);
        settle;
        $display("  dropped rotation in slot %0d", last_tag[25:24]);
        full_rotation(16'd42);
        $display("  next rotation in slot %0d", last_tag[25:24]);
        filter_out(DET_ROWS * VIEWS);
        settle;
        hold_reports = 0;
        settle;
        settle;
        if (commands != base_commands + DET_ROWS) fail("dropped rotation's reports: wrong slices commanded");

        // memory reset with a rotation ready and held by the backprojector
        $display("case memory reset with slices outstanding");
        bp_auto = 0;
        base_commands = commands;
        full_rotation(16'd50);
        filter_out(DET_ROWS * VIEWS);
        settle;
        memory_reset(20);
        bp_auto = 1;
        wait_cycles(32 * IMAGE * IMAGE + 40);
        full_rotation(16'd51);
        filter_out(DET_ROWS * VIEWS);
        settle;
        if (commands != base_commands + 2 * DET_ROWS && commands != base_commands + DET_ROWS + 1)
            fail("memory reset: areas or image slots leaked");

        // case C: the two rows of a pair back to back, with the room left
        // after the first row stepped over one row's entries. The free count
        // seen at the second start misses the first row's last three words,
        // and the second row must still be written whole or lost whole.
        $display("case C: pair near a full crossing, reader stopped");
        for (step = -2; step <= 4; step = step + 1) begin
            base_commands = commands;
            reg_access(0, 20'h02013, 0);
            base_lost = read_value;
            full_rotation(16'd60 + step);
            crossing_fill(2 * ROW_ENTRIES + step);
            base_whole = rows_whole;
            filter_gap = 0;
            filter_out(2);
            filter_gap = 3;
            wait_cycles(4);
            whole = rows_whole - base_whole;
            reg_access(0, 20'h02013, 0);
            lost = read_value - base_lost;
            $display("  room %0d after the first row: %0d whole, %0d lost", ROW_ENTRIES + step, whole, lost);
            if (row_words != -1) fail("case C: row left open in the crossing");
            if (step < 0 && (whole != 1 || lost != 1)) fail("case C: a row without room was not lost");
            if (step >= 0 && (whole != 2 || lost != 0)) fail("case C: a row with room was not written");
            crossing_drain(1);
            filter_out(DET_ROWS * VIEWS - 2);
            settle;
            if (commands != base_commands + (step < 0 ? 0 : DET_ROWS)) fail("case C: wrong slices commanded");
        end

        // the same with the reader running, which can only add room
        $display("case C: pair near a full crossing, reader running");
        for (step = -4; step <= 4; step = step + 1) begin
            base_commands = commands;
            reg_access(0, 20'h02013, 0);
            base_lost = read_value;
            full_rotation(16'd70 + step);
            crossing_fill(2 * ROW_ENTRIES + step);
            base_whole = rows_whole;
            drain_period = 2;
            wait_cycles(4);
            filter_gap = 0;
            filter_out(2);
            filter_gap = 3;
            wait_cycles(4);
            whole = rows_whole - base_whole;
            reg_access(0, 20'h02013, 0);
            lost = read_value - base_lost;
            $display("  room %0d after the first row: %0d whole, %0d lost", ROW_ENTRIES + step, whole, lost);
            if (row_words != -1) fail("case C: row left open in the crossing");
            // a lost row drops its rotation, so the row after it is discarded
            if (lost > 1 || (lost == 0 && whole != 2) || (lost == 1 && whole > 1))
                fail("case C: rows neither written nor lost");
            if (step >= 0 && lost != 0) fail("case C: a row with room was not written");
            crossing_drain(1);
            filter_out(DET_ROWS * VIEWS - 2);
            settle;
            if (commands != base_commands + (lost == 0 ? DET_ROWS : 0)) fail("case C: wrong slices commanded");
        end

        // RUN cleared: the filling rotation is dropped, tables open once idle
        $display("case stop");
        full_rotation(16'd80);
        filter_out(DET_ROWS * VIEWS);
        rotation_rows(16'd81, 0, 1);
        reg_access(1, 20'h02000, 0);
        filter_out(1);
        settle;
        reg_access(1, 20'h20000, 32'h1);
        if (last_err) fail("table write refused once stopped");

        settle;
        reg_access(0, 20'h02001, 0);
        if (read_value[9:4] != AREAS) fail("areas not all free at the end");

        if (errors == 0)
            $display("PASS tb_seq: %0d slices commanded", commands);
        else
            $display("FAIL tb_seq: %0d errors", errors);
        $finish;
    end

    initial begin
        #20000000;
        $display("FAIL tb_seq: time-out");
        $finish;
    end

endmodule
