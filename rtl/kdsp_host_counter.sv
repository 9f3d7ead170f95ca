// Saturating event counter

module kdsp_host_counter #(
  parameter int EVENTS = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear,
  input  logic [EVENTS-1:0] event_pulse,
  output logic [15:0]       count
);

  localparam int STEP_WIDTH = (EVENTS < 2) ? 1 : (EVENTS < 4) ? 2 : (EVENTS < 8) ? 3 : 4;

  logic [15:0]           count_q;
  logic [STEP_WIDTH-1:0] step;
  logic [16:0]           sum;

  // count the events of this cycle
  always_comb begin
    step = '0;
    for (int i = 0; i < EVENTS; i++) begin
      step = step + STEP_WIDTH'(event_pulse[i]);
    end
  end

  assign sum = {1'b0, count_q} + 17'(step);

  // Keep the events of the cycle of a clear. The clear selects after the
  // adder, so its decode stays off the carry chain.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= 16'h0000;
    end else if (clear) begin
      count_q <= 16'(step);
    end else begin
      count_q <= sum[16] ? 16'hffff : sum[15:0];
    end
  end

  assign count = count_q;

endmodule
