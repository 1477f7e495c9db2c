// Second flash test design: a counter reading an initialised block RAM
module test_b (
    input  wire       clk_25m,
    output reg  [3:0] led
);
    reg [9:0]  address;
    reg [15:0] data;
    reg [15:0] pattern [0:1023];

    integer i;
    initial
        for (i = 0; i < 1024; i = i + 1)
            pattern[i] = i * 16'd40503;

    always @(posedge clk_25m) begin
        address <= address + 10'd1;
        data <= pattern[address];
        led <= data[15:12] ^ data[3:0];
    end
endmodule
