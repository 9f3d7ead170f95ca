// Kozhikode-DSP processor core

module dsp_core #(
  parameter int MAC_LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        run,
  input  logic        fetch_run_next,
  output logic [31:0] fetch_addr,
  output logic        fetch_req,
  input  logic        fetch_block,
  input  logic [38:0] fetch_word,
  output logic        dreq_valid,
  output logic        dreq_write,
  output logic [13:0] dreq_addr,
  output logic [3:0]  dreq_be,
  output logic [31:0] dreq_wdata,
  input  logic        dmem_wait,
  input  logic [38:0] load_word,
  output logic [31:0] fwd_exmem,
  output logic [31:0] fwd_memwb,
  input  logic [31:0] peer0_fwd_exmem,
  input  logic [31:0] peer1_fwd_exmem,
  input  logic [31:0] peer0_fwd_memwb,
  input  logic [31:0] peer1_fwd_memwb,
  output logic [36:0] rf_write,
  input  logic [36:0] peer0_rf_write,
  input  logic [36:0] peer1_rf_write,
  output logic        vote_mismatch,
  output logic [2:0]  vote_minority,
  output logic        retire,
  output logic        fetch_ce,
  output logic        fetch_ue,
  output logic        load_ce,
  output logic        load_ue,
  input  logic        irq_external,
  input  logic        resync_halt,
  output logic        resync_drained,
  output logic [31:0] restart_pc,
  input  logic [4:0]  state_index,
  output logic [63:0] state_rdata,
  input  logic        state_write,
  input  logic [4:0]  state_write_index,
  input  logic [63:0] state_wdata,
  input  logic        restart,
  input  logic [31:0] restart_pc_voted,
  input  logic        inject_once,
  input  logic        inject_hold,
  input  logic [3:0]  inject_index,
  input  logic [4:0]  inject_bit
);

  localparam logic [2:0] PHASE_NONE  = 3'd0;
  localparam logic [2:0] PHASE_LOW   = 3'd1;
  localparam logic [2:0] PHASE_HIGH  = 3'd2;
  localparam logic [2:0] PHASE_MERGE = 3'd3;
  localparam logic [2:0] PHASE_FINAL = 3'd4;
  localparam logic [1:0] LAST_STEP   = (MAC_LANES == 2) ? 2'd1 : 2'd3;

  // dsp_core_csr's compressed indices of minstret and minstreth
  localparam logic [3:0] CSR_INDEX_MINSTRET  = 4'd10;
  localparam logic [3:0] CSR_INDEX_MINSTRETH = 4'd12;

  // redirect state
  (* keep *) logic redirect_q;
  (* keep *) logic redirect_request_q;
  logic [31:2] redirect_target_q;
  logic        redirect_next;
  logic [31:2] ex_target;
  logic [31:2] redirect_target_next;

  // pending corrected load and load fault state
  logic        fix_valid_q;
  logic [3:0]  fix_index_q;
  logic [31:0] fix_data_q;
  logic        fix_clk;
  logic        fault_q;
  // A copy of fault_q for the register write and the corrected-load divert
  // alone. Run23's sign-off found its worst setup paths from fault_q, through
  // the buffer tree of its other loads (1.0 ns), into the three cores'
  // register files. Both flops take the same value in every cycle.
  (* keep *) logic fault_write_q;
  logic        fault_take;
  logic [31:0] fault_address_q;
  logic [31:2] fault_pc_q;
  logic        fault_clk;

  // fetch and ID
  logic        head_valid;
  logic [31:0] head_word;
  logic [31:2] head_pc;
  logic        head_out_of_range;
  logic        head_correct;
  logic        head_uncorrectable;
  logic        pc_load;
  logic [31:2] pc_value;

  logic [3:0]  id_rd;
  logic [3:0]  id_rs1;
  logic [3:0]  id_rs2;
  logic        id_uses_rs1;
  logic        id_uses_rs2;
  logic        id_rd_write_raw;
  logic [31:0] id_immediate;
  logic        id_use_immediate;
  logic [2:0]  id_alu_function;
  logic        id_subtract;
  logic        id_arith_shift;
  logic        id_result_alu;
  logic        id_result_target;
  logic        id_result_link;
  logic        id_result_immediate;
  logic        id_result_csr;
  logic        id_result_acc;
  logic        id_branch;
  logic        id_jump;
  logic        id_jump_register;
  logic        id_load;
  logic        id_store;
  logic        id_multiply;
  logic        id_mac;
  logic        id_mac_read;
  logic        id_mac_write;
  logic        id_mac_clear;
  logic        id_lane;
  logic        id_csr;
  logic        id_csr_write;
  logic [3:0]  id_csr_index;
  logic        id_counter_read;
  logic        id_mret;
  logic        id_exception_raw;
  logic [3:0]  id_exception_cause;

  logic        id_fetch_fault;
  logic        id_exception;
  logic        id_plain;
  logic        id_rd_write;
  logic        id_stall;
  logic [1:0]  id_select_a;
  logic [1:0]  id_select_b;
  logic [31:0] rf_data_a;
  logic [31:0] rf_data_b;
  logic [31:0] rf_data_c;
  logic        id_write_a;
  logic        id_write_b;
  logic        id_pending_a;
  logic        id_pending_b;
  logic        id_fix_a;
  logic        id_fix_b;
  logic [31:0] id_value_a;
  logic [31:0] id_value_b;
  logic        load_in_mem;
  logic        load_unchecked;
  logic        ex_effect_early;
  logic        ex_effect_late;
  logic        irq_pending;
  logic        irq_take;
  logic        id_advance;
  logic        ex_load;

  // ID/EX register
  logic        ex_valid_q;
  (* keep *) logic [1:0] ex_step_q;
  logic [1:0]  ex_step_next;
  logic        ex_operand_clk;
  logic        ex_control_clk;
  logic [31:0] ex_op_a_q;
  logic [31:0] ex_op_b_q;
  logic [1:0]  ex_select_a_q;
  logic [1:0]  ex_select_b_q;
  logic        ex_fix_a_q;
  logic        ex_fix_b_q;
  logic [31:2] ex_pc_q;
  logic [3:0]  ex_rd_q;
  logic        ex_rd_write_q;
  logic [31:0] ex_immediate_q;
  logic        ex_use_immediate_q;
  logic [2:0]  ex_alu_function_q;
  logic        ex_subtract_q;
  logic        ex_arith_shift_q;
  logic        ex_result_alu_q;
  logic        ex_result_target_q;
  logic        ex_result_link_q;
  logic        ex_result_immediate_q;
  logic        ex_result_csr_q;
  logic        ex_result_acc_q;
  logic [2:0]  ex_funct3_q;
  logic        ex_branch_q;
  logic        ex_jump_q;
  logic        ex_jump_register_q;
  logic        ex_load_q;
  logic        ex_store_q;
  logic        ex_multiply_q;
  logic        ex_mac_q;
  logic        ex_mac_read_q;
  logic        ex_mac_write_q;
  logic        ex_mac_clear_q;
  logic        ex_lane_q;
  logic        ex_csr_q;
  logic        ex_csr_write_q;
  logic [3:0]  ex_csr_index_q;
  logic        ex_mret_q;
  logic        ex_trap_q;
  logic [4:0]  ex_cause_q;

  // EX stage
  logic        ex_live;
  logic        ex_hold;
  logic        ex_fire;
  logic        ex_step;
  logic        ex_ready;
  logic        mul_last;
  logic [31:0] voted_exmem;
  logic [31:0] voted_memwb;
  logic        mismatch_exmem;
  logic        mismatch_memwb;
  logic [2:0]  minority_exmem;
  logic [2:0]  minority_memwb;
  logic [31:0] forward_a;
  logic [31:0] forward_b;
  logic [31:0] alu_b;
  logic [31:0] alu_result;
  logic [31:0] alu_sum;
  logic        alu_equal;
  logic        alu_less;
  logic        alu_less_unsigned;
  logic [31:0] acc_result;
  logic [39:0] acc_selected;
  logic [31:0] target;
  logic [31:0] link;
  logic [31:0] jump_target;
  logic        taken;
  logic        redirect_branch;
  logic        misaligned_target;
  logic        mem_fault;
  logic [3:0]  mem_fault_cause;
  logic        request_valid;
  logic        request_write;
  logic [13:0] request_addr;
  logic [3:0]  request_be;
  logic [31:0] request_wdata;
  logic        trap_now;
  logic [31:0] ex_trap_cause;
  logic [31:0] ex_trap_value;
  logic [31:0] csr_read_data;
  logic [31:0] csr_source;
  logic [31:0] csr_write_data;
  logic        csr_write_now;
  logic [31:2] trap_vector;
  logic [31:2] return_pc;
  logic [31:0] ex_result;
  logic [16:0] a_low;
  logic [16:0] a_high;
  logic [16:0] b_low;
  logic [16:0] b_high;
  logic        a_signed;
  logic        b_signed;
  logic [16:0] lane0_multiplicand;
  logic [16:0] lane0_multiplier;
  logic [16:0] lane1_multiplicand;
  logic [16:0] lane1_multiplier;
  logic        product_load;
  logic [2:0]  step_phase;

  // EX/MEM register
  logic        mem_valid_q;
  logic [2:0]  mem_phase_q;
  logic        mem_clk;
  logic [31:2] mem_pc_q;
  logic [3:0]  mem_rd_q;
  logic        mem_rd_write_q;
  logic [31:0] mem_result_q;
  logic        mem_load_q;
  logic [2:0]  mem_funct3_q;
  logic        mem_mac_q;
  (* keep *) logic mem_accumulate_low_q;
  (* keep *) logic mem_accumulate_high_q;
  logic        mem_mac_write_q;
  logic        mem_mac_clear_q;
  logic        mem_sets_instret_q;
  logic        mem_lane_q;
  logic        mem_high_q;
  logic        mem_request_q;
  logic        mem_read_q;
  logic        mem_receive_q;
  logic        mem_write_q;
  logic [13:0] mem_addr_q;
  logic [3:0]  mem_be_q;
  logic [31:0] mem_wdata_q;

  // MEM stage
  logic        mem_blocked;
  logic        mem_wait;
  logic        mem_kill;
  logic        mem_commit;
  logic [33:0] lane0_sum;
  logic [33:0] lane0_carry;
  logic [39:0] lane0_total;
  logic [39:0] acc0;
  logic [33:0] lane1_sum;
  logic [33:0] lane1_carry;
  logic [39:0] lane1_total;
  logic [39:0] acc1;
  logic [31:0] product_result;
  logic [31:0] mem_value;

  // MEM/WB register
  logic        wb_valid_q;
  logic        wb_clk;
  logic        wb_take;
  logic [31:2] wb_pc_q;
  logic [3:0]  wb_rd_q;
  logic        wb_rd_write_q;
  logic [31:0] wb_result_q;
  logic        wb_load_q;
  logic [2:0]  wb_funct3_q;
  logic        wb_sets_instret_q;

  // WB stage
  logic        receive_clk;
  logic [38:0] load_word_q;
  logic [6:0]  load_syndrome;
  logic [6:0]  load_syndrome_q;
  logic [31:0] load_raw;
  logic [31:0] load_corrected;
  logic        load_error;
  logic        load_uncorrectable;
  logic        load_divert;
  logic        fix_write;
  logic        fix_clear;
  logic        side_write;
  logic [3:0]  side_index;
  logic [31:0] side_data;
  logic        wb_write_enable;
  logic [31:0] wb_data;
  logic        retire_now;
  logic        count_now;
  logic        count_q;
  logic [36:0] voted_write;
  logic        mismatch_write;
  logic [2:0]  minority_write;
  logic        used_exmem;
  logic        used_memwb;
  logic        used_write;
  logic        trap_enter;
  logic [31:0] trap_cause;
  logic [31:2] trap_pc;
  logic [31:0] trap_value;
  logic        state_read_register;
  logic        state_write_register;
  logic [63:0] csr_state_rdata;
  logic [63:0] state_item;
  logic        state_item_clk;
  logic [63:0] state_rdata_q;
  (* keep *) logic state_write_q;
  (* keep *) logic state_write_csr_q;
  logic [4:0]  state_write_index_q;
  logic        drained_now;
  logic        inject_wait;
  logic        inject_once_q;
  logic        inject_hold_q;
  logic [3:0]  inject_index_q;
  logic [4:0]  inject_bit_q;
  (* keep *) logic halt_q;
  (* keep *) logic halt_read_q;
  logic        fetch_run_q;
  logic        flag_exmem_q;
  logic        flag_memwb_q;
  logic        flag_write_q;
  logic [2:0]  minority_exmem_q;
  logic [2:0]  minority_memwb_q;
  logic [2:0]  minority_write_q;

  // fetch and decode

  dsp_core_fetch u_fetch (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .run               (run),
    .request_run       (fetch_run_q),
    .halt              (halt_q),
    .restart           (restart),
    .restart_pc        (restart_pc_voted[31:2]),
    .redirect          (redirect_q),
    .redirect_request  (redirect_request_q),
    .redirect_target   (redirect_target_q),
    .pc_load           (pc_load),
    .pc_value          (pc_value),
    .consume           (id_advance),
    .fetch_block       (fetch_block),
    .fetch_word        (fetch_word),
    .fetch_addr        (fetch_addr),
    .fetch_req         (fetch_req),
    .head_valid        (head_valid),
    .head_word         (head_word),
    .head_pc           (head_pc),
    .head_out_of_range (head_out_of_range),
    .head_correct      (head_correct),
    .head_uncorrectable(head_uncorrectable)
  );

  dsp_core_decode u_decode (
    .instruction     (head_word),
    .rd              (id_rd),
    .rs1             (id_rs1),
    .rs2             (id_rs2),
    .uses_rs1        (id_uses_rs1),
    .uses_rs2        (id_uses_rs2),
    .rd_write        (id_rd_write_raw),
    .immediate       (id_immediate),
    .use_immediate   (id_use_immediate),
    .alu_function    (id_alu_function),
    .subtract        (id_subtract),
    .arith_shift     (id_arith_shift),
    .result_alu      (id_result_alu),
    .result_target   (id_result_target),
    .result_link     (id_result_link),
    .result_immediate(id_result_immediate),
    .result_csr      (id_result_csr),
    .result_acc      (id_result_acc),
    .branch          (id_branch),
    .jump            (id_jump),
    .jump_register   (id_jump_register),
    .load            (id_load),
    .store           (id_store),
    .multiply        (id_multiply),
    .mac             (id_mac),
    .mac_read        (id_mac_read),
    .mac_write       (id_mac_write),
    .mac_clear       (id_mac_clear),
    .lane            (id_lane),
    .csr             (id_csr),
    .csr_write       (id_csr_write),
    .csr_index       (id_csr_index),
    .counter_read    (id_counter_read),
    .trap_return     (id_mret),
    .exception       (id_exception_raw),
    .exception_cause (id_exception_cause)
  );

  // turn faults into trap operations
  assign id_fetch_fault = head_out_of_range | head_uncorrectable;
  assign id_exception   = id_fetch_fault | id_exception_raw;
  assign id_plain       = ~id_exception & ~irq_take;
  assign id_rd_write    = id_plain & id_rd_write_raw & (id_rd != 4'd0);

  dsp_core_hazard u_hazard (
    .rs1           (id_rs1),
    .rs2           (id_rs2),
    .uses_rs1      (id_uses_rs1),
    .uses_rs2      (id_uses_rs2),
    .mac_read      (id_mac_read),
    .lane          (id_lane),
    .counter_read  (id_counter_read),
    .ex_valid      (ex_valid_q),
    .ex_rd         (ex_rd_q),
    .ex_rd_write   (ex_rd_write_q),
    .ex_late_result(ex_load_q | ex_multiply_q),
    .ex_acc_write  (ex_mac_q | ex_mac_write_q | ex_mac_clear_q),
    .ex_acc_all    (ex_mac_q),
    .ex_lane       (ex_lane_q),
    .mem_valid     (mem_valid_q),
    .mem_rd        (mem_rd_q),
    .mem_rd_write  (mem_rd_write_q),
    .mem_load      (mem_load_q),
    .wb_valid      (wb_valid_q),
    .stall         (id_stall),
    .select_a      (id_select_a),
    .select_b      (id_select_b)
  );

  // Register the injection command beside the register file.
  // It comes from the resync controller across the block and is decoded into every row.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_once_q  <= 1'b0;
      inject_hold_q  <= 1'b0;
      inject_index_q <= 4'd0;
      inject_bit_q   <= 5'd0;
    end else begin
      inject_once_q  <= inject_once;
      inject_hold_q  <= inject_hold;
      inject_index_q <= inject_index;
      inject_bit_q   <= inject_bit;
    end
  end

  dsp_core_regfile u_regfile (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .read_index_a(id_rs1),
    .read_index_b(id_rs2),
    .read_index_c(halt_read_q ? state_index[3:0] : inject_index_q),
    .read_data_a (rf_data_a),
    .read_data_b (rf_data_b),
    .read_data_c (rf_data_c),
    .write_enable(voted_write[36]),
    .write_index (voted_write[35:32]),
    .write_data  (voted_write[31:0]),
    .side_write  (side_write),
    .side_index  (side_index),
    .side_data   (side_data),
    .inject_once (inject_once_q),
    .inject_hold (inject_hold_q),
    .inject_wait (inject_wait),
    .inject_index(inject_index_q),
    .inject_bit  (inject_bit_q)
  );

  // A single flip waits through a resync, where port C follows the copy, and
  // through the WB cycle of a load diverted to its register, whose corrected
  // value the side port writes later and would otherwise write over the flip.
  assign inject_wait = halt_q | (load_divert & (wb_rd_q == inject_index_q));

  // bypass the voted write, then a pending corrected load
  assign id_write_a   = voted_write[36] & (id_rs1 != 4'd0) & (voted_write[35:32] == id_rs1);
  assign id_write_b   = voted_write[36] & (id_rs2 != 4'd0) & (voted_write[35:32] == id_rs2);
  assign id_pending_a = fix_valid_q & (id_rs1 != 4'd0) & (fix_index_q == id_rs1);
  assign id_pending_b = fix_valid_q & (id_rs2 != 4'd0) & (fix_index_q == id_rs2);

  assign id_value_a = id_write_a ? voted_write[31:0] : (id_pending_a ? fix_data_q : rf_data_a);
  assign id_value_b = id_write_b ? voted_write[31:0] : (id_pending_b ? fix_data_q : rf_data_b);

  // A load diverted to the pending register in this cycle has not reached
  // the register file or the bypass, so an instruction that leaves ID now
  // with that source takes the pending value in EX.
  assign id_fix_a = load_divert & id_uses_rs1 & (id_rs1 == wb_rd_q) & ~|id_select_a;
  assign id_fix_b = load_divert & id_uses_rs2 & (id_rs2 == wb_rd_q) & ~|id_select_b;

  // Interrupts enter as a trap operation in place of the head, which stays
  // for the return. They wait while a CSR instruction or trap is in EX so
  // that the enables they check are current.
  assign irq_take = irq_pending & head_valid & ex_ready & ~halt_q & ~(ex_valid_q & (ex_csr_q | ex_mret_q | ex_trap_q));

  assign id_advance = head_valid & ex_ready & ~id_stall & ~head_correct & ~irq_take;
  assign ex_load    = id_advance | irq_take;

  // decode to execute register

  always_comb begin
    ex_step_next = ex_step_q;
    if (ex_load) begin
      ex_step_next = 2'd0;
    end else if (ex_step & ex_multiply_q & ~mul_last) begin
      ex_step_next = ex_step_q + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ex_valid_q <= 1'b0;
      ex_step_q  <= 2'd0;
    end else begin
      ex_valid_q <= ex_load | ex_hold;
      ex_step_q  <= ex_step_next;
    end
  end

  // Operands of an instruction held in EX take the forwarded values in
  // every held cycle, so an instruction waiting for a MUL step, a busy MEM
  // or a load check never loses a forward source that retires meanwhile.
  kdsp_clock_gate u_ex_operand_gate (
    .clk        (clk),
    .enable     (ex_load | ex_hold),
    .test_enable(scan_en),
    .gated_clk  (ex_operand_clk)
  );

  always_ff @(posedge ex_operand_clk) begin
    if (ex_load) begin
      ex_op_a_q     <= id_value_a;
      ex_op_b_q     <= id_value_b;
      ex_select_a_q <= id_select_a;
      ex_select_b_q <= id_select_b;
      ex_fix_a_q    <= id_fix_a;
      ex_fix_b_q    <= id_fix_b;
    end else begin
      ex_op_a_q     <= forward_a;
      ex_op_b_q     <= forward_b;
      ex_select_a_q <= 2'b00;
      ex_select_b_q <= 2'b00;
      ex_fix_a_q    <= 1'b0;
      ex_fix_b_q    <= 1'b0;
    end
  end

  kdsp_clock_gate u_ex_control_gate (
    .clk        (clk),
    .enable     (ex_load),
    .test_enable(scan_en),
    .gated_clk  (ex_control_clk)
  );

  always_ff @(posedge ex_control_clk) begin
    ex_pc_q               <= head_pc;
    ex_rd_q               <= id_rd;
    ex_rd_write_q         <= id_rd_write;
    ex_immediate_q        <= id_immediate;
    ex_use_immediate_q    <= id_use_immediate;
    ex_alu_function_q     <= id_alu_function;
    ex_subtract_q         <= id_subtract;
    ex_arith_shift_q      <= id_arith_shift;
    ex_result_alu_q       <= id_result_alu;
    ex_result_target_q    <= id_result_target;
    ex_result_link_q      <= id_result_link;
    ex_result_immediate_q <= id_result_immediate;
    ex_result_csr_q       <= id_result_csr;
    ex_result_acc_q       <= id_result_acc;
    ex_funct3_q           <= head_word[14:12];
    ex_branch_q           <= id_plain & id_branch;
    ex_jump_q             <= id_plain & id_jump;
    ex_jump_register_q    <= id_plain & id_jump_register;
    ex_load_q             <= id_plain & id_load;
    ex_store_q            <= id_plain & id_store;
    ex_multiply_q         <= id_plain & id_multiply;
    ex_mac_q              <= id_plain & id_mac;
    ex_mac_read_q         <= id_plain & id_mac_read;
    ex_mac_write_q        <= id_plain & id_mac_write;
    ex_mac_clear_q        <= id_plain & id_mac_clear;
    ex_lane_q             <= id_lane;
    ex_csr_q              <= id_plain & id_csr;
    ex_csr_write_q        <= id_csr_write;
    ex_csr_index_q        <= id_csr_index;
    ex_mret_q             <= id_plain & id_mret;
    ex_trap_q             <= ~id_plain;
    if (irq_take) begin
      ex_cause_q <= {1'b1, 4'd11};
    end else if (id_fetch_fault) begin
      ex_cause_q <= {1'b0, 4'd1};
    end else begin
      ex_cause_q <= {1'b0, id_exception_cause};
    end
  end

  // execute

  // An instruction leaves EX unless a MUL step or a busy MEM holds it.
  // A redirect in MEM, a load fault, a halt or a stopped core cancels it.
  assign mul_last = ex_step_q == LAST_STEP;
  assign ex_live  = ex_valid_q & ~redirect_q & ~fault_q & ~halt_q & run;

  // A load's syndrome is known, as the registered fault_q, only in the cycle
  // after its WB. An instruction that takes effect outside the register file
  // waits until then, so that a load fault is precise. Stores take effect
  // in MEM and CSR writes and MRET as they leave EX, so they wait while a
  // load is in MEM or WB. Accumulator writes take effect at the end of MEM
  // and wait only while a load is in MEM, which covers its three MEM cycles.
  // A load from a control register has no side effect.
  assign load_in_mem     = mem_valid_q & mem_load_q;
  assign load_unchecked  = load_in_mem | (wb_valid_q & wb_load_q);
  assign ex_effect_early = ex_store_q | (ex_csr_q & ex_csr_write_q) | ex_mret_q;
  assign ex_effect_late  = ex_mac_q | ex_mac_write_q | ex_mac_clear_q;

  assign ex_hold  = ex_live & (mem_wait | (ex_multiply_q & ~mul_last) | (ex_effect_early & load_unchecked) | (ex_effect_late & load_in_mem));
  assign ex_fire  = ex_live & ~ex_hold;
  assign ex_step  = ex_live & ~mem_wait;
  assign ex_ready = ~ex_valid_q | ex_fire;

  // vote the peers' results ahead of the forward multiplexer
  kdsp_vote #(
    .WIDTH(32)
  ) u_vote_exmem (
    .copy_a  (mem_result_q),
    .copy_b  (peer0_fwd_exmem),
    .copy_c  (peer1_fwd_exmem),
    .voted   (voted_exmem),
    .mismatch(mismatch_exmem),
    .minority(minority_exmem)
  );

  kdsp_vote #(
    .WIDTH(32)
  ) u_vote_memwb (
    .copy_a  (wb_result_q),
    .copy_b  (peer0_fwd_memwb),
    .copy_c  (peer1_fwd_memwb),
    .voted   (voted_memwb),
    .mismatch(mismatch_memwb),
    .minority(minority_memwb)
  );

  assign forward_a = ({32{ex_select_a_q[0]}} & voted_exmem)
                   | ({32{ex_select_a_q[1]}} & voted_memwb)
                   | ({32{ex_fix_a_q}} & fix_data_q)
                   | ({32{~|ex_select_a_q & ~ex_fix_a_q}} & ex_op_a_q);
  assign forward_b = ({32{ex_select_b_q[0]}} & voted_exmem)
                   | ({32{ex_select_b_q[1]}} & voted_memwb)
                   | ({32{ex_fix_b_q}} & fix_data_q)
                   | ({32{~|ex_select_b_q & ~ex_fix_b_q}} & ex_op_b_q);
  assign alu_b     = ex_use_immediate_q ? ex_immediate_q : forward_b;

  // pick the accumulator for macrd
  generate
    if (MAC_LANES == 2) begin : g_acc_select_two
      assign acc_selected = ex_lane_q ? acc1 : acc0;
    end else begin : g_acc_select_one
      assign acc_selected = ex_lane_q ? 40'd0 : acc0;
    end
  endgenerate

  dsp_core_alu u_alu (
    .operand_a    (forward_a),
    .operand_b    (alu_b),
    .function_code(ex_alu_function_q),
    .subtract     (ex_subtract_q),
    .arith_shift  (ex_arith_shift_q),
    .acc_shift    (ex_mac_read_q),
    .accumulator  (acc_selected),
    .result       (alu_result),
    .sum          (alu_sum),
    .equal        (alu_equal),
    .less         (alu_less),
    .less_unsigned(alu_less_unsigned),
    .acc_result   (acc_result)
  );

  // resolve branches and jumps
  assign target = {ex_pc_q, 2'b00} + ex_immediate_q;
  assign link   = {ex_pc_q + 30'd1, 2'b00};

  always_comb begin
    case (ex_funct3_q)
      3'b000:  taken = alu_equal;
      3'b001:  taken = ~alu_equal;
      3'b100:  taken = alu_less;
      3'b101:  taken = ~alu_less;
      3'b110:  taken = alu_less_unsigned;
      default: taken = ~alu_less_unsigned;
    endcase
  end

  assign jump_target       = ex_jump_register_q ? {alu_sum[31:1], 1'b0} : target;
  assign redirect_branch   = (ex_branch_q & taken) | ex_jump_q | ex_jump_register_q;
  assign misaligned_target = redirect_branch & jump_target[1];

  // form the data-memory request for the EX/MEM register
  dsp_core_address u_address (
    .base           (forward_a),
    .offset         (ex_immediate_q[13:0]),
    .offset_negative(ex_immediate_q[31]),
    .store_data     (forward_b),
    .access         (ex_load_q | ex_store_q),
    .store          (ex_store_q),
    .size           (ex_funct3_q[1:0]),
    .dreq_valid     (request_valid),
    .dreq_write     (request_write),
    .dreq_addr      (request_addr),
    .dreq_be        (request_be),
    .dreq_wdata     (request_wdata),
    .fault          (mem_fault),
    .fault_cause    (mem_fault_cause)
  );

  // collect trap cause and value
  assign trap_now = ex_trap_q | mem_fault | misaligned_target;

  always_comb begin
    if (ex_trap_q) begin
      ex_trap_cause = {ex_cause_q[4], 27'd0, ex_cause_q[3:0]};
      ex_trap_value = (ex_cause_q == 5'd1) ? {ex_pc_q, 2'b00} : 32'd0;
    end else if (ex_load_q | ex_store_q) begin
      ex_trap_cause = {28'd0, mem_fault_cause};
      ex_trap_value = alu_sum;
    end else begin
      ex_trap_cause = 32'd0;
      ex_trap_value = jump_target;
    end
  end

  // compute the CSR write
  assign csr_source = ex_funct3_q[2] ? ex_immediate_q : forward_a;

  always_comb begin
    case (ex_funct3_q[1:0])
      2'b01:   csr_write_data = csr_source;
      2'b10:   csr_write_data = csr_read_data | csr_source;
      default: csr_write_data = csr_read_data & ~csr_source;
    endcase
  end

  assign csr_write_now = ex_fire & ex_csr_q & ex_csr_write_q;

  // Traps are taken as the instruction leaves EX, or one cycle after WB
  // finds an uncorrectable load word, with mepc at the load. Nothing younger
  // has taken effect by then. A younger load may still wait for its grant,
  // which DMEM holds until it is granted or a resync flushes it, so the
  // trap waits for one of them.
  assign fault_take = fault_q & (~dmem_wait | halt_q);

  // A trap found in EX behind an unchecked load is not entered. The
  // instruction is fetched again instead, and by the time it is back in EX
  // the load has retired or taken its own fault. Holding it would put the
  // address adder on the EX hold, which drives the request.
  assign trap_enter = (ex_fire & trap_now & ~load_unchecked) | fault_take;

  always_comb begin
    if (fault_q) begin
      trap_cause = 32'd5;
      trap_pc    = fault_pc_q;
      trap_value = fault_address_q;
    end else begin
      trap_cause = ex_trap_cause;
      trap_pc    = ex_pc_q;
      trap_value = ex_trap_value;
    end
  end

  dsp_core_csr u_csr (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .run              (run),
    .read_index       (ex_csr_index_q),
    .read_data        (csr_read_data),
    .write_select     (ex_fire & ex_csr_q & ex_csr_write_q),
    .write_enable     (csr_write_now),
    .write_index      (ex_csr_index_q),
    .write_data       (csr_write_data),
    .trap_enter       (trap_enter),
    .trap_cause       (trap_cause),
    .trap_pc          (trap_pc),
    .trap_value       (trap_value),
    .return_select    (ex_fire & ex_mret_q),
    .trap_return      (ex_fire & ex_mret_q),
    .count_cycle      (run & ~halt_q),
    .count_instruction(count_q),
    .irq_external     (irq_external),
    .irq_pending      (irq_pending),
    .trap_vector      (trap_vector),
    .return_pc        (return_pc),
    .state_index      (state_index),
    .state_write      (state_write_csr_q),
    .state_write_index(state_write_index_q),
    .state_wdata      (state_wdata),
    .state_rdata      (csr_state_rdata)
  );

  // select the EX result
  assign ex_result = ({32{ex_result_alu_q}} & alu_result)
                   | ({32{ex_result_target_q}} & target)
                   | ({32{ex_result_link_q}} & link)
                   | ({32{ex_result_immediate_q}} & ex_immediate_q)
                   | ({32{ex_result_csr_q}} & csr_read_data)
                   | ({32{ex_result_acc_q}} & acc_result);

  // feed the multiplier lanes
  assign a_signed = ex_funct3_q[1:0] == 2'b01 || ex_funct3_q[1:0] == 2'b10;
  assign b_signed = ex_funct3_q[1:0] == 2'b01;
  assign a_low    = {ex_mac_q & forward_a[15], forward_a[15:0]};
  assign a_high   = {(ex_mac_q | (ex_multiply_q & a_signed)) & forward_a[31], forward_a[31:16]};
  assign b_low    = {ex_mac_q & forward_b[15], forward_b[15:0]};
  assign b_high   = {(ex_mac_q | (ex_multiply_q & b_signed)) & forward_b[31], forward_b[31:16]};

  // With two lanes the products are lo*lo and hi*hi, then the two cross
  // products. One lane takes them one at a time.
  generate
    if (MAC_LANES == 2) begin : g_operands_two
      assign lane0_multiplicand = (ex_step_q == 2'd0) ? a_low : a_high;
      assign lane0_multiplier   = b_low;
      assign lane1_multiplicand = (ex_step_q == 2'd0) ? a_high : a_low;
      assign lane1_multiplier   = b_high;
      assign step_phase         = (ex_step_q == 2'd0) ? PHASE_LOW : PHASE_FINAL;
    end else begin : g_operands_one
      // Decode the operand halves of the next step into flops of their own.
      // Taken from ex_step_q, each select reached its 17 multiplexers only
      // through three levels of fan-out buffers.
      (* keep *) logic multiplicand_high_q;
      (* keep *) logic multiplier_high_q;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          multiplicand_high_q <= 1'b0;
          multiplier_high_q   <= 1'b0;
        end else begin
          multiplicand_high_q <= (ex_step_next == 2'd1) | (ex_step_next == 2'd2);
          multiplier_high_q   <= ex_step_next[0];
        end
      end

      assign lane0_multiplicand = multiplicand_high_q ? a_high : a_low;
      assign lane0_multiplier   = multiplier_high_q ? b_high : b_low;
      assign lane1_multiplicand = 17'd0;
      assign lane1_multiplier   = 17'd0;
      always_comb begin
        case (ex_step_q)
          2'd0:    step_phase = PHASE_LOW;
          2'd1:    step_phase = PHASE_HIGH;
          2'd2:    step_phase = PHASE_MERGE;
          default: step_phase = PHASE_FINAL;
        endcase
      end
    end
  endgenerate

  assign product_load = ex_step & (ex_mac_q | ex_multiply_q);

  // execute to memory register

  // A request is presented for one cycle from the EX/MEM register. DMEM
  // ignores it while it holds an older request that missed its bank, and
  // then the request is presented again. A load stays in MEM until its
  // word is in the receive register: one request cycle, the array read
  // (M2), which a held request delays, and the receive cycle (W1).
  assign mem_blocked = dmem_wait & (mem_request_q | mem_read_q);
  assign mem_wait    = mem_valid_q & (mem_blocked | (mem_load_q & ~mem_receive_q));

  // Cancel everything younger than a faulting load, and a request still
  // waiting for its grant under a resync halt. The hold rules in EX keep
  // stores and accumulator writes out of MEM while the fault is unknown.
  assign mem_kill = (halt_q & mem_blocked) | ~run | fault_q;

  // A MAC in MEM adds the accumulator to its product. That test
  // (mem_valid_q & mem_mac_q) is kept a cycle ahead in two flops, one for
  // each half of the accumulator, so that it reaches the 40 addend gates
  // without a tree of fan-out buffers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_valid_q   <= 1'b0;
      mem_phase_q   <= PHASE_NONE;
      mem_accumulate_low_q  <= 1'b0;
      mem_accumulate_high_q <= 1'b0;
      mem_request_q <= 1'b0;
      mem_read_q    <= 1'b0;
      mem_receive_q <= 1'b0;
    end else begin
      mem_valid_q   <= (ex_fire & ~trap_now) | (mem_valid_q & mem_wait & ~mem_kill);
      mem_phase_q   <= (ex_step & ex_multiply_q) ? step_phase : PHASE_NONE;
      mem_accumulate_low_q  <= ((ex_fire & ~trap_now) | (mem_valid_q & mem_wait & ~mem_kill)) & (ex_fire ? ex_mac_q : mem_mac_q);
      mem_accumulate_high_q <= ((ex_fire & ~trap_now) | (mem_valid_q & mem_wait & ~mem_kill)) & (ex_fire ? ex_mac_q : mem_mac_q);
      mem_request_q <= (ex_fire & request_valid) | (mem_request_q & dmem_wait & ~mem_kill);
      mem_read_q    <= mem_valid_q & mem_load_q & ~mem_kill & ((mem_request_q & ~dmem_wait) | (mem_read_q & dmem_wait));
      mem_receive_q <= mem_valid_q & mem_load_q & ~mem_kill & mem_read_q & ~dmem_wait;
    end
  end

  kdsp_clock_gate u_mem_gate (
    .clk        (clk),
    .enable     (ex_fire),
    .test_enable(scan_en),
    .gated_clk  (mem_clk)
  );

  always_ff @(posedge mem_clk) begin
    mem_pc_q        <= ex_pc_q;
    mem_rd_q        <= ex_rd_q;
    mem_rd_write_q  <= ex_rd_write_q;
    mem_result_q    <= ex_result;
    mem_load_q      <= ex_load_q;
    mem_funct3_q    <= ex_funct3_q;
    mem_mac_q       <= ex_mac_q;
    mem_mac_write_q <= ex_mac_write_q;
    mem_mac_clear_q <= ex_mac_clear_q;
    mem_sets_instret_q <= ex_csr_q & ex_csr_write_q & ((ex_csr_index_q == CSR_INDEX_MINSTRET) | (ex_csr_index_q == CSR_INDEX_MINSTRETH));
    mem_lane_q      <= ex_lane_q;
    mem_high_q      <= ex_funct3_q[1:0] != 2'b00;
    mem_write_q     <= request_write;
    mem_addr_q      <= request_addr;
    mem_be_q        <= request_be;
    mem_wdata_q     <= request_wdata;
  end

  // drive the request ports from the EX/MEM register
  assign dreq_valid = mem_request_q;
  assign dreq_write = mem_write_q;
  assign dreq_addr  = mem_addr_q;
  assign dreq_be    = mem_be_q;
  assign dreq_wdata = mem_wdata_q;

  // memory stage

  assign mem_commit = mem_valid_q & ~mem_kill;

  dsp_core_mac_lane u_lane0 (
    .clk            (clk),
    .scan_en        (scan_en),
    .multiplicand   (lane0_multiplicand),
    .multiplier     (lane0_multiplier),
    .product_load   (product_load),
    .add_accumulator({mem_accumulate_high_q, mem_accumulate_low_q}),
    .accumulate     (mem_commit & mem_mac_q),
    .acc_write      (mem_commit & mem_mac_write_q & ~mem_lane_q),
    .acc_clear      (~run | (mem_commit & mem_mac_clear_q & ~mem_lane_q)),
    .write_value    (mem_result_q),
    .state_load     (state_write_q & (state_write_index_q == 5'd16)),
    .state_value    (state_wdata[39:0]),
    .product_sum    (lane0_sum),
    .product_carry  (lane0_carry),
    .total          (lane0_total),
    .accumulator    (acc0)
  );

  generate
    if (MAC_LANES == 2) begin : g_lane1
      dsp_core_mac_lane u_lane1 (
        .clk            (clk),
        .scan_en        (scan_en),
        .multiplicand   (lane1_multiplicand),
        .multiplier     (lane1_multiplier),
        .product_load   (product_load),
        .add_accumulator({mem_accumulate_high_q, mem_accumulate_low_q}),
        .accumulate     (mem_commit & mem_mac_q),
        .acc_write      (mem_commit & mem_mac_write_q & mem_lane_q),
        .acc_clear      (~run | (mem_commit & mem_mac_clear_q & mem_lane_q)),
        .write_value    (mem_result_q),
        .state_load     (state_write_q & (state_write_index_q == 5'd17)),
        .state_value    (state_wdata[39:0]),
        .product_sum    (lane1_sum),
        .product_carry  (lane1_carry),
        .total          (lane1_total),
        .accumulator    (acc1)
      );
    end else begin : g_no_lane1
      assign lane1_sum   = 34'd0;
      assign lane1_carry = 34'd0;
      assign lane1_total = 40'd0;
      assign acc1        = 40'd0;
    end
  endgenerate

  dsp_core_product #(
    .MAC_LANES(MAC_LANES)
  ) u_product (
    .clk        (clk),
    .scan_en    (scan_en),
    .phase      (mem_phase_q),
    .high_half  (mem_high_q),
    .lane0_sum  (lane0_sum),
    .lane0_carry(lane0_carry),
    .lane0_total(lane0_total[31:0]),
    .lane1_sum  (lane1_sum),
    .lane1_carry(lane1_carry),
    .lane1_total(lane1_total[31:0]),
    .result     (product_result)
  );

  assign mem_value = (mem_phase_q == PHASE_FINAL) ? product_result : mem_result_q;

  // memory to write-back register

  assign wb_take = mem_valid_q & ~mem_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_valid_q <= 1'b0;
    end else begin
      wb_valid_q <= run & mem_valid_q & ~mem_kill & ~mem_wait;
    end
  end

  kdsp_clock_gate u_wb_gate (
    .clk        (clk),
    .enable     (wb_take),
    .test_enable(scan_en),
    .gated_clk  (wb_clk)
  );

  always_ff @(posedge wb_clk) begin
    wb_pc_q       <= mem_pc_q;
    wb_rd_q       <= mem_rd_q;
    wb_rd_write_q <= mem_rd_write_q;
    wb_result_q   <= mem_value;
    wb_load_q     <= mem_load_q;
    wb_funct3_q   <= mem_funct3_q;
    wb_sets_instret_q <= mem_sets_instret_q;
  end

  // Register the load word in W1 with no logic ahead of it, because the
  // word has just crossed from the bank to this core. Its syndrome is
  // computed beside that register and registered with the word, so that in
  // WB the check takes no XOR tree ahead of the register-file write enable.
  // On run24's database after the repair on its global routes, paths from
  // load_word_q through the syndrome into the register files failed at 960
  // endpoints (worst -1.516 ns), while the word's own crossing into
  // load_word_q kept 2.1 ns of slack. Both registers load in
  // the same cycles, so load_syndrome_q always holds the syndrome of
  // load_word_q.
  kdsp_secded_syndrome u_receive_check (
    .word    (load_word),
    .syndrome(load_syndrome)
  );

  kdsp_clock_gate u_receive_gate (
    .clk        (clk),
    .enable     (mem_receive_q),
    .test_enable(scan_en),
    .gated_clk  (receive_clk)
  );

  always_ff @(posedge receive_clk) begin
    load_word_q     <= load_word;
    load_syndrome_q <= load_syndrome;
  end

  // write-back

  dsp_core_load_align u_load_align (
    .load_word      (load_word_q),
    .syndrome       (load_syndrome_q),
    .offset         (wb_result_q[1:0]),
    .funct3         (wb_funct3_q),
    .raw_value      (load_raw),
    .corrected_value(load_corrected),
    .error          (load_error),
    .uncorrectable  (load_uncorrectable)
  );

  // Loads write the raw word at once. A nonzero syndrome cancels that write
  // and diverts the corrected word to the pending register, which the side
  // port writes in a later cycle in which the voted write is idle. The
  // pending value is bypassed in ID until then, and a younger voted write of
  // its register drops it. A second diverted load sends the older value out
  // on the side port in its own WB cycle. The instruction in WB while a load
  // fault is pending is younger than the load and writes nothing.
  assign load_divert = wb_valid_q & wb_load_q & wb_rd_write_q & load_error & ~fault_write_q;

  assign fix_write = fix_valid_q & ~voted_write[36];
  assign fix_clear = voted_write[36] & (voted_write[35:32] == fix_index_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fix_valid_q   <= 1'b0;
      fault_q       <= 1'b0;
      fault_write_q <= 1'b0;
    end else begin
      fix_valid_q   <= (load_divert & ~load_uncorrectable) | (fix_valid_q & ~fix_write & ~fix_clear);
      fault_q       <= run & ((wb_valid_q & wb_load_q & load_uncorrectable) | fault_q) & ~fault_take;
      fault_write_q <= run & ((wb_valid_q & wb_load_q & load_uncorrectable) | fault_q) & ~fault_take;
    end
  end

  kdsp_clock_gate u_fix_gate (
    .clk        (clk),
    .enable     (load_divert),
    .test_enable(scan_en),
    .gated_clk  (fix_clk)
  );

  always_ff @(posedge fix_clk) begin
    fix_index_q <= wb_rd_q;
    fix_data_q  <= load_corrected;
  end

  // keep the address and PC of each load for its fault
  kdsp_clock_gate u_fault_gate (
    .clk        (clk),
    .enable     (wb_valid_q & wb_load_q & ~fault_q),
    .test_enable(scan_en),
    .gated_clk  (fault_clk)
  );

  always_ff @(posedge fault_clk) begin
    fault_address_q <= wb_result_q;
    fault_pc_q      <= wb_pc_q;
  end

  // share the side port between resync items and the pending value
  assign side_write = (state_write_q & state_write_register) | fix_write;
  assign side_index = state_write_q ? state_write_index_q[3:0] : fix_index_q;
  assign side_data  = state_write_q ? state_wdata[31:0] : fix_data_q;

  assign wb_write_enable = wb_valid_q & wb_rd_write_q & ~fault_write_q & ~load_divert;
  assign wb_data         = wb_load_q ? load_raw : wb_result_q;

  // An uncorrectable load does not retire. The count follows one cycle
  // later, so the syndrome only reaches a flop.
  assign retire_now = wb_valid_q & ~fault_q & ~(wb_load_q & load_uncorrectable);

  // An instruction that writes minstret or minstreth is not counted on top
  // of its own write: the value written is the value that the next
  // instruction reads (RISC-V unprivileged ISA, Zicsr, CSR Instructions).
  // Its retire pulse still goes to the resync controller.
  assign count_now = retire_now & ~wb_sets_instret_q;

  assign rf_write = {wb_write_enable, wb_rd_q, wb_data};

  // vote the register write of all three cores
  kdsp_vote #(
    .WIDTH(37)
  ) u_vote_write (
    .copy_a  (rf_write),
    .copy_b  (peer0_rf_write),
    .copy_c  (peer1_rf_write),
    .voted   (voted_write),
    .mismatch(mismatch_write),
    .minority(minority_write)
  );

  // redirect

  // Pick the EX target on registered decode and early address bits, since
  // a faulting access or a misaligned jump goes to the trap vector, or back
  // to itself behind an unchecked load.
  always_comb begin
    if (load_unchecked & (ex_trap_q | ex_load_q | ex_store_q | jump_target[1])) begin
      ex_target = ex_pc_q;
    end else if (ex_trap_q | ex_load_q | ex_store_q) begin
      ex_target = trap_vector;
    end else if (ex_mret_q) begin
      ex_target = return_pc;
    end else if (jump_target[1]) begin
      ex_target = trap_vector;
    end else begin
      ex_target = jump_target[31:2];
    end
  end

  assign redirect_next        = fault_take | (ex_fire & (trap_now | ex_mret_q | redirect_branch));
  assign redirect_target_next = fault_take ? trap_vector : ex_target;

  // Keep a copy of the redirect flag for the fetch request and bank bits alone.
  // Both copies share next state and reset, and the copy spares the path to the IMEM bank enables the fan-out of the flush.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      redirect_q         <= 1'b0;
      redirect_request_q <= 1'b0;
    end else begin
      redirect_q         <= run & redirect_next;
      redirect_request_q <= run & redirect_next;
    end
  end

  always_ff @(posedge clk) begin
    redirect_target_q <= redirect_target_next;
  end

  // resync port

  // Register the halt at the core, because the controller's state decode and
  // the wire from the die center leave no time for the row enables and the
  // pipeline control behind it. The controller delays the DMEM flush to match.
  // A second copy (halt_read_q) drives only the index select of read port C,
  // which starts the path through the register file's read multiplexer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      halt_q      <= 1'b0;
      halt_read_q <= 1'b0;
    end else begin
      halt_q      <= resync_halt;
      halt_read_q <= resync_halt;
    end
  end

  // Register the fetch permission from the controller's next state. It equals
  // run & ~restart in every cycle, but starts the fetch request in this core.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_run_q <= 1'b0;
    end else begin
      fetch_run_q <= fetch_run_next;
    end
  end

  // Under halt the EX instruction and a MEM request still waiting for its
  // grant are flushed, and the oldest flushed PC becomes the restart PC.
  // A load granted before the halt finishes its MEM cycles and retires.
  always_comb begin
    pc_load  = 1'b1;
    pc_value = redirect_target_q;
    if (redirect_q) begin
      pc_value = redirect_target_q;
    end else if (halt_q & mem_valid_q & mem_blocked) begin
      pc_value = mem_pc_q;
    end else if (halt_q & ex_valid_q) begin
      pc_value = ex_pc_q;
    end else begin
      pc_load = 1'b0;
    end
  end

  assign drained_now = halt_q & ~ex_valid_q & ~mem_valid_q & ~wb_valid_q & ~redirect_q & ~dmem_wait & ~fix_valid_q & ~fault_q;

  assign restart_pc = {head_pc, 2'b00};

  // An item is read at state_index into the item register, which the
  // controller reads in the next cycle. The write command arrives one cycle
  // ahead of its data and is registered here, so that the controller's
  // state decode and the wire to this core share no cycle with the write.
  assign state_read_register  = (state_index[4] == 1'b0) & (state_index[3:0] != 4'd0);
  assign state_write_register = (state_write_index_q[4] == 1'b0) & (state_write_index_q[3:0] != 4'd0);

  always_comb begin
    if (state_read_register) begin
      state_item = {32'd0, rf_data_c};
    end else if (state_index == 5'd16) begin
      state_item = {24'd0, acc0};
    end else if (state_index == 5'd17) begin
      state_item = {24'd0, acc1};
    end else begin
      state_item = csr_state_rdata;
    end
  end

  kdsp_clock_gate u_state_item_gate (
    .clk        (clk),
    .enable     (halt_q),
    .test_enable(scan_en),
    .gated_clk  (state_item_clk)
  );

  always_ff @(posedge state_item_clk) begin
    state_rdata_q <= state_item;
  end

  assign state_rdata = state_rdata_q;

  // Register the write command. The CSR unit takes its own copy of the
  // strobe, because one flop for the register file's side port, the
  // accumulators and the CSR counters reached the counters through a tree of
  // fan-out buffers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_write_q       <= 1'b0;
      state_write_csr_q   <= 1'b0;
      state_write_index_q <= 5'd0;
    end else begin
      state_write_q       <= state_write;
      state_write_csr_q   <= state_write;
      state_write_index_q <= state_write_index;
    end
  end

  // status flags

  // A voter counts only where its value was used, so bubbles with
  // undefined data never report a mismatch.
  assign used_exmem = ex_valid_q & (ex_select_a_q[0] | ex_select_b_q[0]);
  assign used_memwb = ex_valid_q & (ex_select_a_q[1] | ex_select_b_q[1]);
  assign used_write = rf_write[36] | peer0_rf_write[36] | peer1_rf_write[36];

  // register each voter's flag, then merge the flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_exmem_q     <= 1'b0;
      flag_memwb_q     <= 1'b0;
      flag_write_q     <= 1'b0;
      minority_exmem_q <= 3'b000;
      minority_memwb_q <= 3'b000;
      minority_write_q <= 3'b000;
    end else begin
      flag_exmem_q     <= mismatch_exmem & used_exmem;
      flag_memwb_q     <= mismatch_memwb & used_memwb;
      flag_write_q     <= mismatch_write & used_write;
      minority_exmem_q <= {3{used_exmem}} & minority_exmem;
      minority_memwb_q <= {3{used_memwb}} & minority_memwb;
      minority_write_q <= {3{used_write}} & minority_write;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vote_mismatch  <= 1'b0;
      vote_minority  <= 3'b000;
      retire         <= 1'b0;
      count_q        <= 1'b0;
      fetch_ce       <= 1'b0;
      fetch_ue       <= 1'b0;
      load_ce        <= 1'b0;
      load_ue        <= 1'b0;
      resync_drained <= 1'b0;
    end else begin
      vote_mismatch  <= flag_exmem_q | flag_memwb_q | flag_write_q;
      vote_minority  <= minority_exmem_q | minority_memwb_q | minority_write_q;
      retire         <= retire_now;
      count_q        <= count_now;
      fetch_ce       <= head_correct;
      fetch_ue       <= id_advance & head_uncorrectable;
      load_ce        <= wb_valid_q & wb_load_q & load_error & ~load_uncorrectable & ~fault_q;
      load_ue        <= wb_valid_q & wb_load_q & load_uncorrectable & ~fault_q;
      resync_drained <= drained_now;
    end
  end

  assign fwd_exmem = mem_result_q;
  assign fwd_memwb = wb_result_q;

endmodule
