// Small test design for the flash file check: a 4-bit counter
module test_a (
    input  wire       clk_25m,
    output reg  [3:0] led
);
    always @(posedge clk_25m)
        led <= led + 4'd1;
endmodule
