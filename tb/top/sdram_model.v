// Two 256 Mbit x16 SDR SDRAMs side by side, 32 bits wide, with timing assertions
`timescale 1ns / 1ps

// Both chips share every command pin, so one model covers the pair, with
// dqm[1:0] on the low chip and dqm[3:2] on the high one. Commands are
// decoded on each rising sdram_clk edge and checked against the assumed
// part figures of the memory specification (tRRD, which it does not give,
// is taken as 12 ns). Any violation prints FATAL and stops the run. Input
// setup and hold are not checked, because the RTL has no output delays.
// Storage is a pool of page frames handed out on first write, which keeps
// the reduced geometries small in both simulators.
//
// Two page checks run on every read. Every page read must have been
// written since the last initialisation (mode register set). And for the
// slice areas (page AREA_PAGES a + v holds view v of area a, with
// AREA_PAGES equal to the views of a rotation) a page must have
// been written no earlier than page 720 a + first_view of the same area,
// because rows are written in one order every rotation, so a page older than
// the area's first view still holds the previous rotation (the R6
// property). The first view is 0, or in fan-beam mode that of the
// schedule's first entry, which the bench sets.
module sdram_model #(
    parameter integer POOL_PAGES  = 4096,
    parameter integer AREA_PAGES  = 720,
    parameter real    T_RCD       = 18.0,
    parameter real    T_RP        = 18.0,
    parameter real    T_RAS       = 42.0,
    parameter real    T_RAS_MAX   = 100000.0,
    parameter real    T_RC        = 60.0,
    parameter real    T_RFC       = 66.0,
    parameter real    T_RRD       = 12.0,
    parameter real    T_WR        = 15.0,
    parameter integer T_MRD_CLK   = 2,
    parameter integer CAS_LATENCY = 3,
    parameter real    T_REFI      = 7812.5,
    parameter integer REF_SLACK   = 8,
    parameter real    T_POWERUP   = 200000.0,
    parameter real    T_AC        = 5.4,
    parameter real    T_OH        = 2.5,
    // the FPGA's output delay and both traces, by which the part's read data
    // reach the FPGA's pins later than the part's own clock edge there
    parameter real    T_BOARD     = 0.0
) (
    input         clk,
    input         cke,
    input         cs_n,
    input         ras_n,
    input         cas_n,
    input         we_n,
    input  [1:0]  ba,
    input  [12:0] a,
    input  [3:0]  dqm,
    inout  [31:0] dq
);
    localparam RING_FIRST = 23760;
    integer first_view;
    initial first_view = 0;
    localparam NONE = 16'hFFFF;
    localparam EPS = 0.001;

    // storage
    reg [31:0] data  [0:POOL_PAGES*512-1];
    reg        valid [0:POOL_PAGES*512-1];
    reg [15:0] frame_of_page [0:32767];
    reg [15:0] page_epoch    [0:32767];
    real       page_written  [0:32767];
    integer    frames_used;
    integer    epoch;

    // counters for the bench
    integer inits;
    integer refreshes;
    integer reads;
    integer writes;
    integer area_reads;
    integer unwritten_reads;
    integer errors;

    // bank state
    reg        bank_active [0:3];
    reg [12:0] bank_row    [0:3];
    real       act_time    [0:3];
    real       ready_time  [0:3];
    real       write_done  [0:3];
    real       last_act_any;
    real       last_ref;
    real       first_ref;
    integer    ref_count;
    integer    mrs_edge;
    integer    tick;
    reg [2:0]  burst_code;
    reg        burst_single_write;
    integer    burst_length;
    reg        mode_set;
    integer    init_refreshes;
    reg        powered;

    // write burst
    reg        wr_active;
    reg [1:0]  wr_bank;
    reg [12:0] wr_row;
    reg [8:0]  wr_col;
    integer    wr_beat;
    integer    wr_length;
    reg        wr_auto;

    // read slots, by edge number modulo 16
    reg        slot_valid [0:15];
    reg [14:0] slot_page  [0:15];
    reg [8:0]  slot_col   [0:15];
    reg [3:0]  dqm_at     [0:15];
    reg        rd_active;
    reg [14:0] rd_page;
    reg [8:0]  rd_col;
    integer    rd_beat;
    reg        rd_auto;
    integer    rd_auto_end;
    reg [1:0]  rd_auto_bank;

    integer i;
    real    now;

    initial begin
        for (i = 0; i < 32768; i = i + 1) begin
            frame_of_page[i] = NONE;
            page_epoch[i] = 0;
            page_written[i] = -1.0;
        end
        for (i = 0; i < 4; i = i + 1) begin
            bank_active[i] = 1'b0;
            act_time[i] = -1.0e9;
            ready_time[i] = 0.0;
            write_done[i] = -1.0e9;
        end
        for (i = 0; i < 16; i = i + 1) begin
            slot_valid[i] = 1'b0;
            dqm_at[i] = 4'hF;
        end
        frames_used = 0;
        epoch = 0;
        inits = 0;
        refreshes = 0;
        reads = 0;
        writes = 0;
        area_reads = 0;
        unwritten_reads = 0;
        errors = 0;
        last_act_any = -1.0e9;
        last_ref = -1.0e9;
        first_ref = 0.0;
        ref_count = 0;
        mrs_edge = -100;
        tick = 0;
        mode_set = 1'b0;
        init_refreshes = 0;
        wr_active = 1'b0;
        rd_active = 1'b0;
        rd_auto = 1'b0;
        powered = 1'b0;
        burst_length = 1;
    end

    task fail(input [8*96-1:0] what);
        begin
            errors = errors + 1;
            $display("FATAL sdram_model at %0.1f ns: %0s", $realtime, what);
            $finish;
        end
    endtask

    // pool frame for a page, allocated on first write
    function integer frame_index(input [14:0] page, input allocate);
        begin
            if (frame_of_page[page] == NONE && allocate) begin
                if (frames_used == POOL_PAGES) begin
                    $display("FATAL sdram_model: page pool of %0d pages is full", POOL_PAGES);
                    $finish;
                end
                frame_of_page[page] = frames_used;
                frames_used = frames_used + 1;
            end
            frame_index = frame_of_page[page] == NONE ? -1 : frame_of_page[page];
        end
    endfunction

    task store_beat(input [14:0] page, input [8:0] col, input [3:0] mask, input [31:0] value);
        integer frame, word, k;
        reg [31:0] merged;
        begin
            frame = frame_index(page, 1'b1);
            if (page_epoch[page] != epoch) begin
                for (k = 0; k < 512; k = k + 1)
                    valid[frame * 512 + k] = 1'b0;
                page_epoch[page] = epoch;
            end
            word = frame * 512 + col;
            merged = data[word];
            for (k = 0; k < 4; k = k + 1)
                if (!mask[k]) begin
                    if (^value[8*k +: 8] === 1'bx)
                        fail("write data is X or Z on an unmasked byte");
                    merged[8*k +: 8] = value[8*k +: 8];
                end
            data[word] = merged;
            if (mask == 4'h0)
                valid[word] = 1'b1;
            page_written[page] = now;
            writes = writes + 1;
        end
    endtask

    // R6 and written-since-initialisation checks. A word that was never
    // written is only counted, because a full-page read stopped by a burst
    // terminate legally reads a few words past the data the controller uses.
    task check_read(input [14:0] page, input [8:0] col);
        integer frame, view_zero;
        begin
            frame = frame_index(page, 1'b0);
            if (frame < 0 || page_epoch[page] != epoch) begin
                $display("FATAL sdram_model: page %0d read before it was written since initialisation", page);
                fail("read of a page not written since initialisation");
            end
            if (!valid[frame * 512 + col])
                unwritten_reads = unwritten_reads + 1;
            if (page < RING_FIRST) begin
                area_reads = area_reads + 1;
                view_zero = (page / AREA_PAGES) * AREA_PAGES + first_view;
                if (page_written[page] < page_written[view_zero]) begin
                    $display("FATAL sdram_model: R6: page %0d (area %0d view %0d) written at %0.1f ns, before the area's view %0d at %0.1f ns",
                             page, page / AREA_PAGES, page % AREA_PAGES,
                             page_written[page], first_view, page_written[view_zero]);
                    fail("R6: slice area page read before it was written in this rotation");
                end
            end
            reads = reads + 1;
        end
    endtask

    // every written page as 'page word value' lines, for debugging
    task dump(input [8*200-1:0] file_name);
        integer file, page, word;
        begin
            file = $fopen(file_name, "w");
            for (page = 0; page < 32768; page = page + 1)
                if (frame_of_page[page] != NONE && page_epoch[page] == epoch)
                    for (word = 0; word < 512; word = word + 1)
                        if (valid[frame_of_page[page] * 512 + word])
                            $fdisplay(file, "%0d %0d %h", page, word, data[frame_of_page[page] * 512 + word]);
            $fclose(file);
        end
    endtask

    // one stored word with its valid bit, for benches that compare rows
    function [32:0] stored_word(input [14:0] page, input [8:0] col);
        begin
            stored_word = 33'd0;
            if (frame_of_page[page] != NONE && page_epoch[page] == epoch)
                stored_word = {valid[frame_of_page[page] * 512 + col], data[frame_of_page[page] * 512 + col]};
        end
    endfunction

    function [14:0] page_of(input [12:0] row, input [1:0] bank);
        page_of = {row, bank};
    endfunction

    // burst address order, sequential with wrap inside the burst
    function [8:0] burst_col(input [8:0] start, input integer beat, input integer length);
        begin
            if (length >= 512)
                burst_col = start + beat;
            else
                burst_col = (start & ~(length - 1)) | ((start + beat) & (length - 1));
        end
    endfunction

    task cancel_reads_from(input integer first_edge);
        integer k;
        begin
            for (k = 0; k < CAS_LATENCY; k = k + 1)
                slot_valid[(first_edge + k) % 16] = 1'b0;
        end
    endtask

    task end_write_burst;
        begin
            if (wr_active && wr_auto)
                fail("write burst with auto precharge interrupted");
            wr_active = 1'b0;
        end
    endtask

    task end_read_burst;
        begin
            if (rd_auto && tick < rd_auto_end)
                fail("read burst with auto precharge interrupted");
            rd_active = 1'b0;
        end
    endtask

    task need_banks_idle;
        integer k;
        begin
            for (k = 0; k < 4; k = k + 1) begin
                if (bank_active[k])
                    fail("command needs every bank precharged");
                if (now + EPS < ready_time[k])
                    fail("tRP: command too soon after precharge");
            end
        end
    endtask

    task precharge_bank(input [1:0] bank);
        begin
            if (bank_active[bank]) begin
                if (now - act_time[bank] + EPS < T_RAS)
                    fail("tRAS: precharge too soon after activate");
                if (now - act_time[bank] > T_RAS_MAX)
                    fail("tRAS max: bank open too long");
                if (now - write_done[bank] + EPS < T_WR)
                    fail("tWR: precharge too soon after the last write beat");
                bank_active[bank] = 1'b0;
                ready_time[bank] = now + T_RP;
            end
        end
    endtask

    // refresh budget, counted from the last initialisation
    always @(posedge clk) begin
        if (mode_set && ref_count > 0 && (now - first_ref) / T_REFI - ref_count > REF_SLACK)
            fail("refresh interval: more than the allowed refreshes are owed");
    end

    // command decode
    reg [2:0]  command;
    reg [14:0] page;
    integer    beat;
    integer    k;

    always @(posedge clk) begin
        now = $realtime;
        tick = tick + 1;
        dqm_at[tick % 16] = dqm;
        slot_valid[(tick + 15) % 16] = 1'b0;
        command = cs_n ? 3'b111 : {ras_n, cas_n, we_n};

        if (^{cke, cs_n} === 1'bx || (!cs_n && ^{ras_n, cas_n, we_n} === 1'bx))
            fail("command pins are X or Z");

        if (!powered && command != 3'b111 && cke === 1'b1) begin
            if (now < T_POWERUP)
                fail("command before the power-up wait");
            powered = 1'b1;
        end
        if (mode_set && cke !== 1'b1)
            fail("CKE low after initialisation (power-down is not modelled)");
        if (command != 3'b111 && tick - mrs_edge < T_MRD_CLK)
            fail("tMRD: command too soon after mode register set");
        if (command != 3'b111 && ^a === 1'bx && command != 3'b110)
            fail("address pins are X or Z with a command");

        // auto precharge at the end of a read burst
        if (rd_auto && tick >= rd_auto_end) begin
            rd_auto = 1'b0;
            bank_active[rd_auto_bank] = 1'b0;
            ready_time[rd_auto_bank] = (now > act_time[rd_auto_bank] + T_RAS ? now : act_time[rd_auto_bank] + T_RAS) + T_RP;
        end

        // commands that end a burst
        if (command == 3'b101 || command == 3'b100 || command == 3'b110 || command == 3'b010) begin
            end_write_burst;
            end_read_burst;
        end

        case (command)
            3'b011: begin // activate
                if (!mode_set)
                    fail("activate before the mode register is set");
                if (bank_active[ba])
                    fail("activate of an open bank");
                if (now + EPS < ready_time[ba])
                    fail("tRP: activate too soon after precharge");
                if (now - act_time[ba] + EPS < T_RC)
                    fail("tRC: activate too soon after the last activate of the bank");
                if (now - last_act_any + EPS < T_RRD)
                    fail("tRRD: activates too close together");
                if (now - last_ref + EPS < T_RFC)
                    fail("tRFC: activate too soon after refresh");
                bank_active[ba] = 1'b1;
                bank_row[ba] = a;
                act_time[ba] = now;
                last_act_any = now;
            end
            3'b101, 3'b100: begin // read, write
                if (!bank_active[ba])
                    fail("read or write to a bank that is not open");
                if (now - act_time[ba] + EPS < T_RCD)
                    fail("tRCD: read or write too soon after activate");
                page = page_of(bank_row[ba], ba);
                if (command == 3'b101) begin
                    rd_active = 1'b1;
                    rd_page = page;
                    rd_col = a[8:0];
                    rd_beat = 0;
                    if (a[10]) begin
                        if (burst_length >= 512)
                            fail("auto precharge with a full-page burst");
                        rd_auto = 1'b1;
                        rd_auto_end = tick + burst_length;
                        rd_auto_bank = ba;
                    end
                end else begin
                    if (slot_valid[tick % 16] && dqm_at[(tick + 14) % 16] != 4'hF)
                        fail("write while read data is on the bus");
                    cancel_reads_from(tick);
                    wr_active = 1'b1;
                    wr_bank = ba;
                    wr_row = bank_row[ba];
                    wr_col = a[8:0];
                    wr_beat = 0;
                    wr_length = burst_single_write ? 1 : burst_length;
                    wr_auto = a[10];
                    if (a[10] && wr_length >= 512)
                        fail("auto precharge with a full-page burst");
                end
            end
            3'b010: begin // precharge
                if (a[10]) begin
                    for (k = 0; k < 4; k = k + 1)
                        precharge_bank(k);
                end else begin
                    precharge_bank(ba);
                end
            end
            3'b001: begin // auto refresh
                need_banks_idle;
                if (now - last_ref + EPS < T_RFC)
                    fail("tRFC: refresh too soon after refresh");
                for (k = 0; k < 4; k = k + 1)
                    if (now - act_time[k] + EPS < T_RC)
                        fail("tRC: refresh too soon after activate");
                if (ref_count == 0)
                    first_ref = now;
                last_ref = now;
                ref_count = ref_count + 1;
                refreshes = refreshes + 1;
                init_refreshes = init_refreshes + 1;
            end
            3'b000: begin // load mode register
                need_banks_idle;
                if (a[3])
                    fail("interleaved bursts are not modelled");
                if (a[6:4] != CAS_LATENCY)
                    fail("mode register CAS latency differs from the model's");
                if (a[8:7] != 2'b00 || a[12:10] != 3'b000)
                    fail("reserved mode register bits set");
                burst_code = a[2:0];
                case (a[2:0])
                    3'd0: burst_length = 1;
                    3'd1: burst_length = 2;
                    3'd2: burst_length = 4;
                    3'd3: burst_length = 8;
                    3'd7: burst_length = 512;
                    default: fail("reserved burst length");
                endcase
                burst_single_write = a[9];
                mode_set = 1'b1;
                mrs_edge = tick;
                epoch = epoch + 1;
                inits = inits + 1;
                ref_count = 0;
                first_ref = now;
            end
            default: ;
        endcase

        // read beats: each edge of a burst fills the slot CL edges ahead
        if (rd_active) begin
            slot_valid[(tick + CAS_LATENCY) % 16] = 1'b1;
            slot_page[(tick + CAS_LATENCY) % 16] = rd_page;
            slot_col[(tick + CAS_LATENCY) % 16] = burst_col(rd_col, rd_beat, burst_length);
            rd_beat = rd_beat + 1;
            if (rd_beat == burst_length)
                rd_active = 1'b0;
        end

        // write beats, the first at the write command itself
        if (wr_active) begin
            store_beat(page_of(wr_row, wr_bank), burst_col(wr_col, wr_beat, wr_length), dqm, dq);
            write_done[wr_bank] = now;
            wr_beat = wr_beat + 1;
            if (wr_beat == wr_length) begin
                wr_active = 1'b0;
                if (wr_auto) begin
                    bank_active[wr_bank] = 1'b0;
                    ready_time[wr_bank] = (now + T_WR > act_time[wr_bank] + T_RAS ? now + T_WR : act_time[wr_bank] + T_RAS) + T_RP;
                end
            end
        end
    end

    // read data: driven from tAC after the edge before the sampling edge
    // until tOH after the sampling edge, masked by DQM two edges earlier
    reg [31:0] dq_out;
    reg [3:0]  dq_drive;
    integer    next_slot;
    integer    frame_number;

    initial begin
        dq_out = 32'd0;
        dq_drive = 4'h0;
    end

    wire [31:0] dq_late;
    wire [3:0]  drive_late;
    assign #(T_BOARD) dq_late = dq_out;
    assign #(T_BOARD) drive_late = dq_drive;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : out_byte
            assign dq[8*lane +: 8] = drive_late[lane] ? dq_late[8*lane +: 8] : 8'bz;
        end
    endgenerate

    always @(posedge clk) begin
        #(T_OH);
        next_slot = (tick + 1) % 16;
        dq_drive = 4'h0;
        #(T_AC - T_OH);
        if (slot_valid[next_slot]) begin
            check_read(slot_page[next_slot], slot_col[next_slot]);
            frame_number = frame_index(slot_page[next_slot], 1'b0);
            dq_out = data[frame_number * 512 + slot_col[next_slot]];
            dq_drive = ~dqm_at[(tick + 15) % 16];
        end
    end
endmodule
