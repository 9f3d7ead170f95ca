// Hsiao (39,32) SEC-DED decoder
//
// kdsp_secded_dec checks and corrects a word in one step. Its two halves are
// modules of their own, so that a unit can register the syndrome of a word
// beside the word and correct it in the next cycle: kdsp_secded_syndrome
// computes the syndrome, and kdsp_secded_fix corrects the data from it.

module kdsp_secded_dec (
  input  logic [38:0] word,
  output logic [31:0] data,
  output logic        error,
  output logic        corrected,
  output logic        uncorrectable
);

  logic [6:0] syndrome;

  kdsp_secded_syndrome u_syndrome (
    .word    (word),
    .syndrome(syndrome)
  );

  kdsp_secded_fix u_fix (
    .raw          (word[31:0]),
    .syndrome     (syndrome),
    .data         (data),
    .error        (error),
    .corrected    (corrected),
    .uncorrectable(uncorrectable)
  );

endmodule

// Syndrome of a received word
module kdsp_secded_syndrome (
  input  logic [38:0] word,
  output logic [6:0]  syndrome
);

  // the check matrix, one row per check bit (kdsp_secded_enc holds the same rows)
  localparam logic [31:0] ROW0 = 32'h0000_1fff;
  localparam logic [31:0] ROW1 = 32'h007f_e007;
  localparam logic [31:0] ROW2 = 32'h1f81_e078;
  localparam logic [31:0] ROW3 = 32'he38e_2388;
  localparam logic [31:0] ROW4 = 32'h6cb2_4c91;
  localparam logic [31:0] ROW5 = 32'hb554_9522;
  localparam logic [31:0] ROW6 = 32'hda69_1a44;

  logic [31:0] raw;

  assign raw = word[31:0];

  // syndrome from received check bits
  assign syndrome[0] = word[32] ^ (^(raw & ROW0));
  assign syndrome[1] = word[33] ^ (^(raw & ROW1));
  assign syndrome[2] = word[34] ^ (^(raw & ROW2));
  assign syndrome[3] = word[35] ^ (^(raw & ROW3));
  assign syndrome[4] = word[36] ^ (^(raw & ROW4));
  assign syndrome[5] = word[37] ^ (^(raw & ROW5));
  assign syndrome[6] = word[38] ^ (^(raw & ROW6));

endmodule

// Correction of the data bits from the syndrome
module kdsp_secded_fix (
  input  logic [31:0] raw,
  input  logic [6:0]  syndrome,
  output logic [31:0] data,
  output logic        error,
  output logic        corrected,
  output logic        uncorrectable
);

  // the same rows as kdsp_secded_syndrome's
  localparam logic [31:0] ROW0 = 32'h0000_1fff;
  localparam logic [31:0] ROW1 = 32'h007f_e007;
  localparam logic [31:0] ROW2 = 32'h1f81_e078;
  localparam logic [31:0] ROW3 = 32'he38e_2388;
  localparam logic [31:0] ROW4 = 32'h6cb2_4c91;
  localparam logic [31:0] ROW5 = 32'hb554_9522;
  localparam logic [31:0] ROW6 = 32'hda69_1a44;

  logic [31:0] flip;
  logic        check_bit_error;

  // match the syndrome against each data column
  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      flip[bit_index] = (syndrome == {ROW6[bit_index], ROW5[bit_index], ROW4[bit_index], ROW3[bit_index], ROW2[bit_index], ROW1[bit_index], ROW0[bit_index]});
    end
  end

  assign check_bit_error = (|syndrome) & ~(|(syndrome & (syndrome - 7'd1)));

  assign data = raw ^ flip;
  assign error = |syndrome;
  assign corrected = (|flip) | check_bit_error;
  assign uncorrectable = error & ~corrected;

endmodule
