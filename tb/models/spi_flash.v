// Serial NOR flash in SPI mode 0 for the flash writer's testbench. A frame is
// decoded bit by bit on the rising SCK edge and executed when chip select
// rises, and a program or erase then holds WIP for its time and changes the
// array at the end. The pins are checked against the data sheet timing.
// Every figure below is an assumed typical data sheet value, not one of a
// particular part.
`timescale 1ps/1ps

module spi_flash #(
    // identification bytes and status bits 7..2, assumed
    parameter [23:0]  IDENTIFICATION       = 24'h5A4018,
    parameter [5:0]   STATUS_UPPER         = 6'd0,

    // program and erase times in ns, assumed typical and maximum figures
    parameter integer PAGE_PROGRAM_TYPICAL = 600000,
    parameter integer PAGE_PROGRAM_MAXIMUM = 3000000,
    parameter integer SECTOR_ERASE_TYPICAL = 45000000,
    parameter integer SECTOR_ERASE_MAXIMUM = 400000000,
    parameter integer USE_MAXIMUM          = 0,
    parameter integer TIME_DIVISOR         = 1,

    // pin timing in ps, assumed: 50 MHz for 0x03 and 104 MHz for the rest
    parameter integer READ_PERIOD_MIN      = 20000,
    parameter integer SCK_PERIOD_MIN       = 9615,
    parameter integer SCK_HIGH_MIN         = 4500,
    parameter integer SCK_LOW_MIN          = 4500,
    parameter integer CS_HIGH_MIN          = 50000,
    parameter integer CS_SETUP_MIN         = 5000,
    parameter integer CS_HOLD_MIN          = 5000,
    parameter integer DATA_SETUP_MIN       = 2000,
    parameter integer DATA_HOLD_MIN        = 3000,
    parameter integer OUTPUT_HOLD          = 1000,
    parameter integer OUTPUT_VALID         = 7000,
    parameter integer OUTPUT_DISABLE       = 7000,

    parameter integer SECTOR_SLOTS         = 64
) (
    input  wire sck,
    input  wire cs_n,
    input  wire mosi,
    output wire miso
);

    localparam integer SECTOR_BYTES = 4096;
    localparam integer LOG_DEPTH    = 4096;

    localparam [7:0] OP_IDENTIFICATION = 8'h9F;
    localparam [7:0] OP_STATUS         = 8'h05;
    localparam [7:0] OP_WRITE_ENABLE   = 8'h06;
    localparam [7:0] OP_WRITE_DISABLE  = 8'h04;
    localparam [7:0] OP_SECTOR_ERASE   = 8'h20;
    localparam [7:0] OP_PAGE_PROGRAM   = 8'h02;
    localparam [7:0] OP_READ           = 8'h03;

    // test hooks, set by a testbench
    reg       hold_busy          = 1'b0;
    reg [5:0] status_upper       = STATUS_UPPER;
    reg       erase_skips_last   = 1'b0;
    reg       program_overwrites = 1'b0;

    // counters and command log
    integer    frames                   = 0;
    integer    executed_identification  = 0;
    integer    executed_status          = 0;
    integer    executed_write_enable    = 0;
    integer    executed_write_disable   = 0;
    integer    executed_erase           = 0;
    integer    executed_program         = 0;
    integer    executed_read            = 0;
    integer    ignored                  = 0;
    integer    ignored_while_busy       = 0;
    integer    timing_errors            = 0;
    integer    errors                   = 0;
    integer    log_count                = 0;
    reg [7:0]  opcode_log [0:LOG_DEPTH-1];
    reg [23:0] last_erase_address       = 24'd0;
    reg [23:0] last_program_address     = 24'd0;
    integer    last_program_bytes       = 0;
    reg [23:0] last_read_address        = 24'd0;
    integer    last_read_bytes          = 0;
    time       shortest_period          = 64'hFFFF_FFFF_FFFF_FFFF;
    time       busy_since               = 0;
    time       busy_until               = 0;

    // array state
    reg        busy          = 1'b0;
    reg        write_enabled = 1'b0;
    wire [7:0] status = {status_upper, write_enabled, busy};

    // Only the sectors that are erased or programmed get storage. The others
    // hold a fixed pattern, so that an erase or a program can be told from no
    // change anywhere in the array.
    reg [7:0]  store       [0:SECTOR_SLOTS*SECTOR_BYTES-1];
    reg [11:0] slot_sector [0:SECTOR_SLOTS-1];
    integer    slots_used = 0;

    function [7:0] pattern_byte;
        input [23:0] address;
        begin
            pattern_byte = address[7:0] * 8'd37 ^ address[15:8] ^ {address[19:16], address[23:20]} ^ 8'h6C;
        end
    endfunction

    function integer slot_of;
        input [11:0] sector;
        integer slot;
        begin
            slot_of = -1;
            for (slot = 0; slot < slots_used; slot = slot + 1)
                if (slot_sector[slot] == sector)
                    slot_of = slot;
        end
    endfunction

    function [7:0] byte_at;
        input [23:0] address;
        integer slot;
        begin
            slot = slot_of(address[23:12]);
            if (slot < 0)
                byte_at = pattern_byte(address);
            else
                byte_at = store[slot * SECTOR_BYTES + address[11:0]];
        end
    endfunction

    task claim_slot;
        input  [11:0] sector;
        output integer slot;
        integer offset;
        begin
            slot = slot_of(sector);
            if (slot < 0) begin
                if (slots_used == SECTOR_SLOTS) begin
                    report_error("out of sector storage, raise SECTOR_SLOTS");
                    slot = 0;
                end else begin
                    slot = slots_used;
                    slots_used = slots_used + 1;
                    slot_sector[slot] = sector;
                    for (offset = 0; offset < SECTOR_BYTES; offset = offset + 1)
                        store[slot * SECTOR_BYTES + offset] = pattern_byte({sector, offset[11:0]});
                end
            end
        end
    endtask

    task report_error;
        input [8*72-1:0] text;
        begin
            errors = errors + 1;
            $display("ERROR spi_flash at %0t ps: %0s", $time, text);
        end
    endtask

    task report_timing;
        input [8*40-1:0] what;
        input [63:0]     seen;
        input integer    limit;
        begin
            timing_errors = timing_errors + 1;
            $display("ERROR spi_flash at %0t ps: %0s %0d ps, limit %0d ps", $time, what, seen, limit);
        end
    endtask


    // frame state
    reg         selected = 1'b0;
    integer     bit_count = 0;
    reg  [31:0] shift = 32'd0;
    reg  [7:0]  opcode = 8'd0;
    reg  [23:0] address = 24'd0;
    reg         came_while_busy = 1'b0;
    reg         output_phase = 1'b0;
    integer     output_bits = 0;
    integer     sampled_bits = 0;
    reg  [7:0]  output_byte = 8'd0;
    reg  [23:0] read_pointer = 24'd0;
    integer     data_bytes = 0;
    reg  [7:0]  page_data [0:255];
    reg  [255:0] page_mask = 256'd0;

    // pin timing state
    time cs_fall_time = 0;
    time cs_rise_time = 0;
    time sck_rise_time = 0;
    time sck_fall_time = 0;
    time mosi_change_time = 0;
    reg  cs_rise_seen = 1'b0;
    reg  rise_in_frame = 1'b0;
    reg  fall_in_frame = 1'b0;

    reg  miso_enable = 1'b0;
    reg  miso_value = 1'b0;
    assign miso = miso_enable ? miso_value : 1'bz;

    // a started program or erase
    reg  [7:0]  operation = 8'd0;
    reg  [23:0] operation_address = 24'd0;
    reg  [7:0]  operation_data [0:255];
    reg  [255:0] operation_mask = 256'd0;
    event       operation_start;

    wire input_phase = !output_phase;

    // chip select
    always @(cs_n) begin
        if (cs_n === 1'b0) begin
            frames = frames + 1;
            selected = 1'b1;
            if (cs_rise_seen && $time - cs_rise_time < CS_HIGH_MIN)
                report_timing("chip select high for", $time - cs_rise_time, CS_HIGH_MIN);
            if (sck !== 1'b0)
                report_error("SCK is not low when chip select falls (mode 0)");
            cs_fall_time = $time;
            rise_in_frame = 1'b0;
            fall_in_frame = 1'b0;
            bit_count = 0;
            shift = 32'd0;
            opcode = 8'd0;
            address = 24'd0;
            came_while_busy = 1'b0;
            output_phase = 1'b0;
            output_bits = 0;
            sampled_bits = 0;
            data_bytes = 0;
            page_mask = 256'd0;
        end else begin
            if (cs_n !== 1'b1 && $time > 0)
                report_error("chip select is unknown");
            if (selected) begin
                selected = 1'b0;
                cs_rise_time = $time;
                cs_rise_seen = 1'b1;
                if (rise_in_frame && $time - sck_rise_time < CS_HOLD_MIN)
                    report_timing("chip select hold after SCK", $time - sck_rise_time, CS_HOLD_MIN);
                if (sck !== 1'b0)
                    report_error("SCK is not low when chip select rises (mode 0)");
                miso_enable <= #(OUTPUT_DISABLE) 1'b0;
                end_frame;
            end
        end
    end

    // SCK rising: timing, then the input bit
    always @(posedge sck)
        if (selected && cs_n === 1'b0 && sck === 1'b1) begin
            if (!rise_in_frame) begin
                if ($time - cs_fall_time < CS_SETUP_MIN)
                    report_timing("chip select setup to SCK", $time - cs_fall_time, CS_SETUP_MIN);
            end else if (opcode == OP_READ && bit_count >= 8) begin
                if ($time - sck_rise_time < READ_PERIOD_MIN)
                    report_timing("SCK period in a read", $time - sck_rise_time, READ_PERIOD_MIN);
            end else if ($time - sck_rise_time < SCK_PERIOD_MIN)
                report_timing("SCK period", $time - sck_rise_time, SCK_PERIOD_MIN);
            if (rise_in_frame && $time - sck_rise_time < shortest_period)
                shortest_period = $time - sck_rise_time;
            if (fall_in_frame && $time - sck_fall_time < SCK_LOW_MIN)
                report_timing("SCK low for", $time - sck_fall_time, SCK_LOW_MIN);
            if (input_phase && $time - mosi_change_time < DATA_SETUP_MIN)
                report_timing("MOSI setup to SCK", $time - mosi_change_time, DATA_SETUP_MIN);
            if (input_phase && mosi !== 1'b0 && mosi !== 1'b1)
                report_error("MOSI is unknown at the rising SCK edge");
            sck_rise_time = $time;
            rise_in_frame = 1'b1;
            take_bit(mosi === 1'b1);
        end

    // SCK falling: timing, then the next output bit
    always @(negedge sck)
        if (selected && cs_n === 1'b0 && sck === 1'b0) begin
            if (rise_in_frame && $time - sck_rise_time < SCK_HIGH_MIN)
                report_timing("SCK high for", $time - sck_rise_time, SCK_HIGH_MIN);
            sck_fall_time = $time;
            fall_in_frame = 1'b1;
            if (output_phase)
                drive_bit;
        end

    always @(sck)
        if (selected && sck !== 1'b0 && sck !== 1'b1)
            report_error("SCK is unknown while chip select is low");

    always @(mosi) begin
        if (selected && input_phase && rise_in_frame && $time - sck_rise_time < DATA_HOLD_MIN)
            report_timing("MOSI hold after SCK", $time - sck_rise_time, DATA_HOLD_MIN);
        mosi_change_time = $time;
    end

    task take_bit;
        input value;
        begin
            shift = {shift[30:0], value};
            bit_count = bit_count + 1;
            if (output_phase)
                sampled_bits = sampled_bits + 1;

            // opcode
            if (bit_count == 8) begin
                opcode = shift[7:0];
                if (busy && opcode != OP_STATUS)
                    came_while_busy = 1'b1;
                else if (opcode == OP_STATUS || opcode == OP_IDENTIFICATION)
                    output_phase = 1'b1;
            end

            // address, then read data or program data
            if (bit_count == 32 && !came_while_busy) begin
                address = shift[23:0];
                if (opcode == OP_READ) begin
                    output_phase = 1'b1;
                    read_pointer = address;
                end
            end
            if (bit_count > 32 && (bit_count - 32) % 8 == 0 && opcode == OP_PAGE_PROGRAM && !came_while_busy) begin
                page_data[(address[7:0] + data_bytes) % 256] = shift[7:0];
                page_mask[(address[7:0] + data_bytes) % 256] = 1'b1;
                data_bytes = data_bytes + 1;
            end
        end
    endtask

    // The output goes invalid OUTPUT_HOLD after the falling edge and is
    // valid OUTPUT_VALID after it, so a late or early sample reads X.
    task drive_bit;
        begin
            if (output_bits % 8 == 0) begin
                case (opcode)
                    OP_STATUS:
                        output_byte = status;
                    OP_IDENTIFICATION:
                        output_byte = IDENTIFICATION >> (8 * (2 - (output_bits / 8) % 3));
                    default: begin
                        output_byte = byte_at(read_pointer);
                        read_pointer = read_pointer + 24'd1;
                    end
                endcase
            end
            miso_enable <= #(OUTPUT_HOLD) 1'b1;
            miso_value  <= #(OUTPUT_HOLD) 1'bx;
            miso_value  <= #(OUTPUT_VALID) output_byte[7 - output_bits % 8];
            output_bits = output_bits + 1;
        end
    endtask

    // Chip select rose: execute the frame or ignore it. A program or erase
    // that is cut or has extra bits is ignored, as is a program that ends
    // off a byte boundary or with no data byte (assumed).
    task end_frame;
        reg execute;
        begin
            execute = 1'b0;
            if (came_while_busy) begin
                ignored_while_busy = ignored_while_busy + 1;
            end else if (bit_count >= 8) begin
                case (opcode)
                    OP_IDENTIFICATION: begin
                        execute = 1'b1;
                        executed_identification = executed_identification + 1;
                    end
                    OP_STATUS: begin
                        execute = 1'b1;
                        executed_status = executed_status + 1;
                    end
                    OP_WRITE_ENABLE:
                        if (bit_count == 8) begin
                            execute = 1'b1;
                            write_enabled = 1'b1;
                            executed_write_enable = executed_write_enable + 1;
                        end
                    OP_WRITE_DISABLE:
                        if (bit_count == 8) begin
                            execute = 1'b1;
                            write_enabled = 1'b0;
                            executed_write_disable = executed_write_disable + 1;
                        end
                    OP_SECTOR_ERASE:
                        if (bit_count == 32 && write_enabled) begin
                            execute = 1'b1;
                            executed_erase = executed_erase + 1;
                            last_erase_address = address;
                            start_operation;
                        end
                    OP_PAGE_PROGRAM:
                        if (bit_count > 32 && (bit_count - 32) % 8 == 0 && write_enabled) begin
                            execute = 1'b1;
                            executed_program = executed_program + 1;
                            last_program_address = address;
                            last_program_bytes = data_bytes;
                            start_operation;
                        end
                    OP_READ:
                        if (bit_count >= 32) begin
                            execute = 1'b1;
                            executed_read = executed_read + 1;
                            last_read_address = address;
                            last_read_bytes = sampled_bits / 8;
                        end
                    default: ;
                endcase
            end
            if (execute) begin
                opcode_log[log_count % LOG_DEPTH] = opcode;
                log_count = log_count + 1;
            end else
                ignored = ignored + 1;
        end
    endtask

    task start_operation;
        integer index;
        begin
            busy = 1'b1;
            write_enabled = 1'b0;
            operation = opcode;
            operation_address = address;
            operation_mask = page_mask;
            for (index = 0; index < 256; index = index + 1)
                operation_data[index] = page_data[index];
            busy_since = $time;
            -> operation_start;
        end
    endtask

    // program and erase in the array
    time    operation_time;
    integer offset;
    integer slot;

    always @(operation_start) begin
        if (operation == OP_SECTOR_ERASE)
            operation_time = USE_MAXIMUM != 0 ? SECTOR_ERASE_MAXIMUM : SECTOR_ERASE_TYPICAL;
        else
            operation_time = USE_MAXIMUM != 0 ? PAGE_PROGRAM_MAXIMUM : PAGE_PROGRAM_TYPICAL;
        operation_time = operation_time * 1000 / TIME_DIVISOR;
        #(operation_time);

        claim_slot(operation_address[23:12], slot);
        if (operation == OP_SECTOR_ERASE) begin
            for (offset = 0; offset < SECTOR_BYTES; offset = offset + 1)
                if (!(erase_skips_last && offset == SECTOR_BYTES - 1))
                    store[slot * SECTOR_BYTES + offset] = 8'hFF;
        end else begin
            for (offset = 0; offset < 256; offset = offset + 1)
                if (operation_mask[offset])
                    store[slot * SECTOR_BYTES + {operation_address[11:8], offset[7:0]}] =
                        program_overwrites ? operation_data[offset]
                        : operation_data[offset] & store[slot * SECTOR_BYTES + {operation_address[11:8], offset[7:0]}];
        end

        // hold_busy is only written by a testbench, which lint does not see
        /* verilator lint_off WAITCONST */
        wait (!hold_busy);
        /* verilator lint_on WAITCONST */
        busy = 1'b0;
        busy_until = $time;
    end

endmodule
