// Behavioural model of the ECP5 configuration clock cell
`timescale 1ns / 1ps

// USRMCLK has no output port, because it drives the dedicated configuration
// clock pin. The model gives that pin as the net mclk, which a flash model
// reaches by hierarchical name, and floats it while USRMCLKTS is high.
module USRMCLK (input USRMCLKI, input USRMCLKTS);
    wire mclk = USRMCLKTS ? 1'bz : USRMCLKI;
endmodule
