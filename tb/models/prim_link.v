// Behavioural models of the ECP5 cells used by the link receiver
`timescale 1ps / 1ps

// Behavioural code: blocking updates, initial values and run-time delays are intended.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off ZERODLY */

// Edge clock gate. STOP is taken on the falling edge, so the output never
// gives a short pulse.
module ECLKSYNCB (
    input  ECLKI,
    input  STOP,
    output ECLKO
);
    reg stopped = 1'b1;

    always @(negedge ECLKI)
        stopped <= STOP;

    assign ECLKO = ECLKI & ~stopped;
endmodule

// Clock divider, divide by two only. The output is low while RST is high and
// rises on the second ECLK rising edge after RST falls.
module CLKDIVF (
    input  CLKI,
    input  RST,
    input  ALIGNWD,
    output CDIVX
);
    parameter GSR = "DISABLED";
    parameter DIV = "2.0";

    reg divided = 1'b0;

    initial begin
        #1;
        if (DIV != "2.0") begin
            $display("FATAL CLKDIVF model: only DIV 2.0 is modelled");
            $finish;
        end
    end

    always @(posedge CLKI or posedge RST)
        if (RST)
            divided <= 1'b0;
        else
            divided <= ~divided;

    assign CDIVX = divided;
endmodule

// Input delay line of 128 taps, STEP_PS each, or +delayf_step_ps=N (the step
// is assumed, not a data-sheet figure). LOADN low loads DEL_VALUE, and each
// rising edge of MOVE steps once, up for DIRECTION low and down for
// DIRECTION high. CFLAG is high at either end.
module DELAYF (
    input  A,
    input  LOADN,
    input  MOVE,
    input  DIRECTION,
    output reg Z,
    output CFLAG
);
    parameter DEL_MODE = "USER_DEFINED";
    parameter DEL_VALUE = 0;
    parameter STEP_PS = 25;

    integer tap = DEL_VALUE;
    integer step_ps = STEP_PS;

    initial
        if (!$value$plusargs("delayf_step_ps=%d", step_ps))
            step_ps = STEP_PS;

    always @(negedge LOADN)
        tap = DEL_VALUE;

    always @(posedge MOVE)
        if (LOADN) begin
            if (!DIRECTION && tap < 127)
                tap = tap + 1;
            else if (DIRECTION && tap > 0)
                tap = tap - 1;
        end

    assign CFLAG = tap == 0 || tap == 127;

    initial Z = 1'b0;

    always @(A)
        Z <= #(tap * step_ps) A;
endmodule

// Four-to-one input gearing. D is sampled on both ECLK edges, and each SCLK
// rising edge moves the last four samples to Q0..Q3, Q0 the oldest. A sample
// whose D changed less than WINDOW_PS before the edge is random, which gives
// the eye its edges.
module IDDRX2F (
    input      D,
    input      SCLK,
    input      ECLK,
    input      RST,
    input      ALIGNWD,
    output reg Q3,
    output reg Q2,
    output reg Q1,
    output reg Q0
);
    parameter GSR = "ENABLED";
    parameter WINDOW_PS = 150;

    reg [3:0] samples = 4'b0000;
    reg       sample;
    time      last_change = 0;
    integer   seed = 7;

    always @(D)
        last_change = $time;

    always @(posedge ECLK or negedge ECLK) begin
        sample = D;
        if ($time - last_change < WINDOW_PS)
            sample = $random(seed) % 2 != 0;
        samples <= {samples[2:0], sample};
    end

    initial {Q0, Q1, Q2, Q3} = 4'b0000;

    always @(posedge SCLK or posedge RST)
        if (RST)
            {Q0, Q1, Q2, Q3} <= 4'b0000;
        else
            {Q0, Q1, Q2, Q3} <= samples;
endmodule
