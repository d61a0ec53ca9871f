// Readout lanes of the block as a chip sees them, for timing on its Liberty views.
module gridiron_zse_chip (
  input  wire       clk_ro,
  output wire       lane_clk,
  output wire [3:0] lane_d
);

  gridiron_zse block (
    .clk_ro(clk_ro),
    .lane_clk(lane_clk),
    .lane_d(lane_d)
  );

endmodule
