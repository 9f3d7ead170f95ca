// Instruction decode

module dsp_core_decode (
  input  logic [31:0] instruction,
  output logic [3:0]  rd,
  output logic [3:0]  rs1,
  output logic [3:0]  rs2,
  output logic        uses_rs1,
  output logic        uses_rs2,
  output logic        rd_write,
  output logic [31:0] immediate,
  output logic        use_immediate,
  output logic [2:0]  alu_function,
  output logic        subtract,
  output logic        arith_shift,
  output logic        result_alu,
  output logic        result_target,
  output logic        result_link,
  output logic        result_immediate,
  output logic        result_csr,
  output logic        result_acc,
  output logic        branch,
  output logic        jump,
  output logic        jump_register,
  output logic        load,
  output logic        store,
  output logic        multiply,
  output logic        mac,
  output logic        mac_read,
  output logic        mac_write,
  output logic        mac_clear,
  output logic        lane,
  output logic        csr,
  output logic        csr_write,
  output logic [3:0]  csr_index,
  output logic        counter_read,
  output logic        trap_return,
  output logic        exception,
  output logic [3:0]  exception_cause
);

  localparam logic [6:0] OP_LUI      = 7'b0110111;
  localparam logic [6:0] OP_AUIPC    = 7'b0010111;
  localparam logic [6:0] OP_JAL      = 7'b1101111;
  localparam logic [6:0] OP_JALR     = 7'b1100111;
  localparam logic [6:0] OP_BRANCH   = 7'b1100011;
  localparam logic [6:0] OP_LOAD     = 7'b0000011;
  localparam logic [6:0] OP_STORE    = 7'b0100011;
  localparam logic [6:0] OP_IMM      = 7'b0010011;
  localparam logic [6:0] OP_REG      = 7'b0110011;
  localparam logic [6:0] OP_MISC_MEM = 7'b0001111;
  localparam logic [6:0] OP_SYSTEM   = 7'b1110011;
  localparam logic [6:0] OP_CUSTOM0  = 7'b0001011;

  logic [6:0]  opcode;
  logic [2:0]  funct3;
  logic [6:0]  funct7;
  logic [11:0] csr_address;
  logic        illegal;
  logic        bad_register;
  logic        csr_known;
  logic        csr_read_only;
  logic        environment_call;
  logic        breakpoint;
  logic [31:0] imm_i;
  logic [31:0] imm_s;
  logic [31:0] imm_b;
  logic [31:0] imm_u;
  logic [31:0] imm_j;

  assign opcode      = instruction[6:0];
  assign funct3      = instruction[14:12];
  assign funct7      = instruction[31:25];
  assign csr_address = instruction[31:20];

  assign rd  = instruction[10:7];
  assign rs1 = instruction[18:15];
  assign rs2 = instruction[23:20];

  assign imm_i = {{20{instruction[31]}}, instruction[31:20]};
  assign imm_s = {{20{instruction[31]}}, instruction[31:25], instruction[11:7]};
  assign imm_b = {{19{instruction[31]}}, instruction[31], instruction[7], instruction[30:25], instruction[11:8], 1'b0};
  assign imm_u = {instruction[31:12], 12'd0};
  assign imm_j = {{11{instruction[31]}}, instruction[31], instruction[19:12], instruction[20], instruction[30:21], 1'b0};

  // map CSR numbers
  always_comb begin
    csr_known = 1'b1;
    csr_index = 4'd13;
    case (csr_address)
      12'h300: csr_index = 4'd0;
      12'h301: csr_index = 4'd1;
      12'h304: csr_index = 4'd2;
      12'h305: csr_index = 4'd3;
      12'h340: csr_index = 4'd4;
      12'h341: csr_index = 4'd5;
      12'h342: csr_index = 4'd6;
      12'h343: csr_index = 4'd7;
      12'h344: csr_index = 4'd8;
      12'hB00: csr_index = 4'd9;
      12'hB02: csr_index = 4'd10;
      12'hB80: csr_index = 4'd11;
      12'hB82: csr_index = 4'd12;
      12'hF11: csr_index = 4'd13;
      12'hF12: csr_index = 4'd13;
      12'hF13: csr_index = 4'd13;
      12'hF14: csr_index = 4'd13;
      default: csr_known = 1'b0;
    endcase
  end

  assign csr_read_only = csr_address[11:10] == 2'b11;
  assign counter_read  = csr & ((csr_index == 4'd10) | (csr_index == 4'd12));

  // decode controls by opcode
  always_comb begin
    uses_rs1         = 1'b0;
    uses_rs2         = 1'b0;
    rd_write         = 1'b0;
    immediate        = imm_i;
    use_immediate    = 1'b1;
    alu_function     = 3'b000;
    subtract         = 1'b0;
    arith_shift      = 1'b0;
    result_target    = 1'b0;
    result_link      = 1'b0;
    result_immediate = 1'b0;
    result_csr       = 1'b0;
    result_acc       = 1'b0;
    branch           = 1'b0;
    jump             = 1'b0;
    jump_register    = 1'b0;
    load             = 1'b0;
    store            = 1'b0;
    multiply         = 1'b0;
    mac              = 1'b0;
    mac_read         = 1'b0;
    mac_write        = 1'b0;
    mac_clear        = 1'b0;
    lane             = instruction[25];
    csr              = 1'b0;
    csr_write        = 1'b0;
    trap_return      = 1'b0;
    environment_call = 1'b0;
    breakpoint       = 1'b0;
    illegal          = 1'b0;

    case (opcode)
      OP_LUI: begin
        rd_write         = 1'b1;
        immediate        = imm_u;
        result_immediate = 1'b1;
      end
      OP_AUIPC: begin
        rd_write      = 1'b1;
        immediate     = imm_u;
        result_target = 1'b1;
      end
      OP_JAL: begin
        rd_write    = 1'b1;
        immediate   = imm_j;
        result_link = 1'b1;
        jump        = 1'b1;
      end
      OP_JALR: begin
        uses_rs1      = 1'b1;
        rd_write      = 1'b1;
        result_link   = 1'b1;
        jump_register = 1'b1;
        illegal       = funct3 != 3'b000;
      end
      OP_BRANCH: begin
        uses_rs1      = 1'b1;
        uses_rs2      = 1'b1;
        immediate     = imm_b;
        use_immediate = 1'b0;
        subtract      = 1'b1;
        branch        = 1'b1;
        illegal       = funct3[2:1] == 2'b01;
      end
      OP_LOAD: begin
        uses_rs1 = 1'b1;
        rd_write = 1'b1;
        load     = 1'b1;
        illegal  = (funct3 == 3'b011) | (funct3[2:1] == 2'b11);
      end
      OP_STORE: begin
        uses_rs1  = 1'b1;
        uses_rs2  = 1'b1;
        immediate = imm_s;
        store     = 1'b1;
        illegal   = funct3[2] | (funct3[1:0] == 2'b11);
      end
      OP_IMM: begin
        uses_rs1     = 1'b1;
        rd_write     = 1'b1;
        alu_function = funct3;
        subtract     = funct3[2:1] == 2'b01;
        arith_shift  = instruction[30];
        if (funct3 == 3'b001) begin
          illegal = funct7 != 7'd0;
        end else if (funct3 == 3'b101) begin
          illegal = {funct7[6], funct7[4:0]} != 6'd0;
        end
      end
      OP_REG: begin
        uses_rs1      = 1'b1;
        uses_rs2      = 1'b1;
        rd_write      = 1'b1;
        use_immediate = 1'b0;
        if (funct7 == 7'b0000001) begin
          multiply = 1'b1;
          illegal  = funct3[2];
        end else begin
            alu_function = funct3;
          subtract     = (funct3[2:1] == 2'b01) | ((funct3 == 3'b000) & instruction[30]);
          arith_shift  = instruction[30];
          illegal      = ({funct7[6], funct7[4:0]} != 6'd0) | (funct7[5] & (funct3 != 3'b000) & (funct3 != 3'b101));
        end
      end
      OP_MISC_MEM: begin
        illegal = funct3[2:1] != 2'b00;
      end
      OP_SYSTEM: begin
        if (funct3 == 3'b000) begin
          case (instruction)
            32'h0000_0073: environment_call = 1'b1;
            32'h0010_0073: breakpoint       = 1'b1;
            32'h3020_0073: trap_return      = 1'b1;
            32'h1050_0073: illegal          = 1'b0;
            default:       illegal          = 1'b1;
          endcase
        end else begin
          uses_rs1   = ~funct3[2];
          rd_write   = 1'b1;
          immediate  = {27'd0, instruction[19:15]};
          result_csr = 1'b1;
          csr        = 1'b1;
          csr_write  = (funct3[1:0] == 2'b01) | (instruction[19:15] != 5'd0);
          illegal    = (funct3[1:0] == 2'b00) | ~csr_known | (csr_read_only & ((funct3[1:0] == 2'b01) | (instruction[19:15] != 5'd0)));
        end
      end
      OP_CUSTOM0: begin
        case (funct3)
          3'b000: begin
            uses_rs1 = 1'b1;
            uses_rs2 = 1'b1;
            mac      = 1'b1;
            illegal  = funct7 != 7'd0;
          end
          3'b001: begin
            rd_write   = 1'b1;
            immediate  = {27'd0, instruction[24:20]};
            result_acc = 1'b1;
            mac_read   = 1'b1;
            illegal    = instruction[31:26] != 6'd0;
          end
          3'b010: begin
            uses_rs1  = 1'b1;
            immediate = 32'd0;
            mac_write = 1'b1;
            illegal   = instruction[31:26] != 6'd0;
          end
          3'b011: begin
            mac_clear = 1'b1;
            illegal   = instruction[31:26] != 6'd0;
          end
          default: begin
            illegal = 1'b1;
          end
        endcase
      end
      default: begin
        illegal = 1'b1;
      end
    endcase
  end

  // take the ALU result unless another source is named
  assign result_alu = ~(result_target | result_link | result_immediate | result_csr | result_acc);

  // RV32E has sixteen registers
  assign bad_register = (rd_write & instruction[11]) | (uses_rs1 & instruction[19]) | (uses_rs2 & instruction[24]);

  assign exception = illegal | bad_register | environment_call | breakpoint | (instruction[1:0] != 2'b11);

  always_comb begin
    if (environment_call) begin
      exception_cause = 4'd11;
    end else if (breakpoint) begin
      exception_cause = 4'd3;
    end else begin
      exception_cause = 4'd2;
    end
  end

endmodule
