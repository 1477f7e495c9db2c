// Domain reset: asserted at once, released on the second clock edge after
// the request goes away.
module reset_sync (
  input  clk,
  input  arst,
  output rst
);

  reg [1:0] stage;

  always @(posedge clk or posedge arst)
    if (arst)
      stage <= 2'b11;
    else
      stage <= {stage[0], 1'b0};

  assign rst = stage[1];

endmodule
