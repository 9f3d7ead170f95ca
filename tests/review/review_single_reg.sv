// Unvoted stand-in for a voted register

module review_single_reg #(
  parameter int              WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] copy_a_q;
  logic [WIDTH-1:0] copy_b_q;
  logic [WIDTH-1:0] copy_c_q;

  // drive the output from one flop alone
  assign q = copy_a_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_a_q <= RESET_VALUE;
      copy_b_q <= RESET_VALUE;
      copy_c_q <= RESET_VALUE;
    end else begin
      copy_a_q <= d;
      copy_b_q <= d;
      copy_c_q <= d;
    end
  end

endmodule
