// Sub-word store read-modify-write

module kdsp_dmem_rmw (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [1:0]       start_bank,
  input  logic [7:0]       start_index,
  input  logic [3:0]       start_be,
  input  logic [31:0]      start_wdata,
  input  logic [3:0][38:0] capture,
  output logic [3:0]       reserved,
  output logic [3:0]       writeback,
  output logic             active,
  output logic [7:0]       wb_index,
  output logic [38:0]      wb_word,
  output logic             rmw_ce,
  output logic             rmw_ue
);

  // Use an even-weight pattern, so a poisoned word never decodes as a single-bit error
  localparam logic [6:0] POISON = 7'b000_0011;

  logic        read_valid_q;
  logic [1:0]  read_bank_q;
  logic [7:0]  read_index_q;
  logic [3:0]  read_be_q;
  logic [31:0] read_wdata_q;

  logic        merge_valid_q;
  logic [1:0]  merge_bank_q;
  logic [7:0]  merge_index_q;
  logic [3:0]  merge_be_q;
  logic [31:0] merge_wdata_q;

  logic        ce_q;
  logic        ue_q;

  logic [38:0] old_word;
  logic [31:0] old_data;
  logic        old_corrected;
  logic        old_uncorrectable;
  logic [31:0] merged_data;
  logic [38:0] merged_word;

  // Track the store while its bank reads, then while the old word is merged
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_q  <= 1'b0;
      merge_valid_q <= 1'b0;
      ce_q          <= 1'b0;
      ue_q          <= 1'b0;
    end else begin
      read_valid_q  <= start;
      merge_valid_q <= read_valid_q;
      ce_q          <= merge_valid_q & old_corrected;
      ue_q          <= merge_valid_q & old_uncorrectable;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_bank_q  <= start_bank;
      read_index_q <= start_index;
      read_be_q    <= start_be;
      read_wdata_q <= start_wdata;
    end
    if (read_valid_q) begin
      merge_bank_q  <= read_bank_q;
      merge_index_q <= read_index_q;
      merge_be_q    <= read_be_q;
      merge_wdata_q <= read_wdata_q;
    end
  end

  // Reserve the bank on both edges after the read
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      reserved[bank]  = read_valid_q & (read_bank_q == 2'(bank));
      writeback[bank] = merge_valid_q & (merge_bank_q == 2'(bank));
    end
  end

  assign active = read_valid_q | merge_valid_q;

  // Correct the old word with a decoder of its own
  assign old_word = capture[merge_bank_q];

  /* verilator lint_off PINCONNECTEMPTY */
  kdsp_secded_dec u_dec (
    .word         (old_word),
    .data         (old_data),
    .error        (),
    .corrected    (old_corrected),
    .uncorrectable(old_uncorrectable)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Merge the new bytes
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      merged_data[8*lane +: 8] = merge_be_q[lane] ? merge_wdata_q[8*lane +: 8] : old_data[8*lane +: 8];
    end
  end

  kdsp_secded_enc u_enc (
    .data(merged_data),
    .word(merged_word)
  );

  // Keep an uncorrectable word uncorrectable
  assign wb_word  = {merged_word[38:32] ^ (old_uncorrectable ? POISON : 7'd0), merged_word[31:0]};
  assign wb_index = merge_index_q;
  assign rmw_ce   = ce_q;
  assign rmw_ue   = ue_q;

endmodule
