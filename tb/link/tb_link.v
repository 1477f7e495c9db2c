// Link receiver testbench: training, frames, errors, lock loss, clock loss, resets
`timescale 1ps / 1ps

module tb_link;

    parameter CHANNELS  = 48;
    parameter SEED      = 1;
    parameter PPM       = 100;     // link clock offset
    parameter DRIFT_PPM = 0;       // triangular drift around it
    parameter SKEW_PS   = 150;     // lane i delayed by i * SKEW_PS, the frame lane by 2 * SKEW_PS

    localparam [15:0] TRAINING = 16'h36C9;

    // clocks
    reg ref_clk = 1'b0;
    reg proc_clk = 1'b0;
    reg mem_clk = 1'b0;

    always #20000 ref_clk = ~ref_clk;     // 25 MHz
    always #5555 proc_clk = ~proc_clk;    // 90 MHz
    always #4000 mem_clk = ~mem_clk;      // 125 MHz

    // board and receiver
    wire       link_clk_p;
    wire       link_frame_p;
    wire [3:0] link_data_p;

    link_source #(.CHANNELS(CHANNELS), .TRAINING(TRAINING)) board (
        .link_clk_p(link_clk_p), .link_frame_p(link_frame_p), .link_data_p(link_data_p)
    );

    reg  por = 1'b1;
    reg  link_rst_req = 1'b0;
    reg  proc_rst_req = 1'b0;
    wire link_clk;
    wire link_clk_bad;
    wire link_rst;
    wire proc_rst;
    wire net_rst;

    reset_sync link_reset (.clk(link_clk), .arst(por | link_clk_bad | link_rst_req), .rst(link_rst));
    reset_sync proc_reset (.clk(proc_clk), .arst(por | proc_rst_req), .rst(proc_rst));
    reset_sync net_reset (.clk(mem_clk), .arst(por), .rst(net_rst));

    wire        locked;
    wire        lw_valid;
    wire        lw_ready;
    wire [35:0] lw_data;
    wire [10:0] lw_free;
    wire        lw_open;
    wire        reg_stb;
    wire        reg_we;
    wire [19:0] reg_addr;
    wire [31:0] reg_wdata;
    wire        reg_ack;
    wire [31:0] reg_rdata;
    wire        reg_err;

    link_top #(.CHANNELS(CHANNELS), .FAST_SIM(1), .LW_DEPTH_LOG2(10), .TRAINING(TRAINING)) dut (
        .clk(link_clk), .rst(link_rst), .ref_clk(ref_clk), .ref_rst(por),
        .link_clk_in(link_clk_p), .link_frame_in(link_frame_p), .link_data_in(link_data_p),
        .link_clk(link_clk), .link_clk_bad(link_clk_bad), .locked(locked),
        .lw_valid(lw_valid), .lw_ready(lw_ready), .lw_data(lw_data), .lw_free(lw_free),
        .reg_stb(reg_stb), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .reg_ack(reg_ack), .reg_rdata(reg_rdata), .reg_err(reg_err)
    );

    // crossing to the processing side
    wire        rd_valid;
    reg         rd_ready = 1'b1;
    wire [35:0] rd_data;
    wire        rd_open;

    cdc_fifo #(.WIDTH(36), .DEPTH_LOG2(10)) crossing (
        .wr_clk(link_clk), .wr_rst(link_rst), .wr_valid(lw_valid), .wr_ready(lw_ready),
        .wr_data(lw_data), .wr_free(lw_free), .wr_open(lw_open),
        .rd_clk(proc_clk), .rd_rst(proc_rst), .rd_valid(rd_valid), .rd_ready(rd_ready),
        .rd_data(rd_data), .rd_open(rd_open)
    );

    // register port from the network domain
    reg         m_stb = 1'b0;
    reg         m_we = 1'b0;
    reg  [19:0] m_addr = 20'd0;
    reg  [31:0] m_wdata = 32'd0;
    wire        m_ack;
    wire [31:0] m_rdata;
    wire        m_err;

    reg_xing link_registers (
        .m_clk(mem_clk), .m_rst(net_rst), .m_stb(m_stb), .m_we(m_we), .m_addr(m_addr),
        .m_wdata(m_wdata), .m_ack(m_ack), .m_rdata(m_rdata), .m_err(m_err), .m_open(),
        .s_clk(link_clk), .s_rst(link_rst), .s_stb(reg_stb), .s_we(reg_we), .s_addr(reg_addr),
        .s_wdata(reg_wdata), .s_ack(reg_ack), .s_rdata(reg_rdata), .s_err(reg_err), .s_open()
    );

    integer errors = 0;
    integer seed = SEED;

    task fail;
        input [8*96-1:0] what;
        begin
            errors = errors + 1;
            $display("ERROR %0t: %0s", $time, what);
            if (errors == 10) begin
                $display("FAIL tb_link: stopped after %0d errors", errors);
                $finish;
            end
        end
    endtask

    reg [31:0] read_value;
    reg        read_err;

    task register_access;
        input        write;
        input [19:0] address;
        input [31:0] value;
        integer waited;
        begin
            @(posedge mem_clk);
            m_stb   <= 1'b1;
            m_we    <= write;
            m_addr  <= address;
            m_wdata <= value;
            @(posedge mem_clk);
            m_stb <= 1'b0;
            waited = 0;
            while (!m_ack && waited < 1000) begin
                @(posedge mem_clk);
                waited = waited + 1;
            end
            if (!m_ack)
                fail("register access not answered");
            read_value = m_rdata;
            read_err   = m_err;
        end
    endtask

    task read_register;
        input [19:0] address;
        begin
            register_access(1'b0, address, 32'd0);
            if (read_err)
                fail("register read answered with reg_err");
        end
    endtask

    // every error answer carries the unmapped cause (3) in reg_rdata[1:0]
    task expect_unmapped;
        input        write;
        input [19:0] address;
        begin
            register_access(write, address, 32'h0000_0001);
            if (!read_err || read_value[1:0] != 2'd3) begin
                $display("       %0s of %h: reg_err %b, reg_rdata %h", write ? "write" : "read", address,
                         read_err, read_value);
                fail("error answer without the unmapped cause");
            end
        end
    endtask

    // Checker on the processing side. Every frame that arrives must be whole
    // and correct and come later than the one before. A frame may be missing
    // only where an event or a reopen of the crossing says so.
    reg     in_frame = 1'b0;
    integer current = 0;
    integer last_serial = -1;
    integer data_count = 0;
    reg     excused = 1'b1;
    reg     rd_open_q = 1'b0;
    integer received_status [0:65535];   // -1 not received, else the END payload
    integer events_lost = 0;
    integer events_gained = 0;
    integer events_dropped = 0;
    integer entries_since_reopen = 0;
    integer k;

    initial
        for (k = 0; k < 65536; k = k + 1)
            received_status[k] = -1;

    always @(posedge proc_clk) begin : receiver_check
        reg [3:0]  kind;
        reg [31:0] payload;
        integer    serial;

        rd_open_q <= rd_open;
        if (rd_open && !rd_open_q) begin
            if (in_frame)
                fail("crossing reopened inside a frame");
            in_frame = 1'b0;
            excused = 1'b1;
            entries_since_reopen = 0;
        end
        if (!rd_open && in_frame) begin
            in_frame = 1'b0;
            excused = 1'b1;
        end

        if (rd_valid && rd_ready) begin
            kind = rd_data[35:32];
            payload = rd_data[31:0];
            entries_since_reopen = entries_since_reopen + 1;
            case (kind)
                4'd5: begin
                    if (in_frame)
                        fail("EVENT inside a frame");
                    if (payload[0]) events_lost = events_lost + 1;
                    if (payload[1]) events_gained = events_gained + 1;
                    if (payload[2]) events_dropped = events_dropped + 1;
                    if (payload[31:3] != 0 || payload[2:0] == 0)
                        fail("malformed EVENT");
                    excused = 1'b1;
                end
                4'd1: begin
                    if (in_frame)
                        fail("START inside a frame");
                    serial = payload[31:16];
                    if (payload[15:0] != {serial[0], ~serial[14:0]})
                        fail("START header wrong");
                    if (serial <= last_serial)
                        fail("frame repeated or out of order");
                    else if (serial != last_serial + 1 && !excused && !board.bad_crc[last_serial + 1]
                             && board.cut_after[last_serial + 1] == 0)
                        fail("frame missing without an event");
                    in_frame = 1'b1;
                    current = serial;
                    data_count = 0;
                end
                4'd2: begin
                    if (!in_frame)
                        fail("DATA outside a frame");
                    else begin
                        if (payload[15:0] != (board.sample_value(current, data_count) ^
                                              ((data_count == 0 && board.bad_crc[current]) ? 16'd1 : 16'd0))
                            || payload[31:16] != 0)
                            fail("sample wrong");
                        data_count = data_count + 1;
                    end
                end
                4'd4: begin
                    if (!in_frame)
                        fail("END outside a frame");
                    else begin
                        if (board.cut_after[current] != 0) begin
                            if (payload != 32'd0)
                                fail("cut frame not marked bad");
                        end else begin
                            if (data_count != CHANNELS)
                                fail("sample count wrong");
                            if (payload != {30'd0, 1'b1, !board.bad_crc[current]})
                                fail("END status wrong");
                        end
                        received_status[current] = payload;
                        last_serial = current;
                        in_frame = 1'b0;
                        excused = 1'b0;
                    end
                end
                default:
                    fail("unknown entry type");
            endcase
        end
    end

    // scenario helpers
    integer next_serial = 0;
    integer first;
    integer n;
    time    deadline;

    task send_frames;
        input integer count;
        begin
            for (n = 0; n < count; n = n + 1) begin
                board.queue_frame(next_serial);
                next_serial = next_serial + 1;
            end
        end
    endtask

    task wait_sent;
        integer waited;
        begin
            waited = 0;
            while ((board.queue_head != board.queue_tail || board.serial >= 0) && waited < 100000) begin
                #10000;
                waited = waited + 1;
            end
            #(20 * (CHANNELS + 40) * 10000);
        end
    endtask

    task wait_locked;
        input [8*40-1:0] what;
        begin
            deadline = $time + 64'd600000000;
            while (!locked && $time < deadline)
                #100000;
            if (!locked) begin
                fail(what);
                $display("FAIL tb_link: no lock");
                $finish;
            end
        end
    endtask

    task expect_received;
        input integer from;
        input integer to;
        input [8*60-1:0] what;
        begin
            for (n = from; n < to; n = n + 1)
                if (received_status[n] < 0) begin
                    $display("       frame %0d", n);
                    fail(what);
                end
        end
    endtask

    integer counter_before;
    reg [19:0] hole;
    reg [31:0] override_before;
    integer tap_seen;

    initial begin
        board.ppm = PPM;
        board.drift_ppm = DRIFT_PPM;
        board.skew_ps[0] = 0;
        board.skew_ps[1] = SKEW_PS;
        board.skew_ps[2] = 2 * SKEW_PS;
        board.skew_ps[3] = 3 * SKEW_PS;
        board.skew_ps[4] = 2 * SKEW_PS;

        #1000000;
        por = 1'b0;

        // lock from training, then frames
        wait_locked("no lock from training after power-up");
        $display("locked at %0t ps", $time);
        first = next_serial;
        send_frames(20);
        wait_sent;
        expect_received(first, next_serial, "frame lost in normal traffic");
        if (events_lost < 1 || events_gained < 1)
            fail("no lost and regained events after power-up");

        // a CRC error and a frame cut short by the next one
        board.bad_crc[next_serial + 2] = 1'b1;
        board.cut_after[next_serial + 5] = 17;
        first = next_serial;
        send_frames(10);
        wait_sent;
        expect_received(first, next_serial, "frame lost around CRC and length errors");
        read_register(20'h01003);
        if (read_value != 1) fail("CRC_ERRORS not 1");
        read_register(20'h01004);
        if (read_value != 1) fail("LENGTH_ERRORS not 1");
        read_register(20'h01002);
        if (read_value != 30) fail("FRAMES not 30");

        // lost word lock: the frame lane is corrupted for a while
        counter_before = events_lost;
        board.unlock_words = 40;
        #2000000;
        wait_locked("no relock after a lost lock");
        if (events_lost != counter_before + 1)
            fail("no lock-lost event");
        read_register(20'h01005);
        if (read_value != 1) fail("LOCK_LOSSES not 1");
        first = next_serial;
        send_frames(10);
        wait_sent;
        expect_received(first, next_serial, "frame lost after relock");

        // frames dropped while the processing side stops reading
        rd_ready = 1'b0;
        counter_before = events_dropped;
        send_frames(30);
        wait_sent;
        rd_ready = 1'b1;
        #20000000;
        read_register(20'h01006);
        if (read_value == 0) fail("DROPPED_FRAMES zero after an overflow");
        if (events_dropped == counter_before) fail("no frame-dropped event");
        first = next_serial;
        send_frames(5);
        wait_sent;
        expect_received(first, next_serial, "frame lost after drops");

        // forwarded clock stops and comes back
        counter_before = events_lost;
        board.stopped = 1'b1;
        #30000000;
        if (!link_clk_bad) fail("clock loss not seen");
        board.stopped = 1'b0;
        wait_locked("no relock after the clock came back");
        read_register(20'h01007);
        if (read_value != 1) fail("CLOCK_LOSSES not 1");
        if (events_lost == counter_before) fail("no lock-lost event after the clock loss");
        first = next_serial;
        send_frames(5);
        wait_sent;
        expect_received(first, next_serial, "first frames after the clock loss lost");

        // link domain reset alone, in the middle of a frame
        send_frames(4);
        #((CHANNELS + 30) * 10000 + 123456);
        link_rst_req = 1'b1;
        #50000;
        link_rst_req = 1'b0;
        wait_locked("no relock after a link reset");
        first = next_serial;
        send_frames(5);
        wait_sent;
        expect_received(first, next_serial, "first frames after a link reset lost");

        // processing reset alone, in the middle of a frame
        send_frames(3);
        #((CHANNELS + 30) * 10000 + 34567);
        proc_rst_req = 1'b1;
        #30000;
        proc_rst_req = 1'b0;
        wait_sent;
        first = next_serial;
        send_frames(5);
        wait_sent;
        expect_received(first, next_serial, "first frames after a processing reset lost");

        // tap override on data lane 1, applied by a retrain
        read_register(20'h01011);
        tap_seen = read_value[6:0];
        register_access(1'b1, 20'h01019, 32'h8000_0000 | tap_seen);
        if (read_err) fail("TAP_OVERRIDE write answered with reg_err");
        register_access(1'b1, 20'h01001, 32'd1);
        if (read_err) fail("CONTROL write answered with reg_err");
        #1000000;
        wait_locked("no relock after a retrain with an override");
        read_register(20'h01011);
        if (read_value[6:0] != tap_seen) fail("override tap not applied");
        first = next_serial;
        send_frames(5);
        wait_sent;
        expect_received(first, next_serial, "frames lost after the override");

        // unmapped register
        register_access(1'b0, 20'h010F0, 32'd0);
        if (!read_err) fail("unmapped register answered without reg_err");

        // writes to read-only registers, then reads and writes of holes
        for (n = 0; n <= 8; n = n + 1)
            if (n != 1)
                expect_unmapped(1'b1, 20'h01000 + n);
        for (n = 0; n < 5; n = n + 1)
            expect_unmapped(1'b1, 20'h01010 + n);
        for (n = 0; n < 8; n = n + 1) begin
            case (n)
                0: hole = 20'h01009;
                1: hole = 20'h0100F;
                2: hole = 20'h01015;
                3: hole = 20'h01017;
                4: hole = 20'h0101D;
                5: hole = 20'h0101F;
                6: hole = 20'h01020;
                default: hole = 20'h010FF;
            endcase
            expect_unmapped(1'b0, hole);
            expect_unmapped(1'b1, hole);
        end
        read_register(20'h01008);
        if (read_value != TRAINING) fail("TRAINING_WORD changed by a write");
        read_register(20'h01000);
        if (!read_value[0]) fail("lock lost after the writes to read-only registers");

        // the writable registers still take writes
        register_access(1'b1, 20'h01001, 32'd0);
        if (read_err) fail("CONTROL write answered with reg_err");
        for (n = 0; n < 5; n = n + 1) begin
            read_register(20'h01018 + n);
            override_before = read_value;
            register_access(1'b1, 20'h01018 + n, 32'h0000_0040 + n);
            if (read_err) fail("TAP_OVERRIDE write answered with reg_err");
            read_register(20'h01018 + n);
            if (read_value != 32'h0000_0040 + n) fail("TAP_OVERRIDE write not taken");
            register_access(1'b1, 20'h01018 + n, override_before);
            if (read_err) fail("TAP_OVERRIDE write answered with reg_err");
        end

        for (n = 0; n < 5; n = n + 1) begin
            read_register(20'h01010 + n);
            $display("lane %0d: tap %0d, eye %0d taps, offset %0d", n, read_value[6:0],
                     read_value[15:8], read_value[19:16]);
        end
        $display("tb_link ppm %0d drift %0d skew %0d ps step %0d ps: %0d frames sent, events lost %0d regained %0d dropped %0d",
                 PPM, DRIFT_PPM, SKEW_PS, dut.lanes[0].delay.step_ps, board.frames_sent, events_lost,
                 events_gained, events_dropped);
        if (errors == 0)
            $display("PASS tb_link");
        else
            $display("FAIL tb_link: %0d errors", errors);
        $finish;
    end

    initial begin
        #(64'd20000000000);
        $display("FAIL tb_link: watchdog");
        $finish;
    end

endmodule
