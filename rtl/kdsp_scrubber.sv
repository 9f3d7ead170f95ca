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
  input  logic            written,
  output logic            scrub_ce,
  output logic            scrub_ue
);

  typedef enum logic [2:0] {
    READ,
    CAPTURE,
    CHECK,
    WRITE
  } state_t;

  state_t      state_q;
  logic [9:0]  index_q;
  logic [38:0] word_q;
  logic        dirty_q;
  logic        requested_q;
  logic        granted_q;
  logic [9:0]  wait_count_q;
  logic        aged_q;
  logic        lost;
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
  // The memory reports a write one edge after it from registered copies of its requests.
  assign overwritten = written;
  assign clean_write = ~dirty_q & ~overwritten;

  // Learn the grant one edge late, so that no register here waits for the arbiter.
  // The request drops in the cycle after its grant.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      requested_q <= 1'b0;
      granted_q   <= 1'b0;
    end else begin
      requested_q <= req;
      granted_q   <= grant;
    end
  end

  // Request the bank
  assign req       = enable & ~granted_q & ((state_q == READ) | ((state_q == WRITE) & clean_write));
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
          if (granted_q) begin
            state_q <= CAPTURE;
          end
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
          if (granted_q || (enable && !clean_write)) begin
            state_q <= READ;
            index_q <= index_q + 10'd1;
          end else if (!enable) begin
            state_q <= READ;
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

  // Age a request that keeps losing its bank.
  // The count runs one edge behind, so aged_q assumes a loss in the current cycle and
  // is masked in the next one if the grant came after all. The request then ages after
  // 1,024 lost cycles as if counted at once.
  assign lost = requested_q & ~granted_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_count_q <= 10'd0;
      aged_q       <= 1'b0;
    end else begin
      aged_q <= req & lost & (wait_count_q[9:1] == 9'h1FF);
      if (!lost) begin
        wait_count_q <= 10'd0;
      end else if (wait_count_q != 10'd1023) begin
        wait_count_q <= wait_count_q + 10'd1;
      end
    end
  end

  assign aged     = aged_q & ~granted_q;
  assign scrub_ce = ce_q;
  assign scrub_ue = ue_q;

endmodule
