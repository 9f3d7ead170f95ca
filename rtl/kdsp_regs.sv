// Host port control registers

module kdsp_regs #(
  parameter int MAC_LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // request from the fabric side
  input  logic        cross_req,
  input  logic        cross_write,
  input  logic [13:2] cross_addr,
  input  logic [31:0] cross_wdata,
  input  logic        fab_rst_level_n,

  // response to the fabric side
  output logic        core_ready,
  output logic        cross_ack,
  output logic [31:0] cross_rdata,
  output logic        irq_err_level,
  output logic        irq_evt_level,

  // host access to IMEM and DMEM
  output logic        imem_host_req,
  input  logic        imem_host_ack,
  input  logic [38:0] imem_host_rdata,
  output logic        dmem_host_req,
  input  logic        dmem_host_ack,
  input  logic [38:0] dmem_host_rdata,
  output logic        host_write,
  output logic [9:0]  host_addr,
  output logic [38:0] host_wdata,

  // core register port through DMEM
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:2]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // error pulses, [0] core A, [1] core B, [2] core C
  input  logic [2:0]  fetch_ce,
  input  logic [2:0]  fetch_ue,
  input  logic [2:0]  load_ce,
  input  logic [2:0]  load_ue,
  input  logic        imem_scrub_ce,
  input  logic        imem_scrub_ue,
  input  logic        dmem_scrub_ce,
  input  logic        dmem_scrub_ue,
  input  logic        dmem_rmw_ce,
  input  logic        dmem_rmw_ue,
  input  logic        east_ce,
  input  logic        east_ue,

  // resync controller
  input  logic        resync_start,
  input  logic        resync_done,
  input  logic        resync_busy,
  input  logic        fail_set,
  input  logic [2:0]  failed,
  output logic [2:0]  fail_clear,
  output logic        fault_once,
  output logic        fault_hold,
  output logic [1:0]  fault_core,
  output logic [3:0]  fault_index,
  output logic [4:0]  fault_bit,

  // memory clear
  output logic        imem_clear_start,
  input  logic        imem_clear_busy,
  output logic        dmem_clear_start,
  input  logic        dmem_clear_busy,

  // control
  output logic        run_write,
  output logic        run_value,
  output logic        imem_scrub_enable,
  output logic        dmem_scrub_enable,
  output logic        west_enable,
  output logic        east_enable,
  output logic        core_irq,

  // west stream
  output logic [9:0]  west_base,
  output logic [10:0] west_length,
  output logic [10:0] west_read,
  output logic        west_ring_clear,
  input  logic [10:0] west_write,
  input  logic        west_full,

  // east stream
  output logic        east_start,
  output logic [9:0]  east_start_base,
  output logic [10:0] east_start_count,
  input  logic        east_busy,
  input  logic        east_queued,
  input  logic [10:0] east_remaining,
  input  logic        east_done,
  input  logic        east_overrun
);

  // register offsets, word index
  localparam logic [5:0] OFFSET_ID = 6'h00;
  localparam logic [5:0] OFFSET_CTRL = 6'h01;
  localparam logic [5:0] OFFSET_STATUS = 6'h02;
  localparam logic [5:0] OFFSET_IRQ_EN = 6'h03;
  localparam logic [5:0] OFFSET_CORE_IRQ_EN = 6'h04;
  localparam logic [5:0] OFFSET_ERR_IMEM = 6'h05;
  localparam logic [5:0] OFFSET_ERR_DMEM = 6'h06;
  localparam logic [5:0] OFFSET_ERR_RESYNC = 6'h07;
  localparam logic [5:0] OFFSET_FAULT_CORE = 6'h08;
  localparam logic [5:0] OFFSET_INJECT_ADDR = 6'h09;
  localparam logic [5:0] OFFSET_INJECT_DATA = 6'h0a;
  localparam logic [5:0] OFFSET_INJECT_FLIP = 6'h0b;
  localparam logic [5:0] OFFSET_INJECT_CHECK = 6'h0c;
  localparam logic [5:0] OFFSET_MEM_CLEAR = 6'h0d;
  localparam logic [5:0] OFFSET_WEST_BASE = 6'h10;
  localparam logic [5:0] OFFSET_WEST_LENGTH = 6'h11;
  localparam logic [5:0] OFFSET_WEST_WRITE = 6'h12;
  localparam logic [5:0] OFFSET_WEST_READ = 6'h13;
  localparam logic [5:0] OFFSET_EAST_START = 6'h14;
  localparam logic [5:0] OFFSET_EAST_STATUS = 6'h15;
  localparam logic [5:0] OFFSET_MAILBOX0 = 6'h16;
  localparam logic [5:0] OFFSET_MAILBOX1 = 6'h17;

  localparam logic [31:0] ID_VALUE = {16'h4b44, 8'h01, 4'h0, 4'(MAC_LANES)};

  // Bit 11 is left out of every mask. It stays free for the scrubber's
  // uncorrectable flag of the next stepping.
  localparam logic [12:0] STICKY_BITS = 13'b1_0111_1111_0001;
  localparam logic [12:0] ENABLE_BITS = 13'b1_0111_1111_1111;
  localparam logic [12:0] ERR_BITS = 13'b0_0100_1010_1110;
  localparam logic [12:0] EVT_BITS = 13'b1_0011_0101_0001;

  localparam logic [3:0] SETTLE_CYCLES = 4'd12;

  // host command states
  localparam logic [1:0] CMD_IDLE = 2'd0;
  localparam logic [1:0] CMD_REG = 2'd1;
  localparam logic [1:0] CMD_MEM_WAIT = 2'd2;
  localparam logic [1:0] CMD_ACK = 2'd3;

  // crossing
  logic        req_sync;
  logic        fab_up_sync;
  logic [3:0]  settle_q;
  logic        ready_q;
  logic        ack_q;
  logic [1:0]  cmd_state_q;
  logic [1:0]  cmd_state_next;
  logic        abandoned_q;
  logic [31:0] rsp_data_q;
  logic        rsp_load;
  logic        rsp_clk;
  logic        request_waiting;
  logic        offer_register;
  logic        take_memory;
  logic        take;
  logic        register_served;
  logic        done;
  logic        drop;

  // memory requests
  logic        imem_req_q;
  logic        dmem_req_q;
  logic        mem_write_q;
  logic [9:0]  mem_addr_q;
  logic [38:0] mem_wdata_q;
  logic        mem_clk;
  logic        inject_pending_q;
  logic        mem_busy;
  logic        mem_ack;
  logic        start_inject;
  logic        start_dmem;
  logic [31:0] encode_data;
  logic [38:0] encode_word;
  logic [38:0] flip_word;
  logic [38:0] read_word;
  logic [31:0] read_fixed;
  logic [38:0] read_check_word;
  logic [6:0]  read_syndrome_q;
  logic        imem_read_q;
  logic        dmem_read_q;
  logic        read_corrected;
  logic        read_uncorrectable;
  logic        host_read_done;
  logic        host_imem_ce;
  logic        host_imem_ue;
  logic        host_dmem_ce;
  logic        host_dmem_ue;

  // register access
  logic        access_valid_q;
  logic        access_write_q;
  logic        access_core_q;
  logic [7:2]  access_addr_q;
  logic [31:0] access_wdata_q;
  logic        access_clk;
  logic        write_strobe;
  logic [31:0] read_data;

  // registers
  logic [4:0]  ctrl_q;
  logic [12:0] status_flags_q;
  logic [12:0] irq_enable_q;
  logic [12:0] core_irq_enable_q;
  logic [12:0] status_value;
  logic [12:0] status_set;
  logic [4:0]  fault_bit_q;
  logic [3:0]  fault_index_q;
  logic [1:0]  fault_core_q;
  logic        fault_hold_field_q;
  logic        fault_once_pending_q;
  logic        fault_once_q;
  logic        fault_hold_q;
  logic [12:2] inject_addr_q;
  logic [31:0] inject_data_q;
  logic [31:0] inject_flip_q;
  logic [6:0]  inject_check_q;
  logic [9:0]  west_base_q;
  logic [10:0] west_length_q;
  logic [10:0] west_read_q;
  logic        west_ring_clear_q;
  logic [9:0]  east_base_q;
  logic [10:0] east_count_q;
  logic [31:0] mailbox0_q;
  logic [31:0] mailbox1_q;
  logic        inject_data_clk;
  logic        inject_flip_clk;
  logic        mailbox0_clk;
  logic        mailbox1_clk;
  logic        imem_clear_q;
  logic        dmem_clear_q;
  logic [2:0]  fail_clear_q;
  logic        irq_err_q;
  logic        irq_evt_q;
  logic        core_irq_q;

  // error events
  logic [3:0]  core_errors_voted;
  logic        fetch_ce_voted;
  logic        fetch_ue_voted;
  logic        load_ce_voted;
  logic        load_ue_voted;
  logic [2:0]  imem_ce_events_q;
  logic [2:0]  imem_ue_events_q;
  logic [4:0]  dmem_ce_events_q;
  logic [4:0]  dmem_ue_events_q;
  logic        resync_start_q;
  logic        fail_set_q;
  logic [15:0] imem_ce_count;
  logic [15:0] imem_ue_count;
  logic [15:0] dmem_ce_count;
  logic [15:0] dmem_ue_count;
  logic [15:0] resync_count;
  logic [15:0] fail_count;

  // synchronize the request and the fabric reset level
  kdsp_sync #(
    .WIDTH(2)
  ) u_request_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .async_in({cross_req, fab_rst_level_n}),
    .sync_out({req_sync, fab_up_sync})
  );

  // Hold ready low for 12 cycles after reset, then until the request line
  // is seen low. The fabric side sees the reset up to 60 ns late, so a
  // request it launches on that stale view is refused here, and a request
  // ended with ERROR never takes effect after the reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_q <= 4'd0;
      ready_q <= 1'b0;
    end else begin
      if (settle_q != SETTLE_CYCLES) begin
        settle_q <= settle_q + 4'd1;
      end
      if (settle_q == SETTLE_CYCLES && !req_sync) begin
        ready_q <= 1'b1;
      end
    end
  end

  // Take a request up straight into the register or memory request
  // flops. It waits on the fabric side, still held there, while the port
  // it needs is busy.
  assign request_waiting = (cmd_state_q == CMD_IDLE) & ready_q & req_sync & fab_up_sync;
  assign take_memory = request_waiting & ~cross_addr[13] & ~mem_busy & ~inject_pending_q;

  // Offer a register access without looking at reg_req, which arrives
  // late. A core access in the same cycle wins the port, and the host
  // sees that one cycle later from access_core_q and offers again.
  assign offer_register = request_waiting & cross_addr[13];
  assign register_served = (cmd_state_q == CMD_REG) & ~access_core_q;
  assign take = offer_register | take_memory;

  // A request that the fabric side withdrew (fabric reset) still completes
  // here, but without an acknowledge.
  assign drop = abandoned_q | ~req_sync | ~fab_up_sync;

  // command sequence
  always_comb begin
    cmd_state_next = cmd_state_q;
    done = 1'b0;
    case (cmd_state_q)
      CMD_IDLE: begin
        if (offer_register) begin
          cmd_state_next = CMD_REG;
        end else if (take_memory) begin
          cmd_state_next = CMD_MEM_WAIT;
        end
      end
      CMD_REG: begin
        if (register_served) begin
          done = 1'b1;
        end else begin
          cmd_state_next = CMD_IDLE;
        end
      end
      CMD_MEM_WAIT: begin
        if (mem_ack) begin
          done = 1'b1;
        end
      end
      CMD_ACK: begin
        if (!req_sync) begin
          cmd_state_next = CMD_IDLE;
        end
      end
      default: begin
        cmd_state_next = CMD_IDLE;
      end
    endcase
    if (done) begin
      cmd_state_next = drop ? CMD_IDLE : CMD_ACK;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_state_q <= CMD_IDLE;
      ack_q <= 1'b0;
      abandoned_q <= 1'b0;
    end else begin
      cmd_state_q <= cmd_state_next;
      ack_q <= (cmd_state_next == CMD_ACK);
      if (take) begin
        abandoned_q <= 1'b0;
      end else if (!req_sync || !fab_up_sync) begin
        abandoned_q <= 1'b1;
      end
    end
  end

  // hold read data for the fabric side
  assign rsp_load = (register_served & ~access_write_q) | host_read_done;

  kdsp_clock_gate u_rsp_gate (
    .clk        (clk),
    .enable     (rsp_load),
    .test_enable(scan_en),
    .gated_clk  (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    rsp_data_q <= host_read_done ? read_fixed : read_data;
  end

  assign core_ready = ready_q;
  assign cross_ack = ack_q;
  assign cross_rdata = rsp_data_q;

  // one memory request at a time, held until its acknowledge
  assign mem_busy = imem_req_q | dmem_req_q;
  assign mem_ack = (imem_req_q & imem_host_ack) | (dmem_req_q & dmem_host_ack);

  // injections go ahead of a waiting host request
  assign start_inject = inject_pending_q & ~mem_busy;
  assign start_dmem = start_inject ? inject_addr_q[12] : cross_addr[12];

  // encode, then apply the injection flips
  assign encode_data = start_inject ? inject_data_q : cross_wdata;

  kdsp_secded_enc u_encoder (
    .data(encode_data),
    .word(encode_word)
  );

  assign flip_word = start_inject ? {inject_check_q, inject_flip_q} : 39'h0;

  // issue the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      imem_req_q <= 1'b0;
      dmem_req_q <= 1'b0;
      mem_write_q <= 1'b0;
      mem_addr_q <= 10'h000;
    end else if (start_inject || take_memory) begin
      imem_req_q <= ~start_dmem;
      dmem_req_q <= start_dmem;
      mem_write_q <= start_inject | cross_write;
      mem_addr_q <= start_inject ? inject_addr_q[11:2] : cross_addr[11:2];
    end else if (mem_ack) begin
      imem_req_q <= 1'b0;
      dmem_req_q <= 1'b0;
    end
  end

  kdsp_clock_gate u_mem_gate (
    .clk        (clk),
    .enable     (start_inject | take_memory),
    .test_enable(scan_en),
    .gated_clk  (mem_clk)
  );

  always_ff @(posedge mem_clk) begin
    mem_wdata_q <= encode_word ^ flip_word;
  end

  // check host read data
  assign read_word = dmem_req_q ? dmem_host_rdata : imem_host_rdata;

  /* verilator lint_off PINCONNECTEMPTY */
  kdsp_secded_dec u_decoder (
    .word         (read_word),
    .data         (read_fixed),
    .error        (),
    .corrected    (),
    .uncorrectable()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign host_read_done = (cmd_state_q == CMD_MEM_WAIT) & mem_ack & ~mem_write_q;

  // Register the syndrome of a host read and classify it one edge later.
  // The read word comes across the block from the memories, and the flags behind the syndrome do not fit after it.
  kdsp_secded_enc u_read_check (
    .data(read_word[31:0]),
    .word(read_check_word)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      imem_read_q     <= 1'b0;
      dmem_read_q     <= 1'b0;
      read_syndrome_q <= 7'h00;
    end else begin
      imem_read_q     <= host_read_done & imem_req_q;
      dmem_read_q     <= host_read_done & dmem_req_q;
      read_syndrome_q <= read_word[38:32] ^ read_check_word[38:32];
    end
  end

  // A zero data word with the syndrome as its check bits has that syndrome
  /* verilator lint_off PINCONNECTEMPTY */
  kdsp_secded_dec u_syndrome_decoder (
    .word         ({read_syndrome_q, 32'h0000_0000}),
    .data         (),
    .error        (),
    .corrected    (read_corrected),
    .uncorrectable(read_uncorrectable)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign host_imem_ce = imem_read_q & read_corrected;
  assign host_imem_ue = imem_read_q & read_uncorrectable;
  assign host_dmem_ce = dmem_read_q & read_corrected;
  assign host_dmem_ue = dmem_read_q & read_uncorrectable;


  assign imem_host_req = imem_req_q;
  assign dmem_host_req = dmem_req_q;
  assign host_write = mem_write_q;
  assign host_addr = mem_addr_q;
  assign host_wdata = mem_wdata_q;

  // Register the access before using it. The core request arrives late in
  // the cycle, after the DMEM request voter, so writes land one edge later
  // and reads are presented in the cycle after that edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid_q <= 1'b0;
      access_write_q <= 1'b0;
      access_core_q <= 1'b0;
      access_addr_q <= 6'h00;
    end else begin
      access_valid_q <= reg_req | offer_register;
      access_core_q <= reg_req;
      if (reg_req) begin
        access_write_q <= reg_write;
        access_addr_q <= reg_addr;
      end else if (offer_register) begin
        access_write_q <= cross_write;
        access_addr_q <= cross_addr[7:2];
      end
    end
  end

  kdsp_clock_gate u_access_gate (
    .clk        (clk),
    .enable     (reg_req | offer_register),
    .test_enable(scan_en),
    .gated_clk  (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_wdata_q <= reg_req ? reg_wdata : cross_wdata;
  end

  assign write_strobe = access_valid_q & access_write_q;

  // take the majority of the three cores
  kdsp_vote #(
    .WIDTH(4)
  ) u_core_error_vote (
    .copy_a  ({fetch_ce[0], fetch_ue[0], load_ce[0], load_ue[0]}),
    .copy_b  ({fetch_ce[1], fetch_ue[1], load_ce[1], load_ue[1]}),
    .copy_c  ({fetch_ce[2], fetch_ue[2], load_ce[2], load_ue[2]}),
    .voted   (core_errors_voted),
    .mismatch(),
    .minority()
  );

  assign {fetch_ce_voted, fetch_ue_voted, load_ce_voted, load_ue_voted} = core_errors_voted;

  // Register the error pulses before counting. They come from units far
  // across the block, and the saturating add leaves no room for the wire.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      imem_ce_events_q <= 3'b000;
      imem_ue_events_q <= 3'b000;
      dmem_ce_events_q <= 5'h00;
      dmem_ue_events_q <= 5'h00;
      resync_start_q <= 1'b0;
      fail_set_q <= 1'b0;
    end else begin
      imem_ce_events_q <= {fetch_ce_voted, imem_scrub_ce, host_imem_ce};
      imem_ue_events_q <= {fetch_ue_voted, imem_scrub_ue, host_imem_ue};
      dmem_ce_events_q <= {load_ce_voted, dmem_scrub_ce, dmem_rmw_ce, east_ce, host_dmem_ce};
      dmem_ue_events_q <= {load_ue_voted, dmem_scrub_ue, dmem_rmw_ue, east_ue, host_dmem_ue};
      resync_start_q <= resync_start;
      fail_set_q <= fail_set;
    end
  end

  // count events, any write clears
  kdsp_host_counter #(
    .EVENTS(3)
  ) u_imem_ce_counter (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (write_strobe & (access_addr_q == OFFSET_ERR_IMEM)),
    .event_pulse(imem_ce_events_q),
    .count      (imem_ce_count)
  );

  kdsp_host_counter #(
    .EVENTS(3)
  ) u_imem_ue_counter (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (write_strobe & (access_addr_q == OFFSET_ERR_IMEM)),
    .event_pulse(imem_ue_events_q),
    .count      (imem_ue_count)
  );

  kdsp_host_counter #(
    .EVENTS(5)
  ) u_dmem_ce_counter (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (write_strobe & (access_addr_q == OFFSET_ERR_DMEM)),
    .event_pulse(dmem_ce_events_q),
    .count      (dmem_ce_count)
  );

  kdsp_host_counter #(
    .EVENTS(5)
  ) u_dmem_ue_counter (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (write_strobe & (access_addr_q == OFFSET_ERR_DMEM)),
    .event_pulse(dmem_ue_events_q),
    .count      (dmem_ue_count)
  );

  kdsp_host_counter #(
    .EVENTS(1)
  ) u_resync_counter (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (write_strobe & (access_addr_q == OFFSET_ERR_RESYNC)),
    .event_pulse(resync_start_q),
    .count      (resync_count)
  );

  kdsp_host_counter #(
    .EVENTS(1)
  ) u_fail_counter (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (write_strobe & (access_addr_q == OFFSET_ERR_RESYNC)),
    .event_pulse(fail_set_q),
    .count      (fail_count)
  );

  assign status_set = {
    write_strobe & access_core_q & (access_addr_q == OFFSET_MAILBOX0),
    1'b0,
    east_overrun,
    west_full,
    east_done,
    |dmem_ue_events_q,
    |dmem_ce_events_q,
    |imem_ue_events_q,
    |imem_ce_events_q,
    3'b000,
    resync_done
  };

  assign status_value = (status_flags_q & STICKY_BITS) | {9'h000, failed, 1'b0};

  // set wins over a clear in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_flags_q <= 13'h0000;
      fail_clear_q <= 3'b000;
    end else begin
      if (write_strobe && access_addr_q == OFFSET_STATUS) begin
        status_flags_q <= ((status_flags_q & ~access_wdata_q[12:0]) | status_set) & STICKY_BITS;
        fail_clear_q <= access_wdata_q[3:1];
      end else begin
        status_flags_q <= (status_flags_q | status_set) & STICKY_BITS;
        fail_clear_q <= 3'b000;
      end
    end
  end

  // register the interrupt levels
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_err_q <= 1'b0;
      irq_evt_q <= 1'b0;
      core_irq_q <= 1'b0;
    end else begin
      irq_err_q <= |(status_value & irq_enable_q & ERR_BITS);
      irq_evt_q <= |(status_value & irq_enable_q & EVT_BITS);
      core_irq_q <= |(status_value & core_irq_enable_q);
    end
  end

  assign irq_err_level = irq_err_q;
  assign irq_evt_level = irq_evt_q;
  assign core_irq = core_irq_q;
  assign fail_clear = fail_clear_q;

  // store register writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_q <= 5'h00;
      irq_enable_q <= 13'h0000;
      core_irq_enable_q <= 13'h0000;
      fault_bit_q <= 5'h00;
      fault_index_q <= 4'h0;
      fault_core_q <= 2'b00;
      fault_hold_field_q <= 1'b0;
      inject_addr_q <= 11'h000;
      inject_check_q <= 7'h00;
      west_base_q <= 10'h000;
      west_length_q <= 11'h000;
      west_read_q <= 11'h000;
      east_base_q <= 10'h000;
      east_count_q <= 11'h000;
    end else if (write_strobe) begin
      case (access_addr_q)
        OFFSET_CTRL: ctrl_q <= access_wdata_q[4:0];
        OFFSET_IRQ_EN: irq_enable_q <= access_wdata_q[12:0] & ENABLE_BITS;
        OFFSET_CORE_IRQ_EN: core_irq_enable_q <= access_wdata_q[12:0] & ENABLE_BITS;
        OFFSET_FAULT_CORE: begin
          fault_bit_q <= access_wdata_q[4:0];
          fault_index_q <= access_wdata_q[11:8];
          fault_core_q <= access_wdata_q[17:16];
          fault_hold_field_q <= access_wdata_q[24];
        end
        OFFSET_INJECT_ADDR: inject_addr_q <= access_wdata_q[12:2];
        OFFSET_INJECT_CHECK: inject_check_q <= access_wdata_q[6:0];
        OFFSET_WEST_BASE: begin
          west_base_q <= access_wdata_q[9:0];
          west_read_q <= 11'h000;
        end
        OFFSET_WEST_LENGTH: begin
          west_length_q <= access_wdata_q[10:0];
          west_read_q <= 11'h000;
        end
        OFFSET_WEST_READ: west_read_q <= access_wdata_q[10:0];
        OFFSET_EAST_START: begin
          east_base_q <= access_wdata_q[9:0];
          east_count_q <= access_wdata_q[26:16];
        end
        default: begin
        end
      endcase
    end
  end

  // gate the clocks of the wide data registers
  kdsp_clock_gate u_inject_data_gate (
    .clk        (clk),
    .enable     (write_strobe & (access_addr_q == OFFSET_INJECT_DATA)),
    .test_enable(scan_en),
    .gated_clk  (inject_data_clk)
  );

  kdsp_clock_gate u_inject_flip_gate (
    .clk        (clk),
    .enable     (write_strobe & (access_addr_q == OFFSET_INJECT_FLIP)),
    .test_enable(scan_en),
    .gated_clk  (inject_flip_clk)
  );

  kdsp_clock_gate u_mailbox0_gate (
    .clk        (clk),
    .enable     (write_strobe & (access_addr_q == OFFSET_MAILBOX0)),
    .test_enable(scan_en),
    .gated_clk  (mailbox0_clk)
  );

  kdsp_clock_gate u_mailbox1_gate (
    .clk        (clk),
    .enable     (write_strobe & (access_addr_q == OFFSET_MAILBOX1)),
    .test_enable(scan_en),
    .gated_clk  (mailbox1_clk)
  );

  always_ff @(posedge inject_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_data_q <= 32'h0000_0000;
    end else begin
      inject_data_q <= access_wdata_q;
    end
  end

  always_ff @(posedge inject_flip_clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_flip_q <= 32'h0000_0000;
    end else begin
      inject_flip_q <= access_wdata_q;
    end
  end

  always_ff @(posedge mailbox0_clk or negedge rst_n) begin
    if (!rst_n) begin
      mailbox0_q <= 32'h0000_0000;
    end else begin
      mailbox0_q <= access_wdata_q;
    end
  end

  always_ff @(posedge mailbox1_clk or negedge rst_n) begin
    if (!rst_n) begin
      mailbox1_q <= 32'h0000_0000;
    end else begin
      mailbox1_q <= access_wdata_q;
    end
  end

  // command pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_ring_clear_q <= 1'b0;
      imem_clear_q <= 1'b0;
      dmem_clear_q <= 1'b0;
      inject_pending_q <= 1'b0;
    end else begin
      west_ring_clear_q <= write_strobe & ((access_addr_q == OFFSET_WEST_BASE) | (access_addr_q == OFFSET_WEST_LENGTH));
      imem_clear_q <= write_strobe & (access_addr_q == OFFSET_MEM_CLEAR) & access_wdata_q[0];
      dmem_clear_q <= write_strobe & (access_addr_q == OFFSET_MEM_CLEAR) & access_wdata_q[1];
      if (write_strobe && access_addr_q == OFFSET_INJECT_CHECK) begin
        inject_pending_q <= 1'b1;
      end else if (start_inject) begin
        inject_pending_q <= 1'b0;
      end
    end
  end

  // Hold a core fault injection while a resync runs, so that it lands
  // after fetch restarts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fault_once_pending_q <= 1'b0;
      fault_once_q <= 1'b0;
      fault_hold_q <= 1'b0;
    end else begin
      fault_once_q <= 1'b0;
      if (write_strobe && access_addr_q == OFFSET_FAULT_CORE && access_wdata_q[31]) begin
        fault_once_pending_q <= 1'b1;
      end else if (fault_once_pending_q && !resync_busy) begin
        fault_once_pending_q <= 1'b0;
        fault_once_q <= 1'b1;
      end
      if (!resync_busy) begin
        fault_hold_q <= fault_hold_field_q;
      end
    end
  end

  assign fault_once = fault_once_q;
  assign fault_hold = fault_hold_q;
  assign fault_core = fault_core_q;
  assign fault_index = fault_index_q;
  assign fault_bit = fault_bit_q;

  assign {east_enable, west_enable, dmem_scrub_enable, imem_scrub_enable} = ctrl_q[4:1];

  // The run control itself lives in voted state registers, which load only
  // on a CTRL write so that an upset in ctrl_q cannot stop or start the cores.
  assign run_write = write_strobe & (access_addr_q == OFFSET_CTRL);
  assign run_value = access_wdata_q[0];

  assign imem_clear_start = imem_clear_q;
  assign dmem_clear_start = dmem_clear_q;

  assign west_base = west_base_q;
  assign west_length = west_length_q;
  assign west_read = west_read_q;
  assign west_ring_clear = west_ring_clear_q;

  // Start the east burst from the registered access, a cycle ahead of the
  // stored copy. The engine spends that cycle holding its first word back as
  // a reserve and still meets the five-cycle first-word bound.
  assign east_start = write_strobe & (access_addr_q == OFFSET_EAST_START);
  assign east_start_base = access_wdata_q[9:0];
  assign east_start_count = access_wdata_q[26:16];

  // select read data
  always_comb begin
    read_data = 32'h0000_0000;
    case (access_addr_q)
      OFFSET_ID: read_data = ID_VALUE;
      OFFSET_CTRL: read_data[4:0] = ctrl_q;
      OFFSET_STATUS: read_data[12:0] = status_value;
      OFFSET_IRQ_EN: read_data[12:0] = irq_enable_q;
      OFFSET_CORE_IRQ_EN: read_data[12:0] = core_irq_enable_q;
      OFFSET_ERR_IMEM: read_data = {imem_ue_count, imem_ce_count};
      OFFSET_ERR_DMEM: read_data = {dmem_ue_count, dmem_ce_count};
      OFFSET_ERR_RESYNC: read_data = {fail_count, resync_count};
      OFFSET_FAULT_CORE: begin
        read_data[4:0] = fault_bit_q;
        read_data[11:8] = fault_index_q;
        read_data[17:16] = fault_core_q;
        read_data[24] = fault_hold_field_q;
      end
      OFFSET_INJECT_ADDR: read_data[12:2] = inject_addr_q;
      OFFSET_INJECT_DATA: read_data = inject_data_q;
      OFFSET_INJECT_FLIP: read_data = inject_flip_q;
      OFFSET_INJECT_CHECK: read_data[6:0] = inject_check_q;
      OFFSET_MEM_CLEAR: read_data[1:0] = {dmem_clear_busy, imem_clear_busy};
      OFFSET_WEST_BASE: read_data[9:0] = west_base_q;
      OFFSET_WEST_LENGTH: read_data[10:0] = west_length_q;
      OFFSET_WEST_WRITE: read_data[10:0] = west_write;
      OFFSET_WEST_READ: read_data[10:0] = west_read_q;
      OFFSET_EAST_START: read_data = {5'h00, east_count_q, 6'h00, east_base_q};
      OFFSET_EAST_STATUS: read_data = {5'h00, east_remaining, 14'h0000, east_queued, east_busy};
      OFFSET_MAILBOX0: read_data = mailbox0_q;
      OFFSET_MAILBOX1: read_data = mailbox1_q;
      default: read_data = 32'h0000_0000;
    endcase
  end

  assign reg_rdata = read_data;

endmodule
