// Integer ALU and shifter

module dsp_core_alu (
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  input  logic [2:0]  function_code,
  input  logic        subtract,
  input  logic        arith_shift,
  input  logic        acc_shift,
  input  logic [39:0] accumulator,
  output logic [31:0] result,
  output logic [31:0] sum,
  output logic        equal,
  output logic        less,
  output logic        less_unsigned,
  output logic [31:0] acc_result
);

  logic [32:0] difference;
  logic [31:0] reversed;
  logic        shift_left;
  logic [39:0] shift_in;
  logic [39:0] shifted;
  logic [31:0] shifted_back;
  logic [4:0]  amount;

  // add or subtract, keeping the carry for unsigned compares
  assign difference = {1'b0, operand_a} + {1'b0, subtract ? ~operand_b : operand_b} + {32'd0, subtract};
  assign sum        = difference[31:0];

  assign equal         = operand_a == operand_b;
  assign less_unsigned = ~difference[32];
  assign less          = (operand_a[31] ^ operand_b[31]) ? operand_a[31] : difference[31];

  // Left shifts run through the right shifter on the bit-reversed operand.
  // The shifter is 40 bits wide so that macrd can shift an accumulator.
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      reversed[i] = operand_a[31-i];
    end
  end

  assign shift_left = function_code == 3'b001;
  assign amount     = operand_b[4:0];

  always_comb begin
    if (acc_shift) begin
      shift_in = accumulator;
    end else if (shift_left) begin
      shift_in = {8'd0, reversed};
    end else begin
      shift_in = {{8{arith_shift & operand_a[31]}}, operand_a};
    end
  end

  assign shifted = $signed(shift_in) >>> amount;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      shifted_back[i] = shifted[31-i];
    end
  end

  // saturate the shifted accumulator to 32 bits
  always_comb begin
    if (shifted[39:31] == {9{shifted[39]}}) begin
      acc_result = shifted[31:0];
    end else if (shifted[39]) begin
      acc_result = 32'h8000_0000;
    end else begin
      acc_result = 32'h7FFF_FFFF;
    end
  end

  // select the result by function
  always_comb begin
    case (function_code)
      3'b000:  result = sum;
      3'b001:  result = shifted_back;
      3'b010:  result = {31'd0, less};
      3'b011:  result = {31'd0, less_unsigned};
      3'b100:  result = operand_a ^ operand_b;
      3'b101:  result = shifted[31:0];
      3'b110:  result = operand_a | operand_b;
      default: result = operand_a & operand_b;
    endcase
  end

endmodule
