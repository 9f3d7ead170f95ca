// Scan shift through the stitched netlist

`timescale 1ns / 10ps

module scan_shift;

  localparam int CHAINS = 8;
  localparam int MAX_BITS = 4096;
  localparam int MARGIN = 64;
  localparam real PERIOD_NS = 40.0;

  // both clocks in phase at the shift period
  logic shift_clk = 1'b0;

  always #(PERIOD_NS / 2.0) shift_clk = ~shift_clk;

  // ports, shift mode with both resets released
  logic        rst_n = 1'b1;
  logic        fab_rst_n = 1'b1;
  logic        scan_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = 8'd0;
  wire  [7:0]  scan_out;
  wire         irq_err;
  wire         irq_evt;
  wire         west_ready;
  wire         east_valid;
  wire  [31:0] east_data;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;

  kozhikode_dsp dut (
    .clk           (shift_clk),
    .fab_clk       (shift_clk),
    .rst_n         (rst_n),
    .fab_rst_n     (fab_rst_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .irq_err       (irq_err),
    .irq_evt       (irq_evt),
    .west_valid    (1'b0),
    .west_data     (32'd0),
    .west_ready    (west_ready),
    .east_valid    (east_valid),
    .east_data     (east_data),
    .east_ready    (1'b0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (14'd0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp)
  );

  int                  lengths [CHAINS];
  string               clocks [CHAINS];
  logic [MAX_BITS-1:0] sent [CHAINS];
  logic [MAX_BITS-1:0] seen [CHAINS];
  int                  errors = 0;

  // Read each chain's length from the stitching report
  task automatic read_report(input string path);
    int    file;
    int    chain;
    int    flops;
    string clock;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN SHIFT FAIL: cannot open the chain report %s", path);
      $finish;
    end
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if ($sscanf(line, "chain %d %s %d flops", chain, clock, flops) == 3 && chain >= 0 && chain < CHAINS) begin
        lengths[chain] = flops;
        clocks[chain] = clock;
      end
    end
    $fclose(file);
  endtask

  // Find the shift delay that explains a chain's output, or -1 if none does
  function automatic int measured_length(int chain, int cycles);
    int found;
    int delay;
    bit match;
    found = -1;
    delay = 1;
    while (found < 0 && delay < cycles - MARGIN / 2) begin
      match = 1'b1;
      for (int n = delay; n < cycles && match; n++) begin
        if (seen[chain][n] !== sent[chain][n - delay]) begin
          match = 1'b0;
        end
      end
      if (match) begin
        found = delay;
      end
      delay++;
    end
    return found;
  endfunction

  initial begin
    string       report;
    int          longest;
    int          cycles;
    int          compared;
    int          mismatches;
    int          measured;
    int          ones;
    logic [31:0] state [CHAINS];

    // chain lengths
    if (!$value$plusargs("chains=%s", report)) begin
      $display("SCAN SHIFT FAIL: no +chains=REPORT given");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      lengths[chain] = 0;
    end
    read_report(report);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] < 1 || lengths[chain] > MAX_BITS - MARGIN) begin
        $display("SCAN SHIFT FAIL: chain %0d has no usable length in %s", chain, report);
        $finish;
      end
      $display("chain %0d on %-7s %5d flops", chain, clocks[chain], lengths[chain]);
      if (lengths[chain] > longest) longest = lengths[chain];
    end
    cycles = longest + MARGIN;
    $display("shift mode at %0.1f ns, %0d cycles of a pseudo-random sequence into every scan_in", PERIOD_NS, cycles);

    // Draw a different xorshift sequence for each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h0101_0101);
      for (int n = 0; n < cycles; n++) begin
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        sent[chain][n] = state[chain][0];
      end
    end

    // Sample scan_out and drive scan_in mid-cycle, away from the rising edges
    for (int n = 0; n < cycles; n++) begin
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][n] = scan_out[chain];
        scan_in[chain] = sent[chain][n];
      end
      if (n % 256 == 255) begin
        $display("shifted %0d of %0d cycles", n + 1, cycles);
        $fflush();
      end
    end

    // Compare each output with its input, exactly one chain length later
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared = 0;
      mismatches = 0;
      ones = 0;
      for (int n = lengths[chain]; n < cycles; n++) begin
        compared++;
        if (seen[chain][n] !== 1'b0) begin
          ones++;
        end
        if (seen[chain][n] !== sent[chain][n - lengths[chain]]) begin
          mismatches++;
        end
      end
      if (mismatches == 0) begin
        $display("chain %0d: %5d flops, %0d bits back in order, pass", chain, lengths[chain], compared);
      end else begin
        errors++;
        measured = measured_length(chain, cycles);
        if (measured > 0) begin
          $display("chain %0d: %5d flops expected, %0d of %0d bits wrong, output follows the input by %0d cycles, FAIL",
                   chain, lengths[chain], mismatches, compared, measured);
        end else if (ones == 0) begin
          $display("chain %0d: %5d flops expected, %0d of %0d bits wrong, scan_out held at 0, FAIL",
                   chain, lengths[chain], mismatches, compared);
        end else begin
          $display("chain %0d: %5d flops expected, %0d of %0d bits wrong, no shift delay matches, FAIL",
                   chain, lengths[chain], mismatches, compared);
        end
      end
    end

    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", errors, CHAINS);
    end
    $finish;
  end

endmodule
