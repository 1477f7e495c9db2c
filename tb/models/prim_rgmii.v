// Behavioural models of the ECP5 DDR I/O cells used by the RGMII interface
`timescale 1ns / 1ps

// Q0 is D at a rising edge and Q1 is D at the falling edge after it. Both
// appear together on the next rising edge.
module IDDRX1F (input D, input SCLK, input RST, output reg Q0, output reg Q1);
    parameter GSR = "ENABLED";

    reg rise, fall;

    always @(posedge SCLK) rise <= D;
    always @(negedge SCLK) fall <= D;

    always @(posedge SCLK or posedge RST)
        if (RST) begin
            Q0 <= 1'b0;
            Q1 <= 1'b0;
        end else begin
            Q0 <= rise;
            Q1 <= fall;
        end
endmodule

// D0 and D1 are taken on a rising edge. Q is D0 while SCLK is high and D1
// while it is low, one cycle after they were taken.
module ODDRX1F (input SCLK, input RST, input D0, input D1, output Q);
    parameter GSR = "ENABLED";

    reg first, second, second_low;

    always @(posedge SCLK or posedge RST)
        if (RST) begin
            first  <= 1'b0;
            second <= 1'b0;
        end else begin
            first  <= D0;
            second <= D1;
        end

    always @(negedge SCLK or posedge RST)
        if (RST)
            second_low <= 1'b0;
        else
            second_low <= second;

    assign Q = SCLK ? first : second_low;
endmodule
