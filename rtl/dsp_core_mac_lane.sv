// MAC lane

module dsp_core_mac_lane (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [16:0] multiplicand,
  input  logic [16:0] multiplier,
  input  logic        product_load,
  input  logic [1:0]  add_accumulator,
  input  logic        accumulate,
  input  logic        acc_write,
  input  logic        acc_clear,
  input  logic [31:0] write_value,
  input  logic        state_load,
  input  logic [39:0] state_value,
  output logic [33:0] product_sum,
  output logic [33:0] product_carry,
  output logic [39:0] total,
  output logic [39:0] accumulator
);

  // Two's complement of the array bias 0x1_AAAA_0000, modulo 2**40
  localparam logic [39:0] BIAS_CORRECTION = 40'hFE_5556_0000;

  logic [33:0] array_sum;
  logic [33:0] array_carry;
  logic [33:0] array_extra;
  logic [33:0] product_sum_q;
  logic [33:0] product_carry_q;
  logic [33:0] product_extra_q;
  logic        product_clk;
  logic        acc_clk;
  logic        acc_enable;
  logic [39:0] addend;
  logic [39:0] merged_sum;
  logic [39:0] merged_carry;
  logic [39:0] biased_sum;
  logic [39:0] biased_carry;
  logic [39:0] acc_other;
  logic [39:0] acc_next;

  // EX half of the multiplier
  dsp_core_multiplier u_multiplier (
    .multiplicand(multiplicand),
    .multiplier  (multiplier),
    .sum         (array_sum),
    .carry       (array_carry),
    .extra       (array_extra)
  );

  // three carry-save rows between EX and MEM
  kdsp_clock_gate u_product_gate (
    .clk        (clk),
    .enable     (product_load),
    .test_enable(scan_en),
    .gated_clk  (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_sum_q   <= array_sum;
    product_carry_q <= array_carry;
    product_extra_q <= array_extra;
  end

  // last level of the array
  assign product_sum   = product_sum_q ^ product_carry_q ^ product_extra_q;
  assign product_carry = ((product_sum_q & product_carry_q) | (product_sum_q & product_extra_q) | (product_carry_q & product_extra_q)) << 1;

  // add product, bias correction and accumulator in carry-save form
  assign addend[19:0]  = add_accumulator[0] ? accumulator[19:0] : 20'd0;
  assign addend[39:20] = add_accumulator[1] ? accumulator[39:20] : 20'd0;
  assign merged_sum   = addend ^ {6'd0, product_sum} ^ {6'd0, product_carry};
  assign merged_carry = ((addend & {6'd0, product_sum}) | (addend & {6'd0, product_carry}) | ({6'd0, product_sum} & {6'd0, product_carry})) << 1;
  assign biased_sum   = merged_sum ^ merged_carry ^ BIAS_CORRECTION;
  assign biased_carry = ((merged_sum & merged_carry) | (merged_sum & BIAS_CORRECTION) | (merged_carry & BIAS_CORRECTION)) << 1;
  assign total        = biased_sum + biased_carry;

  // Only the sum arrives late, so it passes a single multiplexer.
  always_comb begin
    if (acc_clear) begin
      acc_other = '0;
    end else if (state_load) begin
      acc_other = state_value;
    end else begin
      acc_other = {{8{write_value[31]}}, write_value};
    end
  end

  assign acc_next = (acc_clear | state_load | acc_write) ? acc_other : total;

  assign acc_enable = accumulate | acc_write | acc_clear | state_load;

  kdsp_clock_gate u_acc_gate (
    .clk        (clk),
    .enable     (acc_enable),
    .test_enable(scan_en),
    .gated_clk  (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    accumulator <= acc_next;
  end

endmodule
