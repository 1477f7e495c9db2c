// ECP5 cell models for the netlist smoke test: the cell library less its empty DP16KD
`timescale 1ns / 1ps

// common_sim.vh brings cells_ff.vh and cells_io.vh with it
`include "common_sim.vh"
`include "ccu2c_sim.vh"

// Block RAM in the forms the ECP5 memory mapping of yosys emits: 1, 2, 4, 9
// or 18 bits on both ports (true dual port), and 36 bits written on port A
// and read on port B. In the 36-bit form the byte enables sit on ADA3..ADA0,
// and in the 18-bit form on ADA1..ADA0 (ADB1..ADB0). The contents are kept
// as 2,048 bytes of 9 bits, so the INITVAL layout of the mapping is kept too.
// The narrow forms use the low 8 bits of each byte, lowest address in the
// lowest bits, and must start from an all-zero INITVAL because the mapping
// of their contents was not checked. Of them only the 4-bit form has been
// tested. Any other setting stops the run.
module DP16KD (
    input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
    output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
    output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
    parameter DATA_WIDTH_A = 18;
    parameter DATA_WIDTH_B = 18;
    parameter REGMODE_A = "NOREG";
    parameter REGMODE_B = "NOREG";
    parameter RESETMODE = "SYNC";
    parameter ASYNC_RESET_RELEASE = "SYNC";
    parameter CSDECODE_A = "0b000";
    parameter CSDECODE_B = "0b000";
    parameter WRITEMODE_A = "NORMAL";
    parameter WRITEMODE_B = "NORMAL";
    parameter CLKAMUX = "CLKA";
    parameter CLKBMUX = "CLKB";
    parameter GSR = "ENABLED";
    parameter INIT_DATA = "STATIC";
    parameter INITVAL_00 = 320'h0;
    parameter INITVAL_01 = 320'h0;
    parameter INITVAL_02 = 320'h0;
    parameter INITVAL_03 = 320'h0;
    parameter INITVAL_04 = 320'h0;
    parameter INITVAL_05 = 320'h0;
    parameter INITVAL_06 = 320'h0;
    parameter INITVAL_07 = 320'h0;
    parameter INITVAL_08 = 320'h0;
    parameter INITVAL_09 = 320'h0;
    parameter INITVAL_0A = 320'h0;
    parameter INITVAL_0B = 320'h0;
    parameter INITVAL_0C = 320'h0;
    parameter INITVAL_0D = 320'h0;
    parameter INITVAL_0E = 320'h0;
    parameter INITVAL_0F = 320'h0;
    parameter INITVAL_10 = 320'h0;
    parameter INITVAL_11 = 320'h0;
    parameter INITVAL_12 = 320'h0;
    parameter INITVAL_13 = 320'h0;
    parameter INITVAL_14 = 320'h0;
    parameter INITVAL_15 = 320'h0;
    parameter INITVAL_16 = 320'h0;
    parameter INITVAL_17 = 320'h0;
    parameter INITVAL_18 = 320'h0;
    parameter INITVAL_19 = 320'h0;
    parameter INITVAL_1A = 320'h0;
    parameter INITVAL_1B = 320'h0;
    parameter INITVAL_1C = 320'h0;
    parameter INITVAL_1D = 320'h0;
    parameter INITVAL_1E = 320'h0;
    parameter INITVAL_1F = 320'h0;
    parameter INITVAL_20 = 320'h0;
    parameter INITVAL_21 = 320'h0;
    parameter INITVAL_22 = 320'h0;
    parameter INITVAL_23 = 320'h0;
    parameter INITVAL_24 = 320'h0;
    parameter INITVAL_25 = 320'h0;
    parameter INITVAL_26 = 320'h0;
    parameter INITVAL_27 = 320'h0;
    parameter INITVAL_28 = 320'h0;
    parameter INITVAL_29 = 320'h0;
    parameter INITVAL_2A = 320'h0;
    parameter INITVAL_2B = 320'h0;
    parameter INITVAL_2C = 320'h0;
    parameter INITVAL_2D = 320'h0;
    parameter INITVAL_2E = 320'h0;
    parameter INITVAL_2F = 320'h0;
    parameter INITVAL_30 = 320'h0;
    parameter INITVAL_31 = 320'h0;
    parameter INITVAL_32 = 320'h0;
    parameter INITVAL_33 = 320'h0;
    parameter INITVAL_34 = 320'h0;
    parameter INITVAL_35 = 320'h0;
    parameter INITVAL_36 = 320'h0;
    parameter INITVAL_37 = 320'h0;
    parameter INITVAL_38 = 320'h0;
    parameter INITVAL_39 = 320'h0;
    parameter INITVAL_3A = 320'h0;
    parameter INITVAL_3B = 320'h0;
    parameter INITVAL_3C = 320'h0;
    parameter INITVAL_3D = 320'h0;
    parameter INITVAL_3E = 320'h0;
    parameter INITVAL_3F = 320'h0;

    wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    wire [35:0] data_in = {dib, dia};
    wire        wide = DATA_WIDTH_A == 36;
    wire        narrow = DATA_WIDTH_A < 9;

    initial
        if (DATA_WIDTH_A != DATA_WIDTH_B || (DATA_WIDTH_A != 1 && DATA_WIDTH_A != 2 && DATA_WIDTH_A != 4 &&
            DATA_WIDTH_A != 9 && DATA_WIDTH_A != 18 && DATA_WIDTH_A != 36) ||
            REGMODE_A != "NOREG" || REGMODE_B != "NOREG" || CSDECODE_A != "0b000" || CSDECODE_B != "0b000" ||
            CLKAMUX != "CLKA" || CLKBMUX != "CLKB") begin
            $display("FATAL DP16KD %m: width %0d/%0d or register, select or clock setting not modelled",
                     DATA_WIDTH_A, DATA_WIDTH_B);
            $finish;
        end

    function [319:0] initval(input [7:0] index);
        case (index)
            8'h00: initval = INITVAL_00;
            8'h01: initval = INITVAL_01;
            8'h02: initval = INITVAL_02;
            8'h03: initval = INITVAL_03;
            8'h04: initval = INITVAL_04;
            8'h05: initval = INITVAL_05;
            8'h06: initval = INITVAL_06;
            8'h07: initval = INITVAL_07;
            8'h08: initval = INITVAL_08;
            8'h09: initval = INITVAL_09;
            8'h0A: initval = INITVAL_0A;
            8'h0B: initval = INITVAL_0B;
            8'h0C: initval = INITVAL_0C;
            8'h0D: initval = INITVAL_0D;
            8'h0E: initval = INITVAL_0E;
            8'h0F: initval = INITVAL_0F;
            8'h10: initval = INITVAL_10;
            8'h11: initval = INITVAL_11;
            8'h12: initval = INITVAL_12;
            8'h13: initval = INITVAL_13;
            8'h14: initval = INITVAL_14;
            8'h15: initval = INITVAL_15;
            8'h16: initval = INITVAL_16;
            8'h17: initval = INITVAL_17;
            8'h18: initval = INITVAL_18;
            8'h19: initval = INITVAL_19;
            8'h1A: initval = INITVAL_1A;
            8'h1B: initval = INITVAL_1B;
            8'h1C: initval = INITVAL_1C;
            8'h1D: initval = INITVAL_1D;
            8'h1E: initval = INITVAL_1E;
            8'h1F: initval = INITVAL_1F;
            8'h20: initval = INITVAL_20;
            8'h21: initval = INITVAL_21;
            8'h22: initval = INITVAL_22;
            8'h23: initval = INITVAL_23;
            8'h24: initval = INITVAL_24;
            8'h25: initval = INITVAL_25;
            8'h26: initval = INITVAL_26;
            8'h27: initval = INITVAL_27;
            8'h28: initval = INITVAL_28;
            8'h29: initval = INITVAL_29;
            8'h2A: initval = INITVAL_2A;
            8'h2B: initval = INITVAL_2B;
            8'h2C: initval = INITVAL_2C;
            8'h2D: initval = INITVAL_2D;
            8'h2E: initval = INITVAL_2E;
            8'h2F: initval = INITVAL_2F;
            8'h30: initval = INITVAL_30;
            8'h31: initval = INITVAL_31;
            8'h32: initval = INITVAL_32;
            8'h33: initval = INITVAL_33;
            8'h34: initval = INITVAL_34;
            8'h35: initval = INITVAL_35;
            8'h36: initval = INITVAL_36;
            8'h37: initval = INITVAL_37;
            8'h38: initval = INITVAL_38;
            8'h39: initval = INITVAL_39;
            8'h3A: initval = INITVAL_3A;
            8'h3B: initval = INITVAL_3B;
            8'h3C: initval = INITVAL_3C;
            8'h3D: initval = INITVAL_3D;
            8'h3E: initval = INITVAL_3E;
            8'h3F: initval = INITVAL_3F;
            default: initval = 320'h0;
        endcase
    endfunction

    reg [8:0] memory [0:2047];
    integer k;
    reg [319:0] slice;
    initial
        for (k = 0; k < 2048; k = k + 1) begin
            slice = initval(k / 32);
            memory[k] = slice[((k / 2) % 16) * 20 + (k % 2) * 9 +: 9];
            if (DATA_WIDTH_A < 9 && memory[k] != 9'd0) begin
                $display("FATAL DP16KD %m: contents of a %0d-bit form not modelled", DATA_WIDTH_A);
                $finish;
            end
        end

    // narrow forms: an element sits in the byte that ADx13..ADx3 select
    localparam [8:0] NARROW_MASK = DATA_WIDTH_A == 1 ? 9'h001 : DATA_WIDTH_A == 2 ? 9'h003 : 9'h00F;

    function [10:0] narrow_byte(input [13:0] address);
        narrow_byte = address[13:3];
    endfunction

    function [2:0] narrow_bit(input [13:0] address);
        case (DATA_WIDTH_A)
            1: narrow_bit = address[2:0];
            2: narrow_bit = {address[2:1], 1'b0};
            default: narrow_bit = {address[2], 2'b00};
        endcase
    endfunction

    function [35:0] narrow_read(input [13:0] address);
        narrow_read = {27'd0, (memory[narrow_byte(address)] >> narrow_bit(address)) & NARROW_MASK};
    endfunction

    // first byte and byte count of a port's word, and its byte enables
    function [10:0] first_byte(input [13:0] address);
        case (DATA_WIDTH_A)
            36: first_byte = {address[13:5], 2'b00};
            18: first_byte = {address[13:4], 1'b0};
            default: first_byte = address[13:3];
        endcase
    endfunction

    function [3:0] enables(input [13:0] address, input write);
        case (DATA_WIDTH_A)
            36: enables = write ? address[3:0] : 4'b0000;
            18: enables = write ? {2'b00, address[1:0]} : 4'b0000;
            default: enables = {3'b000, write};
        endcase
    endfunction

    function [35:0] read_word(input [10:0] first);
        read_word = {memory[first + 3], memory[first + 2], memory[first + 1], memory[first]};
    endfunction

    // writes; port A only in the 36-bit form
    wire        select_a = {CSA2, CSA1, CSA0} == 3'b000;
    wire        select_b = {CSB2, CSB1, CSB0} == 3'b000;
    wire [10:0] byte_a = first_byte(ada);
    wire [10:0] byte_b = first_byte(adb);
    wire [3:0]  enable_a = CEA && select_a && !narrow ? enables(ada, WEA) : 4'b0000;
    wire [3:0]  enable_b = CEB && select_b && !wide && !narrow ? enables(adb, WEB) : 4'b0000;
    wire [35:0] data_b = {18'd0, dib};

    always @(posedge CLKA) begin
        if (enable_a[0]) memory[byte_a] <= data_in[8:0];
        if (enable_a[1]) memory[byte_a + 1] <= data_in[17:9];
        if (enable_a[2]) memory[byte_a + 2] <= data_in[26:18];
        if (enable_a[3]) memory[byte_a + 3] <= data_in[35:27];
        if (narrow && CEA && select_a && WEA)
            memory[narrow_byte(ada)] <= (memory[narrow_byte(ada)] & ~(NARROW_MASK << narrow_bit(ada)))
                                      | (({5'd0, dia[3:0]} & NARROW_MASK) << narrow_bit(ada));
    end

    always @(posedge CLKB) begin
        if (enable_b[0]) memory[byte_b] <= data_b[8:0];
        if (enable_b[1]) memory[byte_b + 1] <= data_b[17:9];
        if (narrow && CEB && select_b && WEB)
            memory[narrow_byte(adb)] <= (memory[narrow_byte(adb)] & ~(NARROW_MASK << narrow_bit(adb)))
                                      | (({5'd0, dib[3:0]} & NARROW_MASK) << narrow_bit(adb));
    end

    // read latches, cleared by RST
    reg [35:0] out_a, out_b;
    wire async_a = RESETMODE == "ASYNC" && RSTA;
    wire async_b = RESETMODE == "ASYNC" && RSTB;

    function [35:0] merged(input [35:0] old, input [35:0] data, input [3:0] enable);
        merged = {enable[3] ? data[35:27] : old[35:27], enable[2] ? data[26:18] : old[26:18],
                  enable[1] ? data[17:9] : old[17:9], enable[0] ? data[8:0] : old[8:0]};
    endfunction

    always @(posedge CLKA or posedge async_a)
        if (async_a || RSTA)
            out_a <= 36'd0;
        else if (CEA && select_a && narrow) begin
            if (WEA && WRITEMODE_A == "WRITETHROUGH")
                out_a <= {32'd0, dia[3:0]} & {27'd0, NARROW_MASK};
            else if (!WEA || WRITEMODE_A == "READBEFOREWRITE")
                out_a <= narrow_read(ada);
        end else if (CEA && select_a && !wide) begin
            if (WEA && WRITEMODE_A == "WRITETHROUGH")
                out_a <= merged(read_word(byte_a), data_in, enable_a);
            else if (!WEA || WRITEMODE_A == "READBEFOREWRITE")
                out_a <= read_word(byte_a);
        end

    always @(posedge CLKB or posedge async_b)
        if (async_b || RSTB)
            out_b <= 36'd0;
        else if (CEB && select_b && narrow) begin
            if (WEB && WRITEMODE_B == "WRITETHROUGH")
                out_b <= {32'd0, dib[3:0]} & {27'd0, NARROW_MASK};
            else if (!WEB || WRITEMODE_B == "READBEFOREWRITE")
                out_b <= narrow_read(adb);
        end else if (CEB && select_b) begin
            if (WEB && !wide && WRITEMODE_B == "WRITETHROUGH")
                out_b <= merged(read_word(byte_b), data_b, enable_b);
            else if (!WEB || wide || WRITEMODE_B == "READBEFOREWRITE")
                out_b <= read_word(byte_b);
        end

    wire [17:0] doa = wide ? out_b[17:0] : DATA_WIDTH_A == 18 ? out_a[17:0] : narrow ? {14'd0, out_a[3:0]} : {9'd0, out_a[8:0]};
    wire [17:0] dob = wide ? out_b[35:18] : DATA_WIDTH_B == 18 ? out_b[17:0] : narrow ? {14'd0, out_b[3:0]} : {9'd0, out_b[8:0]};
    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = doa;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = dob;
endmodule
