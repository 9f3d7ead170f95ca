// Instruction memory

module kdsp_imem (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] fetch_addr_a,
  input  logic [31:0] fetch_addr_b,
  input  logic [31:0] fetch_addr_c,
  input  logic        fetch_req_a,
  input  logic        fetch_req_b,
  input  logic        fetch_req_c,
  output logic        fetch_block,
  output logic [38:0] fetch_word,
  output logic        vote_mismatch,
  output logic [2:0]  vote_minority,
  input  logic        host_req,
  input  logic        host_write,
  input  logic [9:0]  host_addr,
  input  logic [38:0] host_wdata,
  output logic        host_ack,
  output logic [38:0] host_rdata,
  input  logic        scrub_enable,
  input  logic        clear_start,
  output logic        clear_busy,
  output logic        scrub_ce,
  output logic        scrub_ue
);

  logic        fetch_req;
  logic        req_mismatch;
  logic [2:0]  req_minority;
  logic        addr_mismatch;
  logic [2:0]  addr_minority;

  // Only bits 11:2 select a word, the rest take part in the mismatch flag alone
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] fetch_addr;
  /* verilator lint_on UNUSEDSIGNAL */

  logic        req_flag_q;
  logic        addr_flag_q;
  logic [2:0]  req_minority_q;
  logic [2:0]  addr_minority_q;
  logic        mismatch_q;
  logic [2:0]  minority_q;
  logic        fetch_block_q;
  logic [1:0]  fetch_bank_q1;
  logic [3:0]  fetch_select_q2;

  logic        host_granted_q;
  logic        host_ack_q;
  logic [2:0]  host_wait_q;
  logic        host_take_q;
  logic        host_pending;
  logic        host_turn;
  logic        host_grant;
  logic        host_take_next;

  logic        scrub_req;
  logic        scrub_write;
  logic [9:0]  scrub_index;
  logic [38:0] scrub_wdata;
  logic        scrub_grant;
  logic        scrub_aged;
  logic        scrub_take_q;
  logic        scrub_take_next;
  logic        scrub_written;
  logic        cleared_q;

  logic        clear_busy_q;
  logic [7:0]  clear_index_q;
  logic        clear_busy_next;

  logic [1:0]  side_bank_q1;
  logic [3:0]  side_select_q2;
  logic [7:0]  side_addr;
  logic [38:0] side_wdata;
  logic [38:0] side_word;

  logic [3:0]        fetch_hit;
  logic [3:0]        host_sel;
  logic [3:0]        scrub_sel;
  logic [3:0]        bank_enable;
  logic [3:0]        bank_write;
  logic [3:0][7:0]   bank_addr;
  logic [3:0][38:0]  bank_rdata;
  logic [3:0]        read_q;
  logic [3:0]        capture_clk;
  logic [3:0][38:0]  capture;

  // Vote the fetch request and address
  kdsp_vote #(.WIDTH(1)) u_vote_req (
    .copy_a  (fetch_req_a),
    .copy_b  (fetch_req_b),
    .copy_c  (fetch_req_c),
    .voted   (fetch_req),
    .mismatch(req_mismatch),
    .minority(req_minority)
  );

  kdsp_vote #(.WIDTH(32)) u_vote_addr (
    .copy_a  (fetch_addr_a),
    .copy_b  (fetch_addr_b),
    .copy_c  (fetch_addr_c),
    .voted   (fetch_addr),
    .mismatch(addr_mismatch),
    .minority(addr_minority)
  );

  // Register each vote flag, address counts only with a request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_flag_q      <= 1'b0;
      addr_flag_q     <= 1'b0;
      req_minority_q  <= 3'd0;
      addr_minority_q <= 3'd0;
    end else begin
      req_flag_q      <= req_mismatch;
      addr_flag_q     <= fetch_req & addr_mismatch;
      req_minority_q  <= req_minority;
      addr_minority_q <= {3{fetch_req}} & addr_minority;
    end
  end

  // merge the flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch_q <= 1'b0;
      minority_q <= 3'd0;
    end else begin
      mismatch_q <= req_flag_q | addr_flag_q;
      minority_q <= req_minority_q | addr_minority_q;
    end
  end

  assign vote_mismatch = mismatch_q;
  assign vote_minority = minority_q;

  // Count the host request as in flight from grant to the end of its acknowledge
  assign host_pending = host_req & ~host_granted_q & ~host_ack_q;

  // Share one side path between host and scrubber, the host first unless only the scrubber has aged
  assign host_turn = host_take_q | ~scrub_take_q;

  // Select banks, fetch first
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      fetch_hit[bank] = fetch_req & ~fetch_block_q & (fetch_addr[11:10] == 2'(bank));
      host_sel[bank] = host_pending & host_turn & ~clear_busy_q & ~fetch_hit[bank] & (host_addr[9:8] == 2'(bank));
      scrub_sel[bank] = scrub_req & ~(host_pending & host_turn) & ~clear_busy_q & ~fetch_hit[bank] & (scrub_index[9:8] == 2'(bank));
    end
  end

  assign host_grant  = |host_sel;
  assign scrub_grant = |scrub_sel;

  // Drive the side address and data
  always_comb begin
    if (clear_busy_q) begin
      side_addr  = clear_index_q;
      side_wdata = 39'd0;
    end else if (host_pending & host_turn) begin
      side_addr  = host_addr[7:0];
      side_wdata = host_wdata;
    end else begin
      side_addr  = scrub_index[7:0];
      side_wdata = scrub_wdata;
    end
  end

  // Drive bank controls
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_enable[bank] = clear_busy_q | fetch_hit[bank] | host_sel[bank] | scrub_sel[bank];
      bank_write[bank]  = clear_busy_q | (host_sel[bank] & host_write) | (scrub_sel[bank] & scrub_write);
      bank_addr[bank]   = fetch_hit[bank] ? fetch_addr[9:2] : side_addr;
    end
  end

  kdsp_sram_bank u_bank0 (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (bank_enable[0]),
    .write  (bank_write[0]),
    .addr   (bank_addr[0]),
    .wdata  (side_wdata),
    .rdata  (bank_rdata[0])
  );

  kdsp_sram_bank u_bank1 (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (bank_enable[1]),
    .write  (bank_write[1]),
    .addr   (bank_addr[1]),
    .wdata  (side_wdata),
    .rdata  (bank_rdata[1])
  );

  kdsp_sram_bank u_bank2 (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (bank_enable[2]),
    .write  (bank_write[2]),
    .addr   (bank_addr[2]),
    .wdata  (side_wdata),
    .rdata  (bank_rdata[2])
  );

  kdsp_sram_bank u_bank3 (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (bank_enable[3]),
    .write  (bank_write[3]),
    .addr   (bank_addr[3]),
    .wdata  (side_wdata),
    .rdata  (bank_rdata[3])
  );

  // Note which banks were read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 4'd0;
    end else begin
      read_q <= bank_enable & ~bank_write;
    end
  end

  // Capture each bank's word at the end of IF.
  // Clock gates replace a load multiplexer, which would cost time after the macro's slow read.
  for (genvar bank = 0; bank < 4; bank++) begin : g_capture
    kdsp_clock_gate u_capture_gate (
      .clk        (clk),
      .enable     (read_q[bank]),
      .test_enable(scan_en),
      .gated_clk  (capture_clk[bank])
    );

    logic [38:0] word_q;

    always_ff @(posedge capture_clk[bank]) begin
      word_q <= bank_rdata[bank];
    end

    assign capture[bank] = word_q;
  end

  // Track which banks the fetch and the side path used. The second stage is
  // one-hot, so that each select flop drives one bank's 39 gates. As a 2-bit
  // code, bit 0 of each select fanned out to 156 gates.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_bank_q1   <= 2'd0;
      fetch_select_q2 <= 4'b0001;
      side_bank_q1    <= 2'd0;
      side_select_q2  <= 4'b0001;
    end else begin
      fetch_bank_q1   <= fetch_addr[11:10];
      fetch_select_q2 <= 4'b0001 << fetch_bank_q1;
      side_bank_q1    <= host_grant ? host_addr[9:8] : scrub_index[9:8];
      side_select_q2  <= 4'b0001 << side_bank_q1;
    end
  end

  // select the captured words
  always_comb begin
    fetch_word = 39'd0;
    side_word  = 39'd0;
    for (int bank = 0; bank < 4; bank++) begin
      fetch_word = fetch_word | ({39{fetch_select_q2[bank]}} & capture[bank]);
      side_word  = side_word | ({39{side_select_q2[bank]}} & capture[bank]);
    end
  end
  assign host_rdata = side_word;

  // Acknowledge the host two edges after its grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_granted_q <= 1'b0;
      host_ack_q     <= 1'b0;
    end else begin
      host_granted_q <= host_grant;
      host_ack_q     <= host_granted_q;
    end
  end

  assign host_ack = host_ack_q;

  // Age a waiting host request
  assign host_take_next = ~host_grant & host_pending & (host_take_q | (host_wait_q == 3'd7));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_wait_q <= 3'd0;
      host_take_q <= 1'b0;
    end else begin
      host_take_q <= host_take_next;
      if (host_grant || !host_pending) begin
        host_wait_q <= 3'd0;
      end else if (host_wait_q != 3'd7) begin
        host_wait_q <= host_wait_q + 3'd1;
      end
    end
  end

  // Let an aged scrubber take the next cycle
  assign scrub_take_next = scrub_aged & ~scrub_grant;

  // Clear all four banks, one word index per cycle
  assign clear_busy_next = clear_busy_q ? (clear_index_q != 8'd255) : clear_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_busy_q  <= 1'b0;
      clear_index_q <= 8'd0;
    end else begin
      clear_busy_q <= clear_busy_next;
      if (clear_busy_q) begin
        clear_index_q <= clear_index_q + 8'd1;
      end
    end
  end

  assign clear_busy = clear_busy_q;

  // Block the fetch in every cycle that the host, the scrubber or a clear takes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_block_q <= 1'b0;
      scrub_take_q  <= 1'b0;
    end else begin
      fetch_block_q <= clear_busy_next | host_take_next | scrub_take_next;
      scrub_take_q  <= scrub_take_next;
    end
  end

  assign fetch_block = fetch_block_q;

  // Report a write at the last edge to the word that the scrubber holds
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cleared_q <= 1'b0;
    end else begin
      cleared_q <= clear_busy_q;
    end
  end

  assign scrub_written = (host_granted_q & host_write & (host_addr == scrub_index)) | cleared_q;

  // Scrub idle banks
  kdsp_scrubber u_scrub (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (scrub_enable),
    .req       (scrub_req),
    .req_write (scrub_write),
    .req_index (scrub_index),
    .req_wdata (scrub_wdata),
    .grant     (scrub_grant),
    .aged      (scrub_aged),
    .read_word (side_word),
    .written   (scrub_written),
    .scrub_ce  (scrub_ce),
    .scrub_ue  (scrub_ue)
  );

endmodule
