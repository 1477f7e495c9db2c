// Transform alone: FRAMES frames back to back from fft_in.hex, output to fft_out.txt
`timescale 1ns / 1ps
module tb_fft;
    parameter LOG2N = 6;
    parameter FRAMES = 4;
    parameter UNSCALED = 0;
    parameter TWIDDLE_DIR = "rtl/filter";
    parameter FLOP_DEPTH = 15;
    parameter BLOCK_DEPTH = 63;

    `include "filter_fft.vh"

    localparam N = 1 << LOG2N;
    localparam LATENCY = fft_latency(LOG2N);
    localparam TOTAL = FRAMES * N;

    reg clk = 0;
    always #5 clk = ~clk;

    reg [35:0] samples [0:TOTAL-1];
    reg [31:0] cycle = 0;
    wire [31:0] in_count = cycle;
    wire [31:0] out_count = cycle - LATENCY;
    wire [35:0] sample = (cycle < TOTAL) ? samples[cycle] : 36'd0;

    wire signed [17:0] out_re, out_im;
    wire [LOG2N-1:0]   table_address;
    reg  [35:0]        table_entry;
    integer file;

    // the first stage pair's table, which filter_top holds beyond 512 entries
    localparam [31:0] DIGITS = {fft_digit(N / 1000), fft_digit(N / 100), fft_digit(N / 10), fft_digit(N)};
    reg [35:0] twiddle [0:3*N/4-1];

    initial $readmemh({TWIDDLE_DIR, "/twiddle_", DIGITS, ".hex"}, twiddle);

    always @(posedge clk)
        table_entry <= twiddle[table_address];

    wire [5:0] events;
    integer    event_total = 0;

    // the event registers start unknown, and no sample reaches a clamp in the first cycles
    always @(posedge clk)
        if (cycle >= 8)
            event_total <= event_total + events;

    filter_fft #(.LOG2N(LOG2N), .UNSCALED(UNSCALED), .TWIDDLE_DIR(TWIDDLE_DIR), .FRAMES(FRAMES), .FLOP_DEPTH(FLOP_DEPTH), .BLOCK_DEPTH(BLOCK_DEPTH)) dut (
        .clk(clk),
        .in_index(in_count[LOG2N-1:0]),
        .in_run(1'b1),
        .in_step(in_count[LOG2N+2:0]),
        .events(events),
        .in_re(sample[35:18]),
        .in_im(sample[17:0]),
        .out_re(out_re),
        .out_im(out_im),
        .table_address(table_address),
        .table_entry(table_entry)
    );

    initial begin
        $readmemh("fft_in.hex", samples);
        file = $fopen("fft_out.txt", "w");
    end

    always @(posedge clk) begin
        if (cycle >= LATENCY && out_count < TOTAL)
            $fwrite(file, "D %0d %0d\n", out_re, out_im);
        cycle <= cycle + 1;
        // the clamp events trail the last output by a few cycles
        if (cycle == LATENCY + TOTAL + 8) begin
            $fwrite(file, "V %0d\n", event_total);
            $fwrite(file, "F\n");
            $fclose(file);
            $finish;
        end
    end
endmodule
