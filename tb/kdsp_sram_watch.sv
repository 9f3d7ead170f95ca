// SRAM input timing watch

`timescale 1ns / 1ps

package kdsp_sram_watch_pkg;
  int violations = 0;
endpackage

// A macro input that moves away from a clock edge, in a cycle that starts or
// ends with the macro enabled, may break its setup or hold. In a zero-delay
// simulation every input driven from clk flops moves exactly at the edge, so
// such a move can only come from an asynchronous event (a reset pin).
module kdsp_sram_watch (
  input wire        A_CLK,
  input wire        A_MEN,
  input wire        A_WEN,
  input wire        A_REN,
  input wire [7:0]  A_ADDR,
  input wire [47:0] A_DIN,
  input wire [47:0] A_BM
);

  realtime edge_time = -1.0;
  realtime moved_time = 0.0;
  bit      moved = 0;
  bit      enabled = 0;

  // judge the cycle that ends at this edge
  always @(posedge A_CLK) begin
    if (moved && (enabled || A_MEN !== 1'b0)) begin
      kdsp_sram_watch_pkg::violations++;
      $display("FAIL: %m: inputs moved at %0.3f ns, off the clock edge, in a cycle with the macro enabled",
               moved_time);
    end
    moved = 0;
    enabled = (A_MEN !== 1'b0);
    edge_time = $realtime;
  end

  // note a move away from the edge
  always @(A_MEN or A_WEN or A_REN or A_ADDR or A_DIN or A_BM) begin
    if ($realtime > 0.0 && $realtime != edge_time && !moved) begin
      moved = 1;
      moved_time = $realtime;
    end
  end

endmodule
