// Register file

module dsp_core_regfile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  read_index_a,
  input  logic [3:0]  read_index_b,
  input  logic [3:0]  read_index_c,
  output logic [31:0] read_data_a,
  output logic [31:0] read_data_b,
  output logic [31:0] read_data_c,
  input  logic        write_enable,
  input  logic [3:0]  write_index,
  input  logic [31:0] write_data,
  input  logic        side_write,
  input  logic [3:0]  side_index,
  input  logic [31:0] side_data,
  input  logic        inject_once,
  input  logic        inject_hold,
  input  logic        inject_wait,
  input  logic [3:0]  inject_index,
  input  logic [4:0]  inject_bit
);

  logic [31:0] rows [1:15];
  logic [15:1] row_clk;
  logic [15:1] row_enable;
  logic        port_enable;
  logic [3:0]  port_index;
  logic [31:0] port_data;
  logic        inject_pending_q;
  logic        inject_request;
  logic        inject_apply;
  logic        flip;
  logic        target_index;
  logic [3:0]  final_index;
  logic        final_enable;
  logic [31:0] bus;

  // read ports
  assign read_data_a = (read_index_a == 4'd0) ? 32'd0 : rows[read_index_a];
  assign read_data_b = (read_index_b == 4'd0) ? 32'd0 : rows[read_index_b];
  assign read_data_c = (read_index_c == 4'd0) ? 32'd0 : rows[read_index_c];

  // merge the side and write-back ports
  assign port_enable = side_write | write_enable;
  assign port_index  = side_write ? side_index : write_index;
  assign port_data   = side_write ? side_data : write_data;

  // A single flip waits while another row is written, because the rows
  // share one write bus, and while inject_wait is asserted. Without a write
  // it rewrites the row from port C.
  assign inject_request = (inject_once | inject_pending_q) & (inject_index != 4'd0);
  assign target_index   = port_index == inject_index;
  assign inject_apply   = inject_request & ~inject_wait & (~port_enable | target_index);
  assign flip           = inject_apply | (inject_hold & port_enable & target_index);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_pending_q <= 1'b0;
    end else begin
      inject_pending_q <= inject_request & ~inject_apply;
    end
  end

  assign final_enable = port_enable | inject_apply;
  assign final_index  = port_enable ? port_index : inject_index;

  always_comb begin
    bus = port_enable ? port_data : read_data_c;
    if (flip) begin
      bus[inject_bit] = ~bus[inject_bit];
    end
  end

  // one clock gate a row, rows without reset
  generate
    for (genvar r = 1; r < 16; r++) begin : g_row
      assign row_enable[r] = final_enable & (final_index == r);

      kdsp_clock_gate u_gate (
        .clk        (clk),
        .enable     (row_enable[r]),
        .test_enable(scan_en),
        .gated_clk  (row_clk[r])
      );

      logic [31:0] value_q;

      always_ff @(posedge row_clk[r]) begin
        value_q <= bus;
      end

      assign rows[r] = value_q;
    end
  endgenerate

endmodule
