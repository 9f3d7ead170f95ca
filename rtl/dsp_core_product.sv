// Multiply result assembly

module dsp_core_product #(
  parameter int MAC_LANES = 2
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [2:0]  phase,
  input  logic        high_half,
  input  logic [33:0] lane0_sum,
  input  logic [33:0] lane0_carry,
  input  logic [31:0] lane0_total,
  input  logic [33:0] lane1_sum,
  input  logic [33:0] lane1_carry,
  input  logic [31:0] lane1_total,
  output logic [31:0] result
);

  localparam logic [2:0] PHASE_LOW   = 3'd1;
  localparam logic [2:0] PHASE_HIGH  = 3'd2;
  localparam logic [2:0] PHASE_MERGE = 3'd3;

  // Two's complement of the array bias of the cross products merged per
  // step (one or two of 0x1_AAAA_0000), modulo 2**48
  localparam logic [47:0] BIAS_CORRECTION = (MAC_LANES == 2) ? 48'hFFFC_AAAC_0000 : 48'hFFFE_5556_0000;

  logic [63:0] partial;
  logic [47:0] upper_sum;
  logic [47:0] upper_carry;
  logic [63:0] merged;

  // add the cross products at bit 16 onto the partial product
  generate
    if (MAC_LANES == 2) begin : g_two_lanes
      logic [47:0] first_sum;
      logic [47:0] first_carry;
      logic [47:0] second_sum;
      logic [47:0] second_carry;
      logic [47:0] third_sum;
      logic [47:0] third_carry;

      assign first_sum    = partial[63:16] ^ {14'd0, lane0_sum} ^ {14'd0, lane0_carry};
      assign first_carry  = ((partial[63:16] & {14'd0, lane0_sum}) | (partial[63:16] & {14'd0, lane0_carry}) | ({14'd0, lane0_sum} & {14'd0, lane0_carry})) << 1;
      assign second_sum   = {14'd0, lane1_sum} ^ {14'd0, lane1_carry} ^ BIAS_CORRECTION;
      assign second_carry = (({14'd0, lane1_sum} & {14'd0, lane1_carry}) | ({14'd0, lane1_sum} & BIAS_CORRECTION) | ({14'd0, lane1_carry} & BIAS_CORRECTION)) << 1;
      assign third_sum    = first_sum ^ first_carry ^ second_sum;
      assign third_carry  = ((first_sum & first_carry) | (first_sum & second_sum) | (first_carry & second_sum)) << 1;
      assign upper_sum    = third_sum ^ third_carry ^ second_carry;
      assign upper_carry  = ((third_sum & third_carry) | (third_sum & second_carry) | (third_carry & second_carry)) << 1;
    end else begin : g_one_lane
      logic [47:0] first_sum;
      logic [47:0] first_carry;

      assign first_sum   = partial[63:16] ^ {14'd0, lane0_sum} ^ {14'd0, lane0_carry};
      assign first_carry = ((partial[63:16] & {14'd0, lane0_sum}) | (partial[63:16] & {14'd0, lane0_carry}) | ({14'd0, lane0_sum} & {14'd0, lane0_carry})) << 1;
      assign upper_sum   = first_sum ^ first_carry ^ BIAS_CORRECTION;
      assign upper_carry = ((first_sum & first_carry) | (first_sum & BIAS_CORRECTION) | (first_carry & BIAS_CORRECTION)) << 1;
    end
  endgenerate

  assign merged = {upper_sum + upper_carry, partial[15:0]};

  assign result = high_half ? merged[63:32] : merged[31:0];

  // hold the partial product between steps
  generate
    if (MAC_LANES == 2) begin : g_partial_two
      logic partial_clk;

      kdsp_clock_gate u_partial_gate (
        .clk        (clk),
        .enable     (phase == PHASE_LOW),
        .test_enable(scan_en),
        .gated_clk  (partial_clk)
      );

      logic [63:0] value_q;

      always_ff @(posedge partial_clk) begin
        value_q <= {lane1_total, lane0_total};
      end

      assign partial = value_q;
    end else begin : g_partial_one
      logic low_clk;
      logic high_clk;

      kdsp_clock_gate u_low_gate (
        .clk        (clk),
        .enable     ((phase == PHASE_LOW) | (phase == PHASE_MERGE)),
        .test_enable(scan_en),
        .gated_clk  (low_clk)
      );

      kdsp_clock_gate u_high_gate (
        .clk        (clk),
        .enable     ((phase == PHASE_HIGH) | (phase == PHASE_MERGE)),
        .test_enable(scan_en),
        .gated_clk  (high_clk)
      );

      logic [31:0] low_q;
      logic [31:0] high_q;

      always_ff @(posedge low_clk) begin
        low_q <= (phase == PHASE_MERGE) ? merged[31:0] : lane0_total;
      end

      always_ff @(posedge high_clk) begin
        high_q <= (phase == PHASE_MERGE) ? merged[63:32] : lane0_total;
      end

      assign partial = {high_q, low_q};
    end
  endgenerate

endmodule
