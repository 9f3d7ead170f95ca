// Data memory

module kdsp_dmem (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        dreq_valid_a,
  input  logic        dreq_valid_b,
  input  logic        dreq_valid_c,
  input  logic        dreq_write_a,
  input  logic        dreq_write_b,
  input  logic        dreq_write_c,
  // Bits 1:0 are zero for every request the cores send and are not voted
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [13:0] dreq_addr_a,
  input  logic [13:0] dreq_addr_b,
  input  logic [13:0] dreq_addr_c,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]  dreq_be_a,
  input  logic [3:0]  dreq_be_b,
  input  logic [3:0]  dreq_be_c,
  input  logic [31:0] dreq_wdata_a,
  input  logic [31:0] dreq_wdata_b,
  input  logic [31:0] dreq_wdata_c,
  output logic        dmem_wait_a,
  output logic        dmem_wait_b,
  output logic        dmem_wait_c,
  output logic [38:0] load_word,
  output logic        vote_mismatch,
  output logic [2:0]  vote_minority,
  input  logic        flush,
  output logic        reg_req,
  output logic        reg_write,
  output logic [7:2]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        west_req,
  input  logic [9:0]  west_addr,
  input  logic [38:0] west_wdata,
  output logic        west_grant,
  input  logic        east_req,
  input  logic [9:0]  east_addr,
  output logic        east_grant,
  output logic [38:0] east_rdata,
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
  output logic        scrub_ue,
  output logic        rmw_ce,
  output logic        rmw_ue
);

  logic        req_valid;
  logic        req_write;
  logic [13:2] req_addr;
  logic [3:0]  req_be;
  logic [31:0] req_wdata;
  logic        sampled_write;
  logic [11:2] sampled_addr;
  logic [3:0]  sampled_be;
  logic [31:0] sampled_wdata;
  logic        core_granted_q;
  logic [38:0] store_word;
  logic        core_dmem;
  logic        core_reg;
  logic        core_full_write;
  logic        core_missed;
  logic        held_valid;
  logic        held_write;
  logic [11:2] held_addr;
  logic        held_full;
  logic [38:0] held_word;

  logic        host_granted_q;
  logic        host_ack_q;
  logic [2:0]  host_wait_q;
  logic        host_take_q;
  logic        host_pending;
  logic        host_turn;
  logic        host_granted;

  logic        scrub_req;
  logic        scrub_write;
  logic [9:0]  scrub_index;
  logic [38:0] scrub_wdata;
  logic        scrub_granted;
  logic        scrub_aged;

  logic        rmw_read;
  logic [3:0]  rmw_reserved;
  logic [3:0]  rmw_writeback;
  logic        rmw_active;
  logic [7:0]  wb_index;
  logic [38:0] wb_word;
  logic        rmw_done;
  logic [9:0]  rmw_done_addr;

  logic        west_granted_q;
  logic [9:0]  west_addr_q;
  logic        cleared_q;
  logic        scrub_written;

  logic        clear_busy_q;
  logic [7:0]  clear_index_q;
  logic        clear_write;

  logic [7:0]  side_addr;
  logic [38:0] side_wdata;
  logic [38:0] side_word;
  logic [1:0]  side_bank_q1;
  logic [3:0]  side_select_q2;
  logic [1:0]  east_bank_q1;
  logic [3:0]  east_select_q2;
  logic [3:0]  load_select_q2;
  logic        load_reg_q1;
  logic        load_reg_q2;
  logic        reg_read_q;
  logic [38:0] reg_word;
  logic [38:0] reg_word_q;

  logic [3:0]        core_hit;
  logic [3:0]        east_hit;
  logic [3:0]        west_hit;
  logic [3:0]        host_hit;
  logic [3:0]        host_force;
  logic [3:0]        scrub_hit;
  logic [3:0]        scrub_force;
  logic [3:0]        core_grant;
  logic [3:0]        held_hit;
  logic [3:0]        held_sel;
  logic [3:0]        east_sel;
  logic [3:0]        west_sel;
  logic [3:0]        host_sel;
  logic [3:0]        scrub_sel;
  logic [3:0]        bank_enable;
  logic [3:0]        bank_write;
  logic [3:0][7:0]   bank_addr;
  logic [3:0][38:0]  bank_wdata;
  logic [3:0][38:0]  bank_rdata;
  logic [3:0]        read_q;
  logic [3:0]        capture_clk;
  logic [3:0][38:0]  capture;

  // Vote and hold the core request
  kdsp_dmem_request u_request (
    .clk          (clk),
    .rst_n        (rst_n),
    .dreq_valid_a (dreq_valid_a),
    .dreq_valid_b (dreq_valid_b),
    .dreq_valid_c (dreq_valid_c),
    .dreq_write_a (dreq_write_a),
    .dreq_write_b (dreq_write_b),
    .dreq_write_c (dreq_write_c),
    .dreq_addr_a  (dreq_addr_a[13:2]),
    .dreq_addr_b  (dreq_addr_b[13:2]),
    .dreq_addr_c  (dreq_addr_c[13:2]),
    .dreq_be_a    (dreq_be_a),
    .dreq_be_b    (dreq_be_b),
    .dreq_be_c    (dreq_be_c),
    .dreq_wdata_a (dreq_wdata_a),
    .dreq_wdata_b (dreq_wdata_b),
    .dreq_wdata_c (dreq_wdata_c),
    .flush        (flush),
    .missed       (core_missed),
    .held_granted (|held_sel),
    .store_word   (store_word),
    .req_valid    (req_valid),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_be       (req_be),
    .req_wdata    (req_wdata),
    .held_valid   (held_valid),
    .held_write   (held_write),
    .held_addr    (held_addr),
    .held_full    (held_full),
    .held_word    (held_word),
    .sampled_write(sampled_write),
    .sampled_addr (sampled_addr),
    .sampled_be   (sampled_be),
    .sampled_wdata(sampled_wdata),
    .dmem_wait_a  (dmem_wait_a),
    .dmem_wait_b  (dmem_wait_b),
    .dmem_wait_c  (dmem_wait_c),
    .vote_mismatch(vote_mismatch),
    .vote_minority(vote_minority)
  );

  // Decode the region, register space never meets a bank
  assign core_dmem       = req_valid & (req_addr[13:12] == 2'd1);
  assign core_reg        = req_valid & (req_addr[13:12] == 2'd2);
  assign core_full_write = req_write & (&req_be);
  assign core_missed     = core_dmem & ~(|core_grant);

  // Forward register accesses
  assign reg_req   = core_reg;
  assign reg_write = req_write;
  assign reg_addr  = req_addr[7:2];
  assign reg_wdata = req_wdata;

  // Encode core stores
  kdsp_secded_enc u_enc_store (
    .data(req_wdata),
    .word(store_word)
  );

  // Count the host request as in flight from grant to the end of its acknowledge
  assign host_pending = host_req & ~host_granted_q & ~host_ack_q;

  // Share one side path between host and scrubber, the host first unless only the scrubber has aged
  assign host_turn = host_take_q | ~scrub_aged;

  // Map requests onto banks
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      core_hit[bank]    = core_dmem & (req_addr[11:10] == 2'(bank));
      held_hit[bank]    = held_valid & (held_addr[11:10] == 2'(bank));
      east_hit[bank]    = east_req & (east_addr[9:8] == 2'(bank));
      west_hit[bank]    = west_req & (west_addr[9:8] == 2'(bank));
      host_hit[bank]    = host_pending & host_turn & (host_addr[9:8] == 2'(bank));
      host_force[bank]  = host_take_q & host_hit[bank];
      scrub_hit[bank]   = scrub_req & ~(host_pending & host_turn) & (scrub_index[9:8] == 2'(bank));
      scrub_force[bank] = scrub_aged & scrub_hit[bank];
    end
  end

  // Arbitrate each bank
  for (genvar bank = 0; bank < 4; bank++) begin : g_arbiter
    kdsp_dmem_arbiter u_arbiter (
      .writeback      (rmw_writeback[bank]),
      .reserved       (rmw_reserved[bank]),
      .clear_write    (clear_write),
      .hold           (clear_busy_q),
      .core_hit       (core_hit[bank]),
      .core_full_write(core_full_write),
      .held_hit       (held_hit[bank]),
      .held_full_write(held_full),
      .east_hit       (east_hit[bank]),
      .west_hit       (west_hit[bank]),
      .host_hit       (host_hit[bank]),
      .host_force     (host_force[bank]),
      .host_write     (host_write),
      .scrub_hit      (scrub_hit[bank]),
      .scrub_force    (scrub_force[bank]),
      .scrub_write    (scrub_write),
      .core_grant     (core_grant[bank]),
      .held_grant     (held_sel[bank]),
      .east_grant     (east_sel[bank]),
      .west_grant     (west_sel[bank]),
      .host_grant     (host_sel[bank]),
      .scrub_grant    (scrub_sel[bank]),
      .enable         (bank_enable[bank]),
      .write          (bank_write[bank])
    );
  end

  assign east_grant    = |east_sel;
  assign west_grant    = |west_sel;
  assign host_granted  = |host_sel;
  assign scrub_granted = |scrub_sel;

  // Drive the side address and data
  assign side_addr  = (host_pending & host_turn) ? host_addr[7:0] : scrub_index[7:0];
  assign side_wdata = (host_pending & host_turn) ? host_wdata : scrub_wdata;

  // Select each bank's address and data, with the late core grant on the final multiplexer
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      if (core_grant[bank]) begin
        bank_addr[bank]  = req_addr[9:2];
        bank_wdata[bank] = store_word;
      end else if (rmw_writeback[bank]) begin
        bank_addr[bank]  = wb_index;
        bank_wdata[bank] = wb_word;
      end else if (clear_write) begin
        bank_addr[bank]  = clear_index_q;
        bank_wdata[bank] = 39'd0;
      end else if (held_sel[bank]) begin
        bank_addr[bank]  = held_addr[9:2];
        bank_wdata[bank] = held_word;
      end else if (east_sel[bank]) begin
        bank_addr[bank]  = east_addr[7:0];
        bank_wdata[bank] = side_wdata;
      end else if (west_sel[bank]) begin
        bank_addr[bank]  = west_addr[7:0];
        bank_wdata[bank] = west_wdata;
      end else begin
        bank_addr[bank]  = side_addr;
        bank_wdata[bank] = side_wdata;
      end
    end
  end

  kdsp_sram_bank u_bank0 (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (bank_enable[0]),
    .write  (bank_write[0]),
    .addr   (bank_addr[0]),
    .wdata  (bank_wdata[0]),
    .rdata  (bank_rdata[0])
  );

  kdsp_sram_bank u_bank1 (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (bank_enable[1]),
    .write  (bank_write[1]),
    .addr   (bank_addr[1]),
    .wdata  (bank_wdata[1]),
    .rdata  (bank_rdata[1])
  );

  kdsp_sram_bank u_bank2 (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (bank_enable[2]),
    .write  (bank_write[2]),
    .addr   (bank_addr[2]),
    .wdata  (bank_wdata[2]),
    .rdata  (bank_rdata[2])
  );

  kdsp_sram_bank u_bank3 (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (bank_enable[3]),
    .write  (bank_write[3]),
    .addr   (bank_addr[3]),
    .wdata  (bank_wdata[3]),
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

  // Capture each bank's word one edge after the bank samples the request.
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

  // Register the core grant alone, new or held.
  // Everything else that follows a core access takes the sampled request in the next cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_granted_q <= 1'b0;
    end else begin
      core_granted_q <= (|core_grant) | (|held_sel);
    end
  end

  // Merge sub-word stores
  assign rmw_read = core_granted_q & sampled_write & ~(&sampled_be);

  kdsp_dmem_rmw u_rmw (
    .clk       (clk),
    .rst_n     (rst_n),
    .read_valid(rmw_read),
    .read_bank (sampled_addr[11:10]),
    .read_index(sampled_addr[9:2]),
    .read_be   (sampled_be),
    .read_wdata(sampled_wdata),
    .capture   (capture),
    .reserved  (rmw_reserved),
    .writeback (rmw_writeback),
    .active    (rmw_active),
    .wb_index  (wb_index),
    .wb_word   (wb_word),
    .done      (rmw_done),
    .done_addr (rmw_done_addr),
    .rmw_ce    (rmw_ce),
    .rmw_ue    (rmw_ue)
  );

  // Capture register reads as encoded words
  kdsp_secded_enc u_enc_reg (
    .data(reg_rdata),
    .word(reg_word)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_read_q <= 1'b0;
    end else begin
      reg_read_q <= core_reg & ~req_write;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_read_q) begin
      reg_word_q <= reg_word;
    end
  end

  // Track which banks the load, the east stream and the side path used. The
  // second stage is one-hot, so that each select flop drives one bank's 39
  // gates. As a 2-bit code, bit 0 of each select fanned out to 156 gates.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_reg_q1    <= 1'b0;
      load_reg_q2    <= 1'b0;
      load_select_q2 <= 4'b0001;
      east_bank_q1   <= 2'd0;
      east_select_q2 <= 4'b0001;
      side_bank_q1   <= 2'd0;
      side_select_q2 <= 4'b0001;
    end else begin
      load_reg_q1    <= core_reg;
      load_reg_q2    <= load_reg_q1;
      load_select_q2 <= (4'b0001 << sampled_addr[11:10]) & {4{~load_reg_q1}};
      east_bank_q1   <= east_addr[9:8];
      east_select_q2 <= 4'b0001 << east_bank_q1;
      side_bank_q1   <= (host_pending & host_turn) ? host_addr[9:8] : scrub_index[9:8];
      side_select_q2 <= 4'b0001 << side_bank_q1;
    end
  end

  // select the captured words
  always_comb begin
    load_word  = {39{load_reg_q2}} & reg_word_q;
    east_rdata = 39'd0;
    side_word  = 39'd0;
    for (int bank = 0; bank < 4; bank++) begin
      load_word  = load_word | ({39{load_select_q2[bank]}} & capture[bank]);
      east_rdata = east_rdata | ({39{east_select_q2[bank]}} & capture[bank]);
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
      host_granted_q <= host_granted;
      host_ack_q     <= host_granted_q;
    end
  end

  assign host_ack = host_ack_q;

  // Age a waiting host request.
  // The grant is left out, because host_pending is low in the cycle after it and masks a stale take.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_wait_q <= 3'd0;
      host_take_q <= 1'b0;
    end else begin
      host_take_q <= host_pending & (host_take_q | (host_wait_q == 3'd7));
      if (!host_pending) begin
        host_wait_q <= 3'd0;
      end else if (host_wait_q != 3'd7) begin
        host_wait_q <= host_wait_q + 3'd1;
      end
    end
  end

  // Clear all four banks once the last write-back is out
  assign clear_write = clear_busy_q & ~rmw_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_busy_q  <= 1'b0;
      clear_index_q <= 8'd0;
    end else begin
      if (clear_busy_q) begin
        clear_busy_q <= ~(clear_write & (clear_index_q == 8'd255));
      end else begin
        clear_busy_q <= clear_start;
      end
      if (clear_write) begin
        clear_index_q <= clear_index_q + 8'd1;
      end
    end
  end

  assign clear_busy = clear_busy_q;

  // Keep the west write and the clear for the scrubber's watch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_granted_q <= 1'b0;
      cleared_q      <= 1'b0;
    end else begin
      west_granted_q <= west_grant;
      cleared_q      <= clear_write;
    end
  end

  always_ff @(posedge clk) begin
    west_addr_q <= west_addr;
  end

  // Report a write at the last edge to the word that the scrubber holds.
  // A clear write of any index counts, because a clear covers every word before the scrubber gets the bank again.
  assign scrub_written = (core_granted_q & sampled_write & (&sampled_be) & (sampled_addr[11:2] == scrub_index))
                       | (rmw_done & (rmw_done_addr == scrub_index))
                       | (west_granted_q & (west_addr_q == scrub_index))
                       | (host_granted_q & host_write & (host_addr == scrub_index))
                       | cleared_q;

  // Scrub idle banks
  kdsp_scrubber u_scrub (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (scrub_enable),
    .req       (scrub_req),
    .req_write (scrub_write),
    .req_index (scrub_index),
    .req_wdata (scrub_wdata),
    .grant     (scrub_granted),
    .aged      (scrub_aged),
    .read_word (side_word),
    .written   (scrub_written),
    .scrub_ce  (scrub_ce),
    .scrub_ue  (scrub_ue)
  );

endmodule
