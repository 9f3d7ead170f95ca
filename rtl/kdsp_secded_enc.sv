// Hsiao (39,32) SEC-DED encoder

module kdsp_secded_enc (
  input  logic [31:0] data,
  output logic [38:0] word
);

  // check-bit rows of the Hsiao matrix, one weight-3 column per data bit
  localparam logic [31:0] ROW0 = 32'h0000_1fff;
  localparam logic [31:0] ROW1 = 32'h007f_e007;
  localparam logic [31:0] ROW2 = 32'h1f81_e078;
  localparam logic [31:0] ROW3 = 32'he38e_2388;
  localparam logic [31:0] ROW4 = 32'h6cb2_4c91;
  localparam logic [31:0] ROW5 = 32'hb554_9522;
  localparam logic [31:0] ROW6 = 32'hda69_1a44;

  logic [6:0] check;

  assign check[0] = ^(data & ROW0);
  assign check[1] = ^(data & ROW1);
  assign check[2] = ^(data & ROW2);
  assign check[3] = ^(data & ROW3);
  assign check[4] = ^(data & ROW4);
  assign check[5] = ^(data & ROW5);
  assign check[6] = ^(data & ROW6);

  assign word = {check, data};

endmodule
