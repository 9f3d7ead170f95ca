// Core-domain reset

module kdsp_core_reset (
  input  logic clk,
  input  logic async_rst_n,
  input  logic scan_mode,
  output logic rst_n,
  output logic memory_hold
);

  logic request_n;
  logic hold_q;
  logic reset_n_q;

  // sample the pin on clk, in both directions
  kdsp_sync #(
    .WIDTH(1)
  ) u_pin_sync (
    .clk     (clk),
    .rst_n   (1'b1),
    .async_in(async_rst_n),
    .sync_out(request_n)
  );

  // Hold the banks idle for one cycle before the reset is asserted. The
  // registers that drive a bank's address, data and write enable then clear
  // while its A_MEN is held low from a flop without reset. Once the banks are
  // held, the reset follows even if the request has gone again.
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      hold_q <= ~request_n;
      reset_n_q <= request_n;
    end else if (hold_q) begin
      reset_n_q <= 1'b0;
    end else begin
      hold_q <= ~request_n;
    end
  end

  assign memory_hold = hold_q;

  // scan controls the reset straight from its pin
  assign rst_n = scan_mode ? async_rst_n : reset_n_q;

endmodule
