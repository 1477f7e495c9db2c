// filter_top driven from pairs.hex and kernel.hex, every output entry to out.txt
`timescale 1ns / 1ps
module tb_filter;
    parameter CHANNELS = 48;
    parameter PAD = 8;
    parameter FFT_LOG2 = 6;
    parameter FLOP_DEPTH = 15;
    parameter BLOCK_DEPTH = 63;
    parameter PAIRS = 4;
    parameter WORDS = 4 * PAIRS + PAIRS * CHANNELS;
    parameter TIMEOUT = 200000;
    parameter TWIDDLE_DIR = "rtl/filter";
    parameter RESET_AT = 0;

    localparam N = 1 << FFT_LOG2;

    reg clk = 0;
    always #5 clk = ~clk;

    // pair record: control word, tag a, tag b, pair number, then {a, b} per channel.
    // Control: [0] row b present, [1] gaps in flt_valid, [31:8] idle cycles before the start
    reg [31:0] pairs [0:WORDS-1];
    reg [31:0] kernel [0:4*N-1];

    reg         rst = 1;
    reg         probe = 0;
    reg         flt_start = 0, flt_b_valid = 0, flt_valid = 0;
    reg  [31:0] flt_tag_a = 0, flt_tag_b = 0;
    reg  [15:0] flt_a = 0, flt_b = 0;
    reg  [3:0]  flt_row_a = 0, flt_row_b = 0;
    reg         flt_clip_a = 0, flt_clip_b = 0;
    wire        sat_valid, sat_flag;
    wire [3:0]  sat_row;
    wire [99:0] sat_counts;
    wire        flt_ready;
    reg         tbl_we = 0;
    reg  [11:0] tbl_addr = 0;
    reg  [31:0] tbl_data = 0;
    wire        out_start, out_valid, out_last;
    wire [31:0] out_tag, out_data;

    filter_top #(.CHANNELS(CHANNELS), .PAD(PAD), .FFT_LOG2(FFT_LOG2), .TWIDDLE_DIR(TWIDDLE_DIR), .FLOP_DEPTH(FLOP_DEPTH), .BLOCK_DEPTH(BLOCK_DEPTH)) dut (
        .clk(clk), .rst(rst),
        .flt_start(flt_start | probe), .flt_tag_a(probe ? 32'hdead_beef : flt_tag_a),
        .flt_tag_b(probe ? 32'hdead_beef : flt_tag_b), .flt_b_valid(flt_b_valid | probe),
        .flt_valid(flt_valid), .flt_a(flt_a), .flt_b(flt_b), .flt_ready(flt_ready),
        .flt_row_a(flt_row_a), .flt_row_b(flt_row_b), .flt_clip_a(flt_clip_a), .flt_clip_b(flt_clip_b),
        .out_start(out_start), .out_tag(out_tag), .out_valid(out_valid), .out_data(out_data),
        .out_last(out_last),
        .sat_valid(sat_valid), .sat_row(sat_row), .sat_flag(sat_flag), .sat_counts(sat_counts),
        .tbl_we(tbl_we), .tbl_addr(tbl_addr), .tbl_data(tbl_data)
    );

    integer out_file, cycle = 0, pair, sample, base, idle, k, part;
    integer busy_forward = 0, busy_multiply = 0, busy_inverse = 0, busy_send = 0;
    reg [31:0] control, noise;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!rst) begin
            busy_forward  <= busy_forward + dut.fwd_run;
            busy_multiply <= busy_multiply + dut.cmac_run;
            busy_inverse  <= busy_inverse + dut.inv_run;
            busy_send     <= busy_send + dut.send_run;
        end
        if (out_start)
            $fwrite(out_file, "S %0d %08x\n", cycle, out_tag);
        if (out_valid)
            $fwrite(out_file, "D %08x %0d\n", out_data, out_last);
        // clamp report: row, flag, then correction, forward, kernel, inverse and stored counts
        if (sat_valid)
            $fwrite(out_file, "C %0d %0d %0d %0d %0d %0d %0d\n", sat_row, sat_flag, sat_counts[19:0],
                    sat_counts[39:20], sat_counts[59:40], sat_counts[79:60], sat_counts[99:80]);
        if (sat_valid !== out_last)
            $fwrite(out_file, "E clamp report not with out_last at cycle %0d\n", cycle);
        if (out_start && out_valid)
            $fwrite(out_file, "E start and valid together\n");
        if (flt_ready === 1'bx || out_start === 1'bx || out_valid === 1'bx || out_last === 1'bx)
            $fwrite(out_file, "E unknown control output at cycle %0d\n", cycle);
        if (rst && (flt_ready !== 1'b0 || out_start !== 1'b0 || out_valid !== 1'b0 || out_last !== 1'b0))
            $fwrite(out_file, "E port active in reset at cycle %0d\n", cycle);
        if (cycle == TIMEOUT) begin
            $fwrite(out_file, "E timeout\n");
            $fclose(out_file);
            $finish;
        end
    end

    // Reset in mid-traffic, then a start in the first cycle after it ends,
    // which must not be taken because flt_ready is still low.
    initial begin
        if (RESET_AT > 0) begin
            wait (cycle == RESET_AT);
            #1;
            rst = 1;
            $fwrite(out_file, "R %0d\n", cycle);
            repeat (4) @(posedge clk);
            #1;
            rst = 0;
            probe = 1;
            @(posedge clk);
            #1;
            probe = 0;
        end
    end

    initial begin
        $readmemh("pairs.hex", pairs);
        $readmemh("kernel.hex", kernel);
        out_file = $fopen("out.txt", "w");
        noise = 32'h1234_5678;

        repeat (3) @(posedge clk);
        rst <= 0;

        // kernel spectra, partition p at 1024 p + k
        for (part = 0; part < 4; part = part + 1)
            for (k = 0; k < N; k = k + 1) begin
                @(posedge clk);
                tbl_we   <= 1;
                tbl_addr <= 1024 * part + k;
                tbl_data <= kernel[N * part + k];
            end
        @(posedge clk);
        tbl_we <= 0;

        base = 0;
        for (pair = 0; pair < PAIRS; pair = pair + 1) begin
            control = pairs[base];
            for (idle = 0; idle < control[31:8]; idle = idle + 1)
                @(posedge clk);
            // look at flt_ready after the edge has settled
            #1;
            while (!flt_ready) begin
                @(posedge clk);
                #1;
            end
            $fwrite(out_file, "P %0d\n", cycle);
            flt_start   <= 1;
            flt_tag_a   <= pairs[base + 1];
            flt_tag_b   <= pairs[base + 2];
            flt_b_valid <= control[0];
            flt_row_a   <= 2 * pair;
            flt_row_b   <= 2 * pair + 1;
            @(posedge clk);
            flt_start <= 0;
            sample = 0;
            while (sample < CHANNELS) begin
                noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
                if (control[1] && noise[2:0] == 0) begin
                    flt_valid <= 0;
                    flt_a     <= noise[15:0];
                end else begin
                    flt_valid <= 1;
                    flt_a     <= pairs[base + 4 + sample][31:16];
                    // a clamp mark on every odd sample, to be counted
                    flt_clip_a <= pairs[base + 4 + sample][16];
                    flt_clip_b <= control[0] ? pairs[base + 4 + sample][0] : noise[7];
                    // junk on b when the row is absent, which the filter must ignore
                    flt_b     <= control[0] ? pairs[base + 4 + sample][15:0] : noise[31:16];
                    sample = sample + 1;
                end
                @(posedge clk);
            end
            flt_valid <= 0;
            base = base + 4 + CHANNELS;
        end

        // drain
        while (dut.fwd_run || dut.cmac_run || dut.inv_run || dut.send_run || dut.in_full
               || dut.spectra_full || dut.products_full || dut.out_full)
            @(posedge clk);
        repeat (8) @(posedge clk);
        $fwrite(out_file, "B %0d %0d %0d %0d %0d\n", cycle, busy_forward, busy_multiply,
                busy_inverse, busy_send);
        $fwrite(out_file, "F\n");
        $fclose(out_file);
        $finish;
    end
endmodule
