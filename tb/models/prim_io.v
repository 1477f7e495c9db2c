// Behavioural model of the ECP5 bidirectional I/O cell for simulation
module BB (input I, input T, output O, inout B);
    assign B = T ? 1'bz : I;
    assign O = B;
endmodule
