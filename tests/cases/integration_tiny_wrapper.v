// Wrapper of the tiny block for the integration check's tests.
module tiny_wrapper (
  input        clk,
  input  [1:0] data_in,
  output       data_out
);

  tiny_block u_block (
    .clk      (clk),
    .data_in  (data_in),
    .data_out (data_out)
  );

endmodule
