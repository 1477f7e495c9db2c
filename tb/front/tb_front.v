// front_top testbench: correction, pairing, lone rows, cut rows and link events
`timescale 1ns/1ps

module tb_front;

    parameter DET_ROWS = 2;
    parameter CHANNELS = 12;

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
    // link words come from a queue the cases fill

    reg  [35:0] words [0:4095];
    integer     word_head = 0, word_tail = 0;
    reg         lw_open = 1;
    wire        lw_valid = word_head != word_tail & lw_open;
    wire [35:0] lw_data = words[word_head % 4096];
    wire        lw_ready;

    always @(posedge clk)
        if (lw_valid & lw_ready)
            word_head <= word_head + 1;

    wire        hdr_valid;
    reg         hdr_ready = 0;
    wire [31:0] hdr_data;
    reg         hdr_accept = 0;
    reg  [31:0] hdr_tag = 0;
    wire        row_end_valid, event_valid;
    wire [1:0]  row_end_status;
    wire [2:0]  event_data;
    wire        flt_start, flt_b_valid, flt_valid;
    wire [31:0] flt_tag_a, flt_tag_b;
    wire [15:0] flt_a, flt_b;
    wire [3:0]  flt_row_a, flt_row_b;
    wire        flt_clip_a, flt_clip_b;
    reg         flt_ready = 0;
    reg         tbl_we = 0;
    reg  [13:0] tbl_addr = 0;
    reg  [31:0] tbl_data = 0;

    front_top #(.DET_ROWS(DET_ROWS), .CHANNELS(CHANNELS)) dut (
        .clk(clk), .rst(rst),
        .lw_valid(lw_valid), .lw_ready(lw_ready), .lw_data(lw_data), .lw_open(lw_open),
        .hdr_valid(hdr_valid), .hdr_ready(hdr_ready), .hdr_data(hdr_data),
        .hdr_accept(hdr_accept), .hdr_tag(hdr_tag),
        .row_end_valid(row_end_valid), .row_end_status(row_end_status),
        .event_valid(event_valid), .event_data(event_data),
        .flt_start(flt_start), .flt_tag_a(flt_tag_a), .flt_tag_b(flt_tag_b), .flt_b_valid(flt_b_valid),
        .flt_valid(flt_valid), .flt_a(flt_a), .flt_b(flt_b), .flt_ready(flt_ready),
        .flt_row_a(flt_row_a), .flt_row_b(flt_row_b), .flt_clip_a(flt_clip_a), .flt_clip_b(flt_clip_b),
        .tbl_we(tbl_we), .tbl_addr(tbl_addr), .tbl_data(tbl_data),
        .fan_mode(1'b0), .fan_row_valid(), .fan_row_ready(1'b0), .fan_row_position(), .fan_row_det(),
        .fan_row_last(), .fan_sample_valid(), .fan_sample(),
        .rb_valid(1'b0), .rb_ready(), .rb_sample(16'd0), .rb_first(1'b0), .rb_last(1'b0), .rb_clip(1'b0),
        .rb_view(10'd0), .rb_det(4'd0), .rb_rotation(16'd0),
        .par_valid(), .par_ready(1'b0), .par_data(), .par_accept(1'b0), .par_tag(32'd0), .slot_bad(4'd0),
        .fan_clamp_valid(), .fan_clamp_count(), .rebin_clamp_valid(), .rebin_clamp_slot(),
        .rebin_clamp_row(), .rebin_clamp_count()
    );

    // ------------------------------------------------------------------
    // correction reference

    // The directed case loads its own table and raw samples, with the
    // clamps worked out by hand (see the case).
    reg         directed = 0;
    reg [3:0]   row_of_tag [0:4095];
    reg [15:0]  directed_offset [0:3][0:31];
    reg [15:0]  directed_gain [0:3][0:31];
    reg [15:0]  directed_raw [0:3][0:31];

    function [15:0] offset_of;
        input integer row, channel;
        offset_of = directed ? directed_offset[row][channel] : (row * 977 + channel * 4099 + 1234) % 65536;
    endfunction

    function [15:0] gain_of;
        input integer row, channel;
        gain_of = directed ? directed_gain[row][channel] : (row * 3001 + channel * 7919 + 9000) % 65536;
    endfunction

    // raw sample of channel c in the row with this tag
    function [15:0] raw_of;
        input [31:0] tag;
        input integer channel;
        raw_of = directed ? directed_raw[row_of_tag[tag[20:9]]][channel]
                          : (tag[20:9] * 131 + channel * 5003 + tag[28:24] * 17) % 65536;
    endfunction

    function clipped_of;
        input integer row, channel;
        input [31:0] tag;
        reg signed [33:0] product;
        reg signed [33:0] rounded;
        begin
            product = ($signed({1'b0, raw_of(tag, channel)}) - $signed({1'b0, offset_of(row, channel)}))
                    * $signed({1'b0, gain_of(row, channel)});
            rounded = (product + 34'sd8192) >>> 14;
            clipped_of = rounded > 32767 || rounded < -32768;
        end
    endfunction

    function signed [15:0] corrected_of;
        input integer row, channel;
        input [31:0] tag;
        reg signed [33:0] product;
        reg signed [33:0] rounded;
        begin
            product = ($signed({1'b0, raw_of(tag, channel)}) - $signed({1'b0, offset_of(row, channel)}))
                    * $signed({1'b0, gain_of(row, channel)});
            rounded = (product + 34'sd8192) >>> 14;
            if (rounded > 32767) corrected_of = 16'sd32767;
            else if (rounded < -32768) corrected_of = -16'sd32768;
            else corrected_of = rounded[15:0];
        end
    endfunction

    // ------------------------------------------------------------------
    // sequencer model: answers from a list the cases fill

    reg         answer_accept [0:255];
    reg  [31:0] answer_tag [0:255];
    integer     answer_head = 0, answer_tail = 0;
    reg         dut_answered = 0;
    always @(posedge clk) dut_answered <= hdr_ready;

    always @(negedge clk) begin
        hdr_ready = 0;
        if (hdr_valid && answer_head != answer_tail && !dut_answered) begin
            hdr_ready = 1;
            hdr_accept = answer_accept[answer_head % 256];
            hdr_tag = answer_tag[answer_head % 256];
            answer_head = answer_head + 1;
        end
    end

    // expected row ends and events, in order
    reg [1:0]   end_expect [0:255];
    integer     end_head = 0, end_tail = 0;
    integer     events_seen = 0;

    always @(posedge clk) begin
        if (row_end_valid) begin
            if (end_head == end_tail) fail("unexpected row end");
            else if (row_end_status !== end_expect[end_head % 256]) begin
                $display("ERROR at cycle %0d: row end status %b, expected %b", cycle, row_end_status,
                         end_expect[end_head % 256]);
                errors = errors + 1;
            end
            end_head <= end_head + 1;
        end
        if (event_valid)
            events_seen <= events_seen + 1;
    end

    // ------------------------------------------------------------------
    // filter model: checks every pair against the expected list

    reg [31:0]  pair_a [0:255];
    reg [31:0]  pair_b [0:255];
    reg         pair_b_valid [0:255];
    reg         pair_b_short [0:255];
    integer     pair_a_length [0:255];
    integer     pair_head = 0, pair_tail = 0;
    reg         busy = 0;
    integer     taken = 0, full_wait = 0;
    reg [31:0]  cur_a, cur_b;
    reg         cur_b_valid, cur_b_short;
    integer     cur_a_length;
    reg         slow_filter = 0;
    integer     clips_a = 0, clips_b = 0;
    integer     pair_rows [0:255];

    always @(negedge clk)
        flt_ready = full_wait == 0 && !rst;

    always @(posedge clk) begin
        if (full_wait != 0)
            full_wait <= full_wait - 1;
        if (flt_start & flt_ready & ~busy) begin
            if (pair_head == pair_tail) fail("unexpected filter start");
            else begin
                cur_a = pair_a[pair_head % 256];
                cur_b = pair_b[pair_head % 256];
                cur_b_valid = pair_b_valid[pair_head % 256];
                cur_b_short = pair_b_short[pair_head % 256];
                cur_a_length = pair_a_length[pair_head % 256];
                clips_a <= 0;
                clips_b <= 0;
                if (flt_row_a !== row_of_tag[cur_a[20:9]] || (cur_b_valid && flt_row_b !== row_of_tag[cur_b[20:9]])) begin
                    $display("ERROR at cycle %0d: pair of detector rows %0d/%0d, expected %0d/%0d", cycle,
                             flt_row_a, flt_row_b, row_of_tag[cur_a[20:9]], row_of_tag[cur_b[20:9]]);
                    errors = errors + 1;
                end
                if (flt_tag_a !== cur_a || flt_b_valid !== cur_b_valid || (cur_b_valid && flt_tag_b !== cur_b)) begin
                    $display("ERROR at cycle %0d: pair %h/%h (b %b), expected %h/%h (b %b)", cycle,
                             flt_tag_a, flt_tag_b, flt_b_valid, cur_a, cur_b, cur_b_valid);
                    errors = errors + 1;
                end
            end
            pair_head <= pair_head + 1;
            busy <= 1;
            taken <= 0;
        end else if (flt_start & flt_ready & busy)
            fail("filter start while a pair is in progress");
        if (flt_valid & flt_ready) begin
            if (!busy) fail("sample outside a pair");
            else begin
                // a short row a leaves the rest of its buffer as it was
                if (taken < cur_a_length && flt_a !== corrected_of(row_of_tag[cur_a[20:9]], taken, cur_a)) begin
                    $display("ERROR at cycle %0d: row a channel %0d is %0d, expected %0d", cycle, taken,
                             $signed(flt_a), corrected_of(row_of_tag[cur_a[20:9]], taken, cur_a));
                    errors = errors + 1;
                end
                if (taken < cur_a_length && flt_clip_a !== clipped_of(row_of_tag[cur_a[20:9]], taken, cur_a)) begin
                    $display("ERROR at cycle %0d: row a channel %0d clamp bit %b, expected %b", cycle, taken,
                             flt_clip_a, clipped_of(row_of_tag[cur_a[20:9]], taken, cur_a));
                    errors = errors + 1;
                end
                if (cur_b_valid && !cur_b_short && flt_clip_b !== clipped_of(row_of_tag[cur_b[20:9]], taken, cur_b)) begin
                    $display("ERROR at cycle %0d: row b channel %0d clamp bit %b, expected %b", cycle, taken,
                             flt_clip_b, clipped_of(row_of_tag[cur_b[20:9]], taken, cur_b));
                    errors = errors + 1;
                end
                if (!cur_b_valid && flt_clip_b !== 1'b0) fail("row b clamp bit set in a lone pair");
                if (flt_clip_a) clips_a <= clips_a + 1;
                if (flt_clip_b) clips_b <= clips_b + 1;
                if (!cur_b_valid && flt_b !== 0) fail("row b not zero in a lone pair");
                if (cur_b_valid && !cur_b_short && flt_b !== corrected_of(row_of_tag[cur_b[20:9]], taken, cur_b)) begin
                    $display("ERROR at cycle %0d: row b channel %0d is %0d, expected %0d", cycle, taken,
                             $signed(flt_b), corrected_of(row_of_tag[cur_b[20:9]], taken, cur_b));
                    errors = errors + 1;
                end
                taken <= taken + 1;
                if (taken == CHANNELS - 1) begin
                    busy <= 0;
                    full_wait <= slow_filter ? 200 : 3;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // case helpers

    integer n;

    // a frame: header, samples (count may differ from CHANNELS), end word
    task frame;
        input [15:0] rotation;
        input [10:0] view;
        input [3:0]  row;
        input integer samples;
        input [1:0]  end_status;
        input        with_end;
        input [31:0] tag;
        begin
            words[word_tail % 4096] = {4'd1, rotation, view == 0, row, view};
            word_tail = word_tail + 1;
            row_of_tag[tag[20:9]] = row;
            for (n = 0; n < samples; n = n + 1) begin
                words[word_tail % 4096] = {4'd2, 16'd0, raw_of(tag, n)};
                word_tail = word_tail + 1;
            end
            if (with_end) begin
                words[word_tail % 4096] = {4'd4, 30'd0, end_status};
                word_tail = word_tail + 1;
            end
        end
    endtask

    task answer;
        input        accept;
        input [31:0] tag;
        begin
            answer_accept[answer_tail % 256] = accept;
            answer_tag[answer_tail % 256] = tag;
            answer_tail = answer_tail + 1;
        end
    endtask

    task expect_end;
        input [1:0] status;
        begin
            end_expect[end_tail % 256] = status;
            end_tail = end_tail + 1;
        end
    endtask

    task expect_pair;
        input [31:0] a;
        input [31:0] b;
        input        b_valid;
        input        b_short;
        begin
            pair_a[pair_tail % 256] = a;
            pair_b[pair_tail % 256] = b;
            pair_b_valid[pair_tail % 256] = b_valid;
            pair_b_short[pair_tail % 256] = b_short;
            pair_a_length[pair_tail % 256] = CHANNELS;
            pair_tail = pair_tail + 1;
        end
    endtask

    task expect_short_a;
        input integer samples;
        pair_a_length[(pair_tail - 1) % 256] = samples;
    endtask

    // tag: slot in bits 28..24, page in bits 23..9
    function [31:0] tag_of;
        input [4:0]  slot;
        input [14:0] page;
        tag_of = {3'd1, slot, page, 9'd0};
    endfunction

    task link_event;
        input [2:0] data;
        begin
            words[word_tail % 4096] = {4'd5, 29'd0, data};
            word_tail = word_tail + 1;
        end
    endtask

    task drain;
        integer guard;
        begin
            guard = 0;
            while ((word_head != word_tail || pair_head != pair_tail || busy || end_head != end_tail)
                   && guard < 20000) begin
                @(negedge clk);
                guard = guard + 1;
            end
            repeat (30) @(negedge clk);
            // what is left is dropped, so that the next case starts clean
            if (guard >= 20000) begin
                $display("ERROR: stuck with %0d words, %0d pairs, %0d row ends left",
                         word_tail - word_head, pair_tail - pair_head, end_tail - end_head);
                errors = errors + 1;
                word_head = word_tail;
                pair_head = pair_tail;
                end_head = end_tail;
                busy = 0;
            end
        end
    endtask

    // ------------------------------------------------------------------
    // cases

    integer r, c;

    initial begin
        $display("tb_front: DET_ROWS %0d CHANNELS %0d", DET_ROWS, CHANNELS);
        repeat (5) @(negedge clk);
        rst = 0;

        // correction table through the table port
        for (r = 0; r < DET_ROWS; r = r + 1)
            for (c = 0; c < CHANNELS; c = c + 1) begin
                @(negedge clk);
                tbl_we = 1; tbl_addr = r * CHANNELS + c; tbl_data = {offset_of(r, c), gain_of(r, c)};
            end
        @(negedge clk);
        tbl_we = 0;

        // pairs of one rotation, corrected, and the row end of each
        $display("case pairs");
        frame(7, 0, 0, CHANNELS, 2'b11, 1, tag_of(1, 100)); answer(1, tag_of(1, 100)); expect_end(2'b11);
        frame(7, 0, 1, CHANNELS, 2'b11, 1, tag_of(1, 101)); answer(1, tag_of(1, 101)); expect_end(2'b11);
        expect_pair(tag_of(1, 100), tag_of(1, 101), 1, 0);
        frame(7, 1, 0, CHANNELS, 2'b01, 1, tag_of(1, 102)); answer(1, tag_of(1, 102)); expect_end(2'b01);
        frame(7, 1, 1, CHANNELS, 2'b10, 1, tag_of(1, 103)); answer(1, tag_of(1, 103)); expect_end(2'b10);
        expect_pair(tag_of(1, 102), tag_of(1, 103), 1, 0);
        drain;

        // lone row before a drop: the next header is refused
        $display("case lone row before a drop");
        frame(8, 0, 0, CHANNELS, 2'b11, 1, tag_of(2, 200)); answer(1, tag_of(2, 200)); expect_end(2'b11);
        frame(8, 0, 1, CHANNELS, 2'b11, 1, tag_of(2, 201)); answer(0, 0);
        expect_pair(tag_of(2, 200), 0, 0, 0);
        drain;

        // lone row at a rotation change: the next row has another slot
        $display("case lone row at a new rotation");
        frame(9, 0, 0, CHANNELS, 2'b11, 1, tag_of(3, 300)); answer(1, tag_of(3, 300)); expect_end(2'b11);
        frame(10, 0, 0, CHANNELS, 2'b11, 1, tag_of(0, 301)); answer(1, tag_of(0, 301)); expect_end(2'b11);
        frame(10, 0, 1, CHANNELS, 2'b11, 1, tag_of(0, 302)); answer(1, tag_of(0, 302)); expect_end(2'b11);
        expect_pair(tag_of(3, 300), 0, 0, 0);
        expect_pair(tag_of(0, 301), tag_of(0, 302), 1, 0);
        drain;

        // lock lost after row a: it goes alone at once
        $display("case link event");
        frame(11, 0, 0, CHANNELS, 2'b11, 1, tag_of(1, 400)); answer(1, tag_of(1, 400)); expect_end(2'b11);
        link_event(3'b001);
        expect_pair(tag_of(1, 400), 0, 0, 0);
        drain;
        if (events_seen != 1) fail("link event not passed on");

        // short and long row b: padded or cut to CHANNELS, length bad
        $display("case short and long rows");
        frame(12, 0, 0, CHANNELS, 2'b11, 1, tag_of(2, 500)); answer(1, tag_of(2, 500)); expect_end(2'b11);
        frame(12, 0, 1, CHANNELS - 5, 2'b11, 1, tag_of(2, 501)); answer(1, tag_of(2, 501)); expect_end(2'b01);
        expect_pair(tag_of(2, 500), tag_of(2, 501), 1, 1);
        frame(12, 1, 0, CHANNELS + 3, 2'b11, 1, tag_of(2, 502)); answer(1, tag_of(2, 502)); expect_end(2'b01);
        frame(12, 1, 1, CHANNELS, 2'b11, 1, tag_of(2, 503)); answer(1, tag_of(2, 503)); expect_end(2'b11);
        expect_pair(tag_of(2, 502), tag_of(2, 503), 1, 0);
        drain;

        // a START inside row b ends it with both status bits clear
        $display("case header inside a row");
        frame(13, 0, 0, CHANNELS, 2'b11, 1, tag_of(3, 600)); answer(1, tag_of(3, 600)); expect_end(2'b11);
        frame(13, 0, 1, 4, 2'b11, 0, tag_of(3, 601)); answer(1, tag_of(3, 601)); expect_end(2'b00);
        expect_pair(tag_of(3, 600), tag_of(3, 601), 1, 1);
        frame(13, 1, 0, CHANNELS, 2'b11, 1, tag_of(3, 602)); answer(0, 0);
        drain;

        // the link crossing closes inside row a: row end 00, lone row sent
        $display("case link crossing closes");
        frame(14, 0, 0, CHANNELS, 2'b11, 1, tag_of(0, 700)); answer(1, tag_of(0, 700)); expect_end(2'b11);
        frame(14, 0, 1, CHANNELS, 2'b11, 1, tag_of(0, 701)); answer(1, tag_of(0, 701)); expect_end(2'b00);
        expect_pair(tag_of(0, 700), tag_of(0, 701), 1, 1);
        while (word_tail - word_head > CHANNELS - 3) @(negedge clk);
        lw_open = 0;
        word_head = word_tail;
        repeat (40) @(negedge clk);
        lw_open = 1;
        drain;
        frame(15, 0, 0, CHANNELS, 2'b11, 1, tag_of(1, 800)); answer(1, tag_of(1, 800)); expect_end(2'b11);
        repeat (100) @(negedge clk);
        lw_open = 0;
        expect_pair(tag_of(1, 800), 0, 0, 0);
        repeat (40) @(negedge clk);
        lw_open = 1;
        drain;

        // a short row a right after a lone row: its partner must wait until
        // the lone row has left, although its header comes early
        $display("case short row a behind a lone row");
        frame(17, 0, 0, CHANNELS, 2'b11, 1, tag_of(1, 1000)); answer(1, tag_of(1, 1000)); expect_end(2'b11);
        frame(18, 0, 0, 2, 2'b11, 1, tag_of(2, 1001)); answer(1, tag_of(2, 1001)); expect_end(2'b01);
        frame(18, 0, 1, CHANNELS, 2'b11, 1, tag_of(2, 1002)); answer(1, tag_of(2, 1002)); expect_end(2'b11);
        expect_pair(tag_of(1, 1000), 0, 0, 0);
        expect_pair(tag_of(2, 1001), tag_of(2, 1002), 1, 0);
        expect_short_a(2);
        drain;

        // a slow filter: the front end waits, nothing is lost
        $display("case slow filter");
        slow_filter = 1;
        for (r = 0; r < 6; r = r + 1) begin
            frame(16, r / 2, r % 2, CHANNELS, 2'b11, 1, tag_of(2, 900 + r)); answer(1, tag_of(2, 900 + r));
            expect_end(2'b11);
            if (r % 2 == 1) expect_pair(tag_of(2, 900 + r - 1), tag_of(2, 900 + r), 1, 0);
        end
        drain;

        // a lone row at a rotation change waits for the slow filter, and the
        // next pair's header comes while it is being sent
        $display("case lone row at a new rotation, slow filter");
        frame(19, 0, 0, CHANNELS, 2'b11, 1, tag_of(3, 1100)); answer(1, tag_of(3, 1100)); expect_end(2'b11);
        frame(19, 0, 1, CHANNELS, 2'b11, 1, tag_of(3, 1101)); answer(1, tag_of(3, 1101)); expect_end(2'b11);
        expect_pair(tag_of(3, 1100), tag_of(3, 1101), 1, 0);
        frame(19, 1, 0, CHANNELS, 2'b11, 1, tag_of(3, 1102)); answer(1, tag_of(3, 1102)); expect_end(2'b11);
        frame(20, 0, 0, CHANNELS, 2'b11, 1, tag_of(0, 1103)); answer(1, tag_of(0, 1103)); expect_end(2'b11);
        frame(20, 0, 1, CHANNELS, 2'b11, 1, tag_of(0, 1104)); answer(1, tag_of(0, 1104)); expect_end(2'b11);
        expect_pair(tag_of(3, 1102), 0, 0, 0);
        expect_pair(tag_of(0, 1103), tag_of(0, 1104), 1, 0);
        drain;

        // Directed clamps, by hand from p = sat16(round((r - o) g, 14)) with
        // round half up. Row 0 clamps in channels 0, 3, 5, 7, 8 and 9:
        //   g 1.5:  r - o = 21845 gives 32767.5, rounded up to 32768 (clamp),
        //           21844 gives 32766, -21845 gives -32767.5 and -32767,
        //           -21846 gives -32769 (clamp)
        //   g 2:    16383 gives 32766, 16384 gives 32768 (clamp), -16384
        //           gives -32768 exactly, -16385 gives -32770 (clamp)
        //   g 1:    65535 (clamp), g 65535/16384: -65535 x 3.99994 (clamp)
        //   g 0 with r = 65535 gives 0, g 1 with r = 32767 gives 32767
        // Row 1 clamps in channels 0 to 2 (r 65535, g 3.99994) and nowhere
        // else (r = o). Channels from 12 on give r - o = 100 at g 1.
        $display("case directed clamps");
        for (r = 0; r < 4; r = r + 1)
            for (c = 0; c < 32; c = c + 1) begin
                directed_offset[r][c] = r == 1 ? 16'd500 : 16'd0;
                directed_gain[r][c] = 16'd16384;
                directed_raw[r][c] = r == 1 ? 16'd500 : 16'd100;
            end
        directed_gain[0][0] = 24576;  directed_offset[0][0] = 1000;  directed_raw[0][0] = 22845;
        directed_gain[0][1] = 24576;  directed_offset[0][1] = 1000;  directed_raw[0][1] = 22844;
        directed_gain[0][2] = 24576;  directed_offset[0][2] = 30000; directed_raw[0][2] = 8155;
        directed_gain[0][3] = 24576;  directed_offset[0][3] = 30000; directed_raw[0][3] = 8154;
        directed_gain[0][4] = 32768;  directed_offset[0][4] = 0;     directed_raw[0][4] = 16383;
        directed_gain[0][5] = 32768;  directed_offset[0][5] = 0;     directed_raw[0][5] = 16384;
        directed_gain[0][6] = 32768;  directed_offset[0][6] = 16384; directed_raw[0][6] = 0;
        directed_gain[0][7] = 32768;  directed_offset[0][7] = 16385; directed_raw[0][7] = 0;
        directed_gain[0][8] = 16384;  directed_offset[0][8] = 0;     directed_raw[0][8] = 65535;
        directed_gain[0][9] = 65535;  directed_offset[0][9] = 65535; directed_raw[0][9] = 0;
        directed_gain[0][10] = 0;     directed_offset[0][10] = 0;    directed_raw[0][10] = 65535;
        directed_gain[0][11] = 16384; directed_offset[0][11] = 0;    directed_raw[0][11] = 32767;
        for (c = 0; c < 3; c = c + 1) begin
            directed_gain[1][c] = 65535;
            directed_offset[1][c] = 0;
            directed_raw[1][c] = 65535;
        end
        directed = 1;
        for (r = 0; r < DET_ROWS; r = r + 1)
            for (c = 0; c < CHANNELS; c = c + 1) begin
                @(negedge clk);
                tbl_we = 1; tbl_addr = r * CHANNELS + c; tbl_data = {offset_of(r, c), gain_of(r, c)};
            end
        @(negedge clk);
        tbl_we = 0;

        // a pair: 6 clamps on row a, 3 on row b
        frame(21, 0, 0, CHANNELS, 2'b11, 1, tag_of(1, 1200)); answer(1, tag_of(1, 1200)); expect_end(2'b11);
        frame(21, 0, 1, CHANNELS, 2'b11, 1, tag_of(1, 1201)); answer(1, tag_of(1, 1201)); expect_end(2'b11);
        expect_pair(tag_of(1, 1200), tag_of(1, 1201), 1, 0);
        drain;
        if (clips_a != 6 || clips_b != 3) begin
            $display("ERROR: directed pair clamped %0d and %0d samples, 6 and 3 by hand", clips_a, clips_b);
            errors = errors + 1;
        end

        // a lone row 0: 6 clamps, none on the absent row b
        frame(22, 0, 0, CHANNELS, 2'b11, 1, tag_of(2, 1202)); answer(1, tag_of(2, 1202)); expect_end(2'b11);
        link_event(3'b001);
        expect_pair(tag_of(2, 1202), 0, 0, 0);
        drain;
        if (clips_a != 6 || clips_b != 0) begin
            $display("ERROR: directed lone row clamped %0d and %0d samples, 6 and 0 by hand", clips_a, clips_b);
            errors = errors + 1;
        end

        // a short row b of 2 samples: 2 clamps, and none in its pads
        frame(23, 0, 0, CHANNELS, 2'b11, 1, tag_of(3, 1203)); answer(1, tag_of(3, 1203)); expect_end(2'b11);
        frame(23, 0, 1, 2, 2'b11, 1, tag_of(3, 1204)); answer(1, tag_of(3, 1204)); expect_end(2'b01);
        expect_pair(tag_of(3, 1203), tag_of(3, 1204), 1, 1);
        drain;
        if (clips_a != 6 || clips_b != 2) begin
            $display("ERROR: directed pair with a short row b clamped %0d and %0d samples, 6 and 2 by hand",
                     clips_a, clips_b);
            errors = errors + 1;
        end

        if (answer_head != answer_tail) fail("headers not all presented");
        if (errors == 0)
            $display("PASS tb_front: %0d pairs", pair_head);
        else
            $display("FAIL tb_front: %0d errors", errors);
        $finish;
    end

    initial begin
        #5000000;
        $display("FAIL tb_front: time-out");
        $finish;
    end

endmodule
