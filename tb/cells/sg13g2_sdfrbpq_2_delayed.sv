// Scan flop with a delayed output

`timescale 1ns / 10ps

module sg13g2_sdfrbpq_2_delayed (
  output wire Q,
  input  wire CLK,
  input  wire D,
  input  wire RESET_B,
  input  wire SCD,
  input  wire SCE
);

  wire cell_q;

  sg13g2_sdfrbpq_2 u_cell (
    .Q      (cell_q),
    .CLK    (CLK),
    .D      (D),
    .RESET_B(RESET_B),
    .SCD    (SCD),
    .SCE    (SCE)
  );

  // The kit's model has no clock-to-output delay, and a flop behind a clock gate sees its edge some delta
  // cycles after an ungated one. Delay Q by 0.1 ns so that such a flop still samples the old value.
  assign #0.1 Q = cell_q;

endmodule
