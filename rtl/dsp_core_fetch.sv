// Fetch, next PC and instruction buffer

module dsp_core_fetch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        run,
  input  logic        request_run,
  input  logic        halt,
  input  logic        restart,
  input  logic [31:2] restart_pc,
  input  logic        redirect,
  input  logic        redirect_request,
  input  logic [31:2] redirect_target,
  input  logic        pc_load,
  input  logic [31:2] pc_value,
  input  logic        consume,
  input  logic        fetch_block,
  input  logic [38:0] fetch_word,
  output logic [31:0] fetch_addr,
  output logic        fetch_req,
  output logic        head_valid,
  output logic [31:0] head_word,
  output logic [31:2] head_pc,
  output logic        head_out_of_range,
  output logic        head_correct,
  output logic        head_uncorrectable
);

  logic [31:2] fetch_pc_q;
  logic [31:2] head_pc_q;
  logic        if_valid_q;
  logic        arrive_q;
  logic        receive_valid_q;
  logic [38:0] receive_word_q;
  logic        receive_clk;
  logic [2:0]  count_q;
  (* keep *) logic [3:0] filled_q;
  (* keep *) logic head_select_low_q;
  (* keep *) logic head_select_middle_q;
  (* keep *) logic head_select_high_q;
  logic [3:0]  filled_next;
  logic [3:0]  filled_before;
  logic [3:0]  filled_after;
  logic        clean_q;
  logic [38:0] entry_q [4];
  logic [3:0]  entry_clk;
  logic [3:0]  entry_enable;
  logic [38:0] entry_next [4];

  logic        flush;
  logic        received;
  logic [2:0]  occupancy;
  logic        accepted;
  logic [38:0] head_raw;
  logic        head_clean;
  logic [31:0] corrected_word;
  logic        check_error;
  logic        check_corrected;
  logic        check_uncorrectable;

  assign flush    = redirect | halt | restart | ~run;
  assign received = receive_valid_q & ~flush;

  // Issue a fetch only while every word in flight still has a place in the
  // buffer if ID takes nothing more. The decision uses registered counts
  // alone, so the fetch voter never waits for a stall.
  assign occupancy = count_q + {2'b00, receive_valid_q} + {2'b00, arrive_q} + {2'b00, if_valid_q};
  assign fetch_req = request_run & ~halt & (redirect_request | (occupancy <= 3'd3));
  assign accepted  = fetch_req & ~fetch_block;

  // Take the bank bits, like the request, from the redirect copy that drives nothing else.
  // They decide the IMEM bank enables at the end of the cycle.
  assign fetch_addr[31:12] = redirect ? redirect_target[31:12] : fetch_pc_q[31:12];
  assign fetch_addr[11:10] = redirect_request ? redirect_target[11:10] : fetch_pc_q[11:10];
  assign fetch_addr[9:0]   = redirect ? {redirect_target[9:2], 2'b00} : {fetch_pc_q[9:2], 2'b00};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_pc_q      <= '0;
      if_valid_q      <= 1'b0;
      arrive_q        <= 1'b0;
      receive_valid_q <= 1'b0;
    end else begin
      if (!run) begin
        fetch_pc_q <= '0;
      end else if (restart) begin
        fetch_pc_q <= restart_pc;
      end else begin
        fetch_pc_q <= fetch_addr[31:2] + {29'd0, accepted};
      end
      if_valid_q      <= accepted;
      arrive_q        <= if_valid_q & ~flush;
      receive_valid_q <= arrive_q & ~flush;
    end
  end

  // Register the word from IMEM as it arrives, with nothing in front of the
  // register, because the select and the wire from the far bank take most of
  // that cycle.
  kdsp_clock_gate u_receive_gate (
    .clk        (clk),
    .enable     (arrive_q),
    .test_enable(scan_en),
    .gated_clk  (receive_clk)
  );

  always_ff @(posedge receive_clk) begin
    receive_word_q <= fetch_word;
  end

  // Present the oldest word to ID. Each third of the head multiplexer has its
  // own copy of the buffer's first fill flag, because one flop driving all 39
  // selects put two fan-out buffer levels at the start of the syndrome path.
  // The copies are separate variables, since synthesis merged equal bits of
  // one vector in spite of the keep attribute.
  assign head_raw[12:0]  = head_select_low_q ? entry_q[0][12:0] : receive_word_q[12:0];
  assign head_raw[25:13] = head_select_middle_q ? entry_q[0][25:13] : receive_word_q[25:13];
  assign head_raw[38:26] = head_select_high_q ? entry_q[0][38:26] : receive_word_q[38:26];
  assign head_clean      = filled_q[0] & clean_q;
  assign head_valid      = (filled_q[0] | receive_valid_q) & ~flush;
  assign head_word       = head_raw[31:0];
  assign head_pc         = head_pc_q;

  assign head_out_of_range = head_pc_q[31:12] != 20'd0;

  // check the fetched word beside decode
  kdsp_secded_dec u_check (
    .word         (head_raw),
    .data         (corrected_word),
    .error        (check_error),
    .corrected    (check_corrected),
    .uncorrectable(check_uncorrectable)
  );

  assign head_correct       = head_valid & ~head_clean & ~head_out_of_range & check_error & check_corrected;
  assign head_uncorrectable = head_valid & ~head_clean & ~head_out_of_range & check_uncorrectable;

  // Shift the buffer as ID takes words and received words join. An entry
  // takes the next one while that is filled and the received word otherwise.
  // The choice leaves out consume, which is late, because an entry whose
  // successor is filled is written only when ID takes a word.
  assign filled_before = {filled_q[2:0], 1'b1};
  assign filled_after  = {1'b0, filled_q[3:1]};

  always_comb begin
    entry_enable = 4'b0000;
    for (int e = 0; e < 3; e++) begin
      entry_next[e] = filled_q[e + 1] ? entry_q[e + 1] : receive_word_q;
    end
    entry_next[3] = receive_word_q;
    if (!flush) begin
      if (consume) begin
        entry_enable = filled_after | (filled_q & {4{received}});
      end else begin
        entry_enable = filled_before & ~filled_q & {4{received}};
      end
      if (head_correct) begin
        entry_enable[0] = 1'b1;
        entry_next[0]   = {7'd0, corrected_word};
      end
    end
  end

  // follow the fill as a thermometer code, one flag for each entry
  always_comb begin
    filled_next = filled_q;
    if (flush) begin
      filled_next = 4'b0000;
    end else if (received & ~consume) begin
      filled_next = filled_before;
    end else if (consume & ~received) begin
      filled_next = filled_after;
    end
  end

  generate
    for (genvar e = 0; e < 4; e++) begin : g_entry
      kdsp_clock_gate u_gate (
        .clk        (clk),
        .enable     (entry_enable[e]),
        .test_enable(scan_en),
        .gated_clk  (entry_clk[e])
      );

      logic [38:0] word_q;

      always_ff @(posedge entry_clk[e]) begin
        word_q <= entry_next[e];
      end

      assign entry_q[e] = word_q;
    end
  endgenerate

  // track buffer fill, the corrected head and its PC
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q              <= 3'd0;
      filled_q             <= 4'b0000;
      head_select_low_q    <= 1'b0;
      head_select_middle_q <= 1'b0;
      head_select_high_q   <= 1'b0;
      clean_q              <= 1'b0;
      head_pc_q            <= '0;
    end else begin
      filled_q             <= filled_next;
      head_select_low_q    <= filled_next[0];
      head_select_middle_q <= filled_next[0];
      head_select_high_q   <= filled_next[0];
      if (flush) begin
        count_q <= 3'd0;
      end else begin
        count_q <= count_q + {2'b00, received} - {2'b00, consume};
      end
      if (flush) begin
        clean_q <= 1'b0;
      end else if (head_correct) begin
        clean_q <= 1'b1;
      end else if (consume) begin
        clean_q <= 1'b0;
      end
      if (!run) begin
        head_pc_q <= '0;
      end else if (restart) begin
        head_pc_q <= restart_pc;
      end else if (pc_load) begin
        head_pc_q <= pc_value;
      end else if (consume) begin
        head_pc_q <= head_pc_q + 30'd1;
      end
    end
  end

endmodule
