// Memory scrubber

module kdsp_scrubber (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            enable,
  output logic            req,
  output logic            req_write,
  output logic [9:0]      req_index,
  output logic [38:0]     req_wdata,
  input  logic            grant,
  output logic            aged,
  input  logic [38:0]     read_word,
  input  logic [3:0]      bank_write,
  input  logic [3:0][7:0] bank_addr,
  output logic            scrub_ce,
  output logic            scrub_ue
);

  typedef enum logic [2:0] {
    READ,
    WAIT,
    CAPTURE,
    CHECK,
    WRITE
  } state_t;

  state_t      state_q;
  logic [9:0]  index_q;
  logic [38:0] word_q;
  logic        dirty_q;
  logic        seen_write_q;
  logic [7:0]  seen_addr_q;
  logic [9:0]  wait_count_q;
  logic        aged_q;
  logic        ce_q;
  logic        ue_q;

  logic [31:0] checked_data;
  logic        checked_corrected;
  logic        checked_uncorrectable;
  logic [38:0] corrected_word;
  logic        overwritten;
  logic        clean_write;

  // Check a local copy of the word, because the bank captures sit too far apart to decode in the same cycle
  /* verilator lint_off PINCONNECTEMPTY */
  kdsp_secded_dec u_dec (
    .word         (word_q),
    .data         (checked_data),
    .error        (),
    .corrected    (checked_corrected),
    .uncorrectable(checked_uncorrectable)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  kdsp_secded_enc u_enc (
    .data(checked_data),
    .word(corrected_word)
  );

  // Watch for another write to the word between read and write-back.
  // The bank inputs are registered first to keep this compare off the arbitration path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_write_q <= 1'b0;
      seen_addr_q  <= 8'd0;
    end else begin
      seen_write_q <= bank_write[index_q[9:8]];
      seen_addr_q  <= bank_addr[index_q[9:8]];
    end
  end

  assign overwritten = seen_write_q & (seen_addr_q == index_q[7:0]);
  assign clean_write = ~dirty_q & ~overwritten;

  // Request the bank
  assign req       = enable & ((state_q == READ) | ((state_q == WRITE) & clean_write));
  assign req_write = (state_q == WRITE);
  assign req_index = index_q;
  assign req_wdata = word_q;

  // Step through read, check and write-back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= READ;
      index_q <= 10'd0;
      dirty_q <= 1'b0;
      ce_q    <= 1'b0;
      ue_q    <= 1'b0;
    end else begin
      ce_q    <= (state_q == CHECK) & checked_corrected;
      ue_q    <= (state_q == CHECK) & checked_uncorrectable;
      dirty_q <= ((state_q == CAPTURE) | (state_q == CHECK) | (state_q == WRITE)) & (dirty_q | overwritten);
      case (state_q)
        READ: begin
          if (enable & grant) begin
            state_q <= WAIT;
          end
        end
        WAIT: begin
          state_q <= CAPTURE;
        end
        CAPTURE: begin
          state_q <= CHECK;
        end
        CHECK: begin
          if (enable & checked_corrected & clean_write) begin
            state_q <= WRITE;
          end else begin
            state_q <= READ;
            index_q <= index_q + 10'd1;
          end
        end
        default: begin
          if (!enable) begin
            state_q <= READ;
          end else if (!clean_write || grant) begin
            state_q <= READ;
            index_q <= index_q + 10'd1;
          end
        end
      endcase
    end
  end

  // Copy the word, then replace it with its correction for the write-back
  always_ff @(posedge clk) begin
    if (state_q == CAPTURE) begin
      word_q <= read_word;
    end else if (state_q == CHECK) begin
      word_q <= corrected_word;
    end
  end

  // Age a request that keeps losing its bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_count_q <= 10'd0;
      aged_q       <= 1'b0;
    end else if (req & ~grant) begin
      if (wait_count_q == 10'd1023) begin
        aged_q <= 1'b1;
      end else begin
        wait_count_q <= wait_count_q + 10'd1;
      end
    end else begin
      wait_count_q <= 10'd0;
      aged_q       <= 1'b0;
    end
  end

  assign aged     = aged_q;
  assign scrub_ce = ce_q;
  assign scrub_ue = ue_q;

endmodule
