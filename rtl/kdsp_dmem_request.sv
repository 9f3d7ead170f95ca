// Data-memory request voter and hold

module kdsp_dmem_request (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dreq_valid_a,
  input  logic        dreq_valid_b,
  input  logic        dreq_valid_c,
  input  logic        dreq_write_a,
  input  logic        dreq_write_b,
  input  logic        dreq_write_c,
  input  logic [13:2] dreq_addr_a,
  input  logic [13:2] dreq_addr_b,
  input  logic [13:2] dreq_addr_c,
  input  logic [3:0]  dreq_be_a,
  input  logic [3:0]  dreq_be_b,
  input  logic [3:0]  dreq_be_c,
  input  logic [31:0] dreq_wdata_a,
  input  logic [31:0] dreq_wdata_b,
  input  logic [31:0] dreq_wdata_c,
  input  logic        flush,
  input  logic        missed,
  input  logic        held_granted,
  input  logic [38:0] store_word,
  output logic        req_valid,
  output logic        req_write,
  output logic [13:2] req_addr,
  output logic [3:0]  req_be,
  output logic [31:0] req_wdata,
  output logic        held_valid,
  output logic        held_write,
  output logic [11:2] held_addr,
  output logic        held_full,
  output logic [38:0] held_word,
  output logic        sampled_write,
  output logic [11:2] sampled_addr,
  output logic [3:0]  sampled_be,
  output logic [31:0] sampled_wdata,
  output logic        dmem_wait_a,
  output logic        dmem_wait_b,
  output logic        dmem_wait_c,
  output logic        vote_mismatch,
  output logic [2:0]  vote_minority
);

  logic        voted_valid;
  logic        voted_write;
  logic [13:2] voted_addr;
  logic [3:0]  voted_be;
  logic [31:0] voted_wdata;

  logic        valid_mismatch;
  logic        write_mismatch;
  logic        addr_mismatch;
  logic        be_mismatch;
  logic        wdata_mismatch;
  logic [2:0]  valid_minority;
  logic [2:0]  write_minority;
  logic [2:0]  addr_minority;
  logic [2:0]  be_minority;
  logic [2:0]  wdata_minority;

  logic        access_used;
  logic        store_used;

  logic        wait_next;
  (* keep *) logic wait_q;
  (* keep *) logic wait_sample_q;
  (* keep *) logic wait_core_a_q;
  (* keep *) logic wait_core_b_q;
  (* keep *) logic wait_core_c_q;
  logic        drop;
  logic        held_write_q;
  logic [13:2] held_addr_q;
  logic [3:0]  held_be_q;
  logic [38:0] held_word_q;
  logic [4:0]  flag_q;
  logic [2:0]  minority_field_q [5];
  logic        mismatch_q;
  logic [2:0]  minority_q;

  // Vote each field of the request
  kdsp_vote #(.WIDTH(1)) u_vote_valid (
    .copy_a  (dreq_valid_a),
    .copy_b  (dreq_valid_b),
    .copy_c  (dreq_valid_c),
    .voted   (voted_valid),
    .mismatch(valid_mismatch),
    .minority(valid_minority)
  );

  kdsp_vote #(.WIDTH(1)) u_vote_write (
    .copy_a  (dreq_write_a),
    .copy_b  (dreq_write_b),
    .copy_c  (dreq_write_c),
    .voted   (voted_write),
    .mismatch(write_mismatch),
    .minority(write_minority)
  );

  kdsp_vote #(.WIDTH(12)) u_vote_addr (
    .copy_a  (dreq_addr_a),
    .copy_b  (dreq_addr_b),
    .copy_c  (dreq_addr_c),
    .voted   (voted_addr),
    .mismatch(addr_mismatch),
    .minority(addr_minority)
  );

  kdsp_vote #(.WIDTH(4)) u_vote_be (
    .copy_a  (dreq_be_a),
    .copy_b  (dreq_be_b),
    .copy_c  (dreq_be_c),
    .voted   (voted_be),
    .mismatch(be_mismatch),
    .minority(be_minority)
  );

  kdsp_vote #(.WIDTH(32)) u_vote_wdata (
    .copy_a  (dreq_wdata_a),
    .copy_b  (dreq_wdata_b),
    .copy_c  (dreq_wdata_c),
    .voted   (voted_wdata),
    .mismatch(wdata_mismatch),
    .minority(wdata_minority)
  );

  // Count a field only where the request uses it
  assign access_used = voted_valid;
  assign store_used  = voted_valid & voted_write;

  // Ignore a new request while one is held.
  // The cores see the wait flag in that cycle and present their request again.
  assign req_valid = voted_valid & ~wait_q;
  assign req_write = voted_write;
  assign req_addr  = voted_addr;
  assign req_be    = voted_be;
  assign req_wdata = voted_wdata;

  // Hold a request that missed its bank until it is granted.
  // A flush drops a held load, whose instruction runs again, but a held store has retired and completes.
  assign drop = flush & ~held_write_q;

  assign wait_next = missed | (wait_q & ~held_granted & ~drop);

  // Keep one wait flop for the arbiters, one for the hold registers and one for each core.
  // The copies share their next state and reset, so they are equal in every cycle, and an upset of a
  // core's copy reaches only that core and is gone at the next edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_q        <= 1'b0;
      wait_sample_q <= 1'b0;
      wait_core_a_q <= 1'b0;
      wait_core_b_q <= 1'b0;
      wait_core_c_q <= 1'b0;
    end else begin
      wait_q        <= wait_next;
      wait_sample_q <= wait_next;
      wait_core_a_q <= wait_next;
      wait_core_b_q <= wait_next;
      wait_core_c_q <= wait_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!wait_sample_q) begin
      held_write_q <= voted_write;
      held_addr_q  <= voted_addr;
      held_be_q    <= voted_be;
      held_word_q  <= store_word;
    end
  end

  // Present the held request as a requester of its own
  assign held_valid = wait_q & ~drop;
  assign held_write = held_write_q;
  assign held_addr  = held_addr_q[11:2];
  assign held_full  = held_write_q & (&held_be_q);
  assign held_word  = held_word_q;

  assign dmem_wait_a = wait_core_a_q;
  assign dmem_wait_b = wait_core_b_q;
  assign dmem_wait_c = wait_core_c_q;

  // The hold registers also give the request as the banks sampled it at the last edge
  assign sampled_write = held_write_q;
  assign sampled_addr  = held_addr_q[11:2];
  assign sampled_be    = held_be_q;
  assign sampled_wdata = held_word_q[31:0];

  // Register the vote flags of requests that are taken, since the cores present an ignored one again
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_q <= 5'd0;
      for (int f = 0; f < 5; f++) begin
        minority_field_q[f] <= 3'd0;
      end
    end else begin
      flag_q[0] <= ~wait_sample_q & valid_mismatch;
      flag_q[1] <= ~wait_sample_q & access_used & write_mismatch;
      flag_q[2] <= ~wait_sample_q & access_used & addr_mismatch;
      flag_q[3] <= ~wait_sample_q & store_used & be_mismatch;
      flag_q[4] <= ~wait_sample_q & store_used & wdata_mismatch;
      minority_field_q[0] <= {3{~wait_sample_q}} & valid_minority;
      minority_field_q[1] <= {3{~wait_sample_q & access_used}} & write_minority;
      minority_field_q[2] <= {3{~wait_sample_q & access_used}} & addr_minority;
      minority_field_q[3] <= {3{~wait_sample_q & store_used}} & be_minority;
      minority_field_q[4] <= {3{~wait_sample_q & store_used}} & wdata_minority;
    end
  end

  // merge the flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch_q <= 1'b0;
      minority_q <= 3'd0;
    end else begin
      mismatch_q <= |flag_q;
      minority_q <= minority_field_q[0] | minority_field_q[1] | minority_field_q[2] | minority_field_q[3] | minority_field_q[4];
    end
  end

  assign vote_mismatch = mismatch_q;
  assign vote_minority = minority_q;

endmodule
