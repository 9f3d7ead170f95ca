// West stream engine

module kdsp_west (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        west_valid,
  input  logic [31:0] west_data,
  output logic        west_ready,

  input  logic        enable,
  input  logic [9:0]  ring_base,
  input  logic [10:0] ring_length,
  input  logic [10:0] ring_read,
  input  logic        ring_clear,
  output logic [10:0] ring_write,
  output logic        ring_full,

  output logic        west_req,
  output logic [9:0]  west_addr,
  output logic [38:0] west_wdata,
  input  logic        west_grant
);

  localparam int DEPTH = 4;

  logic        ready_q;
  logic        length_ok;
  logic        in_valid_q;
  logic [31:0] in_data_q;

  logic [9:0]  entry_addr [DEPTH];
  logic [38:0] entry_word [DEPTH];
  logic [38:0] in_word;
  logic [2:0]  write_ptr_q;
  logic [2:0]  read_ptr_q;
  logic [2:0]  read_ptr_next_q;
  logic        granted_q;
  logic [2:0]  head_ptr;
  logic [2:0]  count;
  logic        push;
  logic        fifo_space;

  logic [10:0] alloc_q;
  logic [10:0] alloc_step;
  logic [10:0] write_q;
  logic [10:0] write_step;
  logic [11:0] ring_space;
  logic [1:0]  incoming;
  logic        ring_space_ok;
  logic        ring_full_now;
  logic        ring_full_q;
  logic        full_event_q;

  // take the port word into a plain register to keep the input path short
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else if (ring_clear) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= (west_valid & ready_q) | (in_valid_q & ~push);
    end
  end

  always_ff @(posedge clk) begin
    if (ready_q) begin
      in_data_q <= west_data;
    end
  end

  // The grant arrives late in the cycle, so it only sets a flag here. The
  // read pointer catches up with it in the next cycle, picking a pointer that
  // was incremented a cycle ahead.
  assign head_ptr = granted_q ? read_ptr_next_q : read_ptr_q;
  assign count = write_ptr_q - head_ptr;
  assign push = in_valid_q & ~count[2];

  // Encode the word before it enters the FIFO, so that the check bits are
  // not computed behind the late head select on the way to the bank.
  kdsp_secded_enc u_enc (
    .data(in_data_q),
    .word(in_word)
  );

  // write the next ring slot at push
  always_ff @(posedge clk) begin
    if (push) begin
      entry_addr[write_ptr_q[1:0]] <= ring_base + alloc_q[9:0];
      entry_word[write_ptr_q[1:0]] <= in_word;
    end
  end

  assign alloc_step = (alloc_q + 11'd1 == ring_length) ? 11'd0 : alloc_q + 11'd1;
  assign write_step = (write_q + 11'd1 == ring_length) ? 11'd0 : write_q + 11'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr_q <= 3'd0;
      read_ptr_q <= 3'd0;
      read_ptr_next_q <= 3'd1;
      granted_q <= 1'b0;
      alloc_q <= 11'd0;
      write_q <= 11'd0;
    end else if (ring_clear) begin
      write_ptr_q <= 3'd0;
      read_ptr_q <= 3'd0;
      read_ptr_next_q <= 3'd1;
      granted_q <= 1'b0;
      alloc_q <= 11'd0;
      write_q <= 11'd0;
    end else begin
      read_ptr_q <= head_ptr;
      read_ptr_next_q <= head_ptr + 3'd1;
      granted_q <= west_grant & west_req;
      if (push) begin
        write_ptr_q <= write_ptr_q + 3'd1;
        alloc_q <= alloc_step;
      end
      if (granted_q) begin
        write_q <= write_step;
      end
    end
  end

  // present the oldest word
  assign west_req = (count != 3'd0);
  assign west_addr = entry_addr[head_ptr[1:0]];
  assign west_wdata = entry_word[head_ptr[1:0]];

  // count free ring slots from the software read index
  always_comb begin
    if (ring_read > alloc_q) begin
      ring_space = {1'b0, ring_read} - {1'b0, alloc_q} - 12'd1;
    end else begin
      ring_space = {1'b0, ring_read} + {1'b0, ring_length} - {1'b0, alloc_q} - 12'd1;
    end
  end

  // Assume a transfer in this cycle, because west_valid arrives too late to
  // be counted. The next word then still fits in the FIFO, the input register
  // and the ring.
  assign incoming = {1'b0, in_valid_q} + {1'b0, ready_q};
  assign fifo_space = ({1'b0, count} + {2'b00, incoming}) <= 4'd4;
  assign ring_space_ok = ring_space > {10'd0, incoming};

  // refuse words until the ring has a legal length of 2 to 1,024
  assign length_ok = (ring_length >= 11'd2) & (ring_length <= 11'd1024);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= enable & ~ring_clear & length_ok & fifo_space & ring_space_ok;
    end
  end

  // flag the ring filling up
  assign ring_full_now = (ring_space == 12'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_full_q <= 1'b0;
      full_event_q <= 1'b0;
    end else begin
      ring_full_q <= ring_full_now;
      full_event_q <= ring_full_now & ~ring_full_q;
    end
  end

  assign west_ready = ready_q;
  assign ring_write = write_q;
  assign ring_full = full_event_q;

endmodule
