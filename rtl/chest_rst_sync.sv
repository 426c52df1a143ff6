// Reset synchronizer: asynchronous active-low pin in, synchronous active-high reset out
module chest_rst_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic released;

  // The kit's scan flops have no asynchronous reset, so entry takes two edges as well as exit.
  chest_sync u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (released)
  );

  assign rst = ~released & ~scan_mode;

endmodule
