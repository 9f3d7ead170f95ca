// Booth multiplier array

module dsp_core_multiplier (
  input  logic [16:0] multiplicand,
  input  logic [16:0] multiplier,
  output logic [33:0] sum,
  output logic [33:0] carry,
  output logic [33:0] extra
);

  // Every row carries its sign bit inverted, which adds a fixed bias of
  // 0x1_AAAA_0000 and keeps all rows non-negative. The three output rows then
  // add up exactly to product + bias, and the bias is removed after the
  // carry-propagate add.

  logic [17:0] single;
  logic [17:0] double;
  logic [17:0] selected [8];
  logic [7:0]  negative;
  logic [33:0] row [9];
  logic [33:0] level1 [6];
  logic [33:0] level2 [4];
  logic [18:0] window;

  assign single = {multiplicand[16], multiplicand};
  assign double = {multiplicand, 1'b0};
  assign window = {multiplier[16], multiplier, 1'b0};

  // select radix-4 partial products
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic take_single;
      logic take_double;
      take_single = window[2*i+1] ^ window[2*i];
      take_double = (window[2*i+2] & ~window[2*i+1] & ~window[2*i]) | (~window[2*i+2] & window[2*i+1] & window[2*i]);
      negative[i] = window[2*i+2];
      selected[i] = (({18{take_single}} & single) | ({18{take_double}} & double)) ^ {18{negative[i]}};
    end
  end

  // place rows with biased signs and the increments of negated rows
  always_comb begin
    row[0] = {16'b0, ~selected[0][17], selected[0][16:0]};
    for (int i = 1; i < 8; i++) begin
      row[i] = '0;
      row[i][2*i +: 18] = {~selected[i][17], selected[i][16:0]};
      row[i][2*i-2] = negative[i-1];
    end
  end

  // The top digit is never negative because the multiplier is always a
  // sign- or zero-extended halfword.
  always_comb begin
    row[8] = '0;
    row[8][16 +: 17] = (multiplier[15] & ~multiplier[16]) ? {~multiplicand[16], multiplicand[15:0]} : 17'h10000;
    row[8][14] = negative[7];
  end

  // compress nine rows to three
  always_comb begin
    for (int g = 0; g < 3; g++) begin
      level1[2*g]   = row[3*g] ^ row[3*g+1] ^ row[3*g+2];
      level1[2*g+1] = ((row[3*g] & row[3*g+1]) | (row[3*g] & row[3*g+2]) | (row[3*g+1] & row[3*g+2])) << 1;
    end
    for (int g = 0; g < 2; g++) begin
      level2[2*g]   = level1[3*g] ^ level1[3*g+1] ^ level1[3*g+2];
      level2[2*g+1] = ((level1[3*g] & level1[3*g+1]) | (level1[3*g] & level1[3*g+2]) | (level1[3*g+1] & level1[3*g+2])) << 1;
    end
    sum   = level2[0] ^ level2[1] ^ level2[2];
    carry = ((level2[0] & level2[1]) | (level2[0] & level2[2]) | (level2[1] & level2[2])) << 1;
    extra = level2[3];
  end

endmodule
