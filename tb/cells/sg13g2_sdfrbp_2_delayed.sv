// Scan flop with delayed outputs

`timescale 1ns / 10ps

module sg13g2_sdfrbp_2_delayed (
  output wire Q,
  output wire Q_N,
  input  wire CLK,
  input  wire D,
  input  wire RESET_B,
  input  wire SCD,
  input  wire SCE
);

  wire cell_q;
  wire cell_q_n;

  sg13g2_sdfrbp_2 u_cell (
    .Q      (cell_q),
    .Q_N    (cell_q_n),
    .CLK    (CLK),
    .D      (D),
    .RESET_B(RESET_B),
    .SCD    (SCD),
    .SCE    (SCE)
  );

  // Delay both outputs past the gated clocks' delta cycles, as in sg13g2_sdfrbpq_1_delayed
  assign #0.1 Q = cell_q;
  assign #0.1 Q_N = cell_q_n;

endmodule
