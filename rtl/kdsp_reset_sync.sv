// Reset synchronizer

module kdsp_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic stage1_q;
  logic stage2_q;

  // assert at once, release after two edges
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // scan controls the reset straight from its pin
  assign rst_n = scan_mode ? async_rst_n : stage2_q;

endmodule
