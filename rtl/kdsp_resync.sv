// Resync controller

module kdsp_resync (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        core_a_mismatch,
  input  logic [2:0]  core_a_minority,
  input  logic        core_b_mismatch,
  input  logic [2:0]  core_b_minority,
  input  logic        core_c_mismatch,
  input  logic [2:0]  core_c_minority,
  input  logic        imem_mismatch,
  input  logic [2:0]  imem_minority,
  input  logic        dmem_mismatch,
  input  logic [2:0]  dmem_minority,

  input  logic        retire_a,
  input  logic        retire_b,
  input  logic        retire_c,
  input  logic        drained_a,
  input  logic        drained_b,
  input  logic        drained_c,
  input  logic [31:0] restart_pc_a,
  input  logic [31:0] restart_pc_b,
  input  logic [31:0] restart_pc_c,
  input  logic [63:0] state_rdata_a,
  input  logic [63:0] state_rdata_b,
  input  logic [63:0] state_rdata_c,

  input  logic        run_write,
  input  logic        run_value,
  input  logic        fault_once,
  input  logic        fault_hold,
  input  logic [1:0]  fault_core,
  input  logic [3:0]  fault_index,
  input  logic [4:0]  fault_bit,
  input  logic [2:0]  fail_clear,

  output logic        run_a,
  output logic        run_b,
  output logic        run_c,
  output logic        fetch_run_next_a,
  output logic        fetch_run_next_b,
  output logic        fetch_run_next_c,
  output logic        resync_halt,
  output logic        dmem_flush,
  output logic [4:0]  state_index,
  output logic        state_write,
  output logic [4:0]  state_write_index,
  output logic [63:0] state_wdata_a,
  output logic [63:0] state_wdata_b,
  output logic [63:0] state_wdata_c,
  output logic        restart,
  output logic [31:0] restart_pc_voted,
  output logic        inject_once_a,
  output logic        inject_once_b,
  output logic        inject_once_c,
  output logic        inject_hold_a,
  output logic        inject_hold_b,
  output logic        inject_hold_c,
  output logic [3:0]  inject_index,
  output logic [4:0]  inject_bit,
  output logic [2:0]  failed,
  output logic        resync_start,
  output logic        resync_done,
  output logic        fail_set,
  output logic        busy
);

  localparam logic [1:0] IDLE    = 2'd0;
  localparam logic [1:0] DRAIN   = 2'd1;
  localparam logic [1:0] COPY    = 2'd2;
  localparam logic [1:0] RESTART = 2'd3;

  localparam logic [4:0] FIRST_ITEM = 5'd1;
  localparam logic [4:0] LAST_ITEM  = 5'd22;
  localparam logic [4:0] LAST_VOTE  = LAST_ITEM + 5'd2;
  localparam logic [4:0] WRITE_LAG  = 5'd2;

  localparam logic [1:0] TALLY_BEFORE_MARK = 2'd3;
  localparam logic [9:0] WINDOW_LAST       = 10'd1023;

  logic       run_q;
  logic       run_next;
  logic [1:0] state_q;
  logic [4:0] index_q;
  logic [2:0] failed_q;
  logic [2:0] history_q;
  logic       retired_q;
  logic [9:0] window_q;
  logic [5:0] tally_q;

  logic [1:0] state_next;
  logic [4:0] index_next;
  logic [2:0] failed_next;
  logic [2:0] history_next;
  logic       retired_next;
  logic [9:0] window_next;
  logic [5:0] tally_next;

  logic [2:0] core_a_order;
  logic [2:0] core_b_order;
  logic [2:0] core_c_order;
  logic [4:0] group_flag;
  logic [2:0] group_minority [5];
  logic [4:0] group_counts;
  logic [2:0] trigger_minority;
  logic       trigger;
  logic       start;
  logic       rerun;
  logic [2:0] repeat_core;
  logic       window_open;
  logic [2:0] frequent_core;
  logic [2:0] mark_core;
  logic       retire_voted;
  logic       halt;
  logic       halt_seen;
  logic       all_drained;
  logic       drain_done;

  logic [31:0] restart_pc_vote;
  logic [31:2] restart_pc_next;
  logic [31:2] restart_pc_q;

  logic        can_inject;
  logic        once_request;
  logic        once_pending_q;
  logic [2:0]  once_q;
  logic [2:0]  hold_q;
  logic [3:0]  index_field_q;
  logic [4:0]  bit_field_q;
  logic [2:0]  core_select;

  logic        start_q;
  logic        fail_set_q;

  logic        unused_pc_mismatch;
  logic [2:0]  unused_pc_minority;
  logic        unused_state_mismatch;
  logic [2:0]  unused_state_minority;

  logic        copy;
  logic        item_clk;
  logic [63:0] read_a_q;
  logic [63:0] read_b_q;
  logic [63:0] read_c_q;
  logic [63:0] item_vote;
  (* keep *) logic [63:0] write_a_q;
  (* keep *) logic [63:0] write_b_q;
  (* keep *) logic [63:0] write_c_q;

  // Keep the controller state in voted registers. Every next state below is
  // computed from the voted value, so an upset copy is overwritten at the next edge.
  // load the run control only on a CTRL write
  assign run_next = run_write ? run_value : run_q;

  kdsp_tmr_reg #(.WIDTH(1)) u_run (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (run_next),
    .q    (run_q)
  );

  kdsp_tmr_reg #(.WIDTH(7), .RESET_VALUE({IDLE, FIRST_ITEM})) u_state (
    .clk  (clk),
    .rst_n(rst_n),
    .d    ({state_next, index_next}),
    .q    ({state_q, index_q})
  );

  kdsp_tmr_reg #(.WIDTH(3)) u_failed (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (failed_next),
    .q    (failed_q)
  );

  kdsp_tmr_reg #(.WIDTH(4), .RESET_VALUE(4'b1000)) u_history (
    .clk  (clk),
    .rst_n(rst_n),
    .d    ({retired_next, history_next}),
    .q    ({retired_q, history_q})
  );

  kdsp_tmr_reg #(.WIDTH(16)) u_window (
    .clk  (clk),
    .rst_n(rst_n),
    .d    ({window_next, tally_next}),
    .q    ({window_q, tally_q})
  );

  // map each core's own, peer0, peer1 order to A, B, C
  assign core_a_order = core_a_minority;
  assign core_b_order = {core_b_minority[1], core_b_minority[0], core_b_minority[2]};
  assign core_c_order = {core_c_minority[0], core_c_minority[2], core_c_minority[1]};

  assign group_minority[0] = core_a_order;
  assign group_minority[1] = core_b_order;
  assign group_minority[2] = core_c_order;
  assign group_minority[3] = imem_minority;
  assign group_minority[4] = dmem_minority;

  // drop the groups that only blame a failed core, and a failed core's own voters
  assign group_flag[0] = core_a_mismatch & ~failed_q[0];
  assign group_flag[1] = core_b_mismatch & ~failed_q[1];
  assign group_flag[2] = core_c_mismatch & ~failed_q[2];
  assign group_flag[3] = imem_mismatch;
  assign group_flag[4] = dmem_mismatch;

  always_comb begin
    for (int g = 0; g < 5; g++) begin
      group_counts[g] = group_flag[g] & ((group_minority[g] == 3'b000) | (|(group_minority[g] & ~failed_q)));
    end
  end

  // merge the flags of the previous cycle
  always_comb begin
    trigger_minority = 3'b000;
    for (int g = 0; g < 5; g++) begin
      if (group_counts[g]) begin
        trigger_minority = trigger_minority | (group_minority[g] & ~failed_q);
      end
    end
  end

  assign trigger = run_q & (|group_counts);
  assign start = trigger & ((state_q == IDLE) | (state_q == RESTART));
  assign rerun = trigger & ((state_q == DRAIN) | (state_q == COPY));

  // vote the retire pulses
  assign retire_voted = (retire_a & retire_b) | (retire_b & retire_c) | (retire_a & retire_c);

  // mark a core that was in the minority of the last resync with nothing retired since
  assign repeat_core = start ? (history_q & trigger_minority & {3{~retired_q}}) : 3'b000;

  // Mark a core also on its fourth resync within the window, because a fault
  // outside the registers lets an instruction retire between two resyncs.
  assign window_open = |window_q;

  always_comb begin
    for (int core = 0; core < 3; core++) begin
      frequent_core[core] = start & trigger_minority[core] & window_open & (tally_q[2*core +: 2] == TALLY_BEFORE_MARK);
    end
  end

  assign mark_core = repeat_core | frequent_core;

  // Each core registers the halt, so the cores and the DMEM flush see it one
  // cycle after the state. A drained flag counts only once the halt was
  // seen, because a core still reports the last resync's empty pipeline in
  // the cycle after a restart.
  assign halt = (state_q == DRAIN) | (state_q == COPY);

  kdsp_tmr_reg #(.WIDTH(1)) u_halt_seen (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (halt),
    .q    (halt_seen)
  );

  // wait only for the cores that still count
  assign all_drained = &({drained_c, drained_b, drained_a} | failed_q);
  assign drain_done = (state_q == DRAIN) & ~rerun & halt_seen & all_drained;

  // sequence halt, drain, copy and restart
  always_comb begin
    state_next = state_q;
    index_next = index_q;
    case (state_q)
      IDLE: begin
        if (start) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (drain_done) begin
          state_next = COPY;
          index_next = FIRST_ITEM;
        end
      end
      COPY: begin
        index_next = index_q + 5'd1;
        if (rerun) begin
          state_next = DRAIN;
        end else if (index_q == LAST_VOTE) begin
          state_next = RESTART;
        end
      end
      default: begin
        state_next = start ? DRAIN : IDLE;
      end
    endcase
    if (!run_q) begin
      state_next = IDLE;
    end
  end

  // keep failed marks until the host clears them
  assign failed_next = (failed_q & ~fail_clear) | mark_core;

  // Open the window at the first resync that blames a core, and count for
  // each core the resyncs that blame it until the window closes.
  always_comb begin
    window_next = window_open ? window_q - 10'd1 : 10'd0;
    tally_next = window_open ? tally_q : 6'd0;
    if (start & (|trigger_minority)) begin
      if (!window_open) begin
        window_next = WINDOW_LAST;
      end
      for (int core = 0; core < 3; core++) begin
        if (trigger_minority[core]) begin
          tally_next[2*core +: 2] = tally_next[2*core +: 2] + 2'd1;
        end
      end
    end
    for (int core = 0; core < 3; core++) begin
      if (mark_core[core] | fail_clear[core]) begin
        tally_next[2*core +: 2] = 2'd0;
      end
    end
    if (!run_q) begin
      window_next = 10'd0;
      tally_next = 6'd0;
    end
  end

  // track the minority of the current resync
  always_comb begin
    history_next = history_q;
    if (start) begin
      history_next = trigger_minority;
    end else if (rerun) begin
      history_next = history_q | trigger_minority;
    end
    history_next = history_next & ~fail_clear;
    if (!run_q) begin
      history_next = 3'b000;
    end
  end

  // note any voted retire between resyncs
  always_comb begin
    retired_next = retired_q;
    if (start) begin
      retired_next = 1'b0;
    end else if ((state_q == IDLE) & retire_voted) begin
      retired_next = 1'b1;
    end
    if (!run_q) begin
      retired_next = 1'b1;
    end
  end

  // vote the restart PC once every core is drained
  kdsp_vote #(.WIDTH(32)) u_pc_vote (
    .copy_a  (restart_pc_a),
    .copy_b  (restart_pc_b),
    .copy_c  (restart_pc_c),
    .voted   (restart_pc_vote),
    .mismatch(unused_pc_mismatch),
    .minority(unused_pc_minority)
  );

  // Hold the restart PC in a voted register, because it waits through the
  // whole copy and one upset copy would otherwise send all three cores astray.
  assign restart_pc_next = drain_done ? restart_pc_vote[31:2] : restart_pc_q;

  kdsp_tmr_reg #(.WIDTH(30)) u_restart_pc (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (restart_pc_next),
    .q    (restart_pc_q)
  );

  // Copy one item a cycle. Each core registers the item read at
  // state_index, its three copies are registered beside the controller in
  // the next cycle and voted in the cycle after that. The write command
  // leaves two cycles after the read and each core registers it, so the
  // item is written three cycles after its read and no wire between the
  // cores and the controller shares a cycle with the vote or the state
  // decode. The last write falls in the restart cycle, in which the cores
  // fetch nothing.
  assign copy = (state_q == COPY);

  kdsp_clock_gate u_item_gate (
    .clk        (clk),
    .enable     (copy),
    .test_enable(scan_en),
    .gated_clk  (item_clk)
  );

  always_ff @(posedge item_clk) begin
    read_a_q <= state_rdata_a;
    read_b_q <= state_rdata_b;
    read_c_q <= state_rdata_c;
  end

  kdsp_vote #(.WIDTH(64)) u_state_vote (
    .copy_a  (read_a_q),
    .copy_b  (read_b_q),
    .copy_c  (read_c_q),
    .voted   (item_vote),
    .mismatch(unused_state_mismatch),
    .minority(unused_state_minority)
  );

  // Keep one voted copy for each core, so that an upset here corrupts one
  // core's item and is outvoted later, never all three.
  always_ff @(posedge item_clk) begin
    write_a_q <= item_vote;
    write_b_q <= item_vote;
    write_c_q <= item_vote;
  end

  // defer injections while a resync runs or starts
  assign can_inject = (state_q == IDLE) & ~trigger;
  assign once_request = fault_once | once_pending_q;

  always_comb begin
    core_select = 3'b000;
    case (fault_core)
      2'd0: core_select = 3'b001;
      2'd1: core_select = 3'b010;
      2'd2: core_select = 3'b100;
      default: core_select = 3'b000;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      once_pending_q <= 1'b0;
      once_q <= 3'b000;
      hold_q <= 3'b000;
      index_field_q <= 4'd0;
      bit_field_q <= 5'd0;
    end else begin
      once_pending_q <= once_request & ~can_inject;
      once_q <= (once_request & can_inject) ? core_select : 3'b000;
      if (can_inject) begin
        hold_q <= fault_hold ? core_select : 3'b000;
        index_field_q <= fault_index;
        bit_field_q <= fault_bit;
      end
    end
  end

  // register the event pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      fail_set_q <= 1'b0;
    end else begin
      start_q <= start;
      fail_set_q <= |mark_core;
    end
  end

  assign run_a = run_q;
  assign run_b = run_q;
  assign run_c = run_q;

  // Each core registers the next cycle's fetch permission (run and no restart)
  // beside its fetch logic. Decoded from the voted state here, the same
  // condition crossed the die twice in one cycle on its way to the IMEM bank
  // enables, through the far core and back.
  assign fetch_run_next_a = run_next & (state_next != RESTART);
  assign fetch_run_next_b = run_next & (state_next != RESTART);
  assign fetch_run_next_c = run_next & (state_next != RESTART);

  assign resync_halt = halt;
  assign dmem_flush = halt_seen;
  assign state_index       = index_q;
  assign state_write       = copy & (index_q > WRITE_LAG);
  assign state_write_index = index_q - WRITE_LAG;
  assign state_wdata_a     = write_a_q;
  assign state_wdata_b     = write_b_q;
  assign state_wdata_c     = write_c_q;
  assign restart = (state_q == RESTART);
  assign restart_pc_voted = {restart_pc_q, 2'b00};

  assign inject_once_a = once_q[0];
  assign inject_once_b = once_q[1];
  assign inject_once_c = once_q[2];
  assign inject_hold_a = hold_q[0];
  assign inject_hold_b = hold_q[1];
  assign inject_hold_c = hold_q[2];
  assign inject_index = index_field_q;
  assign inject_bit = bit_field_q;

  assign failed = failed_q;
  assign resync_start = start_q;
  assign resync_done = restart;
  assign fail_set = fail_set_q;
  assign busy = (state_q != IDLE);

endmodule
