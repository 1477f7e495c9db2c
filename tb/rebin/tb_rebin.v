// rebin_top testbench: fan-row writer, SDRAM ring and filter around the unit, checked against the model
`timescale 1ns/1ps
`include "case.vh"
`include "bench.vh"

module tb_rebin;

    localparam DET_ROWS  = `CASE_DET_ROWS;
    localparam VIEWS     = `CASE_VIEWS;
    localparam FAN_VIEWS = `CASE_FAN_VIEWS;
    localparam CHANNELS  = `CASE_CHANNELS;
    localparam RING      = `CASE_RING_VIEWS;
    localparam ROTATIONS = `CASE_ROTATIONS;
    localparam LINES     = `CASE_GATHER_LINES;
    localparam REGS      = `CASE_REGS;
    localparam WORDS     = CHANNELS / 2;
    localparam TILES     = (CHANNELS + 127) / 128;
    localparam BASE_PAGE = 27856;
    localparam PAGES     = DET_ROWS * TILES * RING / 8;
    localparam ROWS      = ROTATIONS * VIEWS * DET_ROWS;
    localparam SAMPLES   = ROWS * CHANNELS;
    localparam NEVER     = 32'h7fffffff;

    localparam [19:0] MODE = 20'h02030, FAN_HALF_VIEWS = 20'h02031, TABLE_CHECK = 20'h02034,
                      REBIN_STATUS = 20'h02035, FAN_VIEWS_WRITTEN = 20'h02036, PARALLEL_VIEWS = 20'h02037,
                      GATHER_WORDS = 20'h02038, RING_OVERWRITES = 20'h02039, FAN_LATE_ERRORS = 20'h0203A,
                      SAT_REBIN = 20'h0203B, LAST_VIEW_DELAY = 20'h0203C;

    reg clk = 1'b0;
    always #5.555 clk = ~clk;
    reg rst = 1'b1;

    integer cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    integer errors = 0;
    integer case_errors = 0;
    reg [8*64-1:0] case_name;
    reg [8*160-1:0] first_error;

    task fail;
        input [8*160-1:0] text;
        begin
            $display("ERROR at cycle %0d: %0s", cycle, text);
            if (case_errors == 0)
                first_error = text;
            errors = errors + 1;
            case_errors = case_errors + 1;
        end
    endtask

    task begin_case;
        input [8*64-1:0] name;
        begin
            case_name = name;
            case_errors = 0;
            $display("case %0s", name);
        end
    endtask

    task end_case;
        begin
            if (case_errors == 0)
                $display("PASS case %0s", case_name);
            else
                $display("FAIL case %0s: %0d errors, first: %0s", case_name, case_errors, first_error);
        end
    endtask

    // ------------------------------------------------------------------
    // unit under test

    reg         reg_stb = 0, reg_we = 0;
    reg  [19:0] reg_addr = 0;
    reg  [31:0] reg_wdata = 0;
    wire        reg_ack, reg_err;
    wire [31:0] reg_rdata;
    reg         stopped = 1;
    wire        tables_ready, fan_mode;
    reg         rot_start = 0;
    reg  [31:0] rot_base = 0;
    reg  [15:0] rot_number = 0;
    reg         rot_drop = 0;
    wire        rot_done, rot_overwrite;
    wire [15:0] rot_done_number, rot_overwrite_number;
    reg         late_error = 0, last_view_written = 0;
    reg  [31:0] fan_written = 0, fan_writing = 0;
    wire        gat_req_valid;
    reg         gat_req_ready = 0;
    wire [35:0] gat_req_data;
    reg         gat_rsp_valid = 0;
    wire        gat_rsp_ready;
    reg  [35:0] gat_rsp_data = 0;
    wire        out_valid;
    reg         out_ready = 0;
    wire [15:0] out_sample;
    wire        out_first, out_last, out_clip;
    wire [9:0]  out_view;
    wire [3:0]  out_det;
    wire [15:0] out_rotation;

    // The sequencer's part: its segment generation steps in the first cycle
    // after each processing reset and when the memory side closes
    // (memory_close), and its SAT_REBIN holds the clamps of the last rotation
    // done, which the unit answers on the register bus.
    reg  [3:0]  seq_generation = 4'd0;
    reg         rst_q = 1'b1;
    reg         memory_close = 1'b0;
    reg         generation_stepped = 1'b0;
    reg  [31:0] sat_rebin = 32'd0;
    always @(posedge clk) begin
        rst_q <= rst;
        generation_stepped <= (rst_q & ~rst) | memory_close;
        if ((rst_q & ~rst) | memory_close)
            seq_generation <= seq_generation + 1'b1;
    end

    rebin_top #(
        .VIEWS(VIEWS), .CHANNELS(CHANNELS), .DET_ROWS(DET_ROWS), .RING_VIEWS(RING),
        .RING_BASE_PAGE(BASE_PAGE), .FILTER_TIME(`BENCH_FILTER_TIME), .LATE_BOUND(`BENCH_LATE_BOUND)
    ) dut (
        .clk(clk), .rst(rst),
        .reg_stb(reg_stb), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .reg_ack(reg_ack), .reg_rdata(reg_rdata), .reg_err(reg_err),
        .stopped(stopped), .tables_ready(tables_ready), .fan_mode(fan_mode),
        .generation(seq_generation), .sat_rebin(sat_rebin),
        .rot_start(rot_start), .rot_base(rot_base), .rot_number(rot_number), .rot_drop(rot_drop),
        .rot_done(rot_done), .rot_done_number(rot_done_number),
        .rot_overwrite(rot_overwrite), .rot_overwrite_number(rot_overwrite_number),
        .late_error(late_error), .last_view_written(last_view_written),
        .fan_written(fan_written), .fan_writing(fan_writing),
        .gat_req_valid(gat_req_valid), .gat_req_ready(gat_req_ready), .gat_req_data(gat_req_data),
        .gat_rsp_valid(gat_rsp_valid), .gat_rsp_ready(gat_rsp_ready), .gat_rsp_data(gat_rsp_data),
        .out_valid(out_valid), .out_ready(out_ready), .out_sample(out_sample), .out_first(out_first),
        .out_last(out_last), .out_clip(out_clip), .out_view(out_view), .out_det(out_det),
        .out_rotation(out_rotation)
    );

    // ------------------------------------------------------------------
    // case files

    reg [15:0] fan_data [0:ROTATIONS*FAN_VIEWS*DET_ROWS*CHANNELS-1];
    reg [15:0] expected [0:SAMPLES-1];
    reg        clip [0:SAMPLES-1];
    reg [31:0] regs [0:2*REGS-1];
    integer    sched_view [0:VIEWS-1];
    integer    sched_mirrored [0:VIEWS-1];
    integer    sched_centre [0:VIEWS-1];
    integer    clamps [0:ROTATIONS*VIEWS-1];
    integer    line_page [0:LINES-1];
    integer    line_column [0:LINES-1];
    integer    line_words [0:LINES-1];
    reg        line_start [0:LINES-1];
    reg        line_end [0:LINES-1];
    integer    row_line [0:ROWS];
    integer    run_offset [0:1023];
    integer    run_count [0:1];
    integer    half_views;

    integer fd, n, i, j, k, a, b, c, d, e, f;
    reg [8*200-1:0] text;

    initial begin
        $readmemh({`CASE_DIR, "fan_rows.hex"}, fan_data);
        $readmemh({`CASE_DIR, "parallel.hex"}, expected);
        $readmemh({`CASE_DIR, "regs.hex"}, regs);
        $readmemh({`BENCH_DIR, "clip.hex"}, clip);

        fd = $fopen({`CASE_DIR, "parallel.txt"}, "r");
        if (fd == 0) begin $display("ERROR: parallel.txt missing"); $finish; end
        n = $fgets(text, fd);
        for (i = 0; i < ROTATIONS * VIEWS; i = i + 1) begin
            n = $fscanf(fd, "%d %d %d %d %d %d\n", a, b, c, d, e, f);
            if (n != 6) begin $display("ERROR: parallel.txt line %0d unparsed", i + 2); $finish; end
            if (a == 0) begin
                sched_view[b] = c;
                sched_mirrored[b] = d;
                sched_centre[b] = e;
            end
            clamps[i] = f;
        end
        $fclose(fd);

        fd = $fopen({`CASE_DIR, "gather.txt"}, "r");
        if (fd == 0) begin $display("ERROR: gather.txt missing"); $finish; end
        n = $fgets(text, fd);
        k = -1;
        for (i = 0; i < LINES; i = i + 1) begin
            n = $fscanf(fd, "%d %d %d %d %d %d\n", a, b, c, d, e, f);
            if (n != 6) begin $display("ERROR: gather.txt line %0d unparsed", i + 2); $finish; end
            line_page[i] = d;
            line_column[i] = e;
            line_words[i] = f;
            j = (a * VIEWS + b) * DET_ROWS + c;
            if (j != k) begin
                row_line[j] = i;
                k = j;
                line_start[i] = 1'b1;
                n = 1;
            end else begin
                line_start[i] = line_page[i - 1] != d || n == 16;
                n = line_start[i] ? 1 : n + 1;
            end
        end
        row_line[ROWS] = LINES;
        $fclose(fd);
        for (i = 0; i < LINES; i = i + 1)
            line_end[i] = i == LINES - 1 ? 1'b1 : line_start[i + 1];

        // run offsets, direct list at 0, mirrored at 512
        for (i = 0; i < REGS; i = i + 1) begin
            a = regs[2 * i];
            if (a == 20'h02031) half_views = regs[2 * i + 1];
            if (a == 20'h02032) run_count[0] = regs[2 * i + 1];
            if (a == 20'h02033) run_count[1] = regs[2 * i + 1];
            if (a >= 20'h41000 && a < 20'h41a00) begin
                b = regs[2 * i + 1] >> 16 & 9'h1ff;
                run_offset[a - 20'h41000 - (a >= 20'h41800 ? 1536 : 0)] = b >= 256 ? b - 512 : b;
            end
        end
    end

    function integer row_rotation;
        input integer q;
        row_rotation = q / (VIEWS * DET_ROWS);
    endfunction

    function integer row_entry;
        input integer q;
        row_entry = q / DET_ROWS % VIEWS;
    endfunction

    function integer kmin;
        input integer mirrored;
        kmin = mirrored ? `BENCH_KMIN_MIRRORED : `BENCH_KMIN_DIRECT;
    endfunction

    function integer kmax;
        input integer mirrored;
        kmax = mirrored ? `BENCH_KMAX_MIRRORED : `BENCH_KMAX_DIRECT;
    endfunction

    function integer row_runs;
        input integer q;
        row_runs = run_count[sched_mirrored[row_entry(q)]];
    endfunction

    // ------------------------------------------------------------------
    // rotation bookkeeping

    integer rotations_run = ROTATIONS;   // rotations the scenario writes
    reg     started [0:ROTATIONS-1];
    reg     dead [0:ROTATIONS-1];        // dropped, so a prefix of its rows may appear
    integer drop_cycle [0:ROTATIONS-1];
    reg     overwrite_expected [0:ROTATIONS-1];
    reg     done_seen [0:ROTATIONS-1];
    integer last_out_cycle [0:ROTATIONS-1];
    integer clip_count [0:ROTATIONS-1];
    integer overwrites_seen = 0, overwrite_cycle = 0, overwrite_number = 0;
    integer late_pulses = 0;
    integer last_done = -1;
    integer last_view_cycle = 0;
    integer rows_out_last_det = 0;

    initial
        for (i = 0; i < ROTATIONS; i = i + 1) begin
            started[i] = 0;
            dead[i] = 0;
            overwrite_expected[i] = 0;
            done_seen[i] = 0;
            drop_cycle[i] = 0;
            clip_count[i] = 0;
            last_out_cycle[i] = 0;
        end

    function integer first_live_row;
        input integer q;
        integer r;
        begin
            r = row_rotation(q);
            if (r < ROTATIONS && dead[r]) begin
                while (r < ROTATIONS && dead[r])
                    r = r + 1;
                q = r * VIEWS * DET_ROWS;
            end
            first_live_row = q;
        end
    endfunction

    // ------------------------------------------------------------------
    // SDRAM ring

    reg [31:0] ring_word [0:PAGES*512-1];
    integer    ring_view [0:PAGES*512-1];
    initial
        for (i = 0; i < PAGES * 512; i = i + 1) begin
            ring_word[i] = 32'hdeadbeef;
            ring_view[i] = -1;
        end

    function integer ring_address;
        input integer position, det, word;
        integer slot;
        begin
            slot = position % RING;
            ring_address = ((det * TILES + word / 64) * (RING / 8) + slot / 8) * 512 + 64 * (slot % 8) + word % 64;
        end
    endfunction

    // ------------------------------------------------------------------
    // gather requests: checked against the model's list run by run

    integer req_percent = 70;
    integer req_row = 0, req_run = 0;
    reg     access_open = 0;
    integer access_runs = 0;
    reg [14:0] access_page = 0;
    reg [3:0]  access_generation = 0;
    integer production_errors = 0;
    integer least_margin = NEVER;    // guard limit minus fan_writing at a row's first request, in views

    localparam QUEUE = 64;
    integer q_page [0:QUEUE-1];
    integer q_generation [0:QUEUE-1];
    integer q_row [0:QUEUE-1];
    integer q_line [0:QUEUE-1];
    integer q_runs [0:QUEUE-1];
    integer q_column [0:QUEUE*16-1];
    integer q_words [0:QUEUE*16-1];
    reg     q_row_end [0:QUEUE-1];
    integer q_head = 0, q_tail = 0;
    integer request_row_start [0:ROWS-1];

    always @(negedge clk)
        gat_req_ready <= !rst && ($random & 32'h7fffffff) % 100 < req_percent;

    wire [3:0] req_type = gat_req_data[35:32];
    integer line, position, rq_rotation, rq_entry, ring_margin;
    reg     matches;
    always @(posedge clk)
        if (!rst && gat_req_valid && gat_req_ready) begin
            if (req_type == 4'd1) begin
                if (access_open && access_runs > 0)
                    fail("gather START while an access is open");
                // a START taken in the cycle after a step was formed before it
                if (gat_req_data[31:28] != seq_generation && !generation_stepped) begin
                    $display("ERROR at cycle %0d: gather START with generation %0d, sequencer at %0d",
                             cycle, gat_req_data[31:28], seq_generation);
                    fail("gather START of another generation");
                end
                access_open <= 1'b1;
                access_runs = 0;
                access_page <= gat_req_data[14:0];
                access_generation <= gat_req_data[31:28];
            end else if (req_type == 4'd2 || req_type == 4'd3) begin
                if (!access_open)
                    fail("gather run with no START");
                if (req_run == 0 && access_runs == 0) begin
                    // a dropped rotation may stop at any row
                    line = row_line[req_row];
                    matches = req_row < ROWS && access_page == line_page[line]
                              && gat_req_data[8:0] == line_column[line] && gat_req_data[14:9] + 1 == line_words[line];
                    // rows of another rotation can have the same addresses, so a
                    // row of a dropped rotation is taken only just after the drop
                    if (req_row < ROWS && dead[row_rotation(req_row)]
                            && (!matches || cycle - drop_cycle[row_rotation(req_row)] > 32))
                        req_row = first_live_row(req_row);
                end
                if (req_row >= ROWS) begin
                    fail("gather run beyond the model's list");
                end else begin
                    line = row_line[req_row] + req_run;
                    rq_rotation = row_rotation(req_row);
                    rq_entry = row_entry(req_row);
                    if (req_run == 0) begin
                        request_row_start[req_row] = cycle;
                        ring_margin = FAN_VIEWS * rq_rotation + sched_centre[rq_entry] + kmin(sched_mirrored[rq_entry])
                                      + RING - 1 - $signed(fan_writing);
                        if (!dead[rq_rotation] && ring_margin < least_margin)
                            least_margin = ring_margin;
                        position = FAN_VIEWS * rq_rotation + sched_centre[rq_entry] + kmax(sched_mirrored[rq_entry]);
                        if ($signed(fan_written) <= position) begin
                            production_errors = production_errors + 1;
                            $display("ERROR at cycle %0d: row %0d of rotation %0d entry %0d gathered with fan_written %0d, view %0d not written",
                                     cycle, req_row % DET_ROWS, rq_rotation, rq_entry, fan_written, position);
                            fail("entry started before its newest view was written");
                        end
                    end
                    if (access_page != line_page[line] || gat_req_data[8:0] != line_column[line]
                            || gat_req_data[14:9] + 1 != line_words[line]) begin
                        $display("ERROR at cycle %0d: run %0d of row %0d: page %0d column %0d words %0d, model %0d %0d %0d",
                                 cycle, req_run, req_row, access_page, gat_req_data[8:0], gat_req_data[14:9] + 1,
                                 line_page[line], line_column[line], line_words[line]);
                        fail("gather run differs from the model");
                    end
                    if ((access_runs == 0) != line_start[line])
                        fail("gather access split differs from the model's pages");
                    if ((req_type == 4'd3) != line_end[line])
                        fail("gather LAST differs from the model's access end");
                    if (access_runs == 0) begin
                        q_page[q_tail % QUEUE] = access_page;
                        q_generation[q_tail % QUEUE] = access_generation;
                        q_row[q_tail % QUEUE] = req_row;
                        q_line[q_tail % QUEUE] = line;
                        q_runs[q_tail % QUEUE] = 0;
                    end
                    q_column[(q_tail % QUEUE) * 16 + access_runs] = gat_req_data[8:0];
                    q_words[(q_tail % QUEUE) * 16 + access_runs] = gat_req_data[14:9] + 1;
                    q_runs[q_tail % QUEUE] = access_runs + 1;
                    access_runs = access_runs + 1;
                    req_run = req_run + 1;
                    q_row_end[q_tail % QUEUE] = req_run == row_runs(req_row);
                    if (req_run == row_runs(req_row)) begin
                        req_run = 0;
                        req_row = req_row + 1;
                    end
                    if (req_type == 4'd3 || access_runs == 16) begin
                        access_open <= 1'b0;
                        access_runs = 0;
                        if (q_tail - q_head >= QUEUE)
                            fail("bench gather queue overflow");
                        q_tail = q_tail + 1;
                    end
                end
            end else
                fail("gather request of an unknown type");
        end

    // ------------------------------------------------------------------
    // gather responses: START with the generation, then the words

    integer rsp_delay = 20;
    integer rsp_gap_percent = 20;
    reg     rsp_start = 1;
    reg     mem_hold = 0;
    reg     rsp_pause = 0;           // holds the next entry, even inside an access
    reg     rsp_busy = 0;
    reg     rsp_waiting = 0;
    reg     rsp_stale = 0;
    integer stale_below = 0;         // accesses queued before a reset are answered but not counted
    integer read_row = 0;            // next row whose reads are not all done
    integer row_read_cycle [0:ROWS-1];
    integer words_sent = 0;
    integer words_before = 0;        // words of rotations lost at a memory reset
    integer words_at_step = 0;
    reg [31:0] buffer [0:1023];
    integer buffer_count, wanted, address, run, rotation;
    reg [3:0] generation;
    reg       aborted;

    // entries taken in the cycle that first sees a new generation
    always @(posedge clk)
        if (!rst && gat_rsp_valid && gat_rsp_ready && generation_stepped)
            words_at_step = words_at_step + 1;

    // A word of the current generation for a live row is written into the
    // gather RAM in the cycle after it is taken, and write_cycle holds that
    // cycle of the last such word.
    reg [3:0] rsp_generation = 4'd0;
    reg       rsp_open = 1'b0;
    integer   write_cycle = -1;
    always @(posedge clk)
        if (rst)
            rsp_open <= 1'b0;
        else if (gat_rsp_valid && gat_rsp_ready) begin
            if (gat_rsp_data[35:32] == 4'd1) begin
                rsp_open <= 1'b1;
                rsp_generation <= gat_rsp_data[3:0];
            end else if (gat_rsp_data[35:32] == 4'd2 || gat_rsp_data[35:32] == 4'd3) begin
                if (rsp_open && rsp_generation == seq_generation && !rsp_stale && !dead[rotation])
                    write_cycle <= cycle + 1;
                if (gat_rsp_data[35:32] == 4'd3)
                    rsp_open <= 1'b0;
            end
        end

    task send_entry;
        input [35:0] entry;
        begin
            while (($random & 32'h7fffffff) % 100 < rsp_gap_percent && !rst)
                @(posedge clk);
            while (rsp_pause) begin
                rsp_waiting = 1;
                @(posedge clk);
            end
            rsp_waiting = 0;
            gat_rsp_valid <= 1'b1;
            gat_rsp_data <= entry;
            @(posedge clk);
            while (!gat_rsp_ready && !rst)
                @(posedge clk);
            gat_rsp_valid <= 1'b0;
            if (rst)
                aborted = 1;
        end
    endtask

    initial begin : responder
        integer delay;
        forever begin
            @(posedge clk);
            if (q_head != q_tail && !mem_hold) begin
                delay = rsp_delay > 0 ? ($random & 32'h7fffffff) % (rsp_delay + 1) : 0;
                repeat (delay) @(posedge clk);
                while (mem_hold) @(posedge clk);
                rsp_busy = 1;
                rsp_stale = q_head < stale_below;

                // the access reads its page at once
                buffer_count = 0;
                rotation = row_rotation(q_row[q_head % QUEUE]);
                for (run = 0; run < q_runs[q_head % QUEUE]; run = run + 1) begin
                    k = run_offset[512 * sched_mirrored[row_entry(q_row[q_head % QUEUE])]
                                   + (q_line[q_head % QUEUE] - row_line[q_row[q_head % QUEUE]]) + run];
                    wanted = FAN_VIEWS * rotation + sched_centre[row_entry(q_row[q_head % QUEUE])] + k;
                    for (i = 0; i < q_words[(q_head % QUEUE) * 16 + run]; i = i + 1) begin
                        address = (q_page[q_head % QUEUE] - BASE_PAGE) * 512 + q_column[(q_head % QUEUE) * 16 + run] + i;
                        if (address < 0 || address >= PAGES * 512) begin
                            fail("gather outside the ring");
                            buffer[buffer_count] = 0;
                        end else begin
                            buffer[buffer_count] = ring_word[address];
                            if (ring_view[address] != wanted && !dead[rotation] && !rsp_stale) begin
                                $display("ERROR at cycle %0d: gather of row %0d reads view %0d where view %0d is wanted",
                                         cycle, q_row[q_head % QUEUE], ring_view[address], wanted);
                                fail("gather reads another fan view");
                            end
                        end
                        buffer_count = buffer_count + 1;
                    end
                end
                if (q_row_end[q_head % QUEUE] && !rsp_stale) begin
                    row_read_cycle[q_row[q_head % QUEUE]] = cycle;
                    if (q_row[q_head % QUEUE] + 1 > read_row)
                        read_row = q_row[q_head % QUEUE] + 1;
                end
                generation = q_generation[q_head % QUEUE];
                q_head = q_head + 1;

                aborted = 0;
                if (rsp_start)
                    send_entry({4'd1, 28'd0, generation});
                for (i = 0; i < buffer_count && !aborted; i = i + 1) begin
                    send_entry({i == buffer_count - 1 ? 4'd3 : 4'd2, buffer[i]});
                    if (!aborted && !rsp_stale)
                        words_sent = words_sent + 1;
                end
                rsp_busy = 0;
            end
        end
    end

    // ------------------------------------------------------------------
    // filter side

    integer out_percent = 70;
    reg     out_hold = 0;
    reg     hold_armed = 0;
    integer hold_rotation = 0, hold_view = 0, hold_det = 0;
    always @(negedge clk) begin
        if (hold_armed && out_valid && out_first && out_rotation == hold_rotation && out_view == hold_view
                && out_det == hold_det) begin
            out_hold = 1;
            hold_armed = 0;
        end
        out_ready <= !rst && !out_hold && ($random & 32'h7fffffff) % 100 < out_percent;
    end

    integer out_row = 0, out_channel = 0, out_index, out_entry, out_rot;
    always @(posedge clk)
        if (!rst && out_valid && out_ready) begin
            if (out_channel == 0 && out_row < ROWS && dead[row_rotation(out_row)]
                    && (out_rotation != row_rotation(out_row) || out_view != sched_view[row_entry(out_row)]
                        || out_det != out_row % DET_ROWS))
                out_row = first_live_row(out_row);
            if (out_row >= ROWS) begin
                fail("parallel sample beyond the model's rows");
            end else begin
                out_rot = row_rotation(out_row);
                out_entry = row_entry(out_row);
                out_index = out_row * CHANNELS + out_channel;
                if (out_rotation != out_rot || out_view != sched_view[out_entry] || out_det != out_row % DET_ROWS) begin
                    $display("ERROR at cycle %0d: row of rotation %0d view %0d detector row %0d, model %0d %0d %0d",
                             cycle, out_rotation, out_view, out_det, out_rot, sched_view[out_entry], out_row % DET_ROWS);
                    fail("parallel row out of order");
                end
                if (out_first != (out_channel == 0) || out_last != (out_channel == CHANNELS - 1))
                    fail("out_first or out_last misplaced");
                if (out_sample !== expected[out_index] || out_clip !== clip[out_index]) begin
                    $display("ERROR at cycle %0d: rotation %0d entry %0d row %0d channel %0d: %h clip %b, model %h clip %b",
                             cycle, out_rot, out_entry, out_row % DET_ROWS, out_channel, out_sample, out_clip,
                             expected[out_index], clip[out_index]);
                    fail("parallel sample differs from the model");
                end
                if (out_clip)
                    clip_count[out_rot] = clip_count[out_rot] + 1;
                out_channel = out_channel + 1;
                if (out_channel == CHANNELS) begin
                    out_channel = 0;
                    if (out_row % DET_ROWS == DET_ROWS - 1)
                        rows_out_last_det = rows_out_last_det + 1;
                    out_row = out_row + 1;
                    if (out_row % (VIEWS * DET_ROWS) == 0)
                        last_out_cycle[out_rot] = cycle;
                end
            end
        end

    // ------------------------------------------------------------------
    // rotation events

    always @(posedge clk)
        if (!rst) begin
            if (rot_done) begin
                if (rot_done_number >= ROTATIONS || dead[rot_done_number])
                    fail("rot_done of a dropped or unknown rotation");
                else if (out_row < (rot_done_number + 1) * VIEWS * DET_ROWS || out_channel != 0)
                    fail("rot_done before the rotation's last sample");
                else begin
                    done_seen[rot_done_number] = 1;
                    last_done = rot_done_number;
                    sat_rebin <= clip_count[rot_done_number];
                end
            end
            if (rot_overwrite) begin
                overwrites_seen = overwrites_seen + 1;
                overwrite_cycle = cycle;
                overwrite_number = rot_overwrite_number;
                if (rot_overwrite_number >= ROTATIONS || !overwrite_expected[rot_overwrite_number]) begin
                    $display("ERROR at cycle %0d: overwrite guard drops rotation %0d", cycle, rot_overwrite_number);
                    fail("unexpected rot_overwrite");
                end else begin
                    dead[rot_overwrite_number] = 1;
                    drop_cycle[rot_overwrite_number] = cycle;
                end
            end
        end

    // ------------------------------------------------------------------
    // register port

    reg [31:0] rdata;
    reg [1:0]  rerr;

    // rerr: 0 accepted, 2 refused, 3 not mapped
    task access;
        input        write;
        input [19:0] address;
        input [31:0] value;
        integer wait_cycles;
        begin
            @(negedge clk);
            reg_stb = 1;
            reg_we = write;
            reg_addr = address;
            reg_wdata = value;
            @(negedge clk);
            reg_stb = 0;
            wait_cycles = 0;
            while (!reg_ack && wait_cycles < 4) begin
                @(negedge clk);
                wait_cycles = wait_cycles + 1;
            end
            if (!reg_ack)
                fail("register access without ack");
            rdata = reg_rdata;
            rerr = reg_err ? (reg_rdata[1:0] == 2'd0 ? 2'd1 : reg_rdata[1:0]) : 2'd0;
        end
    endtask

    task write_reg;
        input [19:0] address;
        input [31:0] value;
        input integer err;
        begin
            access(1, address, value);
            if (rerr != err) begin
                $display("ERROR at cycle %0d: write %h to %h answers %0d, expected %0d", cycle, value, address, rerr, err);
                fail("register write answer differs");
            end
        end
    endtask

    task read_expect;
        input [19:0] address;
        input [31:0] value;
        input [8*40-1:0] name;
        begin
            access(0, address, 0);
            if (rerr != 0 || rdata !== value) begin
                $display("ERROR at cycle %0d: %0s reads %0d (%h), error %0d, expected %0d", cycle, name, rdata, rdata,
                         rerr, value);
                fail("register value differs");
            end
        end
    endtask

    task wait_check;
        integer guard;
        begin
            guard = 0;
            access(0, REBIN_STATUS, 0);
            while (rdata[0] && guard < 200000) begin
                access(0, REBIN_STATUS, 0);
                guard = guard + 1;
            end
            if (rdata[0])
                fail("check still running after 200,000 polls");
        end
    endtask

    task run_check;
        input [2:0] number;
        input [31:0] status;
        begin
            write_reg(TABLE_CHECK, number, 0);
            wait_check;
            if (rdata !== status) begin
                $display("ERROR at cycle %0d: TABLE_CHECK %0d gives status %h (code %0d entry %h), model %h (code %0d entry %h)",
                         cycle, number, rdata, rdata[15:8], rdata[31:16], status, status[15:8], status[31:16]);
                fail("check result differs from the model");
            end
        end
    endtask

    // the case's good tables, every check, MODE and RUN
    task load_tables;
        begin
            for (i = 0; i < REGS; i = i + 1)
                write_reg(regs[2 * i], regs[2 * i + 1], 0);
            for (j = 2; j <= 5; j = j + 1) begin
                write_reg(TABLE_CHECK, j, 0);
                wait_check;
            end
            write_reg(TABLE_CHECK, 1, 0);
            wait_check;
            write_reg(TABLE_CHECK, 7, 0);
            wait_check;
            if (rdata[6:1] != 6'h3f)
                fail("the case's tables are not all good after their checks");
            write_reg(MODE, 1, 0);
            if (!fan_mode || !tables_ready)
                fail("fan_mode or tables_ready low after MODE");
        end
    endtask

    // ------------------------------------------------------------------
    // fan-row writer

    integer view_period = 0;       // shortest fan-view spacing in cycles
    integer row_gap = 4;
    integer last_begin = -100000;
    reg     pacing = 1;
    integer begins [0:4095];
    integer begin_count = 0;
    integer written_cycle [0:ROTATIONS*FAN_VIEWS-1];
    initial
        for (i = 0; i < ROTATIONS * FAN_VIEWS; i = i + 1)
            written_cycle[i] = 0;

    // newest view that the guard lets the writer begin
    function integer pace_limit;
        input integer dummy;
        integer q, r, entry, oldest, least;
        begin
            q = first_live_row(read_row);
            r = row_rotation(q);
            least = NEVER;
            if (r < rotations_run)
                for (entry = row_entry(q); entry < VIEWS; entry = entry + 1) begin
                    oldest = FAN_VIEWS * r + sched_centre[entry] + kmin(sched_mirrored[entry]);
                    if (oldest < least)
                        least = oldest;
                end
            pace_limit = least == NEVER ? NEVER : least + RING - 2;
        end
    endfunction

    task take_row;
        input integer rot, view, det;
        integer pos, word, addr;
        begin
            pos = FAN_VIEWS * rot + view;
            if (det == 0) begin
                fan_writing <= pos;
                begins[begin_count % 4096] = cycle;
                begin_count = begin_count + 1;
                last_begin = cycle;
            end
            for (word = 0; word < WORDS; word = word + 1) begin
                addr = ring_address(pos, det, word);
                ring_word[addr] = {fan_data[((rot * FAN_VIEWS + view) * DET_ROWS + det) * CHANNELS + 2 * word + 1],
                                   fan_data[((rot * FAN_VIEWS + view) * DET_ROWS + det) * CHANNELS + 2 * word]};
                ring_view[addr] = pos;
            end
        end
    endtask

    task start_rotation;
        input integer rot;
        integer guard;
        begin
            // two rotations are held at most, so the one two back must be finished
            guard = 0;
            if (rot >= 2)
                while (!done_seen[rot - 2] && !dead[rot - 2] && guard < 300000) begin
                    @(posedge clk);
                    guard = guard + 1;
                end
            @(negedge clk);
            rot_start = 1;
            rot_base = FAN_VIEWS * rot;
            rot_number = rot;
            started[rot] = 1;
            @(negedge clk);
            rot_start = 0;
        end
    endtask

    task write_view;
        input integer rot, view;
        integer det, pos, guard;
        begin
            pos = FAN_VIEWS * rot + view;
            guard = 0;
            while (((pacing && pos > pace_limit(0)) || cycle - last_begin < view_period) && guard < 300000) begin
                @(posedge clk);
                guard = guard + 1;
            end
            if (guard >= 300000)
                fail("writer waited 300,000 cycles for the unit");
            if (view == 0 && !started[rot])
                start_rotation(rot);
            @(negedge clk);
            for (det = 0; det < DET_ROWS; det = det + 1) begin
                take_row(rot, view, det);
                repeat (row_gap) @(negedge clk);
            end
            fan_written = pos + 1;
            written_cycle[pos] = cycle;
            if (view == FAN_VIEWS - 1) begin
                last_view_written = 1;
                last_view_cycle = cycle;
                @(negedge clk);
                last_view_written = 0;
            end
        end
    endtask

    task write_views;
        input integer rot, first, last;
        integer view;
        for (view = first; view <= last; view = view + 1)
            write_view(rot, view);
    endtask

    // ------------------------------------------------------------------
    // end of a production scenario

    integer guard_count;
    task wait_idle;
        input integer rows_wanted;
        integer quiet;
        begin
            guard_count = 0;
            quiet = 0;
            while (quiet < 3000 && guard_count < 300000) begin
                @(posedge clk);
                guard_count = guard_count + 1;
                quiet = (out_valid || gat_req_valid || gat_rsp_valid || q_head != q_tail) ? 0 : quiet + 1;
            end
            if (guard_count >= 300000)
                fail("the unit did not go idle");
        end
    endtask

    task check_rotations;
        input integer first, last;
        integer r;
        begin
            for (r = first; r <= last; r = r + 1)
                if (!dead[r] && !done_seen[r]) begin
                    $display("ERROR: rotation %0d not finished (%0d rows out)", r, out_row);
                    fail("rotation not produced");
                end
        end
    endtask

    task check_counters;
        input integer overwrites;
        input integer exact_words;
        integer r, sum;
        begin
            read_expect(PARALLEL_VIEWS, rows_out_last_det, "PARALLEL_VIEWS");
            if (exact_words) begin
                sum = 0;
                for (r = 0; r < rotations_run; r = r + 1)
                    if (!dead[r])
                        sum = sum + row_words(r);
                if (words_sent - words_before != sum)
                    fail("bench sent another number of words than the model lists");
                read_expect(GATHER_WORDS, words_before + sum, "GATHER_WORDS");
            end
            read_expect(RING_OVERWRITES, overwrites, "RING_OVERWRITES");
            if (overwrites_seen != overwrites)
                fail("rot_overwrite pulses differ from the expected drops");
            read_expect(FAN_LATE_ERRORS, late_pulses, "FAN_LATE_ERRORS");
            read_expect(FAN_VIEWS_WRITTEN, fan_written, "FAN_VIEWS_WRITTEN");
            if (last_done >= 0) begin
                sum = 0;
                for (r = 0; r < VIEWS; r = r + 1)
                    sum = sum + clamps[last_done * VIEWS + r];
                if (clip_count[last_done] != sum)
                    fail("out_clip count differs from the model's clamps");
                read_expect(SAT_REBIN, sum, "SAT_REBIN");
            end
        end
    endtask

    function integer row_words;
        input integer rot;
        integer l;
        begin
            row_words = 0;
            for (l = row_line[rot * VIEWS * DET_ROWS]; l < row_line[(rot + 1) * VIEWS * DET_ROWS]; l = l + 1)
                row_words = row_words + line_words[l];
        end
    endfunction

    task start_run;
        begin
            load_tables;
            @(negedge clk);
            stopped = 0;
        end
    endtask

    // ------------------------------------------------------------------
    // OVERTAKE=2: no two fan views begin between a row's guard check and
    // its last read. The check of row q needs the gather half of row q - 2
    // and the newest view of its entry, so it is never before both.

    integer window_most = 0, window_longest = 0;
    reg     window_check = 0;
    task check_windows;
        input integer first_row, last_row;
        integer q, from, to, count, x;
        begin
            for (q = first_row + 2; q <= last_row; q = q + 1)
                if (!dead[row_rotation(q)]) begin
                    from = row_read_cycle[q - 2];
                    x = FAN_VIEWS * row_rotation(q) + sched_centre[row_entry(q)] + kmax(sched_mirrored[row_entry(q)]);
                    if (written_cycle[x] > from)
                        from = written_cycle[x];
                    to = row_read_cycle[q];
                    count = 0;
                    for (x = 0; x < begin_count && x < 4096; x = x + 1)
                        if (begins[x] > from && begins[x] <= to)
                            count = count + 1;
                    if (count > window_most)
                        window_most = count;
                    if (to - from > window_longest)
                        window_longest = to - from;
                    if (count > 1) begin
                        $display("ERROR: %0d fan views begin between cycles %0d and %0d, around row %0d", count, from, to, q);
                        fail("two fan views begin within one row's guard window");
                    end
                end
        end
    endtask

    `include "scenarios.vh"

endmodule
