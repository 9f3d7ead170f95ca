// Three-way bitwise majority voter

module kdsp_vote #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] copy_a,
  input  logic [WIDTH-1:0] copy_b,
  input  logic [WIDTH-1:0] copy_c,
  output logic [WIDTH-1:0] voted,
  output logic             mismatch,
  output logic [2:0]       minority
);

  assign voted = (copy_a & copy_b) | (copy_b & copy_c) | (copy_a & copy_c);

  // a copy is in the minority where it differs from the vote
  assign minority[0] = |(copy_a ^ voted);
  assign minority[1] = |(copy_b ^ voted);
  assign minority[2] = |(copy_c ^ voted);

  assign mismatch = |minority;

endmodule
