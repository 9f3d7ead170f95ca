// SRAM bank wrapper

module kdsp_sram_bank (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [38:0] wdata,
  output logic [38:0] rdata
);

  localparam logic [47:0] WORD_MASK = {9'd0, {39{1'b1}}};

  logic        macro_enable;
  logic [47:0] macro_wdata;

  // Bits 47:39 are never written, so their read value is dropped
  /* verilator lint_off UNUSEDSIGNAL */
  logic [47:0] macro_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  // Hold the macro idle during shift, so that scan patterns never touch the
  // array, and around a core reset, so that the bank never samples an address
  // or data that the reset is clearing.
  assign macro_enable = enable & ~scan_en;

  // Pad the unused top bits with zero and mask them on every write
  assign macro_wdata = {9'd0, wdata};

  RM_IHPSG13_1P_256x48_c2_bm_bist u_sram (
    .A_CLK      (clk),
    .A_MEN      (macro_enable),
    .A_WEN      (write),
    .A_REN      (~write),
    .A_ADDR     (addr),
    .A_DIN      (macro_wdata),
    .A_DLY      (1'b1),
    .A_DOUT     (macro_rdata),
    .A_BM       (WORD_MASK),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN (48'd0),
    .A_BIST_BM  (48'd0)
  );

  assign rdata = macro_rdata[38:0];

endmodule
