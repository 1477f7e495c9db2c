// spi_flash self-test with a task-based SPI master
`timescale 1ps/1ps

module tb_spi_flash;

    parameter integer HALF = 32000;    // ps, SCK half period of the master
    parameter integer GAP  = 64000;    // ps, chip select high between frames

    reg  sck = 1'b0;
    reg  cs_n = 1'b1;
    reg  mosi = 1'b0;
    wire miso;

    spi_flash #(.TIME_DIVISOR(1000)) flash (.sck(sck), .cs_n(cs_n), .mosi(mosi), .miso(miso));

    integer errors = 0;
    integer case_errors = 0;
    reg [8*24-1:0] violation;

    task fail;
        input [8*80-1:0] text;
        begin
            errors = errors + 1;
            case_errors = case_errors + 1;
            $display("ERROR tb_spi_flash at %0t ps: %0s", $time, text);
        end
    endtask

    task case_start;
        begin
            case_errors = 0;
        end
    endtask

    task case_end;
        input [8*32-1:0] name;
        begin
            if (case_errors == 0)
                $display("case %0s: pass", name);
            else
                $display("case %0s: FAIL, %0d errors", name, case_errors);
        end
    endtask

    // SPI master: MOSI changes with the falling edge, MISO is taken at the rising edge
    reg [7:0] received;
    integer   half_high;
    integer   half_low;
    integer   setup_shift;

    initial begin
        half_high = HALF;
        half_low = HALF;
        setup_shift = 0;
    end

    task select;
        begin
            cs_n = 1'b0;
            #(half_low);
        end
    endtask

    task deselect;
        begin
            #(half_low);
            cs_n = 1'b1;
            #(GAP);
        end
    endtask

    task clock_bit;
        input value;
        begin
            if (setup_shift != 0) begin
                #(half_low - setup_shift);
                mosi = value;
                #(setup_shift);
            end else begin
                mosi = value;
                #(half_low);
            end
            sck = 1'b1;
            received = {received[6:0], miso};
            #(half_high);
            sck = 1'b0;
        end
    endtask

    // the first half period is spent by select or by the previous bit
    task transfer;
        input  [7:0] out;
        output [7:0] in;
        integer index;
        begin
            for (index = 7; index >= 0; index = index - 1) begin
                mosi = out[index];
                #(half_low);
                sck = 1'b1;
                received = {received[6:0], miso};
                #(half_high);
                sck = 1'b0;
            end
            in = received;
        end
    endtask

    task send;
        input [7:0] out;
        reg   [7:0] ignore;
        begin
            transfer(out, ignore);
        end
    endtask

    task command;
        input [7:0] opcode;
        begin
            select;
            send(opcode);
            deselect;
        end
    endtask

    task read_status;
        output [7:0] value;
        begin
            select;
            send(8'h05);
            transfer(8'h00, value);
            deselect;
        end
    endtask

    task command_address;
        input [7:0]  opcode;
        input [23:0] address;
        begin
            send(opcode);
            send(address[23:16]);
            send(address[15:8]);
            send(address[7:0]);
        end
    endtask

    task erase;
        input [23:0] address;
        begin
            select;
            command_address(8'h20, address);
            deselect;
        end
    endtask

    task wait_ready;
        reg [7:0] value;
        integer   polls;
        begin
            value = 8'h01;
            polls = 0;
            while (value[0] === 1'b1 && polls < 100000) begin
                read_status(value);
                polls = polls + 1;
            end
            if (value[0] !== 1'b0)
                fail("the flash stays busy");
        end
    endtask

    // compare count bytes from address with the model's array, or with one value
    task expect_bytes;
        input [23:0] address;
        input integer count;
        input integer value;     // negative: the untouched pattern
        reg   [7:0] got;
        reg   [7:0] want;
        integer index;
        integer wrong;
        begin
            wrong = 0;
            select;
            command_address(8'h03, address);
            for (index = 0; index < count; index = index + 1) begin
                transfer(8'h00, got);
                want = value < 0 ? flash.pattern_byte(address + index) : value[7:0];
                if (got !== want) begin
                    if (wrong < 4)
                        $display("ERROR tb_spi_flash: byte %06h reads %02h, expected %02h", address + index, got, want);
                    wrong = wrong + 1;
                end
            end
            deselect;
            if (wrong != 0)
                fail("read data differ");
        end
    endtask

    task expect_byte;
        input [23:0] address;
        input [7:0]  value;
        begin
            expect_bytes(address, 1, {24'd0, value});
        end
    endtask

    task expect_status;
        input [7:0] value;
        reg   [7:0] got;
        begin
            read_status(got);
            if (got !== value) begin
                $display("ERROR tb_spi_flash: status %02h, expected %02h", got, value);
                fail("status differs");
            end
        end
    endtask

    task page_program;
        input [23:0] address;
        input integer count;
        input integer seed;
        integer index;
        begin
            select;
            command_address(8'h02, address);
            for (index = 0; index < count; index = index + 1)
                send(data_byte(seed, index));
            deselect;
        end
    endtask

    function [7:0] data_byte;
        input integer seed;
        input integer index;
        begin
            data_byte = (index * 13 + seed * 7) ^ (index >> 3);
        end
    endfunction

    // cases
    reg [7:0]  byte0, byte1, byte2;
    integer    count_before;
    integer    ignored_before;
    integer    index;
    time       started;
    time       took;

    initial begin
        if (!$value$plusargs("violate=%s", violation))
            violation = "";
        flash.program_overwrites = violation == "program_overwrites";
        flash.erase_skips_last = violation == "erase_skips_last";
        #(100000);

        case_start;
        select;
        send(8'h9F);
        transfer(8'h00, byte0);
        transfer(8'h00, byte1);
        transfer(8'h00, byte2);
        deselect;
        if ({byte0, byte1, byte2} !== 24'h5A4018)
            fail("identification differs");
        expect_status(8'h00);
        case_end("identification_status");

        case_start;
        command(8'h06);
        expect_status(8'h02);
        command(8'h04);
        expect_status(8'h00);
        expect_bytes(24'h001234, 8, -1);
        case_end("write_enable_read");

        // erase and program without a write enable
        case_start;
        ignored_before = flash.ignored;
        erase(24'h001000);
        page_program(24'h001000, 4, 1);
        expect_status(8'h00);
        expect_bytes(24'h001000, 16, -1);
        if (flash.ignored != ignored_before + 2 || flash.executed_erase != 0 || flash.executed_program != 0)
            fail("erase or program without a write enable was taken");
        case_end("no_write_enable");

        // erase: WEL clears as it starts, only 0x05 is taken while busy
        case_start;
        command(8'h06);
        started = $time;
        erase(24'h001ABC);
        expect_status(8'h01);
        ignored_before = flash.ignored_while_busy;
        command(8'h06);
        select;
        send(8'h9F);
        transfer(8'h00, byte0);
        deselect;
        if (byte0 !== 8'hzz)
            fail("the flash answered 0x9F while busy");
        if (flash.ignored_while_busy != ignored_before + 2)
            fail("commands while busy were not ignored");
        wait_ready;
        took = flash.busy_until - flash.busy_since;
        if (took != 45000000)
            fail("erase time is not the typical figure over TIME_DIVISOR");
        expect_status(8'h00);
        if (flash.last_erase_address !== 24'h001ABC)
            fail("erase address not logged");
        expect_bytes(24'h001000, 4096, 8'hFF);
        expect_bytes(24'h000FF0, 16, -1);
        expect_bytes(24'h002000, 16, -1);
        case_end("erase");

        // program wraps inside its page and only clears bits
        case_start;
        command(8'h06);
        page_program(24'h0010FE, 4, 2);
        wait_ready;
        expect_byte(24'h0010FE, data_byte(2, 0));
        expect_byte(24'h0010FF, data_byte(2, 1));
        expect_byte(24'h001000, data_byte(2, 2));
        expect_byte(24'h001001, data_byte(2, 3));
        expect_byte(24'h001002, 8'hFF);
        expect_byte(24'h001100, 8'hFF);
        command(8'h06);
        page_program(24'h001000, 1, 3);
        wait_ready;
        expect_byte(24'h001000, data_byte(2, 2) & data_byte(3, 0));
        if (flash.last_program_bytes != 1 || flash.last_program_address !== 24'h001000)
            fail("program not logged");
        case_end("program_wrap_and");

        // 260 bytes: the last four overwrite the first four in the buffer
        case_start;
        command(8'h06);
        erase(24'h002000);
        wait_ready;
        command(8'h06);
        page_program(24'h002000, 260, 4);
        wait_ready;
        for (index = 0; index < 4; index = index + 1)
            expect_byte(24'h002000 + index, data_byte(4, 256 + index));
        for (index = 4; index < 256; index = index + 16)
            expect_byte(24'h002000 + index, data_byte(4, index));
        expect_byte(24'h002100, 8'hFF);
        case_end("program_overlong");

        // cut frames: address, off a byte boundary, extra bits, no data
        case_start;
        command(8'h06);
        ignored_before = flash.ignored;
        count_before = flash.executed_program;
        select;
        send(8'h02);
        send(8'h00);
        send(8'h21);
        clock_bit(1'b0);
        deselect;
        select;
        command_address(8'h02, 24'h002100);
        send(8'h00);
        send(8'h00);
        clock_bit(1'b0);
        clock_bit(1'b0);
        clock_bit(1'b0);
        deselect;
        select;
        command_address(8'h02, 24'h002100);
        deselect;
        select;
        command_address(8'h20, 24'h002000);
        clock_bit(1'b0);
        deselect;
        select;
        send(8'hAB);
        deselect;
        select;
        send(8'h06);
        clock_bit(1'b0);
        deselect;
        if (flash.ignored != ignored_before + 6 || flash.executed_program != count_before)
            fail("a cut frame was taken");
        expect_status(8'h02);
        expect_bytes(24'h002100, 8, 8'hFF);
        // a cut on a byte boundary programs the whole bytes
        select;
        command_address(8'h02, 24'h002100);
        send(8'h12);
        send(8'h34);
        deselect;
        wait_ready;
        expect_byte(24'h002100, 8'h12);
        expect_byte(24'h002101, 8'h34);
        expect_byte(24'h002102, 8'hFF);
        case_end("cut_frames");

        // reads wrap at the end of the array
        case_start;
        select;
        command_address(8'h03, 24'hFFFFFE);
        transfer(8'h00, byte0);
        transfer(8'h00, byte1);
        transfer(8'h00, byte2);
        deselect;
        if (byte0 !== flash.pattern_byte(24'hFFFFFE) || byte1 !== flash.pattern_byte(24'hFFFFFF)
                || byte2 !== flash.pattern_byte(24'h000000))
            fail("a read does not wrap at the end");
        if (flash.last_read_bytes != 3 || flash.last_read_address !== 24'hFFFFFE)
            fail("read not logged");
        case_end("read_wrap");

        // held busy until released
        case_start;
        flash.hold_busy = 1'b1;
        command(8'h06);
        erase(24'h003000);
        #(200000000);
        expect_status(8'h01);
        flash.hold_busy = 1'b0;
        wait_ready;
        expect_bytes(24'h003000, 4, 8'hFF);
        case_end("hold_busy");

        // MISO goes invalid after the falling edge and valid OUTPUT_VALID after it
        case_start;
        select;
        send(8'h05);
        mosi = 1'b0;
        #(half_low);
        sck = 1'b1;
        #(half_high);
        sck = 1'b0;
        #(500);
        if (miso !== 1'b0)
            fail("MISO changed before its hold time");
        #(1000);
        if (miso !== 1'bx)
            fail("MISO is not invalid inside its output window");
        #(6000);
        if (miso !== 1'b0)
            fail("MISO is not valid after its output delay");
        #(half_low - 7500);
        sck = 1'b1;
        #(half_high);
        sck = 1'b0;
        deselect;
        case_end("output_window");

        // planted pin violations, each must be reported by the model
        case_start;
        count_before = flash.timing_errors + flash.errors;
        if (violation == "period") begin
            half_high = 4000; half_low = 4000;
            command(8'h06);
        end else if (violation == "read_period") begin
            half_high = 9000; half_low = 9000;
            expect_bytes(24'h000100, 2, -1);
        end else if (violation == "high") begin
            half_high = 3000;
            command(8'h04);
        end else if (violation == "low") begin
            half_low = 3000;
            command(8'h04);
        end else if (violation == "cs_high") begin
            select;
            send(8'h04);
            #(half_low);
            cs_n = 1'b1;
            #(20000);
            command(8'h04);
        end else if (violation == "cs_setup") begin
            cs_n = 1'b0;
            #(2000);
            sck = 1'b1;
            #(HALF);
            sck = 1'b0;
            deselect;
        end else if (violation == "cs_hold") begin
            select;
            send(8'h04);
            sck = 1'b1;
            #(2000);
            cs_n = 1'b1;
            #(HALF);
            sck = 1'b0;
            #(GAP);
        end else if (violation == "setup") begin
            setup_shift = 1000;
            select;
            clock_bit(!mosi);
            deselect;
            setup_shift = 0;
        end else if (violation == "hold") begin
            select;
            mosi = 1'b1;
            #(HALF);
            sck = 1'b1;
            #(1000);
            mosi = 1'b0;
            #(HALF);
            sck = 1'b0;
            deselect;
        end else if (violation == "mode") begin
            sck = 1'b1;
            #(HALF);
            cs_n = 1'b0;
            #(HALF);
            sck = 1'b0;
            deselect;
        end else if (violation == "mosi_unknown") begin
            select;
            send(8'h04);
            mosi = 1'bx;
            #(HALF);
            sck = 1'b1;
            #(HALF);
            sck = 1'b0;
            deselect;
        end else if (violation == "early_sample") begin
            // the master takes MISO 1.5 ns after the falling edge
            select;
            send(8'h9F);
            mosi = 1'b0;
            #(1500);
            if (miso !== 1'b0)
                fail("identification bit taken early is not its value");
            deselect;
        end else if (violation != "" && violation != "program_overwrites" && violation != "erase_skips_last")
            fail("unknown violation");
        half_high = HALF;
        half_low = HALF;
        if (violation != "" && flash.timing_errors + flash.errors == count_before)
            $display("case planted_%0s: the model reported nothing", violation);
        case_end("planted");

        // counters: every frame above was counted
        case_start;
        if (flash.errors != 0 || flash.timing_errors != 0)
            fail("the model reported pin errors");
        if (flash.slots_used == 0 || flash.frames < 40)
            fail("counters did not move");
        case_end("model_checks");

        $display("frames %0d, executed: 0x9F %0d, 0x05 %0d, 0x06 %0d, 0x04 %0d, 0x20 %0d, 0x02 %0d, 0x03 %0d, ignored %0d",
                 flash.frames, flash.executed_identification, flash.executed_status,
                 flash.executed_write_enable, flash.executed_write_disable, flash.executed_erase,
                 flash.executed_program, flash.executed_read, flash.ignored);
        if (errors == 0)
            $display("PASS tb_spi_flash");
        else
            $display("FAIL tb_spi_flash: %0d errors", errors);
        $finish;
    end

endmodule
