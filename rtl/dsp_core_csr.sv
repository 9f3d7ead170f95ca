// Machine-mode CSRs

module dsp_core_csr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        run,
  input  logic [3:0]  read_index,
  output logic [31:0] read_data,
  input  logic        write_select,
  input  logic        write_enable,
  input  logic [3:0]  write_index,
  input  logic [31:0] write_data,
  input  logic        trap_enter,
  input  logic [31:0] trap_cause,
  input  logic [31:2] trap_pc,
  input  logic [31:0] trap_value,
  input  logic        return_select,
  input  logic        trap_return,
  input  logic        count_cycle,
  input  logic        count_instruction,
  input  logic        irq_external,
  output logic        irq_pending,
  output logic [31:2] trap_vector,
  output logic [31:2] return_pc,
  input  logic [4:0]  state_index,
  input  logic        state_write,
  input  logic [4:0]  state_write_index,
  input  logic [63:0] state_wdata,
  output logic [63:0] state_rdata
);

  localparam logic [3:0] CSR_MSTATUS   = 4'd0;
  localparam logic [3:0] CSR_MISA      = 4'd1;
  localparam logic [3:0] CSR_MIE       = 4'd2;
  localparam logic [3:0] CSR_MTVEC     = 4'd3;
  localparam logic [3:0] CSR_MSCRATCH  = 4'd4;
  localparam logic [3:0] CSR_MEPC      = 4'd5;
  localparam logic [3:0] CSR_MCAUSE    = 4'd6;
  localparam logic [3:0] CSR_MTVAL     = 4'd7;
  localparam logic [3:0] CSR_MIP       = 4'd8;
  localparam logic [3:0] CSR_MCYCLE    = 4'd9;
  localparam logic [3:0] CSR_MINSTRET  = 4'd10;
  localparam logic [3:0] CSR_MCYCLEH   = 4'd11;
  localparam logic [3:0] CSR_MINSTRETH = 4'd12;

  localparam logic [4:0] ITEM_CYCLE    = 5'd18;
  localparam logic [4:0] ITEM_INSTRET  = 5'd19;
  localparam logic [4:0] ITEM_VECTOR   = 5'd20;
  localparam logic [4:0] ITEM_CAUSE    = 5'd21;
  localparam logic [4:0] ITEM_SCRATCH  = 5'd22;

  logic        mie_q;
  logic        mie_next;
  logic        mpie_next;
  logic        meie_next;
  logic        status_enable;
  logic        select_mstatus;
  logic        select_mie;
  logic        mpie_q;
  logic        meie_q;
  logic [31:2] mtvec_q;
  logic [31:2] mepc_q;
  logic [31:0] mcause_q;
  logic [31:0] mtval_q;
  logic [31:0] mscratch_q;
  logic [63:0] mcycle_q;
  logic [63:0] minstret_q;

  logic        write_mtvec;
  logic        write_mepc;
  logic        write_mcause;
  logic        write_mtval;
  logic        write_mscratch;
  logic        write_mcycle_low;
  logic        write_mcycle_high;
  logic        write_minstret_low;
  logic        write_minstret_high;
  logic        state_cycle;
  logic        state_instret;
  logic        state_vector;
  logic        state_cause;
  logic        state_scratch;
  logic        mtvec_enable;
  logic        mepc_enable;
  logic        mcause_enable;
  logic        mtval_enable;
  logic        mscratch_enable;
  logic        mcycle_enable;
  logic        minstret_enable;
  logic        mtvec_clk;
  logic        mepc_clk;
  logic        mcause_clk;
  logic        mtval_clk;
  logic        mscratch_clk;
  logic        mcycle_clk;
  logic        minstret_clk;
  logic [63:0] mcycle_next;
  logic [63:0] minstret_next;
  logic [63:0] mcycle_count;
  logic [63:0] minstret_count;

  // decode writers
  assign write_mtvec         = write_enable & (write_index == CSR_MTVEC);
  assign write_mepc          = write_enable & (write_index == CSR_MEPC);
  assign write_mcause        = write_enable & (write_index == CSR_MCAUSE);
  assign write_mtval         = write_enable & (write_index == CSR_MTVAL);
  assign write_mscratch      = write_enable & (write_index == CSR_MSCRATCH);
  assign write_mcycle_low    = write_enable & (write_index == CSR_MCYCLE);
  assign write_mcycle_high   = write_enable & (write_index == CSR_MCYCLEH);
  assign write_minstret_low  = write_enable & (write_index == CSR_MINSTRET);
  assign write_minstret_high = write_enable & (write_index == CSR_MINSTRETH);

  assign state_cycle   = state_write & (state_write_index == ITEM_CYCLE);
  assign state_instret = state_write & (state_write_index == ITEM_INSTRET);
  assign state_vector  = state_write & (state_write_index == ITEM_VECTOR);
  assign state_cause   = state_write & (state_write_index == ITEM_CAUSE);
  assign state_scratch = state_write & (state_write_index == ITEM_SCRATCH);

  // Trap entry and the final write enables arrive late in the cycle, so
  // they only enable the registers. Their data multiplexers switch on
  // early versions of the same decisions.
  assign select_mstatus = write_select & (write_index == CSR_MSTATUS);
  assign select_mie     = write_select & (write_index == CSR_MIE);

  always_comb begin
    if (!run) begin
      mie_next  = 1'b0;
      mpie_next = 1'b0;
      meie_next = 1'b0;
    end else if (state_scratch) begin
      mie_next  = state_wdata[3];
      mpie_next = state_wdata[7];
      meie_next = state_wdata[11];
    end else if (return_select) begin
      mie_next  = mpie_q;
      mpie_next = 1'b1;
      meie_next = meie_q;
    end else if (select_mstatus) begin
      mie_next  = write_data[3];
      mpie_next = write_data[7];
      meie_next = meie_q;
    end else if (select_mie) begin
      mie_next  = mie_q;
      mpie_next = mpie_q;
      meie_next = write_data[11];
    end else begin
      mie_next  = 1'b0;
      mpie_next = mie_q;
      meie_next = meie_q;
    end
  end

  assign status_enable = ~run | state_scratch | trap_enter | trap_return | (write_enable & ((write_index == CSR_MSTATUS) | (write_index == CSR_MIE)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mie_q  <= 1'b0;
      mpie_q <= 1'b0;
      meie_q <= 1'b0;
    end else if (status_enable) begin
      mie_q  <= mie_next;
      mpie_q <= mpie_next;
      meie_q <= meie_next;
    end
  end

  assign irq_pending = mie_q & meie_q & irq_external;

  // trap vector
  assign mtvec_enable = ~run | write_mtvec | state_vector;

  kdsp_clock_gate u_mtvec_gate (
    .clk        (clk),
    .enable     (mtvec_enable),
    .test_enable(scan_en),
    .gated_clk  (mtvec_clk)
  );

  always_ff @(posedge mtvec_clk) begin
    if (!run) begin
      mtvec_q <= '0;
    end else if (state_vector) begin
      mtvec_q <= state_wdata[63:34];
    end else begin
      mtvec_q <= write_data[31:2];
    end
  end

  // exception program counter
  assign mepc_enable = ~run | write_mepc | trap_enter | state_vector;

  kdsp_clock_gate u_mepc_gate (
    .clk        (clk),
    .enable     (mepc_enable),
    .test_enable(scan_en),
    .gated_clk  (mepc_clk)
  );

  always_ff @(posedge mepc_clk) begin
    if (!run) begin
      mepc_q <= '0;
    end else if (state_vector) begin
      mepc_q <= state_wdata[31:2];
    end else if (write_select && write_index == CSR_MEPC) begin
      mepc_q <= write_data[31:2];
    end else begin
      mepc_q <= trap_pc;
    end
  end

  // trap cause
  assign mcause_enable = ~run | write_mcause | trap_enter | state_cause;

  kdsp_clock_gate u_mcause_gate (
    .clk        (clk),
    .enable     (mcause_enable),
    .test_enable(scan_en),
    .gated_clk  (mcause_clk)
  );

  always_ff @(posedge mcause_clk) begin
    if (!run) begin
      mcause_q <= '0;
    end else if (state_cause) begin
      mcause_q <= state_wdata[63:32];
    end else if (write_select && write_index == CSR_MCAUSE) begin
      mcause_q <= write_data;
    end else begin
      mcause_q <= trap_cause;
    end
  end

  // trap value
  assign mtval_enable = ~run | write_mtval | trap_enter | state_cause;

  kdsp_clock_gate u_mtval_gate (
    .clk        (clk),
    .enable     (mtval_enable),
    .test_enable(scan_en),
    .gated_clk  (mtval_clk)
  );

  always_ff @(posedge mtval_clk) begin
    if (!run) begin
      mtval_q <= '0;
    end else if (state_cause) begin
      mtval_q <= state_wdata[31:0];
    end else if (write_select && write_index == CSR_MTVAL) begin
      mtval_q <= write_data;
    end else begin
      mtval_q <= trap_value;
    end
  end

  // scratch register
  assign mscratch_enable = ~run | write_mscratch | state_scratch;

  kdsp_clock_gate u_mscratch_gate (
    .clk        (clk),
    .enable     (mscratch_enable),
    .test_enable(scan_en),
    .gated_clk  (mscratch_clk)
  );

  always_ff @(posedge mscratch_clk) begin
    if (!run) begin
      mscratch_q <= '0;
    end else if (state_scratch) begin
      mscratch_q <= state_wdata[63:32];
    end else begin
      mscratch_q <= write_data;
    end
  end

  // The counters also count while a write is cancelled, so their data
  // multiplexer takes the final write enable.

  // cycle counter
  assign mcycle_count  = mcycle_q + 64'd1;
  assign mcycle_enable = ~run | count_cycle | write_mcycle_low | write_mcycle_high | state_cycle;

  always_comb begin
    mcycle_next = mcycle_count;
    if (!run) begin
      mcycle_next = '0;
    end else if (state_cycle) begin
      mcycle_next = state_wdata;
    end else if (write_mcycle_low) begin
      mcycle_next[31:0] = write_data;
    end else if (write_mcycle_high) begin
      mcycle_next[63:32] = write_data;
    end
  end

  kdsp_clock_gate u_mcycle_gate (
    .clk        (clk),
    .enable     (mcycle_enable),
    .test_enable(scan_en),
    .gated_clk  (mcycle_clk)
  );

  always_ff @(posedge mcycle_clk) begin
    mcycle_q <= mcycle_next;
  end

  // retired-instruction counter
  assign minstret_count  = minstret_q + 64'd1;
  assign minstret_enable = ~run | count_instruction | write_minstret_low | write_minstret_high | state_instret;

  // A write of one half keeps the other half as it is, since the writing instruction is not counted.
  always_comb begin
    minstret_next = minstret_count;
    if (!run) begin
      minstret_next = '0;
    end else if (state_instret) begin
      minstret_next = state_wdata;
    end else if (write_minstret_low) begin
      minstret_next = {minstret_q[63:32], write_data};
    end else if (write_minstret_high) begin
      minstret_next = {write_data, minstret_q[31:0]};
    end
  end

  kdsp_clock_gate u_minstret_gate (
    .clk        (clk),
    .enable     (minstret_enable),
    .test_enable(scan_en),
    .gated_clk  (minstret_clk)
  );

  always_ff @(posedge minstret_clk) begin
    minstret_q <= minstret_next;
  end

  assign trap_vector = mtvec_q;
  assign return_pc   = mepc_q;

  // read port for CSR instructions
  always_comb begin
    case (read_index)
      CSR_MSTATUS:   read_data = {19'd0, 2'b11, 3'd0, mpie_q, 3'd0, mie_q, 3'd0};
      CSR_MISA:      read_data = 32'h4000_0010;
      CSR_MIE:       read_data = {20'd0, meie_q, 11'd0};
      CSR_MTVEC:     read_data = {mtvec_q, 2'b00};
      CSR_MSCRATCH:  read_data = mscratch_q;
      CSR_MEPC:      read_data = {mepc_q, 2'b00};
      CSR_MCAUSE:    read_data = mcause_q;
      CSR_MTVAL:     read_data = mtval_q;
      CSR_MIP:       read_data = {20'd0, irq_external, 11'd0};
      CSR_MCYCLE:    read_data = mcycle_q[31:0];
      CSR_MINSTRET:  read_data = minstret_q[31:0];
      CSR_MCYCLEH:   read_data = mcycle_q[63:32];
      CSR_MINSTRETH: read_data = minstret_q[63:32];
      default:       read_data = 32'd0;
    endcase
  end

  // read port for resync items
  always_comb begin
    case (state_index)
      ITEM_CYCLE:   state_rdata = mcycle_q;
      ITEM_INSTRET: state_rdata = minstret_q;
      ITEM_VECTOR:  state_rdata = {mtvec_q, 2'b00, mepc_q, 2'b00};
      ITEM_CAUSE:   state_rdata = {mcause_q, mtval_q};
      ITEM_SCRATCH: state_rdata = {mscratch_q, 20'd0, meie_q, 3'd0, mpie_q, 3'd0, mie_q, 3'd0};
      default:      state_rdata = 64'd0;
    endcase
  end

endmodule
