// Scenarios of tb_rebin, one per run, chosen by +scenario=

    reg [8*32-1:0] scenario;
    reg [8*64-1:0] word, title;
    integer seed, value, expect_err, number, status;
    integer target, oldest, view, rot, entry, start_cycle, report_cycle;

    initial
        for (i = 0; i < ROWS; i = i + 1) begin
            request_row_start[i] = -1;
            row_read_cycle[i] = 0;
        end

    // register steps written by tb/rebin/bench.py from the model's checker
    task run_script;
        integer open;
        begin
            fd = $fopen({`BENCH_DIR, "checks.txt"}, "r");
            if (fd == 0) begin
                begin_case("checks");
                fail("checks.txt missing");
                end_case;
            end else begin
                open = 0;
                word = "";
                while (word != "end") begin
                    n = $fscanf(fd, "%s", word);
                    if (n != 1) begin
                        fail("checks.txt ends without end");
                        word = "end";
                    end else if (word == "title") begin
                        n = $fscanf(fd, "%s", title);
                        if (open) end_case;
                        begin_case(title);
                        open = 1;
                    end else if (word == "stop") begin
                        n = $fscanf(fd, "%d", value);
                        @(negedge clk);
                        stopped = value;
                    end else if (word == "write") begin
                        n = $fscanf(fd, "%h %h %d", a, value, expect_err);
                        write_reg(a, value, expect_err);
                    end else if (word == "read") begin
                        n = $fscanf(fd, "%h %h %d", a, value, expect_err);
                        access(0, a, 0);
                        if (rerr != expect_err || (expect_err == 0 && rdata !== value)) begin
                            $display("ERROR at cycle %0d: read %h gives %h error %0d, expected %h error %0d",
                                     cycle, a, rdata, rerr, value, expect_err);
                            fail("register read differs");
                        end
                    end else if (word == "check") begin
                        n = $fscanf(fd, "%d %h", number, status);
                        run_check(number, status);
                    end else if (word == "ready") begin
                        n = $fscanf(fd, "%d %d", a, b);
                        access(0, MODE, 0);
                        if (tables_ready !== a[0] || fan_mode !== b[0] || rdata !== b) begin
                            $display("ERROR at cycle %0d: tables_ready %b fan_mode %b MODE %h, model %0d %0d",
                                     cycle, tables_ready, fan_mode, rdata, a, b);
                            fail("tables_ready or MODE differs from the model");
                        end
                    end else if (word == "start") begin
                        // a rotation start while running, then stopped again, which clears the records
                        n = $fscanf(fd, "%d", value);
                        @(negedge clk);
                        stopped = 0;
                        rot_start = 1;
                        rot_base = 0;
                        rot_number = 0;
                        @(negedge clk);
                        rot_start = 0;
                        if ((dut.gather.rec_valid != 2'b00) !== value[0]) begin
                            $display("ERROR at cycle %0d: rotation start %0s, fan_mode %b, tables_ready %b, model %0s",
                                     cycle, dut.gather.rec_valid != 2'b00 ? "taken" : "ignored", fan_mode,
                                     tables_ready, value ? "taken" : "ignored");
                            fail("rotation start differs from the model");
                        end
                        stopped = 1;
                        @(negedge clk);
                    end else if (word == "busy") begin
                        n = $fscanf(fd, "%d %h %h %h", number, a, value, status);
                        write_reg(TABLE_CHECK, number, 0);
                        write_reg(a, value, 2);
                        wait_check;
                        if (rdata !== status) begin
                            $display("ERROR at cycle %0d: status %h after the check, model %h", cycle, rdata, status);
                            fail("check result differs from the model");
                        end
                    end else if (word != "end") begin
                        $display("ERROR: checks.txt step %0s unparsed", word);
                        fail("checks.txt step unparsed");
                        word = "end";
                    end
                end
                if (open) end_case;
                $fclose(fd);
            end
        end
    endtask

    // hold the filter at the first sample of the row two before the target
    // row, so that the target waits for a gather half with its guard unchecked
    task hold_before;
        input integer rotation, entry_index, det;
        begin
            target = (rotation * VIEWS + entry_index) * DET_ROWS + det;
            hold_rotation = row_rotation(target - 2);
            hold_view = sched_view[row_entry(target - 2)];
            hold_det = (target - 2) % DET_ROWS;
            hold_armed = 1;
            oldest = FAN_VIEWS * rotation + sched_centre[entry_index] + kmin(sched_mirrored[entry_index]);
        end
    endtask

    task wait_held;
        begin
            guard_count = 0;
            while (!(out_hold && read_row >= target && q_head == q_tail) && guard_count < 1000000) begin
                @(posedge clk);
                guard_count = guard_count + 1;
            end
            if (guard_count >= 1000000)
                fail("the filter hold before the target row never came");
            repeat (100) @(posedge clk);
            if (request_row_start[target] >= 0)
                fail("target row gathered while its gather half was held");
        end
    endtask

    task wait_overwrite;
        input integer rotation;
        input integer within;
        begin
            guard_count = 0;
            while (overwrites_seen == 0 && guard_count < within) begin
                @(posedge clk);
                guard_count = guard_count + 1;
            end
            if (overwrites_seen == 0)
                fail("the guard did not drop the rotation");
            else if (overwrite_number != rotation)
                fail("the guard dropped another rotation");
        end
    endtask

    task rotation_start_now;
        input integer rotation;
        begin
            @(negedge clk);
            rot_start = 1;
            rot_base = FAN_VIEWS * rotation;
            rot_number = rotation;
            started[rotation] = 1;
            @(negedge clk);
            rot_start = 0;
        end
    endtask

    task drop_now;
        input integer rotation;
        begin
            @(negedge clk);
            rot_drop = 1;
            dead[rotation] = 1;
            drop_cycle[rotation] = cycle;
            @(negedge clk);
            rot_drop = 0;
        end
    endtask

    task finish_checks;
        input integer overwrites, exact_words;
        begin
            wait_idle(0);
            check_rotations(0, rotations_run - 1);
            check_counters(overwrites, exact_words);
        end
    endtask

    function integer entry_of_view;
        input integer view_wanted;
        integer x;
        begin
            entry_of_view = -1;
            for (x = 0; x < VIEWS; x = x + 1)
                if (sched_view[x] == view_wanted)
                    entry_of_view = x;
        end
    endfunction

    // ------------------------------------------------------------------
    // generation steps

    integer step_cycle = 0, step_generation = 0, lost_words = 0;

    // The memory side closes and reopens empty: the generation steps, SDRAM
    // and the queued accesses are lost, and the sequencer has dropped every
    // rotation held. A rotation can start in the first cycle of the new
    // generation. With edge_word the paused responder sends its next word so
    // that the unit takes it in that same cycle, which is too late for the
    // old generation.
    task memory_reset;
        input integer start_number;
        input integer edge_word;
        integer r, kept;
        begin
            step_generation = seq_generation + 1;
            @(negedge clk);
            memory_close = 1;
            if (edge_word) begin
                rsp_stale = 1;
                rsp_pause = 0;
            end
            @(negedge clk);
            memory_close = 0;
            step_cycle = cycle;
            if (start_number >= 0) begin
                rot_start = 1;
                rot_base = FAN_VIEWS * start_number;
                rot_number = start_number;
                started[start_number] = 1;
            end
            @(negedge clk);
            rot_start = 0;
            if (edge_word)
                rsp_pause = 1;
            if (seq_generation != step_generation[3:0])
                fail("the sequencer's generation did not step");

            // the bench's memory side starts empty
            access_open = 0;
            access_runs = 0;
            req_run = 0;
            req_row = first_live_row(req_row);
            stale_below = q_tail;
            if (rsp_busy)
                rsp_stale = 1;
            kept = 0;
            for (r = 0; r < ROTATIONS; r = r + 1)
                if (done_seen[r])
                    kept = kept + row_words(r);
            words_before = words_sent - kept;
            for (j = 0; j < PAGES * 512; j = j + 1) begin
                ring_word[j] = 32'hdeadbeef;
                ring_view[j] = -1;
            end
        end
    endtask

    // Rotation 0 held at its last entry, whose two rows are requested in
    // four accesses while the memory side waits. The first access is then
    // partly answered and the responder paused, with rotation 1 started.
    task open_accesses;
        integer words_at;
        begin
            rotations_run = 3;
            start_run;
            hold_before(0, VIEWS - 1, 0);
            write_views(0, 0, FAN_VIEWS - 1);
            write_views(1, 0, 1);
            wait_held;
            mem_hold = 1;
            out_hold = 0;
            guard_count = 0;
            while ((req_row < VIEWS * DET_ROWS || q_tail - q_head < 4) && guard_count < 20000) begin
                @(posedge clk);
                guard_count = guard_count + 1;
            end
            if (q_tail - q_head != 4)
                fail("the last entry's rows are not four accesses");
            words_at = words_sent;
            @(negedge clk);
            mem_hold = 0;
            while (words_sent < words_at + 12 && guard_count < 40000) begin
                @(posedge clk);
                guard_count = guard_count + 1;
            end
            @(negedge clk);
            rsp_pause = 1;
            while (!rsp_waiting && guard_count < 40000) begin
                @(posedge clk);
                guard_count = guard_count + 1;
            end
            @(negedge clk);
            if (!rsp_busy || q_tail - q_head != 3 || gat_rsp_valid)
                fail("the first access is not partly answered at the step");
            $display("step with %0d accesses queued and %0d words of the first answered",
                     q_tail - q_head, words_sent - words_at);
            if (done_seen[0] || !started[1])
                fail("rotation 0 finished or rotation 1 not started before the step");
        end
    endtask

    // no request, and with rows no row, may follow a step until a new rotation starts
    task expect_quiet;
        input integer cycles;
        input integer rows;
        integer x;
        begin
            for (x = 0; x < cycles; x = x + 1) begin
                @(posedge clk);
                if (gat_req_valid)
                    fail("gather request after the step from an abandoned rotation");
                if (rows && out_valid)
                    fail("parallel row after the step from an abandoned half");
            end
        end
    endtask

    // the oldest queued access answered with a START of the given generation
    task answer_oldest;
        input [3:0] tag;
        integer x;
        begin
            lost_words = 0;
            for (x = 0; x < q_runs[q_head % QUEUE]; x = x + 1)
                lost_words = lost_words + q_words[(q_head % QUEUE) * 16 + x];
            q_head = q_head + 1;
            send_entry({4'd1, 28'd0, tag});
            for (x = 0; x < lost_words; x = x + 1)
                send_entry({x == lost_words - 1 ? 4'd3 : 4'd2, 32'h5a5a0000 + x});
        end
    endtask

    // the stale responses are held until the next rotation fills a half
    task release_after_first_access;
        begin
            guard_count = 0;
            while (q_tail <= stale_below && guard_count < 1000000) begin
                @(posedge clk);
                guard_count = guard_count + 1;
            end
            if (q_tail <= stale_below)
                fail("the next rotation sent no gather access");
            @(negedge clk);
            mem_hold = 0;
            rsp_pause = 0;
        end
    endtask

    task check_last_view_delay;
        input integer rotation;
        begin
            access(0, LAST_VIEW_DELAY, 0);
            value = last_out_cycle[rotation] - last_view_cycle;
            $display("LAST_VIEW_DELAY %0d, bench %0d cycles from last_view_written to the last sample", rdata, value);
            if (rdata < value || rdata > value + 2)
                fail("LAST_VIEW_DELAY differs from the bench's count");
        end
    endtask

    task check_never_requested;
        input integer first_row, last_row;
        integer q;
        begin
            for (q = first_row; q <= last_row; q = q + 1)
                if (request_row_start[q] >= 0) begin
                    $display("ERROR: row %0d of abandoned rotation %0d requested at cycle %0d, step at %0d",
                             q, row_rotation(q), request_row_start[q], step_cycle);
                    fail("abandoned rotation gathered after the step");
                end
        end
    endtask

    task expect_no_words;
        input [8*40-1:0] moment;
        begin
            access(0, GATHER_WORDS, 0);
            if (rerr != 0 || rdata !== 0) begin
                $display("ERROR at cycle %0d: GATHER_WORDS reads %0d with error %0d %0s", cycle, rdata, rerr, moment);
                fail("GATHER_WORDS counts a word after the processing reset");
            end
        end
    endtask

    // a direct entry of the second rotation that is neither its first nor its last
    localparam GUARD_ENTRY = VIEWS / 4 + 2;

    initial begin
        if (!$value$plusargs("scenario=%s", scenario))
            scenario = "run";
        if ($value$plusargs("seed=%d", seed))
            value = $random(seed);
        if ($test$plusargs("bare"))
            rsp_start = 0;
        #1;
        repeat (5) @(negedge clk);
        rst = 0;
        repeat (2) @(negedge clk);

        case (scenario)
            "checks": run_script;

            // bit-exact rotations with random delays, back-pressure and a
            // writer that the guard alone holds back
            "run": begin
                $sformat(title, "production %0s", `CASE_NAME);
                begin_case(title);
                start_run;
                fork
                    begin
                        for (rot = 0; rot < ROTATIONS; rot = rot + 1)
                            write_views(rot, 0, FAN_VIEWS - 1);
                    end
                    begin
                        // a late error of a finished rotation is counted only
                        while (!done_seen[0]) @(posedge clk);
                        @(negedge clk);
                        late_error = 1;
                        late_pulses = late_pulses + 1;
                        @(negedge clk);
                        late_error = 0;
                    end
                    begin
                        // FAN_VIEWS_WRITTEN follows the reports
                        while (!done_seen[ROTATIONS - 1] && errors < 50) begin
                            repeat (700) @(posedge clk);
                            a = fan_written;
                            access(0, FAN_VIEWS_WRITTEN, 0);
                            if (rdata < a || rdata > fan_written)
                                fail("FAN_VIEWS_WRITTEN differs from the views written");
                        end
                    end
                join
                finish_checks(0, 1);
                access(0, LAST_VIEW_DELAY, 0);
                value = last_out_cycle[ROTATIONS - 1] - last_view_cycle;
                $display("LAST_VIEW_DELAY %0d, bench %0d cycles from last_view_written to the last sample", rdata, value);
                if (rdata < value || rdata > value + 2)
                    fail("LAST_VIEW_DELAY differs from the bench's count");
                end_case;
            end

            // U1: the writer runs free at the shortest fan-view period for
            // which the pairing, C + 1 cycles a row, is as fast as
            // FILTER_TIME says, so only the schedule's timing keeps every
            // window in the ring. The memory side answers faster than the
            // pairing, as the gather budget has it at full size.
            "rate": begin
                $sformat(title, "writer at the filter rate %0s", `CASE_NAME);
                begin_case(title);
                // a view begins one cycle after the writer's wait ends
                view_period = `BENCH_VIEW_PERIOD - 1;
                out_percent = 100;
                rsp_delay = 4;
                rsp_gap_percent = 5;
                pacing = 0;
                start_run;
                for (rot = 0; rot < ROTATIONS; rot = rot + 1)
                    write_views(rot, 0, FAN_VIEWS - 1);
                finish_checks(0, 1);

                // a rotation start costs the writer two cycles, and any longer gap is a hold
                value = 0;
                for (j = 1; j < begin_count; j = j + 1)
                    if (begins[j] - begins[j - 1] > value)
                        value = begins[j] - begins[j - 1];
                if (value > `BENCH_VIEW_PERIOD + 2)
                    fail("the writer was held");
                $display("views begun every %0d cycles, at most %0d, least ring margin %0d views at a first request",
                         `BENCH_VIEW_PERIOD, value, least_margin);
                end_case;
            end

            // OVERTAKE=2: gathers delayed as by fan bursts and refresh, views
            // at the bench's shortest spacing
            "overtake": begin
                $sformat(title, "ring overtake window %0s", `CASE_NAME);
                begin_case(title);
                view_period = 700;
                rsp_delay = 60;
                out_percent = 85;
                rotations_run = 2;
                start_run;
                write_views(0, 0, FAN_VIEWS - 1);
                write_views(1, 0, FAN_VIEWS - 1);
                finish_checks(0, 1);
                check_windows(0, 2 * VIEWS * DET_ROWS - 1);
                $display("at most %0d fan view begun in a row's guard window, longest window %0d cycles, spacing %0d",
                         window_most, window_longest, view_period);
                end_case;
            end

            // BUG=1 (guard_a), BUG=5 (guard_d): writer at o + 15 at the
            // check; BUG=4 (guard_c): the same before the entry's last row
            "guard_a", "guard_c", "guard_d": begin
                $sformat(title, "ring %0s", scenario);
                begin_case(title);
                start_run;
                write_views(0, 0, FAN_VIEWS - 1);
                hold_before(1, GUARD_ENTRY, scenario == "guard_c" ? DET_ROWS - 1 : 0);
                write_views(1, 0, oldest + RING - 2 - FAN_VIEWS);
                wait_held;
                if (fan_written != oldest + RING - 1 || fan_writing != oldest + RING - 2)
                    fail("writer not at o + 14 before the check");
                pacing = 0;
                overwrite_expected[1] = 1;
                if (scenario == "guard_d") begin
                    // reports held back after o + 14
                    @(negedge clk);
                    take_row(1, oldest + RING - 1 - FAN_VIEWS, 0);
                end else
                    write_view(1, oldest + RING - 1 - FAN_VIEWS);
                repeat (50) @(negedge clk);
                out_hold = 0;
                wait_overwrite(1, 20000);
                if (request_row_start[target] >= 0)
                    fail("the row failing its guard was gathered");
                if (scenario == "guard_d") begin
                    for (j = 1; j < DET_ROWS; j = j + 1)
                        take_row(1, oldest + RING - 1 - FAN_VIEWS, j);
                    fan_written = oldest + RING;
                end
                pacing = 1;
                write_views(1, oldest + RING - FAN_VIEWS, FAN_VIEWS - 1);
                write_views(2, 0, FAN_VIEWS - 1);
                finish_checks(1, 0);
                end_case;
            end

            // the writer at o + 14 passes, o + 15 begun during the gather
            "guard_b": begin
                $sformat(title, "ring %0s", scenario);
                begin_case(title);
                start_run;
                write_views(0, 0, FAN_VIEWS - 1);
                hold_before(1, GUARD_ENTRY, DET_ROWS - 1);
                write_views(1, 0, oldest + RING - 2 - FAN_VIEWS);
                wait_held;
                mem_hold = 1;
                out_hold = 0;
                guard_count = 0;
                while (req_row <= target && guard_count < 20000) begin
                    @(posedge clk);
                    guard_count = guard_count + 1;
                end
                if (req_row <= target)
                    fail("the row checked with the writer at o + 14 was not gathered");
                pacing = 0;
                write_view(1, oldest + RING - 1 - FAN_VIEWS);
                pacing = 1;
                mem_hold = 0;
                write_views(1, oldest + RING - FAN_VIEWS, FAN_VIEWS - 1);
                write_views(2, 0, FAN_VIEWS - 1);
                finish_checks(0, 1);
                end_case;
            end

            // BUG=6 and BUG=2: a fault after row 0 of a view, then the next
            // rotation's first entry with the last row of its newest view late
            "drop": begin
                $sformat(title, "ring partial view and late row %0s", `CASE_NAME);
                begin_case(title);
                start_run;
                write_views(0, 0, FAN_VIEWS - 1);
                write_views(1, 0, FAN_VIEWS / 2 + 7);
                @(negedge clk);
                take_row(1, FAN_VIEWS / 2 + 8, 0);
                drop_now(1);
                repeat (3000) @(negedge clk);
                read_expect(FAN_VIEWS_WRITTEN, FAN_VIEWS + FAN_VIEWS / 2 + 8, "FAN_VIEWS_WRITTEN");
                view = sched_centre[0] + kmax(sched_mirrored[0]);
                write_views(2, 0, view - 1);
                @(negedge clk);
                for (j = 0; j < DET_ROWS - 1; j = j + 1)
                    take_row(2, view, j);
                start_cycle = cycle;
                repeat (3000) @(negedge clk);
                if (request_row_start[2 * VIEWS * DET_ROWS] >= 0)
                    fail("entry gathered before the last row of its newest view was written");
                take_row(2, view, DET_ROWS - 1);
                repeat (row_gap) @(negedge clk);
                fan_written = 2 * FAN_VIEWS + view + 1;
                report_cycle = cycle;
                write_views(2, view + 1, FAN_VIEWS - 1);
                finish_checks(0, 0);
                if (request_row_start[2 * VIEWS * DET_ROWS] < report_cycle)
                    fail("the first entry of the next rotation did not wait for its newest view");
                end_case;
            end

            // BUG=7: a fault at the first view of r + 1 while r's last entry
            // is held; lag_last ends there, lag_next goes on with r + 2
            "lag_last", "lag_next": begin
                $sformat(title, "ring %0s", scenario);
                begin_case(title);
                if (scenario == "lag_last")
                    rotations_run = 2;
                start_run;
                hold_before(0, VIEWS - 1, DET_ROWS - 1);
                hold_rotation = 0;
                hold_view = sched_view[VIEWS - 1];
                hold_det = 0;
                write_views(0, 0, FAN_VIEWS - 1);
                guard_count = 0;
                while (!(out_hold && read_row >= VIEWS * DET_ROWS) && guard_count < 1000000) begin
                    @(posedge clk);
                    guard_count = guard_count + 1;
                end
                if (guard_count >= 1000000)
                    fail("rotation 0's last row was never gathered under the hold");
                start_rotation(1);
                @(negedge clk);
                take_row(1, 0, 0);
                drop_now(1);
                repeat (2000) @(negedge clk);
                out_hold = 0;
                if (scenario == "lag_next")
                    write_views(2, 0, FAN_VIEWS - 1);
                finish_checks(0, 0);
                for (j = VIEWS * DET_ROWS; j < 2 * VIEWS * DET_ROWS; j = j + 1)
                    if (request_row_start[j] >= 0)
                        fail("the dropped rotation was gathered");
                if (!done_seen[0])
                    fail("rotation 0 not completed");
                end_case;
            end

            // BUG=9 at R = 24: mirrored view 17 held while rotation 1 is
            // dropped at its first view and rotation 2 begins
            "lag_ring": begin
                $sformat(title, "ring lagging rotation %0s", `CASE_NAME);
                begin_case(title);
                entry = entry_of_view(17);
                if (entry < 0 || !sched_mirrored[entry])
                    fail("view 17 is not mirrored in this case");
                start_run;
                hold_before(0, entry, 0);
                write_views(0, 0, FAN_VIEWS - 1);
                wait_held;
                start_rotation(1);
                @(negedge clk);
                take_row(1, 0, 0);
                drop_now(1);
                repeat (500) @(negedge clk);
                mem_hold = 1;
                // held again at the next row, so that no later row's guard
                // check can stand in for the drop of the lagging rotation
                hold_rotation = 0;
                hold_view = sched_view[row_entry(target - 1)];
                hold_det = (target - 1) % DET_ROWS;
                hold_armed = 1;
                out_hold = 0;
                guard_count = 0;
                while (req_row <= target && guard_count < 20000) begin
                    @(posedge clk);
                    guard_count = guard_count + 1;
                end
                if (req_row <= target)
                    fail("the held row was not gathered during the silent rotation");
                while (!out_hold && guard_count < 20000) begin
                    @(posedge clk);
                    guard_count = guard_count + 1;
                end
                overwrite_expected[0] = 1;
                rotation_start_now(2);
                @(negedge clk);
                take_row(2, 0, 0);
                start_cycle = cycle;
                wait_overwrite(0, 200);
                if (overwrites_seen)
                    $display("rotation 0 dropped %0d cycles after rotation 2's first row was taken",
                             overwrite_cycle - start_cycle);
                for (j = 1; j < DET_ROWS; j = j + 1)
                    take_row(2, 0, j);
                fan_written = 2 * FAN_VIEWS + 1;
                mem_hold = 0;
                out_hold = 0;
                write_views(2, 1, FAN_VIEWS - 1);
                finish_checks(1, 0);
                end_case;
            end

            // Memory reset while one half fills and the other is free or
            // paired: the generation steps without the unit's reset, the
            // accesses in flight are lost, and rotation 0 is abandoned.
            // Rotation 1 must then leave whole and in order.
            "memory": begin
                $sformat(title, "memory reset %0s", `CASE_NAME);
                begin_case(title);
                rotations_run = 2;
                start_run;
                fork
                    write_views(0, 0, FAN_VIEWS - 1);
                    begin
                        guard_count = 0;
                        while (!(out_row >= VIEWS && (dut.gather.half_state[0] == 2'd1) != (dut.gather.half_state[1] == 2'd1))
                                && guard_count < 1000000) begin
                            @(posedge clk);
                            guard_count = guard_count + 1;
                        end
                        if (guard_count >= 1000000)
                            fail("no cycle with exactly one half being filled");
                        @(negedge clk);
                        $display("memory reset at cycle %0d, halves %0d %0d, %0d rows out",
                                 cycle, dut.gather.half_state[0], dut.gather.half_state[1], out_row);
                        memory_close = 1;
                        dead[0] = 1;
                        drop_cycle[0] = cycle;
                        @(negedge clk);
                        memory_close = 0;
                        @(negedge clk);
                        q_head = q_tail;
                        req_run = 0;
                        access_open = 0;
                        access_runs = 0;
                    end
                join
                write_views(1, 0, FAN_VIEWS - 1);
                finish_checks(0, 0);
                if (done_seen[0])
                    fail("the abandoned rotation reported rot_done");
                end_case;
            end

            // processing reset in mid-row, then a register access and a
            // rotation start in the first cycle after it. reset_write lands
            // the reset in the cycle in which a gathered word is written, and
            // its first access reads GATHER_WORDS.
            "reset", "reset_write": begin
                if (scenario == "reset_write")
                    $sformat(title, "processing reset on a gather write %0s", `CASE_NAME);
                else
                    $sformat(title, "processing reset %0s", `CASE_NAME);
                begin_case(title);
                start_run;
                fork
                    begin : writer
                        write_views(0, 0, FAN_VIEWS - 1);
                    end
                    begin
                        guard_count = 0;
                        if (scenario == "reset")
                            while (!(out_row >= VIEWS && out_channel == CHANNELS / 2)) @(posedge clk);
                        else
                            // a DATA word taken while a row is being paired
                            while (!(out_row >= VIEWS && out_channel > 0 && gat_rsp_valid && gat_rsp_ready
                                     && gat_rsp_data[35:32] == 4'd2) && guard_count < 1000000) begin
                                @(posedge clk);
                                guard_count = guard_count + 1;
                            end
                        @(negedge clk);
                        rst = 1;
                        stopped = 1;
                        disable writer;
                        if (scenario == "reset_write") begin
                            $display("reset at cycle %0d, last gathered word written in cycle %0d, row %0d channel %0d out",
                                     cycle, write_cycle, out_row, out_channel);
                            if (write_cycle != cycle)
                                fail("the reset did not land in the cycle of a gather write");
                        end
                    end
                join
                repeat (4) @(negedge clk);
                rst = 0;
                reg_stb = 1;
                reg_we = 0;
                reg_addr = scenario == "reset_write" ? GATHER_WORDS : REBIN_STATUS;
                rot_start = 1;
                rot_base = 0;
                rot_number = 0;
                @(negedge clk);
                reg_stb = 0;
                rot_start = 0;
                if (!reg_ack || reg_err || reg_rdata !== 0)
                    fail(scenario == "reset_write" ? "GATHER_WORDS in the first cycle after reset is not an acknowledged zero"
                                                   : "REBIN_STATUS in the first cycle after reset is not an acknowledged zero");
                if (tables_ready || fan_mode)
                    fail("tables_ready or fan_mode survives the reset");
                @(negedge clk);
                reg_stb = 1;
                reg_we = 1;
                reg_addr = FAN_HALF_VIEWS;
                reg_wdata = half_views;
                @(negedge clk);
                reg_stb = 0;
                if (!reg_ack || reg_err)
                    fail("write after reset refused");
                expect_no_words("after the reset");
                start_cycle = cycle;
                repeat (3000) @(negedge clk);
                if (out_valid || gat_req_valid)
                    fail("rotation started in the cycle after reset was taken");

                // the memory side answered its queue in the meantime, all of it stale
                while (q_head != q_tail) @(posedge clk);
                repeat (200) @(posedge clk);
                expect_no_words("after the stale responses");
                req_row = 0; req_run = 0; read_row = 0; out_row = 0; out_channel = 0;
                access_open = 0; access_runs = 0;
                words_sent = 0; rows_out_last_det = 0; late_pulses = 0;
                for (j = 0; j < ROWS; j = j + 1) request_row_start[j] = -1;
                for (j = 0; j < ROTATIONS; j = j + 1) begin done_seen[j] = 0; clip_count[j] = 0; started[j] = 0; end
                last_done = -1;
                fan_written = 0;
                fan_writing = 0;
                rotations_run = 1;
                load_tables;
                expect_no_words("before the next run");
                @(negedge clk);
                stopped = 0;
                write_views(0, 0, FAN_VIEWS - 1);
                finish_checks(0, 1);
                end_case;
            end

            // memory reset with four accesses open, the first partly
            // answered; gen_mislabel answers one of them with the new
            // generation before the next rotation, gen_edge lets a word of
            // the old generation meet the step
            "gen_mid", "gen_mislabel", "gen_edge": begin
                $sformat(title, "generation step %0s %0s", scenario, `CASE_NAME);
                begin_case(title);
                open_accesses;
                dead[0] = 1;
                dead[1] = 1;
                drop_cycle[0] = cycle;
                drop_cycle[1] = cycle;
                words_at_step = 0;
                memory_reset(-1, scenario == "gen_edge");
                if (scenario == "gen_edge" && words_at_step != 1)
                    fail("no response word in the cycle of the step");
                expect_quiet(300, 1);
                if (scenario == "gen_mislabel") begin
                    // the tail of the open access goes while no half is filled
                    mem_hold = 1;
                    rsp_pause = 0;
                    while (rsp_busy) @(posedge clk);
                    answer_oldest(seq_generation);
                    $display("EXPECT REBIN ERROR %0d gather word with no row being gathered", lost_words);
                    read_expect(GATHER_WORDS, words_before, "GATHER_WORDS");
                    rsp_pause = 1;
                end
                fork
                    write_views(2, 0, FAN_VIEWS - 1);
                    release_after_first_access;
                join
                finish_checks(0, 1);
                check_never_requested(VIEWS * DET_ROWS, 2 * VIEWS * DET_ROWS - 1);
                if (done_seen[0] || done_seen[1])
                    fail("an abandoned rotation was completed");
                check_last_view_delay(2);
                end_case;
            end

            // memory reset with the filter holding rotation 0: one half is
            // being paired and the other full
            "gen_full": begin
                $sformat(title, "generation step with halves full %0s", `CASE_NAME);
                begin_case(title);
                rotations_run = 3;
                start_run;
                hold_before(0, VIEWS - 1, 0);
                write_views(0, 0, FAN_VIEWS - 1);
                write_views(1, 0, 1);
                wait_held;
                dead[0] = 1;
                dead[1] = 1;
                drop_cycle[0] = cycle;
                drop_cycle[1] = cycle;
                memory_reset(-1, 0);
                repeat (300) @(posedge clk);
                out_hold = 0;
                for (j = 0; j < 1000; j = j + 1) begin
                    @(posedge clk);
                    if (gat_req_valid)
                        fail("gather request after the step from an abandoned rotation");
                end
                $display("output at row %0d after the step, row %0d was being paired", out_row, target - 2);
                if (out_row < target - 1 || out_channel != 0) begin
                    $display("ERROR at cycle %0d: output at row %0d channel %0d after the step, held row %0d",
                             cycle, out_row, out_channel, target - 2);
                    fail("the row being paired at the step was not finished");
                end
                fork
                    write_views(2, 0, FAN_VIEWS - 1);
                    release_after_first_access;
                join
                finish_checks(0, 1);
                check_never_requested(VIEWS * DET_ROWS, 2 * VIEWS * DET_ROWS - 1);
                check_last_view_delay(2);
                end_case;
            end

            // memory reset with the request port stalled inside an access,
            // so runs wait in the pipeline, the FIFO and the emitter
            "gen_emit": begin
                $sformat(title, "generation step in a request %0s", `CASE_NAME);
                begin_case(title);
                rotations_run = 3;
                start_run;
                fork
                    begin : emit_writer
                        write_views(0, 0, FAN_VIEWS - 1);
                    end
                    begin
                        guard_count = 0;
                        while (!(req_row >= VIEWS * DET_ROWS / 2 && access_open && access_runs >= 2)
                               && guard_count < 1000000) begin
                            @(posedge clk);
                            guard_count = guard_count + 1;
                        end
                        @(negedge clk);
                        req_percent = 0;
                        rsp_pause = 1;
                        repeat (20) @(negedge clk);
                        if (!gat_req_valid || !access_open || gat_rsp_valid)
                            fail("no access held open on the request port at the step");
                        $display("step at row %0d with %0d runs of the open access sent", req_row, access_runs);
                        dead[0] = 1;
                        dead[1] = 1;
                        drop_cycle[0] = cycle;
                        drop_cycle[1] = cycle;
                        disable emit_writer;
                        memory_reset(-1, 0);
                        req_percent = 70;
                        rsp_pause = 0;
                    end
                join
                expect_quiet(300, 0);
                write_views(2, 0, FAN_VIEWS - 1);
                finish_checks(0, 1);
                check_never_requested(VIEWS * DET_ROWS, 2 * VIEWS * DET_ROWS - 1);
                check_last_view_delay(2);
                end_case;
            end

            // processing reset with the same accesses open; the generation
            // steps in the first cycle after it, and the old responses arrive
            // while the first new row is filled
            "gen_reset": begin
                $sformat(title, "generation step after processing reset %0s", `CASE_NAME);
                begin_case(title);
                open_accesses;
                step_generation = seq_generation + 1;
                @(negedge clk);
                rst = 1;
                stopped = 1;
                stale_below = q_tail;
                rsp_stale = 1;
                repeat (4) @(negedge clk);
                rst = 0;
                #1;
                if (gat_rsp_ready || gat_req_valid || out_valid)
                    fail("gather or output port active in the first cycle after reset");
                @(negedge clk);
                if (!gat_rsp_ready)
                    fail("gat_rsp_ready low in the second cycle after reset");
                if (seq_generation != step_generation[3:0])
                    fail("the generation did not step in the first cycle after reset");

                req_row = 0; req_run = 0; read_row = 0; out_row = 0; out_channel = 0;
                access_open = 0; access_runs = 0;
                words_sent = 0; words_before = 0; rows_out_last_det = 0; late_pulses = 0;
                hold_armed = 0;
                for (j = 0; j < ROWS; j = j + 1) request_row_start[j] = -1;
                for (j = 0; j < ROTATIONS; j = j + 1) begin
                    done_seen[j] = 0; clip_count[j] = 0; started[j] = 0; dead[j] = 0;
                end
                last_done = -1;
                fan_written = 0;
                fan_writing = 0;
                rotations_run = 1;
                start_run;
                fork
                    write_views(0, 0, FAN_VIEWS - 1);
                    release_after_first_access;
                join
                finish_checks(0, 1);
                check_last_view_delay(0);
                end_case;
            end

            // memory reset while idle between rotations; the next rotation
            // starts in the first cycle of the new generation
            "gen_idle": begin
                $sformat(title, "generation step while idle %0s", `CASE_NAME);
                begin_case(title);
                rotations_run = 2;
                start_run;
                write_views(0, 0, FAN_VIEWS - 1);
                wait_idle(0);
                if (!done_seen[0])
                    fail("rotation 0 not finished before the step");
                memory_reset(1, 0);
                write_views(1, 0, FAN_VIEWS - 1);
                finish_checks(0, 1);
                check_last_view_delay(1);
                end_case;
            end

            // memory reset while rotation 1 waits for its first window
            "gen_waiting": begin
                $sformat(title, "generation step with a rotation waiting %0s", `CASE_NAME);
                begin_case(title);
                rotations_run = 3;
                start_run;
                write_views(0, 0, FAN_VIEWS - 1);
                wait_idle(0);
                start_rotation(1);
                expect_quiet(500, 1);
                dead[1] = 1;
                drop_cycle[1] = cycle;
                memory_reset(2, 0);
                write_views(2, 0, FAN_VIEWS - 1);
                finish_checks(0, 1);
                check_never_requested(VIEWS * DET_ROWS, 2 * VIEWS * DET_ROWS - 1);
                if (done_seen[1])
                    fail("the abandoned rotation was completed");
                check_last_view_delay(2);
                end_case;
            end

            default: begin
                begin_case(scenario);
                fail("unknown scenario");
                end_case;
            end
        endcase
        $display("DONE %0s errors %0d", scenario, errors);
        $finish;
    end

    // four times the longest case (1.07 ms), so a hang fails in minutes
    initial begin
        #(4_000_000);
        $sformat(title, "watchdog %0s", scenario);
        begin_case(title);
        fail("time-out");
        end_case;
        $finish;
    end
