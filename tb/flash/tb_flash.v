// flash_writer testbench, behind a register crossing and in front of an SPI flash model
`timescale 1ps/1ps

// wait for a state of the flash model, at most 100,000 cycles
`define WAIT_FOR(condition, text) \
    begin \
        waited = 0; \
        while (!(condition) && waited < 100000) begin \
            @(posedge clk); \
            waited = waited + 1; \
        end \
        if (!(condition)) \
            fail(text); \
    end

module tb_flash;

    parameter integer SCK_DIV      = 8;
    parameter integer POLL_LOG2    = 28;
    parameter integer USE_MAXIMUM  = 1;
    parameter integer TIME_DIVISOR = 1000;
    parameter integer CS_HIGH_MIN  = 50000;
    parameter integer OUTPUT_VALID = 7000;

    localparam [23:0]  PROTECT      = 24'h400000;
    localparam [23:0]  IDENTIFICATION = 24'h5A4018;
    localparam integer PERIOD       = 8000;
    localparam integer RESET_CYCLES = 1024;

    localparam [19:0] FLASH_COMMAND  = 20'h05000;
    localparam [19:0] FLASH_ADDRESS  = 20'h05001;
    localparam [19:0] FLASH_STATUS   = 20'h05002;
    localparam [19:0] FLASH_ID       = 20'h05003;
    localparam [19:0] FLASH_PROTECT  = 20'h05004;
    localparam [19:0] FLASH_DONE     = 20'h05005;
    localparam [19:0] FLASH_REFUSALS = 20'h05006;
    localparam [19:0] FLASH_PAGE     = 20'h05040;

    localparam [31:0] DONE_OK  = 32'h0000_0000;
    localparam [31:0] CLOSED   = 32'h0001_0000;
    localparam [31:0] REFUSED  = 32'h0002_0000;
    localparam [31:0] UNMAPPED = 32'h0003_0000;
    localparam [31:0] LOST     = 32'hFFFF_FFFF;

    reg clk = 1'b0;
    always #(PERIOD / 2) clk = ~clk;

    // network and flash domain resets
    reg  net_reset_request = 1'b1;
    reg  flash_reset_request = 1'b1;
    wire net_rst;
    wire flash_rst;

    reset_sync net_reset (.clk(clk), .arst(net_reset_request), .rst(net_rst));
    reset_sync flash_reset (.clk(clk), .arst(flash_reset_request), .rst(flash_rst));

    // register master on the network side
    reg         m_stb = 1'b0;
    reg         m_we = 1'b0;
    reg  [19:0] m_addr = 20'd0;
    reg  [31:0] m_wdata = 32'd0;
    wire        m_ack;
    wire [31:0] m_rdata;
    wire        m_err;
    wire        s_stb;
    wire        s_we;
    wire [19:0] s_addr;
    wire [31:0] s_wdata;
    wire        s_ack;
    wire        writer_ack;
    wire [31:0] writer_rdata;
    wire        writer_err;

    reg_xing flash_reg_xing (
        .m_clk(clk), .m_rst(net_rst),
        .m_stb(m_stb), .m_we(m_we), .m_addr(m_addr), .m_wdata(m_wdata),
        .m_ack(m_ack), .m_rdata(m_rdata), .m_err(m_err), .m_open(),
        .s_clk(clk), .s_rst(flash_rst),
        .s_stb(s_stb), .s_we(s_we), .s_addr(s_addr), .s_wdata(s_wdata),
        .s_ack(s_ack), .s_rdata(writer_rdata), .s_err(writer_err), .s_open()
    );

    // The writer's port is taken over by the bench for the accesses in the
    // first cycle after a flash reset, which the crossing cannot deliver.
    reg         direct = 1'b0;
    reg         direct_stb = 1'b0;
    reg         direct_we = 1'b0;
    reg  [19:0] direct_addr = 20'd0;
    reg  [31:0] direct_wdata = 32'd0;
    wire        writer_stb   = direct ? direct_stb : s_stb;
    wire        writer_we    = direct ? direct_we : s_we;
    wire [19:0] writer_addr  = direct ? direct_addr : s_addr;
    wire [31:0] writer_wdata = direct ? direct_wdata : s_wdata;
    assign s_ack = writer_ack && !direct;

    wire spi_sck;
    wire spi_cs_n;
    wire spi_mosi;
    wire spi_miso;

    flash_writer #(.PROTECT(PROTECT), .SCK_DIV(SCK_DIV), .POLL_LOG2(POLL_LOG2)) dut (
        .clk(clk), .rst(flash_rst),
        .reg_stb(writer_stb), .reg_we(writer_we), .reg_addr(writer_addr), .reg_wdata(writer_wdata),
        .reg_ack(writer_ack), .reg_rdata(writer_rdata), .reg_err(writer_err),
        .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso)
    );

    spi_flash #(
        .IDENTIFICATION(IDENTIFICATION), .USE_MAXIMUM(USE_MAXIMUM), .TIME_DIVISOR(TIME_DIVISOR),
        .CS_HIGH_MIN(CS_HIGH_MIN), .OUTPUT_VALID(OUTPUT_VALID)
    ) flash (
        .sck(spi_sck), .cs_n(spi_cs_n), .mosi(spi_mosi), .miso(spi_miso)
    );

    // errors and cases
    integer errors = 0;
    integer case_errors = 0;
    integer cases_run = 0;
    integer cases_failed = 0;
    reg [8*32-1:0] case_name = "power_up";
    reg [8*32-1:0] only_case;
    // A planted fault (+fault=NAME) corrupts one expectation or stimulus, so
    // that run.sh can see each check fail once.
    reg [8*32-1:0] fault;
    integer case_flash_errors;
    integer expected_ignored = 0;
    integer waited;

    task fail;
        input [8*80-1:0] text;
        begin
            errors = errors + 1;
            case_errors = case_errors + 1;
            $display("ERROR tb_flash at %0.3f us in %0s: %0s", $realtime / 1.0e6, case_name, text);
        end
    endtask

    function selected;
        input [8*32-1:0] name;
        begin
            selected = only_case == "" || only_case == name;
        end
    endfunction

    task case_begin;
        input [8*32-1:0] name;
        begin
            case_name = name;
            case_errors = 0;
            cases_run = cases_run + 1;
            case_flash_errors = flash.errors + flash.timing_errors;
        end
    endtask

    task case_end;
        input [8*120-1:0] detail;
        begin
            if (flash.errors + flash.timing_errors != case_flash_errors)
                fail("the flash model reported pin errors");
            if (flash.ignored != expected_ignored) begin
                $display("ERROR tb_flash: the flash ignored %0d frames, %0d expected",
                         flash.ignored, expected_ignored);
                fail("a frame reached the flash that it could not execute");
                expected_ignored = flash.ignored;
            end
            if (case_errors == 0)
                $display("case %0s: pass, %0s", case_name, detail);
            else begin
                cases_failed = cases_failed + 1;
                $display("case %0s: FAIL, %0d errors", case_name, case_errors);
            end
        end
    endtask

    task case_not_run;
        input [8*32-1:0] name;
        input [8*80-1:0] reason;
        begin
            if (selected(name))
                $display("case %0s: not run, %0s", name, reason);
        end
    endtask

    // writer port: every strobe outside reset gets exactly one acknowledge, one cycle later
    reg     strobe_before = 1'b0;
    reg     strobe_before_2 = 1'b0;
    reg     was_command_write = 1'b0;
    integer port_errors = 0;
    integer commands_taken = 0;

    always @(posedge clk) begin
        if (!flash_rst && writer_ack !== (fault == "port_protocol" ? strobe_before_2 : strobe_before)) begin
            port_errors = port_errors + 1;
            fail("the writer did not acknowledge exactly one cycle after the strobe");
        end
        if (!flash_rst && writer_ack === 1'b1 && writer_err === 1'b1
                && writer_rdata[1:0] != 2'd2 && writer_rdata[1:0] != (fault == "error_cause" ? 2'd2 : 2'd3)) begin
            port_errors = port_errors + 1;
            fail("an error answer has no cause in rdata[1:0]");
        end
        if (!flash_rst && writer_ack === 1'b1 && strobe_before && was_command_write)
            commands_taken = commands_taken + 1;
        if (direct && s_stb)
            fail("the crossing issued an access while the bench held the port");
        if (flash_rst && spi_cs_n !== (fault == "cs_monitor" ? 1'b0 : 1'b1))
            fail("chip select is low during a flash reset");
        if (!flash_rst && (spi_cs_n !== 1'b0 && spi_cs_n !== 1'b1))
            fail("chip select is unknown");
        strobe_before_2 = strobe_before;
        strobe_before = writer_stb === 1'b1 && !flash_rst;
        was_command_write = writer_stb === 1'b1 && writer_we === 1'b1 && writer_addr == FLASH_COMMAND;
    end

    // network side accesses, answered through the crossing
    reg        waiting = 1'b0;
    reg        answer_err;
    reg [31:0] answer_rdata;
    integer    stray_answers = 0;

    always @(posedge clk)
        if (m_ack === 1'b1) begin
            if (!waiting) begin
                stray_answers = stray_answers + 1;
                fail("an answer came with no access waiting");
            end
            waiting = 1'b0;
            answer_err = m_err;
            answer_rdata = m_rdata;
        end

    // the register bridge's status word for a single access
    function [31:0] bridge_status;
        input        err;
        input [31:0] rdata;
        begin
            if (!err)
                bridge_status = DONE_OK;
            else if (rdata[1:0] == 2'd3)
                bridge_status = UNMAPPED;
            else if (rdata[1:0] == 2'd2)
                bridge_status = REFUSED;
            else
                bridge_status = CLOSED;
        end
    endfunction

    // Drives the strobe in the cycle that follows the call, so a call made
    // right after a reset edge lands in the first cycle out of reset.
    task access;
        input         we;
        input  [19:0] address;
        input  [31:0] data;
        output [31:0] status;
        output [31:0] rdata;
        integer cycles;
        begin
            if (waiting)
                fail("access started while another waits");
            #(1000);
            m_stb = 1'b1;
            m_we = we;
            m_addr = address;
            m_wdata = data;
            waiting = fault != "stray_answer";
            @(posedge clk);
            #(1000);
            m_stb = 1'b0;
            cycles = 0;
            while (waiting && !net_rst && cycles < 2000) begin
                @(posedge clk);
                cycles = cycles + 1;
            end
            if (!waiting) begin
                status = bridge_status(answer_err, answer_rdata);
                rdata = answer_err ? 32'd0 : answer_rdata;
            end else begin
                if (!net_rst)
                    fail("access never answered");
                waiting = 1'b0;
                status = LOST;
                rdata = 32'd0;
            end
        end
    endtask

    task write_expect;
        input [19:0] address;
        input [31:0] data;
        input [31:0] want;
        reg   [31:0] status;
        reg   [31:0] rdata;
        begin
            access(1'b1, address, data, status, rdata);
            if (status !== want) begin
                $display("ERROR tb_flash: write %h to %h: status %h, expected %h", data, address, status, want);
                fail("write answered with the wrong status");
            end
        end
    endtask

    task read_register;
        input  [19:0] address;
        output [31:0] value;
        reg    [31:0] status;
        begin
            access(1'b0, address, 32'd0, status, value);
            if (status !== DONE_OK) begin
                $display("ERROR tb_flash: read of %h: status %h", address, status);
                fail("read answered with an error");
            end
        end
    endtask

    task read_expect;
        input [19:0] address;
        input [31:0] want;
        reg   [31:0] value;
        begin
            read_register(address, value);
            if (value !== want) begin
                $display("ERROR tb_flash: register %h reads %h, expected %h", address, value, want);
                fail("register value differs");
            end
        end
    endtask

    // flash domain reset: asserted just after a clock edge, as a register pulse would be
    task flash_reset_pulse;
        begin
            @(posedge clk);
            #(1000);
            flash_reset_request = 1'b1;
            repeat (RESET_CYCLES) @(posedge clk);
            #(1000);
            flash_reset_request = 1'b0;
        end
    endtask

    task net_reset_pulse;
        begin
            @(posedge clk);
            #(1000);
            net_reset_request = 1'b1;
            repeat (RESET_CYCLES) @(posedge clk);
            #(1000);
            net_reset_request = 1'b0;
        end
    endtask

    // wait until the crossing answers again after a reset
    task wait_open;
        reg [31:0] status;
        reg [31:0] value;
        integer    tries;
        begin
            status = CLOSED;
            tries = 0;
            while (status == CLOSED && tries < (fault == "reopen" ? 1 : 100)) begin
                access(1'b0, FLASH_PROTECT, 32'd0, status, value);
                tries = tries + 1;
            end
            if (status !== DONE_OK)
                fail("the crossing did not reopen");
        end
    endtask

    // poll FLASH_STATUS until BUSY clears
    reg [31:0] last_status;
    integer    idle_limit;

    task wait_idle;
        integer polls;
        begin
            last_status = 32'd1;
            polls = 0;
            while (last_status[0] === 1'b1 && polls < (fault == "busy_never" ? 1 : idle_limit)) begin
                repeat (32) @(posedge clk);
                read_register(FLASH_STATUS, last_status);
                polls = polls + 1;
            end
            if (last_status[0] !== 1'b0)
                fail("BUSY never cleared");
            if (spi_cs_n !== 1'b1)
                fail("chip select is low with no command running");
        end
    endtask

    // a command that must be taken, run to its end with a clean status
    integer done_before;
    reg [31:0] value;

    task run_command;
        input [2:0] code;
        begin
            read_register(FLASH_DONE, done_before);
            write_expect(FLASH_COMMAND, {29'd0, code}, DONE_OK);
            wait_idle;
            if (flash.busy !== (fault == "busy_cover"))
                fail("BUSY cleared before the flash finished");
            if (last_status !== {16'd0, flash.status, 5'd0, fault == "clean_status", 2'd0}) begin
                $display("ERROR tb_flash: command %0d ends with FLASH_STATUS %h", code, last_status);
                fail("status after a command is not clean");
            end
            read_expect(FLASH_DONE, done_before + (fault == "done_count" ? 2 : 1));
        end
    endtask

    // page buffer and expected page contents
    reg [31:0] page_words [0:63];
    reg [7:0]  expected_page [0:255];
    integer    index;

    function [31:0] page_word;
        input integer seed;
        input integer word;
        begin
            page_word = {word[5:0], 2'd0, word[5:0], 2'd1, word[5:0], 2'd2, word[5:0], 2'd3} ^ (seed * 32'h9E3779B1);
        end
    endfunction

    task fill_page;
        input integer seed;
        begin
            for (index = 0; index < 64; index = index + 1) begin
                page_words[index] = page_word(seed, index);
                write_expect(FLASH_PAGE + index, page_words[index], DONE_OK);
            end
        end
    endtask

    // expected page after programming page_words over what the array holds
    task expect_programmed;
        input [23:0] page;
        begin
            for (index = 0; index < 256; index = index + 1)
                expected_page[index] = flash.byte_at({page[23:8], index[7:0]})
                                     & (page_words[index / 4] >> (8 * (3 - index % 4)));
        end
    endtask

    task expect_array;
        input [23:0] page;
        integer wrong;
        begin
            wrong = 0;
            for (index = 0; index < 256; index = index + 1)
                if (flash.byte_at({page[23:8], index[7:0]}) !== expected_page[index]) begin
                    if (wrong < 4)
                        $display("ERROR tb_flash: flash byte %06h is %02h, expected %02h", {page[23:8], index[7:0]},
                                 flash.byte_at({page[23:8], index[7:0]}), expected_page[index]);
                    wrong = wrong + 1;
                end
            if (wrong != 0)
                fail("flash array differs from the expected page");
        end
    endtask

    // the flash's log from mark on: status polls, a write enable, the
    // command, then status polls
    task expect_sequence;
        input integer mark;
        input [7:0]   opcode;
        integer entry;
        integer found;
        begin
            found = -1;
            for (entry = mark; entry < flash.log_count; entry = entry + 1)
                if (flash.opcode_log[entry % 4096] == opcode)
                    found = entry;
            if (flash.opcode_log[mark % 4096] != 8'h05)
                fail("the command was not preceded by a status read");
            if (found < mark + 2 || flash.opcode_log[(found - 1) % 4096] != 8'h06)
                fail("the command was not preceded by a write enable");
            if (found + 1 >= flash.log_count || flash.opcode_log[(found + 1) % 4096] != 8'h05)
                fail("the command was not followed by status polling");
        end
    endtask

    task erase_sector;
        input [23:0] address;
        integer count_before;
        integer wrong;
        integer mark;
        begin
            count_before = flash.executed_erase;
            write_expect(FLASH_ADDRESS, {8'd0, address}, DONE_OK);
            mark = flash.log_count;
            run_command(3'd3);
            expect_sequence(mark, fault == "sequence" ? 8'h02 : 8'h20);
            if (flash.executed_erase != count_before + 1)
                fail("no erase reached the flash");
            if (flash.last_erase_address !== {address[23:12], fault == "erase_address" ? address[11:0] : 12'h000}) begin
                $display("ERROR tb_flash: erase sent address %06h for %06h", flash.last_erase_address, address);
                fail("erase address is not bits 23..12 with the rest zero");
            end
            wrong = 0;
            for (index = 0; index < 4096; index = index + 1)
                if (flash.byte_at({address[23:12], index[11:0]}) !== 8'hFF)
                    wrong = wrong + 1;
            if (wrong != 0)
                fail("sector not erased in the flash array");
        end
    endtask

    task program_page;
        input [23:0] address;
        input integer seed;
        integer count_before;
        integer mark;
        begin
            fill_page(seed);
            write_expect(FLASH_ADDRESS, {8'd0, address}, DONE_OK);
            expect_programmed(address);
            count_before = flash.executed_program;
            mark = flash.log_count;
            run_command(3'd4);
            expect_sequence(mark, 8'h02);
            if (flash.executed_program != count_before + 1)
                fail("no page program reached the flash");
            if (flash.last_program_address !== {address[23:8], 8'h00} || flash.last_program_bytes != (fault == "program_bytes" ? 255 : 256)) begin
                $display("ERROR tb_flash: program sent %0d bytes at %06h for %06h", flash.last_program_bytes,
                         flash.last_program_address, address);
                fail("program is not 256 bytes from bits 23..8 with the rest zero");
            end
            expect_array(address);
        end
    endtask

    // read a page through the writer and compare it with expected_page
    task read_page_expect;
        input [23:0] address;
        integer count_before;
        integer wrong;
        reg [31:0] word;
        reg [31:0] want;
        begin
            count_before = flash.executed_read;
            write_expect(FLASH_ADDRESS, {8'd0, address}, DONE_OK);
            run_command(3'd5);
            if (flash.executed_read != count_before + 1)
                fail("no read reached the flash");
            if (flash.last_read_address !== {address[23:8], 8'h00} || flash.last_read_bytes < (fault == "read_bytes" ? 512 : 256)) begin
                $display("ERROR tb_flash: read took %0d bytes at %06h for %06h", flash.last_read_bytes,
                         flash.last_read_address, address);
                fail("read is not the whole page from bits 23..8 with the rest zero");
            end
            if (fault == "read_data")
                expected_page[17] = expected_page[17] ^ 8'h01;
            wrong = 0;
            for (index = 0; index < 64; index = index + 1) begin
                read_register(FLASH_PAGE + index, word);
                want = {expected_page[4 * index], expected_page[4 * index + 1],
                        expected_page[4 * index + 2], expected_page[4 * index + 3]};
                if (word !== want) begin
                    if (wrong < 4)
                        $display("ERROR tb_flash: page word %0d of %06h reads %h, expected %h", index, address, word, want);
                    wrong = wrong + 1;
                end
            end
            if (wrong != 0)
                fail("page read back differs");
        end
    endtask

    task expect_erased_page;
        begin
            for (index = 0; index < 256; index = index + 1)
                expected_page[index] = 8'hFF;
        end
    endtask

    task expect_pattern_page;
        input [23:0] address;
        begin
            for (index = 0; index < 256; index = index + 1)
                expected_page[index] = flash.pattern_byte({address[23:8], index[7:0]});
        end
    endtask

    // a refused command: bridge status, REFUSED, the count, and nothing on the pins
    task expect_refused;
        input [2:0]  code;
        input [23:0] address;
        integer frames_before;
        integer refusals_before;
        integer done_before_refusal;
        reg [31:0] status_before;
        begin
            write_expect(FLASH_ADDRESS, {8'd0, address}, DONE_OK);
            read_register(FLASH_REFUSALS, refusals_before);
            read_register(FLASH_DONE, done_before_refusal);
            read_register(FLASH_STATUS, status_before);
            frames_before = flash.frames;
            write_expect(FLASH_COMMAND, {29'd0, code}, REFUSED);
            repeat (2000) @(posedge clk);
            read_register(FLASH_STATUS, value);
            if (value[2] !== (fault != "refused_flag"))
                fail("REFUSED is not set");
            if (value[0] !== (status_before[0] ^ (fault == "refusal_busy")))
                fail("a refusal changed BUSY");
            read_expect(FLASH_REFUSALS, refusals_before + (fault == "refusal_count" ? 2 : 1));
            read_expect(FLASH_DONE, done_before_refusal + (fault == "refusal_done" ? 1 : 0));
            if (flash.frames != frames_before) begin
                $display("ERROR tb_flash: %0d frames reached the flash after refused command %0d at %06h",
                         flash.frames - frames_before, code, address);
                fail("a refused command reached the flash");
            end
        end
    endtask

    integer frames_at_reset;

    // flash reset at a point of a frame: just after a falling SCK edge, so
    // that no SCK high time is cut short
    task flash_reset_cut;
        reg [31:0] answer_status;
        reg [31:0] answer_value;
        begin
            @(negedge spi_sck);
            @(posedge clk);
            #(1000);
            if (fault == "reset_cs") begin
                @(posedge clk);
                if (spi_cs_n !== 1'b1 || flash.selected)
                    fail("chip select is not high in the first cycle of the reset");
                #(1000);
            end
            flash_reset_request = 1'b1;
            @(posedge clk);
            // the value in the first cycle of the reset
            if (spi_cs_n !== 1'b1 || flash.selected)
                fail("chip select is not high in the first cycle of the reset");

            // nothing is taken while in reset
            #(1000);
            direct = 1'b1;
            direct_stb = 1'b1;
            direct_we = 1'b1;
            direct_addr = FLASH_COMMAND;
            direct_wdata = 32'd3;
            @(posedge clk);
            #(1000);
            direct_stb = 1'b0;
            repeat (3) begin
                @(posedge clk);
                if (writer_ack !== (fault == "answer_in_reset"))
                    fail("the writer answered during its reset");
            end
            direct = 1'b0;

            // through the crossing the bridge sees a domain in reset
            access(1'b0, FLASH_PROTECT, 32'd0, answer_status, answer_value);
            if (answer_status !== (fault == "closed_status" ? UNMAPPED : CLOSED))
                fail("an access during the flash reset was not answered with 0x0001");
            repeat (RESET_CYCLES) @(posedge clk);
            #(1000);
            flash_reset_request = 1'b0;

            // first cycle out of reset: a direct read on the writer's port and
            // an access on the network side, which the closed crossing answers
            // planted: one cycle early, while the writer is still in reset
            if (fault == "first_cycle")
                @(posedge clk);
            else
                @(negedge flash_rst);
            #(1000);
            direct = 1'b1;
            direct_stb = 1'b1;
            direct_we = 1'b0;
            direct_addr = FLASH_PROTECT;
            fork
                begin
                    @(posedge clk);
                    #(1000);
                    direct_stb = 1'b0;
                    @(posedge clk);
                    if (writer_ack !== 1'b1 || writer_err !== 1'b0 || writer_rdata !== {8'd0, PROTECT})
                        fail("the first access after the flash reset was not answered with FLASH_PROTECT");
                    #(1000);
                    direct = 1'b0;
                end
                begin
                    access(1'b0, FLASH_STATUS, 32'd0, answer_status, answer_value);
                    if (answer_status !== CLOSED && !(answer_status === DONE_OK && answer_value === 32'd0) || fault == "first_closed") begin
                        $display("ERROR tb_flash: first access after the flash reset: status %h, data %h",
                                 answer_status, answer_value);
                        fail("the first access after the flash reset was answered wrongly");
                    end
                end
            join
            repeat (200) @(posedge clk);
            if (stray_answers != 0)
                fail("an access was answered twice");
            wait_open;

            // every register back at its reset value
            read_expect(FLASH_STATUS, 32'd0);
            read_expect(FLASH_ADDRESS, 32'd0);
            read_expect(FLASH_ID, 32'd0);
            read_expect(FLASH_DONE, 32'd0);
            read_expect(FLASH_REFUSALS, 32'd0);
            read_expect(FLASH_PROTECT, {8'd0, PROTECT});
            if (flash.frames != frames_at_reset)
                fail("the writer sent a frame after its reset with no command");
        end
    endtask


    // network reset alone while a command runs: the command must finish
    task network_reset_during;
        input integer phase;     // 0 at once, 1 while the flash is busy, 2 in the program's data phase
        reg [31:0] answer_status;
        reg [31:0] answer_value;
        begin
            if (phase == 1)
                `WAIT_FOR(flash.busy, "the flash never became busy")
            if (phase == 2)
                `WAIT_FOR(flash.selected && flash.opcode == 8'h02 && flash.data_bytes >= 50, "no data phase")
            @(posedge clk);
            #(1000);
            net_reset_request = 1'b1;
            if (fault == "network_reset")
                flash_reset_request = 1'b1;
            repeat (RESET_CYCLES) @(posedge clk);
            #(1000);
            net_reset_request = 1'b0;
            flash_reset_request = 1'b0;
            // planted: one cycle early, while the network side is still in reset
            if (fault == "net_first_cycle")
                @(posedge clk);
            else
                @(negedge net_rst);
            access(1'b0, FLASH_STATUS, 32'd0, answer_status, answer_value);
            if (answer_status !== CLOSED && !(answer_status === DONE_OK && answer_value[0] === 1'b1)) begin
                $display("ERROR tb_flash: first access after the network reset: status %h, data %h",
                         answer_status, answer_value);
                fail("the first access after the network reset was answered wrongly");
            end
            repeat (200) @(posedge clk);
            if (stray_answers != 0)
                fail("an access was answered twice");
            wait_open;
        end
    endtask

    // cases
    integer count_before;
    integer refusals;
    integer code;
    integer taken_mark;
    integer limit;
    reg [31:0] status_word;
    reg [31:0] rdata_word;
    reg [31:0] read_only_status;
    reg [19:0] unmapped_address;
    reg [23:0] cut_page;
    time       started;
    time       polled;

    initial begin
        if (!$value$plusargs("only=%s", only_case))
            only_case = "";
        if (!$value$plusargs("fault=%s", fault))
            fault = "";
        idle_limit = 20000;
        flash.erase_skips_last = fault == "erase_data";
        flash.program_overwrites = fault == "program_twice";

        // power-up reset of both domains, run before every selection
        case_begin("power_up");
        repeat (8) @(posedge clk);
        #(1000);
        net_reset_request = 1'b0;
        flash_reset_request = 1'b0;
        repeat (8) @(posedge clk);
        wait_open;
        case_end("both domains out of reset, the crossing open");
        cases_run = 0;

        // reset values
        if (selected("reset_values")) begin
            case_begin("reset_values");
            read_expect(FLASH_COMMAND, 32'd0);
            read_expect(FLASH_ADDRESS, 32'd0);
            read_expect(FLASH_STATUS, 32'd0);
            read_expect(FLASH_ID, 32'd0);
            read_expect(FLASH_PROTECT, fault == "reset_values" ? 32'h003F_FFFF : {8'd0, PROTECT});
            read_expect(FLASH_DONE, 32'd0);
            read_expect(FLASH_REFUSALS, 32'd0);
            if (flash.frames != 0)
                fail("the writer sent a frame with no command");
            case_end("every register at its reset value, no frame sent");
        end

        // every register, read-only writes, unmapped addresses
        if (selected("registers")) begin
            case_begin("registers");
            write_expect(FLASH_ADDRESS, 32'h00AB_CDEF, DONE_OK);
            read_expect(FLASH_ADDRESS, 32'h00AB_CDEF);
            fill_page(7);
            for (index = 0; index < 64; index = index + 1)
                read_expect(FLASH_PAGE + index, page_words[index]);
            read_expect(FLASH_COMMAND, 32'd0);
            read_register(FLASH_REFUSALS, refusals);
            count_before = flash.frames;
            // the flash block does not say how a write to a read-only register
            // is answered, so either answer is taken as long as nothing changes
            for (code = 2; code <= 6; code = code + 1) begin
                read_register(FLASH_COMMAND + code, rdata_word);
                access(1'b1, FLASH_COMMAND + code, 32'h1234_5678, status_word, value);
                if (status_word !== DONE_OK && (status_word !== UNMAPPED || fault == "read_only_status"))
                    fail("a write to a read-only register got an odd status");
                read_only_status = status_word;
                read_expect(FLASH_COMMAND + code, rdata_word);
            end
            read_expect(FLASH_PROTECT, {8'd0, PROTECT});
            read_expect(FLASH_REFUSALS, refusals);
            for (code = 0; code < 6; code = code + 1) begin
                case (code)
                    0: unmapped_address = fault == "unmapped" ? FLASH_REFUSALS : 20'h05007;
                    1: unmapped_address = 20'h05010;
                    2: unmapped_address = 20'h0503F;
                    3: unmapped_address = 20'h05080;
                    4: unmapped_address = 20'h050C0;
                    default: unmapped_address = 20'h050FF;
                endcase
                access(1'b0, unmapped_address, 32'd0, status_word, rdata_word);
                if (status_word !== UNMAPPED) begin
                    $display("ERROR tb_flash: read of %h: status %h", unmapped_address, status_word);
                    fail("an unmapped read was not answered with 0x0003");
                end
                write_expect(unmapped_address, 32'hFFFF_FFFF, UNMAPPED);
            end
            read_expect(FLASH_REFUSALS, refusals);
            if (flash.frames != count_before + (fault == "register_frames"))
                fail("a register access sent a frame to the flash");
            $display("tb_flash: writes to read-only registers answer status %h", read_only_status);
            case_end("ADDRESS and 64 page words read back, read-only writes ignored, 6 unmapped addresses answer 0x0003");
        end

        // identification and status
        if (selected("identification")) begin
            case_begin("identification");
            count_before = flash.executed_identification;
            run_command(3'd1);
            read_expect(FLASH_ID, fault == "identification" ? {8'd0, IDENTIFICATION ^ 24'h000100} : {8'd0, IDENTIFICATION});
            if (flash.executed_identification != count_before + 1)
                fail("no 0x9F reached the flash");
            case_end("FLASH_ID 5A4018");
        end

        if (selected("status")) begin
            case_begin("status");
            flash.status_upper = 6'b100000;
            count_before = flash.executed_status;
            run_command(3'd2);
            read_expect(FLASH_STATUS, fault == "status" ? 32'h0000_4000 : 32'h0000_8000);
            if (flash.executed_status < count_before + (fault == "status_polls" ? 100000 : 2))
                fail("no status read beside the polling");
            flash.status_upper = 6'd0;
            case_end("FLASH_STATUS 0x8000 with status bit 7 set in the flash");
        end

        // erase, with the whole sector read back and both neighbours untouched
        if (selected("erase")) begin
            case_begin("erase");
            erase_sector(24'h012345);
            expect_erased_page;
            for (code = 0; code < 16; code = code + 1)
                read_page_expect({12'h012, code[3:0], 8'h5A});
            expect_pattern_page(24'h011F00);
            read_page_expect(24'h011FFF);
            expect_pattern_page(24'h013000);
            read_page_expect(24'h013000);
            case_end("sector 012000 reads 0xFF in 16 pages, 011F00 and 013000 untouched");
        end

        if (selected("program")) begin
            case_begin("program");
            erase_sector(24'h014000);
            program_page(24'h0144C3, 11);
            for (index = 0; index < 64; index = index + 1)
                write_expect(FLASH_PAGE + index, 32'd0, DONE_OK);
            if (fault == "program_data")
                expected_page[200] = ~expected_page[200];
            read_page_expect(24'h014400);
            case_end("page 014400 programmed and read back");
        end

        if (selected("program_twice")) begin
            case_begin("program_twice");
            erase_sector(24'h015000);
            program_page(24'h015100, 12);
            program_page(24'h015100, 13);
            read_page_expect(24'h015100);
            case_end("second program of page 015100 reads as the AND of both");
        end

        // refusals at the protected range
        if (selected("refused")) begin
            case_begin("refused");
            for (code = 0; code < 10; code = code + 1)
                case (code)
                    0: expect_refused(3'd3, fault == "protect" ? 24'h3FF000 : PROTECT);
                    1: expect_refused(3'd4, PROTECT);
                    2: expect_refused(3'd3, 24'h5A5A5A);
                    3: expect_refused(3'd4, 24'h5A5A5A);
                    4: expect_refused(3'd3, 24'hFFF000);
                    5: expect_refused(3'd4, 24'hFFF000);
                    6: expect_refused(3'd3, 24'hFFFF00);
                    7: expect_refused(3'd4, 24'hFFFF00);
                    8: expect_refused(3'd3, 24'hFFFFFF);
                    default: expect_refused(3'd4, 24'hFFFFFF);
                endcase
            case_end("erase and program refused at 400000, 5A5A5A, FFF000, FFFF00 and FFFFFF");
        end

        // the last sector below the limit is taken and clears REFUSED
        if (selected("protect_edge")) begin
            case_begin("protect_edge");
            expect_refused(3'd3, PROTECT);
            erase_sector(24'h3FFFFF);
            read_expect(FLASH_STATUS, 32'd0);
            program_page(24'h3FFFFF, 14);
            read_page_expect(24'h3FFF00);

            // reads are allowed in the protected range
            expect_pattern_page(24'h400000);
            read_page_expect(24'h400000);
            expect_pattern_page(24'hFFFF00);
            read_page_expect(24'hFFFFFF);
            case_end("erase and program at 3FFFFF taken and clear REFUSED, pages 400000 and FFFF00 read");
        end

        if (selected("unknown_command")) begin
            case_begin("unknown_command");
            expect_refused(3'd0, 24'h010000);
            expect_refused(3'd6, 24'h010000);
            expect_refused(fault == "unknown_command" ? 3'd2 : 3'd7, 24'h010000);
            case_end("commands 0, 6 and 7 refused");
        end

        // a command while one runs
        if (selected("busy_command")) begin
            case_begin("busy_command");
            erase_sector(24'h016000);
            read_register(FLASH_REFUSALS, refusals);
            read_register(FLASH_DONE, count_before);
            code = flash.executed_identification;
            write_expect(FLASH_ADDRESS, 32'h0001_6000, DONE_OK);
            write_expect(FLASH_COMMAND, 32'd3, DONE_OK);
            if (fault == "busy_command")
                wait_idle;
            write_expect(FLASH_COMMAND, 32'd1, REFUSED);
            write_expect(FLASH_COMMAND, 32'd3, REFUSED);
            read_register(FLASH_STATUS, value);
            if (value[2:0] !== (fault == "busy_flags" ? 3'b001 : 3'b101))
                fail("BUSY and REFUSED are not both set");
            wait_idle;
            if (last_status[2:0] !== (fault == "refused_stays" ? 3'b000 : 3'b100))
                fail("REFUSED did not stay set after the running command ended");
            read_expect(FLASH_REFUSALS, refusals + 2);
            read_expect(FLASH_DONE, count_before + 1);
            if (flash.executed_identification != code + (fault == "busy_identification"))
                fail("a refused read identification reached the flash");
            case_end("read identification and erase refused during an erase, which completes");
        end

        if (selected("busy_page_write")) begin
            case_begin("busy_page_write");
            erase_sector(24'h017000);
            fill_page(15);
            write_expect(FLASH_ADDRESS, 32'h0001_7200, DONE_OK);
            expect_programmed(24'h017200);
            read_register(FLASH_REFUSALS, refusals);
            write_expect(FLASH_COMMAND, 32'd4, DONE_OK);
            `WAIT_FOR(flash.opcode == 8'h02 && flash.data_bytes >= 10, "no data phase")
            if (fault == "busy_page_write")
                wait_idle;
            write_expect(FLASH_PAGE, ~page_words[0], REFUSED);
            write_expect(FLASH_PAGE + 63, ~page_words[63], REFUSED);
            read_expect(FLASH_PAGE, page_words[0]);
            read_register(FLASH_STATUS, value);
            if (value[2:0] !== 3'b101)
                fail("BUSY and REFUSED are not both set after a refused page write");
            // FLASH_REFUSALS counts commands, and whether a page write is one is left open
            read_register(FLASH_REFUSALS, count_before);
            $display("tb_flash: two refused page writes counted %0d in FLASH_REFUSALS", count_before - refusals);
            wait_idle;
            if (flash.last_program_bytes != 256)
                fail("the program did not send 256 bytes");
            expect_array(24'h017200);
            read_expect(FLASH_PAGE, page_words[0]);
            read_expect(FLASH_PAGE + 63, page_words[63]);
            case_end("page writes refused during a program, the page sent as written before");
        end

        // flash resets cutting a program in its address and data phases, and an erase
        for (code = 0; code < 4; code = code + 1) begin
            case (code)
                0: case_name = "reset_program_address";
                1: case_name = "reset_program_boundary";
                2: case_name = "reset_program_partial";
                default: case_name = "reset_erase_address";
            endcase
            if (selected(case_name)) begin
                case_begin(case_name);
                cut_page = {8'h01, code[3:0], 12'h300};
                erase_sector(cut_page);
                fill_page(20 + code);
                write_expect(FLASH_ADDRESS, {8'd0, cut_page}, DONE_OK);
                expect_erased_page;
                count_before = flash.executed_program + flash.executed_erase;
                write_expect(FLASH_COMMAND, code == 3 ? 32'd3 : 32'd4, DONE_OK);
                case (code)
                    0: `WAIT_FOR(flash.opcode == 8'h02 && flash.bit_count == (fault == "cut_late" ? 32 + 8 * 256 : 21),
                                 "no program address phase")
                    1: `WAIT_FOR(flash.opcode == 8'h02 && flash.bit_count == 32 + 8 * 100, "no program data phase")
                    2: `WAIT_FOR(flash.opcode == 8'h02 && flash.bit_count == 32 + 8 * 100 + 3, "no program data phase")
                    default: `WAIT_FOR(flash.opcode == 8'h20 && flash.bit_count == 20, "no erase address phase")
                endcase
                frames_at_reset = flash.frames;
                expected_ignored = expected_ignored + (code == 1 || fault == "cut_count" ? 0 : 1);
                flash_reset_cut;
                if (code == 1) begin
                    for (index = 0; index < 100; index = index + 1)
                        expected_page[index] = page_words[index / 4] >> (8 * (3 - index % 4));
                    if (fault == "reset_boundary")
                        expected_page[100] = page_words[25] >> 24;
                    if (flash.executed_program + flash.executed_erase != count_before + 1 || flash.last_program_bytes != (fault == "cut_bytes" ? 99 : 100))
                        fail("the cut program did not end with its 100 whole bytes");
                end else if (flash.executed_program + flash.executed_erase != count_before)
                    fail("the cut command was executed");
                `WAIT_FOR(!flash.busy, "the flash stays busy")
                expect_array(cut_page);

                // a good erase, program and read back
                erase_sector(cut_page);
                program_page(cut_page, 30 + code);
                read_page_expect(cut_page);
                case_end(code == 1 ? "cut after 100 data bytes programs them, then erase, program and read back"
                                   : "cut command ignored by the flash, then erase, program and read back");
            end
        end

        // a flash reset while the writer polls an erase: the next command waits for the flash
        if (selected("reset_during_poll")) begin
            case_begin("reset_during_poll");
            write_expect(FLASH_ADDRESS, 32'h0001_B000, DONE_OK);
            write_expect(FLASH_COMMAND, 32'd3, DONE_OK);
            `WAIT_FOR(flash.busy && flash.selected && flash.opcode == 8'h05 && flash.bit_count >= 9, "no polling during the erase")
            frames_at_reset = flash.frames;
            count_before = flash.executed_identification;
            flash_reset_cut;
            if (flash.busy == (fault == "erase_short"))
                fail("the erase ended before the reset was over, lengthen it");
            code = flash.ignored_while_busy;
            run_command(3'd1);
            read_expect(FLASH_ID, {8'd0, IDENTIFICATION});
            if (flash.ignored_while_busy != code + (fault == "poll_first") || flash.executed_identification != count_before + 1)
                fail("read identification reached the flash while it was busy");
            expect_erased_page;
            expect_array(24'h01B000);
            case_end("erase finished in the flash, the next command polled first");
        end

        // network resets alone: the running command finishes
        if (selected("network_reset_erase")) begin
            case_begin("network_reset_erase");
            write_expect(FLASH_ADDRESS, 32'h0001_C000, DONE_OK);
            read_register(FLASH_DONE, count_before);
            code = flash.executed_erase;
            taken_mark = commands_taken;
            fork
                access(1'b1, FLASH_COMMAND, 32'd3, status_word, rdata_word);
                begin
                    `WAIT_FOR(commands_taken != taken_mark, "the command write never reached the writer")
                    network_reset_during(0);
                end
            join
            $display("tb_flash: command write cut by the network reset answered %h", status_word);
            network_reset_during(1);
            wait_idle;
            if (last_status[2:0] !== 3'b000)
                fail("the erase did not end cleanly");
            read_expect(FLASH_DONE, count_before + 1);
            if (flash.executed_erase != code + 1)
                fail("the erase did not reach the flash exactly once");
            expect_erased_page;
            expect_array(24'h01C000);
            read_page_expect(24'h01CF00);
            case_end("two network resets, one cutting the command's answer, the erase finished");
        end

        if (selected("network_reset_program")) begin
            case_begin("network_reset_program");
            erase_sector(24'h01D000);
            fill_page(40);
            write_expect(FLASH_ADDRESS, 32'h0001_D500, DONE_OK);
            expect_programmed(24'h01D500);
            read_register(FLASH_DONE, count_before);
            code = flash.executed_program;
            taken_mark = commands_taken;
            fork
                access(1'b1, FLASH_COMMAND, 32'd4, status_word, rdata_word);
                begin
                    `WAIT_FOR(commands_taken != taken_mark, "the command write never reached the writer")
                    network_reset_during(0);
                end
            join
            $display("tb_flash: command write cut by the network reset answered %h", status_word);
            if (flash.opcode == 8'h02 && (flash.data_bytes >= 50 || !flash.selected))
                fail("the program passed its data phase before the second network reset");
            network_reset_during(2);
            wait_idle;
            if (last_status[2:0] !== 3'b000)
                fail("the program did not end cleanly");
            read_expect(FLASH_DONE, count_before + 1);
            if (flash.executed_program != code + 1 || flash.last_program_bytes != 256)
                fail("the program did not reach the flash exactly once with 256 bytes");
            expect_array(24'h01D500);
            read_page_expect(24'h01D500);
            case_end("two network resets, one cutting the command's answer, the program finished");
        end

        // polling gives up while the flash is held busy
        if (POLL_LOG2 > 16)
            case_not_run("timeout", "2^POLL_LOG2 cycles are too long to simulate");
        else if (selected("timeout")) begin
            case_begin("timeout");
            erase_sector(24'h01E000);
            if (fault != "timeout")
                flash.hold_busy = 1'b1;
            fill_page(50);
            write_expect(FLASH_ADDRESS, 32'h0001_E000, DONE_OK);
            expect_programmed(24'h01E000);
            read_register(FLASH_DONE, count_before);
            write_expect(FLASH_COMMAND, 32'd4, DONE_OK);
            wait_idle;
            started = flash.busy_since;
            polled = flash.cs_rise_time;
            $display("tb_flash: polling ended %0d cycles after the program, limit 2^%0d = %0d",
                     (polled - started) / PERIOD, POLL_LOG2, 1 << POLL_LOG2);
            if (last_status[2:0] !== 3'b010 || last_status[8] !== 1'b1) begin
                $display("ERROR tb_flash: FLASH_STATUS %h after the held program", last_status);
                fail("TIMEOUT not set with the flash busy");
            end
            limit = fault == "timeout_limit" ? 1 << (POLL_LOG2 + 1) : 1 << POLL_LOG2;
            if ((polled - started) / PERIOD < limit - 512 || (polled - started) / PERIOD > limit + 512)
                fail("polling did not give up after 2^POLL_LOG2 cycles");
            read_expect(FLASH_DONE, count_before + 1);

            // the next command's own polling gives up too, and sends nothing else
            if (fault == "timeout_release")
                flash.hold_busy = 1'b0;
            code = flash.executed_identification;
            write_expect(FLASH_COMMAND, 32'd1, DONE_OK);
            wait_idle;
            if (last_status[2:0] !== 3'b010)
                fail("TIMEOUT not set after polling before a command");
            if (flash.executed_identification != code || flash.ignored_while_busy != 0)
                fail("a command reached the flash while it was busy");
            read_expect(FLASH_DONE, count_before + 2);

            // released in the middle of the polling: the command runs and clears TIMEOUT
            write_expect(FLASH_COMMAND, 32'd1, DONE_OK);
            repeat (1000) @(posedge clk);
            flash.hold_busy = 1'b0;
            wait_idle;
            if (last_status !== (fault == "timeout_cleared" ? 32'd2 : 32'd0))
                fail("TIMEOUT not cleared by the next command");
            read_expect(FLASH_ID, {8'd0, IDENTIFICATION});
            read_page_expect(24'h01E000);
            case_end("TIMEOUT after a held program and before a command, cleared by the next");
        end

        // whole run, whichever cases ran: pins, port and answers
        if (cases_run != 0) begin
            case_begin("flash_pins");
            if (flash.timing_errors != 0 || flash.errors != 0)
                fail("the flash model reported pin errors during the run");
            if (port_errors != 0 || stray_answers != 0)
                fail("the register port broke its protocol during the run");
            if (flash.frames != 0 && flash.shortest_period != (fault == "sck_div" ? SCK_DIV + 2 : SCK_DIV) * PERIOD) begin
                $display("ERROR tb_flash: shortest SCK period %0d ps, expected %0d ps",
                         flash.shortest_period, (fault == "sck_div" ? SCK_DIV + 2 : SCK_DIV) * PERIOD);
                fail("SCK is not clk / SCK_DIV");
            end
            case_end("no timing or pin error in the flash, one answer per access, SCK at clk / SCK_DIV");
        end

        $display("flash frames %0d, executed: 0x9F %0d, 0x05 %0d, 0x06 %0d, 0x04 %0d, 0x20 %0d, 0x02 %0d, 0x03 %0d, ignored %0d, timing errors %0d",
                 flash.frames, flash.executed_identification, flash.executed_status,
                 flash.executed_write_enable, flash.executed_write_disable, flash.executed_erase,
                 flash.executed_program, flash.executed_read, flash.ignored, flash.timing_errors);
        if (cases_run == 0)
            $display("FAIL tb_flash: no case ran");
        else if (errors == 0 && cases_failed == 0)
            $display("PASS tb_flash: %0d cases", cases_run);
        else
            $display("FAIL tb_flash: %0d of %0d cases failed, %0d errors", cases_failed, cases_run, errors);
        $finish;
    end

    // a stuck writer must not hang the run
    initial begin
        #(64'd40_000_000_000);
        $display("FAIL tb_flash: time limit reached in %0s", case_name);
        $finish;
    end

endmodule

`undef WAIT_FOR
