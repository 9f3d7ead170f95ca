// East stream engine

module kdsp_east (
  input  logic        clk,
  input  logic        rst_n,

  output logic        east_valid,
  output logic [31:0] east_data,
  input  logic        east_ready,

  input  logic        enable,
  input  logic        start,
  input  logic [9:0]  start_base,
  input  logic [10:0] start_count,
  output logic        busy,
  output logic        queued,
  output logic [10:0] remaining,
  output logic        done,
  output logic        overrun,
  output logic        ce,
  output logic        ue,

  output logic        east_req,
  output logic [9:0]  east_addr,
  input  logic        east_grant,
  input  logic [38:0] east_rdata
);

  localparam int DEPTH = 4;
  localparam int CAPACITY = DEPTH + 1;

  // burst bookkeeping
  logic        start_valid;
  logic        fresh;
  logic        enqueue;
  logic        send_last;
  logic [10:0] send_left_q;
  logic        queue_valid_q;
  logic        queue_unread_q;
  logic [9:0]  queue_base_q;
  logic [10:0] queue_count_q;
  logic        done_q;
  logic        overrun_q;

  // read side
  logic [9:0]  read_addr_q;
  logic [9:0]  read_addr_next_q;
  logic [10:0] read_left_q;
  logic        read_last_q;
  logic        read_more_q;
  logic        granted_q;
  logic        arriving_q;
  logic [9:0]  next_addr;
  logic [10:0] next_left;
  logic        reading;
  logic        switching;
  logic [9:0]  request_addr;
  logic [10:0] request_left;
  logic        request_any;
  logic [3:0]  committed;
  logic        credit;

  // correction
  logic [31:0] fixed_data;
  logic        fixed_ce;
  logic        fixed_ue;
  logic        unused_error;
  logic        ce_q;
  logic        ue_q;

  // FIFO and port register
  logic [31:0] entry [DEPTH];
  logic [2:0]  write_ptr_q;
  logic [2:0]  read_ptr_q;
  logic [2:0]  count;
  logic        out_full_q;
  logic [31:0] out_data_q;
  logic        valid_q;
  logic        transfer;
  logic        out_load;
  logic        from_fifo;
  logic        hold_first_q;
  logic        bypass;
  logic        push;
  logic        out_full_next;

  // take a start, queue one behind a running burst, drop a third
  assign start_valid = start & (start_count != 11'd0);
  assign fresh = start_valid & (send_left_q == 11'd0);
  assign enqueue = start_valid & (send_left_q != 11'd0) & ~queue_valid_q;

  assign transfer = valid_q & east_ready;
  assign send_last = transfer & (send_left_q == 11'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_left_q <= 11'd0;
      queue_valid_q <= 1'b0;
      queue_unread_q <= 1'b0;
      done_q <= 1'b0;
      overrun_q <= 1'b0;
    end else begin
      done_q <= send_last;
      overrun_q <= start_valid & (send_left_q != 11'd0) & queue_valid_q;
      if (fresh) begin
        send_left_q <= start_count;
      end else if (send_last) begin
        if (queue_valid_q) begin
          send_left_q <= queue_count_q;
        end else if (enqueue) begin
          send_left_q <= start_count;
        end else begin
          send_left_q <= 11'd0;
        end
      end else if (transfer) begin
        send_left_q <= send_left_q - 11'd1;
      end
      if (send_last & queue_valid_q) begin
        queue_valid_q <= 1'b0;
      end else if (enqueue & ~send_last) begin
        queue_valid_q <= 1'b1;
      end
      queue_unread_q <= (queue_unread_q & ~switching) | enqueue;
    end
  end

  always_ff @(posedge clk) begin
    if (enqueue) begin
      queue_base_q <= start_base;
      queue_count_q <= start_count;
    end
  end

  // The grant arrives late in the cycle, so it only sets a flag here and the
  // address and count catch up in the next cycle. The following address and
  // the count's test for zero are registered a cycle ahead, so that the grant
  // flag reaches the bank select through one multiplexer, not an adder.
  assign next_addr = granted_q ? read_addr_next_q : read_addr_q;
  assign next_left = read_left_q - {10'd0, granted_q};
  assign reading = read_more_q & ~(granted_q & read_last_q);
  assign switching = ~reading & queue_unread_q;

  // pick the running burst, the queued one, or a fresh start
  always_comb begin
    request_addr = next_addr;
    request_left = next_left;
    if (switching) begin
      request_addr = queue_base_q;
      request_left = queue_count_q;
    end else if (!reading && fresh) begin
      request_addr = start_base;
      request_left = start_count;
    end
  end

  assign request_any = reading | switching | fresh;

  // Read only when the word is sure of a place: words held, words in flight
  // and this one must fit even if nothing leaves for three cycles.
  // The grant flag only picks between two compares made without it.
  assign committed = {3'd0, out_full_q} + {1'b0, count} + {3'd0, arriving_q};
  assign credit = granted_q ? (committed < 4'(CAPACITY - 1)) : (committed < 4'(CAPACITY));

  assign east_req = request_any & credit;
  assign east_addr = request_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_addr_q <= 10'd0;
      read_addr_next_q <= 10'd1;
      read_left_q <= 11'd0;
      read_last_q <= 1'b0;
      read_more_q <= 1'b0;
      granted_q <= 1'b0;
      arriving_q <= 1'b0;
    end else begin
      read_addr_q <= request_addr;
      read_addr_next_q <= request_addr + 10'd1;
      read_left_q <= request_left;
      read_last_q <= (request_left == 11'd1);
      read_more_q <= (request_left != 11'd0);
      granted_q <= east_grant & east_req;
      arriving_q <= granted_q;
    end
  end

  // correct the word two cycles after its grant
  kdsp_secded_dec u_dec (
    .word         (east_rdata),
    .data         (fixed_data),
    .error        (unused_error),
    .corrected    (fixed_ce),
    .uncorrectable(fixed_ue)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ce_q <= 1'b0;
      ue_q <= 1'b0;
    end else begin
      ce_q <= arriving_q & fixed_ce;
      ue_q <= arriving_q & fixed_ue;
    end
  end

  // Send the first word of a fresh burst through the FIFO rather than the
  // bypass. It reaches the port a cycle later, still inside the first-word
  // bound, and the second word stays behind it as a one-word reserve that
  // covers one lost read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_first_q <= 1'b0;
    end else if (fresh) begin
      hold_first_q <= 1'b1;
    end else if (arriving_q) begin
      hold_first_q <= 1'b0;
    end
  end

  // feed the port register from the FIFO, or straight from the decoder
  assign count = write_ptr_q - read_ptr_q;
  assign out_load = ~out_full_q | transfer;
  assign from_fifo = out_load & (count != 3'd0);
  assign bypass = out_load & (count == 3'd0) & arriving_q & ~hold_first_q;
  assign push = arriving_q & ~bypass;
  assign out_full_next = (out_full_q & ~transfer) | from_fifo | bypass;

  // Write every arriving word into the slot at the write pointer, and advance the pointer on a
  // push only. A bypassed word finds that slot free, so east_ready stays off the entry enables.
  always_ff @(posedge clk) begin
    if (arriving_q) begin
      entry[write_ptr_q[1:0]] <= fixed_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr_q <= 3'd0;
      read_ptr_q <= 3'd0;
      out_full_q <= 1'b0;
    end else begin
      if (push) begin
        write_ptr_q <= write_ptr_q + 3'd1;
      end
      if (from_fifo) begin
        read_ptr_q <= read_ptr_q + 3'd1;
      end
      out_full_q <= out_full_next;
    end
  end

  always_ff @(posedge clk) begin
    if (from_fifo) begin
      out_data_q <= entry[read_ptr_q[1:0]];
    end else if (bypass) begin
      out_data_q <= fixed_data;
    end
  end

  // Offer new words only while the stream is enabled. A word already offered
  // stays valid until it is taken, as the valid/ready handshake requires.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= out_full_next & (enable | (valid_q & ~transfer));
    end
  end

  assign east_valid = valid_q;
  assign east_data = out_data_q;

  assign busy = (send_left_q != 11'd0);
  assign queued = queue_valid_q;
  assign remaining = send_left_q;
  assign done = done_q;
  assign overrun = overrun_q;
  assign ce = ce_q;
  assign ue = ue_q;

endmodule
