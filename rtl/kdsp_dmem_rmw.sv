// Sub-word store read-modify-write

module kdsp_dmem_rmw (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             read_valid,
  input  logic [1:0]       read_bank,
  input  logic [7:0]       read_index,
  input  logic [3:0]       read_be,
  input  logic [31:0]      read_wdata,
  input  logic [3:0][38:0] capture,
  output logic [3:0]       reserved,
  output logic [3:0]       writeback,
  output logic             active,
  output logic [7:0]       wb_index,
  output logic [38:0]      wb_word,
  output logic             done,
  output logic [9:0]       done_addr,
  output logic             rmw_ce,
  output logic             rmw_ue
);

  // Use an even-weight pattern, so a poisoned word never decodes as a single-bit error
  localparam logic [6:0] POISON = 7'b000_0011;

  logic        merge_valid_q;
  logic [1:0]  merge_bank_q;
  logic [7:0]  merge_index_q;
  logic [3:0]  merge_be_q;
  logic [31:0] merge_wdata_q;

  logic [3:0]  write_bank_q;
  logic [1:0]  write_bank_number_q;
  logic [7:0]  write_index_q;
  logic [38:0] write_word_q;

  logic        done_q;
  logic [9:0]  done_addr_q;

  logic        ce_q;
  logic        ue_q;

  logic [38:0] old_word;
  logic [38:0] old_check_word;
  logic [6:0]  old_syndrome;
  logic [31:0] old_flip;
  logic        old_corrected;
  logic        old_uncorrectable;
  logic [31:0] kept_flip;
  logic [31:0] merged_raw;
  logic [38:0] raw_word;
  logic [38:0] merged_word;

  // Track the store through merge, write-back and the edge after it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_valid_q <= 1'b0;
      write_bank_q  <= 4'd0;
      done_q        <= 1'b0;
      ce_q          <= 1'b0;
      ue_q          <= 1'b0;
    end else begin
      merge_valid_q <= read_valid;
      for (int bank = 0; bank < 4; bank++) begin
        write_bank_q[bank] <= merge_valid_q & (merge_bank_q == 2'(bank));
      end
      done_q        <= |write_bank_q;
      ce_q          <= merge_valid_q & old_corrected;
      ue_q          <= merge_valid_q & old_uncorrectable;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      merge_bank_q  <= read_bank;
      merge_index_q <= read_index;
      merge_be_q    <= read_be;
      merge_wdata_q <= read_wdata;
    end
    // Register the merged word, so that the write-back leaves from a flop.
    // An uncorrectable old word stays uncorrectable.
    if (merge_valid_q) begin
      write_bank_number_q <= merge_bank_q;
      write_index_q       <= merge_index_q;
      write_word_q        <= {merged_word[38:32] ^ (old_uncorrectable ? POISON : 7'd0), merged_word[31:0]};
    end
    done_addr_q <= {write_bank_number_q, write_index_q};
  end

  // Reserve the bank on the two edges after the read, write it back at the third
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      reserved[bank] = (read_valid & (read_bank == 2'(bank))) | (merge_valid_q & (merge_bank_q == 2'(bank)));
    end
  end

  assign writeback = write_bank_q;
  assign active    = read_valid | merge_valid_q | (|write_bank_q);

  // Find the old word's syndrome
  assign old_word = capture[merge_bank_q];

  kdsp_secded_enc u_old_check (
    .data(old_word[31:0]),
    .word(old_check_word)
  );

  assign old_syndrome = old_word[38:32] ^ old_check_word[38:32];

  // Decode the syndrome alone. A zero data word with the syndrome as its check bits has that
  // syndrome, so the decoder's data output is the correction mask.
  /* verilator lint_off PINCONNECTEMPTY */
  kdsp_secded_dec u_dec (
    .word         ({old_syndrome, 32'h0000_0000}),
    .data         (old_flip),
    .error        (),
    .corrected    (old_corrected),
    .uncorrectable(old_uncorrectable)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Merge the new bytes into the raw old word
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      merged_raw[8*lane +: 8] = merge_be_q[lane] ? merge_wdata_q[8*lane +: 8] : old_word[8*lane +: 8];
      kept_flip[8*lane +: 8]  = merge_be_q[lane] ? 8'h00 : old_flip[8*lane +: 8];
    end
  end

  // Encode the raw merge beside the decoder, then correct data and check bits.
  // The code is linear and a flipped data bit's column equals the syndrome, so the result equals the
  // encoded corrected merge, without a second parity tree behind the syndrome.
  kdsp_secded_enc u_enc (
    .data(merged_raw),
    .word(raw_word)
  );

  assign merged_word = {raw_word[38:32] ^ (old_syndrome & {7{|kept_flip}}), merged_raw ^ kept_flip};

  assign wb_word   = write_word_q;
  assign wb_index  = write_index_q;
  assign done      = done_q;
  assign done_addr = done_addr_q;
  assign rmw_ce    = ce_q;
  assign rmw_ue    = ue_q;

endmodule
