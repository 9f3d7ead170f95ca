// Four-state reset check

`timescale 1ns / 1ps

module reset_xcheck;

  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 64;

  // clocks
  logic clk = 1'b0;
  logic fab_clk = 1'b0;

  always #3.7035 clk = ~clk;

  initial begin
    #3.3;
    forever #10.0 fab_clk = ~fab_clk;
  end

  // ports, every input at a defined value
  logic        rst_n = 1'b1;
  logic        fab_rst_n = 1'b1;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  wire  [7:0]  scan_out;
  wire         irq_err;
  wire         irq_evt;
  logic        west_valid = 1'b0;
  logic [31:0] west_data = 32'd0;
  wire         west_ready;
  wire         east_valid;
  wire  [31:0] east_data;
  logic        east_ready = 1'b1;
  logic        ahb_hsel = 1'b0;
  logic [13:0] ahb_haddr = 14'd0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = 32'd0;
  logic        ahb_hready = 1'b1;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;

  kozhikode_dsp dut (
    .clk           (clk),
    .fab_clk       (fab_clk),
    .rst_n         (rst_n),
    .fab_rst_n     (fab_rst_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .irq_err       (irq_err),
    .irq_evt       (irq_evt),
    .west_valid    (west_valid),
    .west_data     (west_data),
    .west_ready    (west_ready),
    .east_valid    (east_valid),
    .east_data     (east_data),
    .east_ready    (east_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp)
  );

  // signals under check
  localparam int PORTS = 14;
  localparam int BANKS = 8;

  wire [PORTS-1:0] port_bits = {west_ready, east_valid, ahb_hreadyout, ahb_hresp, irq_err, irq_evt, scan_out};
  wire [2:0] bank_enables [BANKS];

  assign bank_enables[0] = {dut.u_imem.u_bank0.u_sram.A_MEN, dut.u_imem.u_bank0.u_sram.A_WEN, dut.u_imem.u_bank0.u_sram.A_REN};
  assign bank_enables[1] = {dut.u_imem.u_bank1.u_sram.A_MEN, dut.u_imem.u_bank1.u_sram.A_WEN, dut.u_imem.u_bank1.u_sram.A_REN};
  assign bank_enables[2] = {dut.u_imem.u_bank2.u_sram.A_MEN, dut.u_imem.u_bank2.u_sram.A_WEN, dut.u_imem.u_bank2.u_sram.A_REN};
  assign bank_enables[3] = {dut.u_imem.u_bank3.u_sram.A_MEN, dut.u_imem.u_bank3.u_sram.A_WEN, dut.u_imem.u_bank3.u_sram.A_REN};
  assign bank_enables[4] = {dut.u_dmem.u_bank0.u_sram.A_MEN, dut.u_dmem.u_bank0.u_sram.A_WEN, dut.u_dmem.u_bank0.u_sram.A_REN};
  assign bank_enables[5] = {dut.u_dmem.u_bank1.u_sram.A_MEN, dut.u_dmem.u_bank1.u_sram.A_WEN, dut.u_dmem.u_bank1.u_sram.A_REN};
  assign bank_enables[6] = {dut.u_dmem.u_bank2.u_sram.A_MEN, dut.u_dmem.u_bank2.u_sram.A_WEN, dut.u_dmem.u_bank2.u_sram.A_REN};
  assign bank_enables[7] = {dut.u_dmem.u_bank3.u_sram.A_MEN, dut.u_dmem.u_bank3.u_sram.A_WEN, dut.u_dmem.u_bank3.u_sram.A_REN};

  function automatic string port_name(int index);
    case (index)
      13: return "west_ready";
      12: return "east_valid";
      11: return "ahb_hreadyout";
      10: return "ahb_hresp";
      9: return "irq_err";
      8: return "irq_evt";
      default: return $sformatf("scan_out[%0d]", index);
    endcase
  endfunction

  function automatic string bank_name(int bank, int pin);
    string memory;
    string enable;
    memory = bank < 4 ? "u_imem" : "u_dmem";
    enable = pin == 2 ? "A_MEN" : pin == 1 ? "A_WEN" : "A_REN";
    return $sformatf("%s.u_bank%0d.u_sram.%s", memory, bank % 4, enable);
  endfunction

  // sample mid-cycle on clk, reporting each signal once
  int unsigned samples = 0;
  int unsigned errors = 0;
  bit          checking = 1'b0;
  bit [PORTS-1:0] port_failed = '0;
  bit [2:0]    bank_failed [BANKS];

  always @(negedge clk) begin
    if (checking) begin
      samples++;
      for (int i = 0; i < PORTS; i++) begin
        if ($isunknown(port_bits[i]) && !port_failed[i]) begin
          port_failed[i] = 1'b1;
          errors++;
          $display("FAIL at %0t: %s is %b after reset", $realtime, port_name(i), port_bits[i]);
        end
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int pin = 0; pin < 3; pin++) begin
          if ($isunknown(bank_enables[bank][pin]) && !bank_failed[bank][pin]) begin
            bank_failed[bank][pin] = 1'b1;
            errors++;
            $display("FAIL at %0t: %s is %b after reset", $realtime, bank_name(bank, pin), bank_enables[bank][pin]);
          end
        end
      end
    end
  end

  // hold both resets, release them off the clock edges, then run
  initial begin
    $timeformat(-9, 1, " ns", 1);
    // Assert both resets with an edge before the first clock edge, so that every asynchronous reset fires.
    #1.0;
    rst_n = 1'b0;
    fab_rst_n = 1'b0;
    $display("holding rst_n and fab_rst_n low for %0d clk cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk);
    #1.0;
    rst_n = 1'b1;
    $display("rst_n released at %0t", $realtime);
    @(posedge fab_clk);
    #1.0;
    fab_rst_n = 1'b1;
    $display("fab_rst_n released at %0t, checking for %0d clk cycles", $realtime, RUN_CYCLES);
    checking = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    checking = 1'b0;

    // report the values last seen
    for (int i = PORTS - 1; i >= 0; i--) begin
      $display("checked %-14s %b", port_name(i), port_bits[i]);
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      $display("checked %s.u_bank%0d A_MEN %b A_WEN %b A_REN %b", bank < 4 ? "u_imem" : "u_dmem", bank % 4,
               bank_enables[bank][2], bank_enables[bank][1], bank_enables[bank][0]);
    end
    $display("%0d samples of %0d signals, %0d unknown", samples, PORTS + 3 * BANKS, errors);
    if (errors == 0) begin
      $display("RESET XCHECK PASS");
    end else begin
      $display("RESET XCHECK FAIL");
    end
    $finish;
  end

endmodule
