// Kozhikode-DSP reference model

package kdsp_model_pkg;

  // control register offsets
  localparam logic [7:0] REG_ID           = 8'h00;
  localparam logic [7:0] REG_CTRL         = 8'h04;
  localparam logic [7:0] REG_STATUS       = 8'h08;
  localparam logic [7:0] REG_IRQ_EN       = 8'h0C;
  localparam logic [7:0] REG_CORE_IRQ_EN  = 8'h10;
  localparam logic [7:0] REG_ERR_IMEM     = 8'h14;
  localparam logic [7:0] REG_ERR_DMEM     = 8'h18;
  localparam logic [7:0] REG_ERR_RESYNC   = 8'h1C;
  localparam logic [7:0] REG_FAULT_CORE   = 8'h20;
  localparam logic [7:0] REG_INJECT_ADDR  = 8'h24;
  localparam logic [7:0] REG_INJECT_DATA  = 8'h28;
  localparam logic [7:0] REG_INJECT_FLIP  = 8'h2C;
  localparam logic [7:0] REG_INJECT_CHECK = 8'h30;
  localparam logic [7:0] REG_MEM_CLEAR    = 8'h34;
  localparam logic [7:0] REG_WEST_BASE    = 8'h40;
  localparam logic [7:0] REG_WEST_LENGTH  = 8'h44;
  localparam logic [7:0] REG_WEST_WRITE   = 8'h48;
  localparam logic [7:0] REG_WEST_READ    = 8'h4C;
  localparam logic [7:0] REG_EAST_START   = 8'h50;
  localparam logic [7:0] REG_EAST_STATUS  = 8'h54;
  localparam logic [7:0] REG_MAILBOX0     = 8'h58;
  localparam logic [7:0] REG_MAILBOX1     = 8'h5C;

  // STATUS bits
  localparam int STATUS_RESYNC       = 0;
  localparam int STATUS_FAIL_A       = 1;
  localparam int STATUS_IMEM_CE      = 4;
  localparam int STATUS_IMEM_UE      = 5;
  localparam int STATUS_DMEM_CE      = 6;
  localparam int STATUS_DMEM_UE      = 7;
  localparam int STATUS_EAST_DONE    = 8;
  localparam int STATUS_WEST_FULL    = 9;
  localparam int STATUS_EAST_OVERRUN = 10;
  localparam int STATUS_MAILBOX      = 12;
  localparam logic [31:0] STATUS_MASK = 32'h0000_17FF;

  localparam logic [31:0] ID_MAGIC = 32'h4B44_0100;

  // trap causes
  localparam logic [31:0] CAUSE_FETCH_MISALIGNED = 32'd0;
  localparam logic [31:0] CAUSE_FETCH_FAULT      = 32'd1;
  localparam logic [31:0] CAUSE_ILLEGAL          = 32'd2;
  localparam logic [31:0] CAUSE_BREAKPOINT       = 32'd3;
  localparam logic [31:0] CAUSE_LOAD_MISALIGNED  = 32'd4;
  localparam logic [31:0] CAUSE_LOAD_FAULT       = 32'd5;
  localparam logic [31:0] CAUSE_STORE_MISALIGNED = 32'd6;
  localparam logic [31:0] CAUSE_STORE_FAULT      = 32'd7;
  localparam logic [31:0] CAUSE_ECALL            = 32'd11;
  localparam logic [31:0] CAUSE_EXTERNAL         = 32'h8000_000B;

  // Hsiao (39,32) check bits
  function automatic logic [6:0] secded_check(input logic [31:0] data);
    logic [6:0] check;
    check[0] = ^(data & 32'h0000_1FFF);
    check[1] = ^(data & 32'h007F_E007);
    check[2] = ^(data & 32'h1F81_E078);
    check[3] = ^(data & 32'hE38E_2388);
    check[4] = ^(data & 32'h6CB2_4C91);
    check[5] = ^(data & 32'hB554_9522);
    check[6] = ^(data & 32'hDA69_1A44);
    return check;
  endfunction

  function automatic logic [38:0] secded_encode(input logic [31:0] data);
    return {secded_check(data), data};
  endfunction

  typedef enum int {WORD_CLEAN, WORD_CORRECTED, WORD_UNCORRECTABLE} word_state_e;

  // A weight-one syndrome is a check-bit error and a data column flips its
  // bit. Any other syndrome is uncorrectable and keeps the raw data.
  function automatic word_state_e secded_decode(input logic [38:0] word, output logic [31:0] data);
    logic [6:0] syndrome;
    data = word[31:0];
    syndrome = secded_check(word[31:0]) ^ word[38:32];
    if (syndrome == 7'd0) return WORD_CLEAN;
    if ((syndrome & (syndrome - 7'd1)) == 7'd0) return WORD_CORRECTED;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (secded_check(32'd1 << bit_index) == syndrome) begin
        data[bit_index] = ~data[bit_index];
        return WORD_CORRECTED;
      end
    end
    return WORD_UNCORRECTABLE;
  endfunction

  function automatic logic [31:0] saturate_acc(input logic [39:0] value, input int shift);
    logic signed [39:0] shifted;
    shifted = $signed(value) >>> shift;
    if (shifted > 40'sh00_7FFF_FFFF) return 32'h7FFF_FFFF;
    if (shifted < -40'sh00_8000_0000) return 32'h8000_0000;
    return shifted[31:0];
  endfunction

  class kdsp_model;

    int unsigned lanes;
    bit trace;

    // memories as stored, with a mark for words whose check bits are unknown
    logic [38:0] imem [1024];
    logic [38:0] dmem [1024];
    bit          dmem_poison [1024];
    bit          dmem_written [1024];
    bit          dmem_streamed [1024];

    // core state
    logic [31:0] x [16];
    logic [31:0] pc;
    logic [39:0] acc [2];
    bit          mstatus_mie;
    bit          mstatus_mpie;
    bit          mie_meie;
    logic [31:0] mtvec;
    logic [31:0] mepc;
    logic [31:0] mcause;
    logic [31:0] mtval;
    logic [31:0] mscratch;
    logic [63:0] mcycle;
    logic [63:0] minstret;

    // control registers
    logic [31:0] ctrl;
    logic [31:0] status;
    logic [31:0] irq_en;
    logic [31:0] core_irq_en;
    logic [15:0] imem_ce_count;
    logic [15:0] imem_ue_count;
    logic [15:0] dmem_ce_count;
    logic [15:0] dmem_ue_count;
    logic [31:0] fault_core;
    logic [31:0] inject_addr;
    logic [31:0] inject_data;
    logic [31:0] inject_flip;
    logic [31:0] inject_check;
    logic [31:0] west_base;
    logic [31:0] west_length;
    logic [31:0] west_write;
    logic [31:0] west_read;
    logic [31:0] east_start;
    logic [31:0] mailbox0;
    logic [31:0] mailbox1;

    // streams as the ports see them
    logic [31:0] west_pending [$];
    logic [31:0] east_expected [$];

    // run control
    bit          halted;
    bit          waiting;
    int unsigned steps;
    int unsigned traps;
    logic [31:0] last_poll_pc;
    logic [31:0] last_poll_value;
    bit          last_poll_valid;

    function new(int unsigned lane_count = 2);
      lanes = lane_count;
      trace = 0;
      for (int index = 0; index < 1024; index++) begin
        imem[index] = 39'd0;
        dmem[index] = 39'd0;
        dmem_poison[index] = 0;
        dmem_written[index] = 0;
        dmem_streamed[index] = 0;
      end
      for (int index = 0; index < 16; index++) x[index] = 32'd0;
      reset_block();
    endfunction

    // core-domain reset, memories kept
    function void reset_block();
      ctrl = 0;
      status = 0;
      irq_en = 0;
      core_irq_en = 0;
      imem_ce_count = 0;
      imem_ue_count = 0;
      dmem_ce_count = 0;
      dmem_ue_count = 0;
      fault_core = 0;
      inject_addr = 0;
      inject_data = 0;
      inject_flip = 0;
      inject_check = 0;
      west_base = 0;
      west_length = 0;
      west_write = 0;
      west_read = 0;
      east_start = 0;
      mailbox0 = 0;
      mailbox1 = 0;
      west_pending.delete();
      east_expected.delete();
      reset_core();
    endfunction

    // pipeline state while RUN is low, register file kept
    function void reset_core();
      pc = 32'd0;
      acc[0] = 40'd0;
      acc[1] = 40'd0;
      mstatus_mie = 0;
      mstatus_mpie = 0;
      mie_meie = 0;
      mtvec = 0;
      mepc = 0;
      mcause = 0;
      mtval = 0;
      mscratch = 0;
      mcycle = 0;
      minstret = 0;
      halted = 0;
      waiting = 0;
      steps = 0;
      traps = 0;
      last_poll_valid = 0;
    endfunction

    function logic [31:0] id_value();
      return ID_MAGIC | (lanes & 32'hF);
    endfunction

    // error events
    function void count_imem(word_state_e state);
      if (state == WORD_CORRECTED) begin
        if (imem_ce_count != 16'hFFFF) imem_ce_count++;
        status[STATUS_IMEM_CE] = 1;
      end else if (state == WORD_UNCORRECTABLE) begin
        if (imem_ue_count != 16'hFFFF) imem_ue_count++;
        status[STATUS_IMEM_UE] = 1;
      end
    endfunction

    function void count_dmem(word_state_e state);
      if (state == WORD_CORRECTED) begin
        if (dmem_ce_count != 16'hFFFF) dmem_ce_count++;
        status[STATUS_DMEM_CE] = 1;
      end else if (state == WORD_UNCORRECTABLE) begin
        if (dmem_ue_count != 16'hFFFF) dmem_ue_count++;
        status[STATUS_DMEM_UE] = 1;
      end
    endfunction

    function word_state_e dmem_decode(int index, output logic [31:0] data);
      word_state_e state;
      state = secded_decode(dmem[index], data);
      if (dmem_poison[index]) begin
        data = dmem[index][31:0];
        state = WORD_UNCORRECTABLE;
      end
      return state;
    endfunction

    // data as a reader sees it, without counting
    function logic [31:0] dmem_data(int index);
      logic [31:0] data;
      void'(dmem_decode(index, data));
      return data;
    endfunction

    function logic [31:0] imem_data(int index);
      logic [31:0] data;
      void'(secded_decode(imem[index], data));
      return data;
    endfunction

    function void dmem_store_word(int index, logic [31:0] data);
      dmem[index] = secded_encode(data);
      dmem_poison[index] = 0;
      dmem_written[index] = 1;
    endfunction

    // west ring, filled as far as it has room
    function void west_deliver();
      logic [31:0] length;
      if (!ctrl[3]) return;
      length = west_length[10:0];
      if (length < 2) return;
      while (west_pending.size() > 0 && ((west_write + 1) % length) != west_read) begin
        int index;
        index = (west_base[9:0] + west_write) % 1024;
        dmem[index] = secded_encode(west_pending.pop_front());
        dmem_poison[index] = 0;
        dmem_streamed[index] = 1;
        west_write = (west_write + 1) % length;
      end
    endfunction

    // east burst, sent at once
    function void east_burst(logic [31:0] value);
      int unsigned count;
      logic [31:0] data;
      word_state_e state;
      east_start = value & 32'h07FF_03FF;
      count = value[26:16];
      for (int unsigned offset = 0; offset < count; offset++) begin
        state = dmem_decode((value[9:0] + offset) % 1024, data);
        count_dmem(state);
        east_expected.push_back(data);
      end
      status[STATUS_EAST_DONE] = 1;
    endfunction

    // register read, shared by core and host
    function logic [31:0] reg_read(logic [7:0] offset);
      case (offset)
        REG_ID: return id_value();
        REG_CTRL: return ctrl;
        REG_STATUS: return status;
        REG_IRQ_EN: return irq_en;
        REG_CORE_IRQ_EN: return core_irq_en;
        REG_ERR_IMEM: return {imem_ue_count, imem_ce_count};
        REG_ERR_DMEM: return {dmem_ue_count, dmem_ce_count};
        REG_ERR_RESYNC: return 32'd0;
        REG_FAULT_CORE: return fault_core;
        REG_INJECT_ADDR: return inject_addr;
        REG_INJECT_DATA: return inject_data;
        REG_INJECT_FLIP: return inject_flip;
        REG_INJECT_CHECK: return inject_check;
        REG_MEM_CLEAR: return 32'd0;
        REG_WEST_BASE: return west_base;
        REG_WEST_LENGTH: return west_length;
        REG_WEST_WRITE: begin
          west_deliver();
          return west_write;
        end
        REG_WEST_READ: return west_read;
        REG_EAST_START: return east_start;
        REG_EAST_STATUS: return 32'd0;
        REG_MAILBOX0: return mailbox0;
        REG_MAILBOX1: return mailbox1;
        default: return 32'd0;
      endcase
    endfunction

    function void reg_write(logic [7:0] offset, logic [31:0] data, bit from_core);
      case (offset)
        REG_CTRL: ctrl = data & 32'h1F;
        REG_STATUS: status = status & ~(data & STATUS_MASK);
        REG_IRQ_EN: irq_en = data & STATUS_MASK;
        REG_CORE_IRQ_EN: core_irq_en = data & STATUS_MASK;
        REG_ERR_IMEM: begin
          imem_ce_count = 0;
          imem_ue_count = 0;
        end
        REG_ERR_DMEM: begin
          dmem_ce_count = 0;
          dmem_ue_count = 0;
        end
        REG_FAULT_CORE: fault_core = data & 32'h0103_0F1F;
        REG_INJECT_ADDR: inject_addr = data & 32'h0000_1FFC;
        REG_INJECT_DATA: inject_data = data;
        REG_INJECT_FLIP: inject_flip = data;
        REG_INJECT_CHECK: begin
          logic [38:0] word;
          inject_check = data & 32'h7F;
          word = secded_encode(inject_data);
          word = {word[38:32] ^ data[6:0], word[31:0] ^ inject_flip};
          if (inject_addr[12]) begin
            dmem[inject_addr[11:2]] = word;
            dmem_poison[inject_addr[11:2]] = 0;
          end else begin
            imem[inject_addr[11:2]] = word;
          end
        end
        REG_MEM_CLEAR: begin
          for (int index = 0; index < 1024; index++) begin
            if (data[0]) imem[index] = 39'd0;
            if (data[1]) begin
              dmem[index] = 39'd0;
              dmem_poison[index] = 0;
            end
          end
        end
        REG_WEST_BASE: begin
          west_base = data & 32'h3FF;
          west_write = 0;
          west_read = 0;
        end
        REG_WEST_LENGTH: begin
          west_length = data & 32'h7FF;
          west_write = 0;
          west_read = 0;
        end
        REG_WEST_READ: west_read = data & 32'h7FF;
        REG_EAST_START: east_burst(data);
        REG_MAILBOX0: begin
          mailbox0 = data;
          if (from_core) status[STATUS_MAILBOX] = 1;
        end
        REG_MAILBOX1: mailbox1 = data;
        default: ;
      endcase
    endfunction

    // host word access at AHB offsets
    function logic [31:0] host_read(logic [13:0] address);
      logic [31:0] data;
      word_state_e state;
      if (address < 14'h1000) begin
        state = secded_decode(imem[address[11:2]], data);
        count_imem(state);
        return data;
      end
      if (address < 14'h2000) begin
        state = dmem_decode(address[11:2], data);
        count_dmem(state);
        return data;
      end
      return reg_read(address[7:0]);
    endfunction

    function void host_write(logic [13:0] address, logic [31:0] data);
      if (address < 14'h1000) begin
        imem[address[11:2]] = secded_encode(data);
      end else if (address < 14'h2000) begin
        dmem_store_word(address[11:2], data);
      end else begin
        reg_write(address[7:0], data, 0);
      end
    endfunction

    // image words 0 to 1023 into IMEM, the rest into DMEM
    function void load_image(logic [31:0] image [2048]);
      for (int index = 0; index < 1024; index++) begin
        imem[index] = secded_encode(image[index]);
        dmem[index] = secded_encode(image[1024 + index]);
        dmem_poison[index] = 0;
      end
    endfunction

    // core traps, all precise
    function void take_trap(logic [31:0] cause, logic [31:0] value);
      if (trace) $display("model: trap cause %08h pc %08h tval %08h", cause, pc, value);
      mepc = pc;
      mcause = cause;
      mtval = value;
      mstatus_mpie = mstatus_mie;
      mstatus_mie = 0;
      pc = {mtvec[31:2], 2'b00};
      traps++;
    endfunction

    function bit interrupt_pending();
      return mstatus_mie && mie_meie && ((status & core_irq_en & STATUS_MASK) != 0);
    endfunction

    // CSR access, 0 for an illegal number
    function bit csr_read(logic [11:0] number, output logic [31:0] value);
      value = 32'd0;
      case (number)
        12'h300: value = {19'd0, 2'b11, 3'd0, mstatus_mpie, 3'd0, mstatus_mie, 3'd0};
        12'h301: value = 32'h4000_0010;
        12'h304: value = {20'd0, mie_meie, 11'd0};
        12'h305: value = {mtvec[31:2], 2'b00};
        12'h340: value = mscratch;
        12'h341: value = mepc;
        12'h342: value = mcause;
        12'h343: value = mtval;
        12'h344: value = {20'd0, (status & core_irq_en & STATUS_MASK) != 0, 11'd0};
        12'hB00: value = mcycle[31:0];
        12'hB02: value = minstret[31:0];
        12'hB80: value = mcycle[63:32];
        12'hB82: value = minstret[63:32];
        12'hF11, 12'hF12, 12'hF13, 12'hF14: value = 32'd0;
        default: return 0;
      endcase
      return 1;
    endfunction

    function bit csr_write(logic [11:0] number, logic [31:0] value);
      case (number)
        12'h300: begin
          mstatus_mie = value[3];
          mstatus_mpie = value[7];
        end
        12'h301, 12'h344: ;
        12'h304: mie_meie = value[11];
        12'h305: mtvec = {value[31:2], 2'b00};
        12'h340: mscratch = value;
        12'h341: mepc = {value[31:2], 2'b00};
        12'h342: mcause = value;
        12'h343: mtval = value;
        12'hB00: mcycle[31:0] = value;
        12'hB02: minstret[31:0] = value;
        12'hB80: mcycle[63:32] = value;
        12'hB82: minstret[63:32] = value;
        default: return 0;
      endcase
      return 1;
    endfunction

    function void write_rd(logic [4:0] rd, logic [31:0] value);
      if (rd != 0) x[rd[3:0]] = value;
    endfunction

    // core data access, 1 when it trapped
    function bit core_load(logic [31:0] address, logic [2:0] funct3, output logic [31:0] value);
      int unsigned size;
      logic [31:0] word;
      word_state_e state;
      size = 1 << funct3[1:0];
      value = 32'd0;
      if ((address & (size - 1)) != 0) begin
        take_trap(CAUSE_LOAD_MISALIGNED, address);
        return 1;
      end
      if (address >= 32'h1000 && address < 32'h2000) begin
        state = dmem_decode(address[11:2], word);
        count_dmem(state);
        if (state == WORD_UNCORRECTABLE) begin
          take_trap(CAUSE_LOAD_FAULT, address);
          return 1;
        end
      end else if (address >= 32'h2000 && address < 32'h2100 && size == 4) begin
        word = reg_read(address[7:0]);
        if (address[7:0] == REG_MAILBOX1) begin
          if (last_poll_valid && last_poll_pc == pc && last_poll_value == word) waiting = 1;
          last_poll_valid = 1;
          last_poll_pc = pc;
          last_poll_value = word;
        end
      end else begin
        take_trap(CAUSE_LOAD_FAULT, address);
        return 1;
      end
      case (funct3)
        3'b000: value = {{24{word[8 * address[1:0] + 7]}}, 8'(word >> (8 * address[1:0]))};
        3'b001: value = {{16{word[16 * address[1] + 15]}}, 16'(word >> (16 * address[1]))};
        3'b100: value = {24'd0, 8'(word >> (8 * address[1:0]))};
        3'b101: value = {16'd0, 16'(word >> (16 * address[1]))};
        default: value = word;
      endcase
      return 0;
    endfunction

    function bit core_store(logic [31:0] address, logic [2:0] funct3, logic [31:0] data);
      int unsigned size;
      logic [31:0] old_word;
      logic [31:0] mask;
      logic [31:0] merged;
      word_state_e state;
      int index;
      size = 1 << funct3[1:0];
      if ((address & (size - 1)) != 0) begin
        take_trap(CAUSE_STORE_MISALIGNED, address);
        return 1;
      end
      if (address >= 32'h1000 && address < 32'h2000) begin
        index = address[11:2];
        if (size == 4) begin
          dmem_store_word(index, data);
          return 0;
        end

        // merge into the corrected old word
        mask = (size == 1) ? (32'hFF << (8 * address[1:0])) : (32'hFFFF << (8 * address[1:0]));
        state = dmem_decode(index, old_word);
        count_dmem(state);
        merged = (old_word & ~mask) | ((data << (8 * address[1:0])) & mask);
        dmem_store_word(index, merged);
        if (state == WORD_UNCORRECTABLE) dmem_poison[index] = 1;
        return 0;
      end
      if (address >= 32'h2000 && address < 32'h2100 && size == 4) begin
        reg_write(address[7:0], data, 1);
        return 0;
      end
      take_trap(CAUSE_STORE_FAULT, address);
      return 1;
    endfunction

    // register use of an instruction, 0 when it is illegal
    function bit classify(logic [31:0] insn, output bit uses_rd, output bit uses_rs1, output bit uses_rs2);
      logic [6:0] opcode;
      logic [4:0] rd;
      logic [4:0] rs1;
      logic [4:0] rs2;
      logic [2:0] funct3;
      logic [6:0] funct7;
      bit illegal;
      opcode = insn[6:0];
      rd = insn[11:7];
      funct3 = insn[14:12];
      rs1 = insn[19:15];
      rs2 = insn[24:20];
      funct7 = insn[31:25];
      illegal = 0;
      uses_rd = 0;
      uses_rs1 = 0;
      uses_rs2 = 0;
      case (opcode)
        7'b0110111, 7'b0010111, 7'b1101111: uses_rd = 1;
        7'b1100111: begin
          uses_rd = 1;
          uses_rs1 = 1;
          illegal = (funct3 != 0);
        end
        7'b1100011: begin
          uses_rs1 = 1;
          uses_rs2 = 1;
          illegal = (funct3 == 3'b010 || funct3 == 3'b011);
        end
        7'b0000011: begin
          uses_rd = 1;
          uses_rs1 = 1;
          illegal = (funct3 == 3'b011 || funct3 == 3'b110 || funct3 == 3'b111);
        end
        7'b0100011: begin
          uses_rs1 = 1;
          uses_rs2 = 1;
          illegal = (funct3 > 3'b010);
        end
        7'b0010011: begin
          uses_rd = 1;
          uses_rs1 = 1;
          if (funct3 == 3'b001) illegal = (funct7 != 0);
          if (funct3 == 3'b101) illegal = (funct7 != 0 && funct7 != 7'b0100000);
        end
        7'b0110011: begin
          uses_rd = 1;
          uses_rs1 = 1;
          uses_rs2 = 1;
          if (funct7 == 7'b0000001) illegal = funct3[2];
          else if (funct7 == 7'b0100000) illegal = (funct3 != 3'b000 && funct3 != 3'b101);
          else illegal = (funct7 != 0);
        end
        7'b0001111: illegal = (funct3 > 3'b001);
        7'b1110011: begin
          if (funct3 == 3'b000) begin
            illegal = !(insn == 32'h0000_0073 || insn == 32'h0010_0073 ||
                        insn == 32'h3020_0073 || insn == 32'h1050_0073);
          end else if (funct3 == 3'b100) begin
            illegal = 1;
          end else begin
            uses_rd = 1;
            uses_rs1 = !funct3[2];
          end
        end
        7'b0001011: begin
          case (funct3)
            3'b000: begin
              uses_rs1 = 1;
              uses_rs2 = 1;
              illegal = (funct7 != 0);
            end
            3'b001: begin
              uses_rd = 1;
              illegal = (insn[31:26] != 0);
            end
            3'b010: begin
              uses_rs1 = 1;
              illegal = (insn[31:26] != 0);
            end
            3'b011: illegal = (insn[31:26] != 0);
            default: illegal = 1;
          endcase
        end
        default: illegal = 1;
      endcase
      if ((uses_rd && rd[4]) || (uses_rs1 && rs1[4]) || (uses_rs2 && rs2[4])) illegal = 1;
      return !illegal;
    endfunction

    // one instruction, or one trap entry
    function void step();
      logic [31:0] insn;
      logic [6:0]  opcode;
      logic [4:0]  rd;
      logic [4:0]  rs1;
      logic [4:0]  rs2;
      logic [2:0]  funct3;
      logic [6:0]  funct7;
      logic [31:0] imm_i;
      logic [31:0] imm_s;
      logic [31:0] imm_b;
      logic [31:0] imm_u;
      logic [31:0] imm_j;
      logic [31:0] a;
      logic [31:0] b;
      logic [31:0] result;
      logic [31:0] next_pc;
      logic [31:0] target;
      logic [31:0] csr_value;
      logic [63:0] product;
      word_state_e state;
      bit illegal;
      bit uses_rd;
      bit uses_rs1;
      bit uses_rs2;
      bit trapped;
      bit sets_instret;

      if (halted) return;
      steps++;
      mcycle++;

      if (interrupt_pending()) begin
        take_trap(CAUSE_EXTERNAL, 32'd0);
        return;
      end

      // fetch
      if (pc >= 32'h1000) begin
        take_trap(CAUSE_FETCH_FAULT, pc);
        return;
      end
      state = secded_decode(imem[pc[11:2]], insn);
      count_imem(state);
      if (state == WORD_UNCORRECTABLE) begin
        take_trap(CAUSE_FETCH_FAULT, pc);
        return;
      end
      if (insn == 32'h0000_006F) begin
        halted = 1;
        return;
      end

      // fields
      opcode = insn[6:0];
      rd = insn[11:7];
      funct3 = insn[14:12];
      rs1 = insn[19:15];
      rs2 = insn[24:20];
      funct7 = insn[31:25];
      imm_i = {{20{insn[31]}}, insn[31:20]};
      imm_s = {{20{insn[31]}}, insn[31:25], insn[11:7]};
      imm_b = {{19{insn[31]}}, insn[31], insn[7], insn[30:25], insn[11:8], 1'b0};
      imm_u = {insn[31:12], 12'd0};
      imm_j = {{11{insn[31]}}, insn[31], insn[19:12], insn[20], insn[30:21], 1'b0};

      illegal = !classify(insn, uses_rd, uses_rs1, uses_rs2);
      if (illegal) begin
        take_trap(CAUSE_ILLEGAL, 32'd0);
        return;
      end

      if (trace) $display("model: pc %08h insn %08h", pc, insn);
      a = x[rs1[3:0]];
      b = x[rs2[3:0]];
      next_pc = pc + 4;
      trapped = 0;
      sets_instret = 0;

      case (opcode)
        7'b0110111: write_rd(rd, imm_u);
        7'b0010111: write_rd(rd, pc + imm_u);
        7'b1101111, 7'b1100111: begin
          target = (opcode == 7'b1101111) ? pc + imm_j : ((a + imm_i) & ~32'd1);
          if (target[1:0] != 0) begin
            take_trap(CAUSE_FETCH_MISALIGNED, target);
            trapped = 1;
          end else begin
            write_rd(rd, pc + 4);
            next_pc = target;
          end
        end
        7'b1100011: begin
          bit taken;
          case (funct3)
            3'b000: taken = (a == b);
            3'b001: taken = (a != b);
            3'b100: taken = ($signed(a) < $signed(b));
            3'b101: taken = ($signed(a) >= $signed(b));
            3'b110: taken = (a < b);
            default: taken = (a >= b);
          endcase
          if (taken) begin
            target = pc + imm_b;
            if (target[1:0] != 0) begin
              take_trap(CAUSE_FETCH_MISALIGNED, target);
              trapped = 1;
            end else begin
              next_pc = target;
            end
          end
        end
        7'b0000011: begin
          trapped = core_load(a + imm_i, funct3, result);
          if (!trapped) write_rd(rd, result);
        end
        7'b0100011: trapped = core_store(a + imm_s, funct3, b);
        7'b0010011, 7'b0110011: begin
          logic [31:0] operand;
          operand = (opcode == 7'b0010011) ? imm_i : b;
          if (opcode == 7'b0110011 && funct7 == 7'b0000001) begin
            case (funct3[1:0])
              2'b00: product = {32'd0, a} * {32'd0, operand};
              2'b01: product = 64'($signed({{32{a[31]}}, a}) * $signed({{32{operand[31]}}, operand}));
              2'b10: product = 64'($signed({{32{a[31]}}, a}) * $signed({32'd0, operand}));
              default: product = {32'd0, a} * {32'd0, operand};
            endcase
            result = (funct3[1:0] == 2'b00) ? product[31:0] : product[63:32];
          end else begin
            case (funct3)
              3'b000: result = (opcode == 7'b0110011 && funct7[5]) ? a - operand : a + operand;
              3'b001: result = a << operand[4:0];
              3'b010: result = {31'd0, $signed(a) < $signed(operand)};
              3'b011: result = {31'd0, a < operand};
              3'b100: result = a ^ operand;
              3'b101: result = funct7[5] ? 32'($signed(a) >>> operand[4:0]) : a >> operand[4:0];
              3'b110: result = a | operand;
              default: result = a & operand;
            endcase
          end
          write_rd(rd, result);
        end
        7'b0001111: ;
        7'b1110011: begin
          if (funct3 == 3'b000) begin
            case (insn)
              32'h0000_0073: begin
                take_trap(CAUSE_ECALL, 32'd0);
                trapped = 1;
              end
              32'h0010_0073: begin
                take_trap(CAUSE_BREAKPOINT, 32'd0);
                trapped = 1;
              end
              32'h3020_0073: begin
                mstatus_mie = mstatus_mpie;
                mstatus_mpie = 1;
                next_pc = mepc;
              end
              default: ;
            endcase
          end else begin
            logic [31:0] operand;
            logic [11:0] number;
            bit writes;
            number = insn[31:20];
            operand = funct3[2] ? {27'd0, rs1} : a;
            writes = (funct3[1:0] == 2'b01) || (rs1 != 0);
            if (!csr_read(number, csr_value) || (writes && number[11:10] == 2'b11)) begin
              take_trap(CAUSE_ILLEGAL, 32'd0);
              trapped = 1;
            end else begin
              case (funct3[1:0])
                2'b01: result = operand;
                2'b10: result = csr_value | operand;
                default: result = csr_value & ~operand;
              endcase
              if (writes) void'(csr_write(number, result));
              sets_instret = writes && (number == 12'hB02 || number == 12'hB82);
              write_rd(rd, csr_value);
            end
          end
        end
        7'b0001011: begin
          int lane;
          lane = insn[25];
          case (funct3)
            3'b000: begin
              for (int index = 0; index < 2; index++) begin
                if (index < lanes) begin
                  logic signed [39:0] half_a;
                  logic signed [39:0] half_b;
                  logic signed [39:0] term;
                  half_a = {{24{a[16 * index + 15]}}, a[16 * index +: 16]};
                  half_b = {{24{b[16 * index + 15]}}, b[16 * index +: 16]};
                  term = half_a * half_b;
                  acc[index] = acc[index] + term;
                end
              end
            end
            3'b001: write_rd(rd, (lane < lanes) ? saturate_acc(acc[lane], insn[24:20]) : 32'd0);
            3'b010: if (lane < lanes) acc[lane] = {{8{a[31]}}, a};
            default: if (lane < lanes) acc[lane] = 40'd0;
          endcase
        end
        default: ;
      endcase

      if (!trapped) begin

        // a jump to itself can only be left by an interrupt
        if (next_pc == pc && opcode != 7'b1100011) waiting = 1;
        pc = next_pc;

        // An instruction that writes minstret or minstreth is not counted,
        // because the next instruction must read the value written (RISC-V
        // unprivileged ISA, Zicsr chapter, section CSR Instructions).
        if (!sets_instret) minstret++;
      end
    endfunction

    // run until the final self-loop, a host poll or the step limit
    function void run(int unsigned max_steps);
      int unsigned start;
      start = steps;
      waiting = 0;
      while (!halted && !waiting && (steps - start) < max_steps) step();
    endfunction

  endclass

endpackage
