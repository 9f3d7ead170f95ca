// Fetch, next PC and instruction buffer

module dsp_core_fetch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        run,
  input  logic        halt,
  input  logic        restart,
  input  logic [31:2] restart_pc,
  input  logic        redirect,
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
  logic [1:0]  count_q;
  logic        clean_q;
  logic [38:0] entry_q [3];
  logic [2:0]  entry_clk;
  logic [2:0]  entry_enable;
  logic [38:0] entry_next [3];

  logic        flush;
  logic        arrive;
  logic [2:0]  occupancy;
  logic        accepted;
  logic        from_buffer;
  logic [38:0] head_raw;
  logic        head_clean;
  logic [31:0] corrected_word;
  logic        check_error;
  logic        check_corrected;
  logic        check_uncorrectable;

  assign flush  = redirect | halt | restart | ~run;
  assign arrive = arrive_q & ~flush;

  // Issue a fetch only while every word in flight still has a place in the
  // buffer if ID takes nothing more. The decision uses registered counts
  // alone, so the fetch voter never waits for a stall.
  assign occupancy = {1'b0, count_q} + {2'b00, arrive_q} + {2'b00, if_valid_q};
  assign fetch_req = run & ~halt & ~restart & (redirect | (occupancy <= 3'd2));
  assign fetch_addr = redirect ? {redirect_target, 2'b00} : {fetch_pc_q, 2'b00};
  assign accepted  = fetch_req & ~fetch_block;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_pc_q <= '0;
      if_valid_q <= 1'b0;
      arrive_q   <= 1'b0;
    end else begin
      if (!run) begin
        fetch_pc_q <= '0;
      end else if (restart) begin
        fetch_pc_q <= restart_pc;
      end else begin
        fetch_pc_q <= fetch_addr[31:2] + {29'd0, accepted};
      end
      if_valid_q <= accepted;
      arrive_q   <= if_valid_q & ~flush;
    end
  end

  // present the oldest word to ID
  assign from_buffer = count_q != 2'd0;
  assign head_raw    = from_buffer ? entry_q[0] : fetch_word;
  assign head_clean  = from_buffer & clean_q;
  assign head_valid  = (from_buffer | arrive_q) & ~flush;
  assign head_word   = head_raw[31:0];
  assign head_pc     = head_pc_q;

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

  // shift the buffer as ID takes words and new words arrive
  always_comb begin
    entry_enable = 3'b000;
    entry_next[0] = fetch_word;
    entry_next[1] = fetch_word;
    entry_next[2] = fetch_word;
    if (!flush) begin
      if (head_correct) begin
        entry_enable[0] = 1'b1;
        entry_next[0]   = {7'd0, corrected_word};
      end else if (consume) begin
        entry_enable[0] = (count_q >= 2'd2) | ((count_q == 2'd1) & arrive);
        if (count_q >= 2'd2) begin
          entry_next[0] = entry_q[1];
        end
      end else begin
        entry_enable[0] = (count_q == 2'd0) & arrive;
      end
      if (consume) begin
        entry_enable[1] = (count_q == 2'd3) | ((count_q == 2'd2) & arrive);
        if (count_q == 2'd3) begin
          entry_next[1] = entry_q[2];
        end
      end else begin
        entry_enable[1] = (count_q == 2'd1) & arrive;
      end
      entry_enable[2] = ~consume & (count_q == 2'd2) & arrive;
    end
  end

  generate
    for (genvar e = 0; e < 3; e++) begin : g_entry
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
      count_q   <= 2'd0;
      clean_q   <= 1'b0;
      head_pc_q <= '0;
    end else begin
      if (flush) begin
        count_q <= 2'd0;
      end else begin
        count_q <= count_q + {1'b0, arrive} - {1'b0, consume};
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
