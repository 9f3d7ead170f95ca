// Data memory request and access check

module dsp_core_address (
  input  logic [31:0] base,
  input  logic [13:0] offset,
  input  logic        offset_negative,
  input  logic [31:0] store_data,
  input  logic        access,
  input  logic        store,
  input  logic [1:0]  size,
  output logic        dreq_valid,
  output logic        dreq_write,
  output logic [13:0] dreq_addr,
  output logic [3:0]  dreq_be,
  output logic [31:0] dreq_wdata,
  output logic        fault,
  output logic [3:0]  fault_cause
);

  logic [13:0] low_sum;
  logic [12:0] carry_12;
  logic        base_zero;
  logic        base_one;
  logic        base_two;
  logic        base_three;
  logic        registers_upper;
  logic        in_dmem;
  logic        in_registers;
  logic        misaligned;
  logic        allowed;

  // low address bits from a short adder
  assign low_sum  = base[13:0] + offset;
  assign carry_12 = {1'b0, base[11:0]} + {1'b0, offset[11:0]};

  // The offset is a sign-extended 12-bit immediate, so bits 31:12 of the
  // sum equal base[31:12] minus the sign plus the carry out of bit 11.
  // Each region is matched against the few base values this allows, and
  // the late carry only selects among them.
  assign base_zero  = base[31:12] == 20'd0;
  assign base_one   = base[31:12] == 20'd1;
  assign base_two   = base[31:12] == 20'd2;
  assign base_three = base[31:12] == 20'd3;

  always_comb begin
    case ({offset_negative, carry_12[12]})
      2'b00: begin
        in_dmem         = base_one;
        registers_upper = base_two;
      end
      2'b01: begin
        in_dmem         = base_zero;
        registers_upper = base_one;
      end
      2'b10: begin
        in_dmem         = base_two;
        registers_upper = base_three;
      end
      default: begin
        in_dmem         = base_one;
        registers_upper = base_two;
      end
    endcase
  end

  assign in_registers = registers_upper & (low_sum[11:8] == 4'd0);

  // check the alignment
  always_comb begin
    case (size)
      2'b00:   misaligned = 1'b0;
      2'b01:   misaligned = low_sum[0];
      default: misaligned = low_sum[1] | low_sum[0];
    endcase
  end

  assign allowed = in_dmem | (in_registers & (size == 2'b10));

  assign fault = access & (misaligned | ~allowed);

  always_comb begin
    case ({store, misaligned})
      2'b00:   fault_cause = 4'd5;
      2'b01:   fault_cause = 4'd4;
      2'b10:   fault_cause = 4'd7;
      default: fault_cause = 4'd6;
    endcase
  end

  // drive the request
  assign dreq_valid = access & ~misaligned & allowed;
  assign dreq_write = store;
  assign dreq_addr  = low_sum[13:0];

  always_comb begin
    case (size)
      2'b00:   dreq_be = 4'b0001 << low_sum[1:0];
      2'b01:   dreq_be = low_sum[1] ? 4'b1100 : 4'b0011;
      default: dreq_be = 4'b1111;
    endcase
  end

  always_comb begin
    case (size)
      2'b00:   dreq_wdata = {4{store_data[7:0]}};
      2'b01:   dreq_wdata = {2{store_data[15:0]}};
      default: dreq_wdata = store_data;
    endcase
  end

endmodule
