// Review cases inside the bench

module review_probe;

  localparam int ROUNDS = 3;
  localparam int WAIT_CYCLES = 200;

  string case_name = "";
  int    failures = 0;
  int    passes = 0;
  int    clean_loads = 0;
  int    clean_while_pending = 0;
  int    diverted_loads = 0;

  wire clk = kdsp_tb.clk;

  // view each core's signals, index 0 for core A
  logic [2:0]  wb_load;
  logic [2:0]  load_error;
  logic [2:0]  load_divert;
  logic [2:0]  load_uncorrectable;
  logic [2:0]  fix_valid;
  logic [2:0]  halt;
  logic [2:0]  inject_apply;
  logic [3:0]  wb_rd [3];

  assign wb_load[0] = kdsp_tb.dut.u_core_a.wb_valid_q & kdsp_tb.dut.u_core_a.wb_load_q & kdsp_tb.dut.u_core_a.wb_rd_write_q & ~kdsp_tb.dut.u_core_a.fault_q;
  assign wb_load[1] = kdsp_tb.dut.u_core_b.wb_valid_q & kdsp_tb.dut.u_core_b.wb_load_q & kdsp_tb.dut.u_core_b.wb_rd_write_q & ~kdsp_tb.dut.u_core_b.fault_q;
  assign wb_load[2] = kdsp_tb.dut.u_core_c.wb_valid_q & kdsp_tb.dut.u_core_c.wb_load_q & kdsp_tb.dut.u_core_c.wb_rd_write_q & ~kdsp_tb.dut.u_core_c.fault_q;
  assign load_error = {kdsp_tb.dut.u_core_c.load_error, kdsp_tb.dut.u_core_b.load_error, kdsp_tb.dut.u_core_a.load_error};
  assign load_divert = {kdsp_tb.dut.u_core_c.load_divert, kdsp_tb.dut.u_core_b.load_divert, kdsp_tb.dut.u_core_a.load_divert};
  assign load_uncorrectable = {kdsp_tb.dut.u_core_c.load_uncorrectable, kdsp_tb.dut.u_core_b.load_uncorrectable,
                               kdsp_tb.dut.u_core_a.load_uncorrectable};
  assign fix_valid = {kdsp_tb.dut.u_core_c.fix_valid_q, kdsp_tb.dut.u_core_b.fix_valid_q, kdsp_tb.dut.u_core_a.fix_valid_q};
  assign halt = {kdsp_tb.dut.u_core_c.halt_q, kdsp_tb.dut.u_core_b.halt_q, kdsp_tb.dut.u_core_a.halt_q};
  assign inject_apply = {kdsp_tb.dut.u_core_c.u_regfile.inject_apply, kdsp_tb.dut.u_core_b.u_regfile.inject_apply,
                         kdsp_tb.dut.u_core_a.u_regfile.inject_apply};
  assign wb_rd[0] = kdsp_tb.dut.u_core_a.wb_rd_q;
  assign wb_rd[1] = kdsp_tb.dut.u_core_b.wb_rd_q;
  assign wb_rd[2] = kdsp_tb.dut.u_core_c.wb_rd_q;

  function automatic logic [31:0] row(int core, logic [3:0] index);
    case (core)
      0: return kdsp_tb.dut.u_core_a.u_regfile.rows[index];
      1: return kdsp_tb.dut.u_core_b.u_regfile.rows[index];
      default: return kdsp_tb.dut.u_core_c.u_regfile.rows[index];
    endcase
  endfunction

  // write one row of one core back, from the negedge process below
  logic        restore_request = 1'b0;
  int          restore_core = 0;
  logic [3:0]  restore_index = 4'd0;
  logic [31:0] restore_value = 32'd0;

  for (genvar r = 1; r < 16; r++) begin : g_restore
    always @(negedge clk) begin
      if (restore_request && restore_index == r) begin
        case (restore_core)
          0: kdsp_tb.dut.u_core_a.u_regfile.g_row[r].value_q = restore_value;
          1: kdsp_tb.dut.u_core_b.u_regfile.g_row[r].value_q = restore_value;
          default: kdsp_tb.dut.u_core_c.u_regfile.g_row[r].value_q = restore_value;
        endcase
      end
    end
  end

  task automatic restore_row(int core, logic [3:0] index, logic [31:0] value);
    restore_core = core;
    restore_index = index;
    restore_value = value;
    restore_request = 1'b1;
    @(negedge clk);
    restore_request = 1'b0;
  endtask

  // give a core's register file a one-time flip command, as the controller would
  task automatic set_inject_command(int core, logic once, logic [3:0] index, logic [4:0] bit_index);
    case (core)
      0: begin
        kdsp_tb.dut.u_core_a.inject_once_q = once;
        kdsp_tb.dut.u_core_a.inject_index_q = index;
        kdsp_tb.dut.u_core_a.inject_bit_q = bit_index;
      end
      1: begin
        kdsp_tb.dut.u_core_b.inject_once_q = once;
        kdsp_tb.dut.u_core_b.inject_index_q = index;
        kdsp_tb.dut.u_core_b.inject_bit_q = bit_index;
      end
      default: begin
        kdsp_tb.dut.u_core_c.inject_once_q = once;
        kdsp_tb.dut.u_core_c.inject_index_q = index;
        kdsp_tb.dut.u_core_c.inject_bit_q = bit_index;
      end
    endcase
  endtask

  task automatic set_inject_pending(int core);
    case (core)
      0: kdsp_tb.dut.u_core_a.u_regfile.inject_pending_q = 1'b1;
      1: kdsp_tb.dut.u_core_b.u_regfile.inject_pending_q = 1'b1;
      default: kdsp_tb.dut.u_core_c.u_regfile.inject_pending_q = 1'b1;
    endcase
  endtask

  function automatic void miss(string message);
    failures++;
    $display("[%0t] REVIEW %s: %s", $time, case_name, message);
  endfunction

  // check that a clean load writes through the voted port, also while a corrected value waits (DR-18)
  task automatic clean_loads_voted();
    forever begin
      @(negedge clk);
      for (int core = 0; core < 3; core++) begin
        if (wb_load[core]) begin
          if (load_error[core]) begin
            diverted_loads++;
          end else begin
            clean_loads++;
            if (fix_valid[core]) clean_while_pending++;
            if (load_divert[core]) miss($sformatf("core %0d diverts a clean load to x%0d", core, wb_rd[core]));
          end
        end
      end
    end
  endtask

  // give a flip of a corrected load's register in its WB cycle, and find it in the pending write (DR-19)
  task automatic flip_in_load_writeback();
    logic [3:0]  index;
    logic [4:0]  bit_index;
    logic [4:0]  saved_bit;
    logic [3:0]  saved_index;
    logic [31:0] peer_value;
    logic [31:0] difference;
    int          core;
    int          peer;
    bit          landed;

    for (int round = 0; round < ROUNDS; round++) begin
      core = round;
      peer = (round + 1) % 3;
      do @(negedge clk); while (!(load_divert[core] && !load_uncorrectable[core]));
      index = wb_rd[core];
      bit_index = 5'(7 * round + 3);
      $display("[%0t] REVIEW %s: flip of x%0d bit %0d in core %0d in the WB cycle of its corrected load",
               $time, case_name, index, bit_index, core);

      // hold the index and bit at the host, the controller and the core
      saved_index = kdsp_tb.dut.u_host.u_regs.fault_index_q;
      saved_bit = kdsp_tb.dut.u_host.u_regs.fault_bit_q;
      kdsp_tb.dut.u_host.u_regs.fault_index_q = index;
      kdsp_tb.dut.u_host.u_regs.fault_bit_q = bit_index;
      kdsp_tb.dut.u_resync.index_field_q = index;
      kdsp_tb.dut.u_resync.bit_field_q = bit_index;
      set_inject_command(core, 1'b1, index, bit_index);

      landed = 0;
      for (int cycle = 0; cycle < 20 && !landed; cycle++) begin
        @(negedge clk);
        peer_value = row(peer, index);
        difference = row(core, index) ^ peer_value;
        if (difference != 32'd0) begin
          landed = 1;
          if (difference != 32'd1 << bit_index) begin
            miss($sformatf("x%0d differs from the peer by %08h", index, difference));
          end else if (fix_valid[core]) begin
            miss($sformatf("the flip of x%0d went in before the pending write, which will erase it", index));
          end else begin
            $display("[%0t] REVIEW %s: x%0d of core %0d carries the flip after the pending write", $time, case_name,
                     index, core);
            passes++;
          end
          restore_row(core, index, peer_value);
        end
      end
      if (!landed) miss($sformatf("the flip of x%0d in core %0d was lost", index, core));
      kdsp_tb.dut.u_host.u_regs.fault_index_q = saved_index;
      kdsp_tb.dut.u_host.u_regs.fault_bit_q = saved_bit;
      repeat (50) @(negedge clk);
    end
  endtask

  // upset one copy of the restart PC, and check the restart (DR-20)
  task automatic restart_pc_upset();
    logic [31:0] voted_at_drain;
    logic [29:0] mask;
    for (int round = 0; round < ROUNDS; round++) begin
      do @(negedge clk); while (!kdsp_tb.dut.u_resync.drain_done);
      @(negedge clk);
      voted_at_drain = kdsp_tb.dut.u_resync.restart_pc_voted;
      repeat (10) @(negedge clk);
      mask = 30'd1 << (round + 2);
      $display("[%0t] REVIEW %s: restart PC %08h, copy %0d upset in bit %0d", $time, case_name, voted_at_drain,
               round, round + 4);
      case (round)
        0: kdsp_tb.dut.u_resync.u_restart_pc.copy_a_q = kdsp_tb.dut.u_resync.u_restart_pc.copy_a_q ^ mask;
        1: kdsp_tb.dut.u_resync.u_restart_pc.copy_b_q = kdsp_tb.dut.u_resync.u_restart_pc.copy_b_q ^ mask;
        default: kdsp_tb.dut.u_resync.u_restart_pc.copy_c_q = kdsp_tb.dut.u_resync.u_restart_pc.copy_c_q ^ mask;
      endcase
      #1;
      if (kdsp_tb.dut.u_resync.u_restart_pc.copy_a_q == kdsp_tb.dut.u_resync.u_restart_pc.copy_b_q
          && kdsp_tb.dut.u_resync.u_restart_pc.copy_b_q == kdsp_tb.dut.u_resync.u_restart_pc.copy_c_q) begin
        miss("the upset did not reach the copy");
      end
      do @(negedge clk); while (!kdsp_tb.dut.u_resync.restart);
      if (kdsp_tb.dut.u_resync.restart_pc_voted !== voted_at_drain) begin
        miss($sformatf("restart at %08h, voted %08h", kdsp_tb.dut.u_resync.restart_pc_voted, voted_at_drain));
      end else begin
        passes++;
      end
    end
  endtask

  // leave a one-time flip waiting as the halt arrives, and find it after fetch restarts (DR-21)
  task automatic waiting_flip_at_halt();
    logic [3:0]  index;
    logic [4:0]  bit_index;
    logic [31:0] difference;
    logic        applied_in_halt;
    int          core;
    int          peer;
    bit          done;

    for (int round = 0; round < ROUNDS; round++) begin
      core = (round + 2) % 3;
      peer = (core + 1) % 3;
      index = 4'(3 + round);
      bit_index = 5'(5 * round + 1);
      do @(negedge clk); while (!(kdsp_tb.dut.u_resync.state_q == 2'd1 && halt[core]));
      $display("[%0t] REVIEW %s: flip of x%0d bit %0d waiting in core %0d as the halt arrives", $time, case_name,
               index, bit_index, core);
      kdsp_tb.dut.u_resync.index_field_q = index;
      kdsp_tb.dut.u_resync.bit_field_q = bit_index;
      set_inject_command(core, 1'b0, index, bit_index);
      set_inject_pending(core);

      // look in the same cycle first, since the flip may go in at once
      done = 0;
      #1;
      for (int cycle = 0; cycle < WAIT_CYCLES && !done; cycle++) begin
        if (cycle > 0) @(negedge clk);
        if (inject_apply[core]) begin
          done = 1;
          applied_in_halt = halt[core];
          @(negedge clk);
          difference = row(core, index) ^ row(peer, index);
          if (applied_in_halt) begin
            miss($sformatf("the flip of x%0d was applied during the resync", index));
          end else if (difference != 32'd1 << bit_index) begin
            miss($sformatf("x%0d differs from the peer by %08h after the restart", index, difference));
          end else begin
            $display("[%0t] REVIEW %s: x%0d of core %0d carries the flip after fetch restarted", $time, case_name,
                     index, core);
            passes++;
          end
          if (difference != 32'd0) restore_row(core, index, row(peer, index));
        end
      end
      if (!done) miss($sformatf("the waiting flip of x%0d in core %0d was never applied", index, core));
      do @(negedge clk); while (kdsp_tb.dut.u_resync.state_q != 2'd0);
    end
  endtask

  // Upset each injection flop once while FAULT_CORE.INDEX is 0, which must
  // change no register and start no resync. +review_index=N sets the index
  // first, and the case must then fail.
  localparam int FLIP_STEPS = 8;
  localparam int FLIP_WATCH_CYCLES = 60;

  task automatic upset_injection_flop(int step);
    case (step)
      0: kdsp_tb.dut.u_resync.once_pending_q = 1'b1;
      1: kdsp_tb.dut.u_resync.once_q = 3'b010;
      2: kdsp_tb.dut.u_resync.hold_q = 3'b100;
      3: kdsp_tb.dut.u_core_a.inject_once_q = 1'b1;
      4: kdsp_tb.dut.u_core_b.inject_hold_q = 1'b1;
      5: kdsp_tb.dut.u_host.u_regs.fault_once_pending_q = 1'b1;
      6: kdsp_tb.dut.u_host.u_regs.fault_once_q = 1'b1;
      default: kdsp_tb.dut.u_host.u_regs.fault_hold_q = 1'b1;
    endcase
  endtask

  task automatic injection_flops_idle();
    int index = 0;
    int changed;
    void'($value$plusargs("review_index=%d", index));
    do @(negedge clk); while (kdsp_tb.dut.u_resync.run_q !== 1'b1);
    repeat (200) @(negedge clk);
    kdsp_tb.dut.u_host.u_regs.fault_index_q = 4'(index);
    repeat (10) @(negedge clk);
    for (int step = 0; step < FLIP_STEPS; step++) begin
      $display("[%0t] REVIEW %s: upset %0d of the injection flops, FAULT_CORE.INDEX %0d", $time, case_name, step,
               index);
      upset_injection_flop(step);
      changed = 0;
      for (int cycle = 0; cycle < FLIP_WATCH_CYCLES; cycle++) begin
        @(negedge clk);
        for (int r = 1; r < 16; r++) begin
          if (row(0, 4'(r)) !== row(1, 4'(r)) || row(1, 4'(r)) !== row(2, 4'(r))) changed++;
        end
        if (kdsp_tb.dut.u_resync.state_q != 2'd0) changed++;
      end
      if (changed != 0) miss($sformatf("upset %0d changed a register or started a resync", step));
      else passes++;
    end
  endtask

  initial begin
    if ($value$plusargs("review=%s", case_name)) begin
      $display("[%0t] REVIEW %s: started", $time, case_name);
      case (case_name)
        "DR-18": clean_loads_voted();
        "DR-19": flip_in_load_writeback();
        "DR-20": restart_pc_upset();
        "DR-21": waiting_flip_at_halt();
        "INJECT-IDLE": injection_flops_idle();
        default: miss("unknown case");
      endcase
    end
  end

  // report at the bench's end
  final begin
    if (case_name != "") begin
      if (case_name == "DR-18") begin
        $display("REVIEW %s: %0d clean loads, %0d of them while a corrected value waited, %0d corrected loads",
                 case_name, clean_loads, clean_while_pending, diverted_loads);
        if (clean_loads == 0 || diverted_loads == 0) miss("the run has no clean or no corrected loads");
      end else if (case_name == "INJECT-IDLE") begin
        if (passes < FLIP_STEPS) miss($sformatf("%0d of %0d upsets left the cores alike", passes, FLIP_STEPS));
      end else if (passes < ROUNDS) begin
        miss($sformatf("%0d of %0d rounds passed", passes, ROUNDS));
      end
      if (failures == 0) $display("REVIEW PASS %s", case_name);
      else $display("REVIEW FAIL %s (%0d)", case_name, failures);
    end
  end

endmodule

bind kdsp_tb review_probe u_review_probe ();
