// Kozhikode-DSP top-level testbench

`timescale 1ns / 1ps

module kdsp_tb;

  import kdsp_model_pkg::*;

  localparam logic [13:0] REGS = 14'h2000;
  localparam logic [31:0] END_TOKEN = 32'h600D_F00D;
  localparam logic [31:0] STOP_TOKEN = 32'h0000_5709;
  localparam logic [31:0] HELD_TOKEN = 32'h0000_4E1D;
  localparam logic [31:0] DONE_TOKEN = 32'h0000_D04E;
  localparam logic [31:0] SPIN_TOKEN = 32'h0000_5414;
  localparam logic [31:0] SPINNING_TOKEN = 32'h0000_5415;
  localparam logic [31:0] MAC_TOKEN = 32'h0000_3AC0;
  localparam logic [31:0] MAC_RUNNING_TOKEN = 32'h0000_3AC1;
  localparam logic [31:0] MAC_DONE_TOKEN = 32'h0000_3AC2;
  localparam logic [31:0] STORE_TOKEN = 32'h0000_6A41;
  localparam logic [31:0] FAULT_TOKEN = 32'h0000_6A42;
  localparam logic [31:0] W1_TOKEN = 32'h0000_6A43;
  localparam logic [31:0] M2_TOKEN = 32'h0000_6A44;

  localparam logic [31:0] CTRL_RUN = 32'h01;
  localparam logic [31:0] CTRL_IMEM_SCRUB = 32'h02;
  localparam logic [31:0] CTRL_DMEM_SCRUB = 32'h04;
  localparam logic [31:0] CTRL_WEST = 32'h08;
  localparam logic [31:0] CTRL_EAST = 32'h10;

  localparam int CORE_A = 0;
  localparam int CORE_B = 1;
  localparam int CORE_C = 2;
  localparam int CORE_NONE = 3;

  // clocks
  localparam real FAB_PERIOD_NS = 20.0;
  real clk_period_ns = 7.407;
  logic clk = 1'b0;
  logic fab_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // start the fabric clock off the core clock's edges
  initial begin
    #3.3;
    forever #(FAB_PERIOD_NS / 2.0) fab_clk = ~fab_clk;
  end

  // ports
  logic        rst_n = 1'b0;
  logic        fab_rst_n = 1'b0;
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
  logic        east_ready = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [13:0] ahb_haddr = 14'd0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = 32'd0;
  wire         ahb_hready;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;

  // single slave on the bus
  assign ahb_hready = ahb_hreadyout;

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

  // bench state
  kdsp_model   model;
  string       test_name = "";
  int          errors = 0;
  int unsigned lanes = 2;
  logic [31:0] image [2048];
  longint      clk_cycles = 0;
  longint      fab_cycles = 0;
  longint      watchdog_cycles = 400000;

  function automatic void fail(string message);
    errors++;
    $display("FAIL: %s", message);
  endfunction

  // cycle counters and watchdog
  always @(posedge clk) begin
    clk_cycles <= clk_cycles + 1;
    if (clk_cycles >= watchdog_cycles) begin
      $display("FAIL: watchdog after %0d core cycles in test %s", clk_cycles, test_name);
      $display("BENCH FAIL");
      $finish;
    end
  end

  always @(posedge fab_clk) fab_cycles <= fab_cycles + 1;

  // AHB-Lite response sampled at each fabric edge
  logic        hready_q = 1'b1;
  logic        hresp_q = 1'b0;
  logic [31:0] hrdata_q = 32'd0;

  always @(posedge fab_clk) begin
    hready_q <= ahb_hreadyout;
    hresp_q <= ahb_hresp;
    hrdata_q <= ahb_hrdata;
  end

  // west source

  logic [31:0] west_queue [$];
  bit          west_enable = 0;
  bit          west_flush = 0;
  int          west_gap_percent = 0;
  int          west_accepted = 0;
  longint      west_first_cycle = -1;
  longint      west_last_cycle = -1;
  int          west_blocked_cycles = 0;

  always @(posedge clk) begin
    if (west_valid && west_ready) begin
      west_accepted <= west_accepted + 1;
      if (west_first_cycle < 0) west_first_cycle <= clk_cycles;
      west_last_cycle <= clk_cycles;
    end
    if (west_valid && !west_ready) west_blocked_cycles <= west_blocked_cycles + 1;

    // offer the next word once the current one is taken
    if (west_flush) begin
      west_valid <= 1'b0;
    end else if (!west_valid || west_ready) begin
      if (west_enable && west_queue.size() > 0 && ($urandom_range(99) >= west_gap_percent)) begin
        west_valid <= 1'b1;
        west_data <= west_queue.pop_front();
      end else begin
        west_valid <= 1'b0;
      end
    end
  end

  function automatic void west_reset_counts();
    west_accepted = 0;
    west_first_cycle = -1;
    west_last_cycle = -1;
    west_blocked_cycles = 0;
  endfunction

  // east sink

  logic [31:0] east_words [$];
  longint      east_cycles [$];
  int          east_ready_percent = 100;
  bit          east_hold_low = 0;
  logic        east_valid_q = 1'b0;
  logic [31:0] east_data_q = 32'd0;
  logic        east_taken_q = 1'b0;
  int          first_reset_edges = 0;

  always @(posedge clk) begin
    // Ignore east words, taken or withdrawn, until rst_n has been low at four clk edges from time zero, because a
    // netlist can offer words from its power-up state until the core domain's first reset takes effect. Words offered
    // early in a later reset still count.
    if (first_reset_edges < 4) first_reset_edges <= rst_n ? 0 : first_reset_edges + 1;
    if (east_valid && east_ready && first_reset_edges == 4) begin
      east_words.push_back(east_data);
      east_cycles.push_back(clk_cycles);
    end

    // an offered word must stay until it is taken
    if (rst_n && east_valid_q && !east_taken_q && (!east_valid || east_data != east_data_q)) begin
      fail($sformatf("east word %08h withdrawn before it was taken (cycle %0d)", east_data_q, clk_cycles));
    end
    east_valid_q <= east_valid && first_reset_edges == 4;
    east_data_q <= east_data;
    east_taken_q <= east_valid && east_ready;

    east_ready <= !east_hold_low && ($urandom_range(99) < east_ready_percent);
  end

  // streams closed during a core-domain reset

  bit west_closed_check = 0;
  bit east_closed_check = 0;

  always @(posedge clk) begin
    if (west_closed_check && west_ready) fail($sformatf("west_ready high while closed (cycle %0d)", clk_cycles));
    if (east_closed_check && east_valid) fail($sformatf("east_valid high while closed (cycle %0d)", clk_cycles));
  end

  // west_ready changes, for timing core stores to CTRL

  bit     ready_watch = 0;
  logic   ready_last = 1'b0;
  longint ready_changes [$];

  always @(posedge clk) begin
    if (ready_watch && west_ready !== ready_last) ready_changes.push_back(clk_cycles);
    ready_last <= west_ready;
  end

  // time of the last clk edge, to spot a fabric edge at the same time
  realtime clk_edge_time = 0;

  always @(posedge clk) clk_edge_time = $realtime;

  // AHB-Lite master

  bit          ahb_data_phase = 0;
  longint      address_edge = 0;
  longint      released_edge = 0;
  logic [2:0]  transfer_size = 3'd2;

  task automatic fab_wait(int cycles);
    repeat (cycles) begin
      @(posedge fab_clk);
      #1;
    end
  endtask

  task automatic clk_wait(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_data_phase = 0;
  endtask

  // one transfer, entered and left just after a fabric edge
  task automatic ahb_transfer(input bit write, input logic [13:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output int waits,
                              output bit aborted);
    bit error_started;
    rdata = 32'd0;
    error = 0;
    waits = 0;
    aborted = 0;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = transfer_size;

    // address phase until the bus is ready
    do begin
      @(posedge fab_clk);
      #1;
      if (!fab_rst_n) begin
        aborted = 1;
        ahb_idle();
        return;
      end
    end while (!hready_q);
    address_edge = fab_cycles;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    ahb_data_phase = 1;

    // data phase until the slave is ready, ERROR in exactly two cycles
    error_started = 0;
    forever begin
      @(posedge fab_clk);
      #1;
      if (!fab_rst_n) begin
        aborted = 1;
        ahb_idle();
        return;
      end
      if (hready_q) begin
        rdata = hrdata_q;
        error = hresp_q;
        if (error_started != error) fail($sformatf("AHB response to %04h: not a two-cycle ERROR", address));
        break;
      end
      if (error_started) fail($sformatf("AHB response to %04h: ERROR longer than two cycles", address));
      error_started = hresp_q;
      waits++;
      if (waits > 5000) begin
        fail($sformatf("AHB transfer to %04h never ends", address));
        break;
      end
    end
    ahb_data_phase = 0;
  endtask

  task automatic bus_write(logic [13:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bit aborted;
    int waits;
    ahb_transfer(1, address, data, unused, error, waits, aborted);
    if (error || aborted) fail($sformatf("AHB write %04h = %08h: error %0d aborted %0d", address, data, error, aborted));
  endtask

  task automatic bus_read(logic [13:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    int waits;
    ahb_transfer(0, address, 32'd0, data, error, waits, aborted);
    if (error || aborted) fail($sformatf("AHB read %04h: error %0d aborted %0d", address, error, aborted));
  endtask

  task automatic reg_write(logic [7:0] offset, logic [31:0] data);
    bus_write(REGS + 14'(offset), data);
  endtask

  task automatic reg_read(logic [7:0] offset, output logic [31:0] data);
    bus_read(REGS + 14'(offset), data);
  endtask

  // host write seen by the design and the model alike
  task automatic host_write(logic [13:0] address, logic [31:0] data);
    bus_write(address, data);
    model.host_write(address, data);
  endtask

  task automatic host_reg_write(logic [7:0] offset, logic [31:0] data);
    host_write(REGS + 14'(offset), data);
  endtask

  task automatic expect_read(logic [13:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    bus_read(address, data);
    if (data !== expected) fail($sformatf("%s: read %04h = %08h, expected %08h", what, address, data, expected));
  endtask

  // program and model handling

  task automatic read_id();
    logic [31:0] id;
    reg_read(REG_ID, id);
    if (id[31:8] !== 24'h4B4401 || id[7:4] !== 4'd0 || !(id[3:0] inside {4'd1, 4'd2})) begin
      fail($sformatf("ID reads %08h", id));
    end
    lanes = id[3:0];
  endtask

  task automatic clear_memories();
    logic [31:0] busy;
    reg_write(REG_MEM_CLEAR, 32'h3);
    do begin
      fab_wait(8);
      reg_read(REG_MEM_CLEAR, busy);
    end while (busy[1:0] != 2'b00);
  endtask

  // clear both memories, load the image's nonzero words and start a fresh model
  task automatic load_program(string name);
    int count;
    for (int index = 0; index < 2048; index++) image[index] = 32'd0;
    $readmemh({"tests/cases/", name, ".hex"}, image);
    clear_memories();
    count = 0;
    for (int index = 0; index < 2048; index++) begin
      if (image[index] != 32'd0) begin
        bus_write(14'(index * 4), image[index]);
        count++;
      end
    end
    model = new(lanes);
    model.load_image(image);
    $display("[%0d] loaded %s: %0d words", clk_cycles, name, count);
  endtask

  // stop the cores, clear what the last program left in the registers, and
  // load the next program
  task automatic reload_program(string name);
    host_reg_write(REG_CTRL, 32'd0);
    host_reg_write(REG_STATUS, 32'hFFFF_FFFF);
    host_reg_write(REG_ERR_IMEM, 32'd0);
    host_reg_write(REG_ERR_DMEM, 32'd0);
    host_reg_write(REG_MAILBOX0, 32'd0);
    host_reg_write(REG_MAILBOX1, 32'd0);
    load_program(name);
  endtask

  function automatic int find_word(logic [31:0] value);
    for (int index = 0; index < 1024; index++) begin
      if (image[index] == value) return index;
    end
    return -1;
  endfunction

  // run the model to its next poll of MAILBOX1 or to its end
  function automatic void model_advance();
    model.run(2000000);
    if (!model.halted && !model.waiting) fail($sformatf("model ran past its step limit, pc %08h", model.pc));
  endfunction

  function automatic void model_finish();
    model_advance();
    if (!model.halted) fail($sformatf("model did not finish, pc %08h", model.pc));
  endfunction

  // wait for the program's end token in MAILBOX0
  task automatic wait_end();
    logic [31:0] value;
    do begin
      fab_wait(40);
      reg_read(REG_MAILBOX0, value);
    end while (value != END_TOKEN);
    $display("[%0d] program reached its end", clk_cycles);
  endtask

  task automatic inject_word(logic [13:0] address, logic [31:0] data, logic [31:0] flip, logic [6:0] check);
    host_reg_write(REG_INJECT_ADDR, 32'(address));
    host_reg_write(REG_INJECT_DATA, data);
    host_reg_write(REG_INJECT_FLIP, flip);
    host_reg_write(REG_INJECT_CHECK, 32'(check));
  endtask

  function automatic logic [31:0] fault_command(int core, int index, int bit_number, bit hold, bit once);
    return {once, 6'd0, hold, 6'd0, 2'(core), 4'd0, 4'(index), 3'd0, 5'(bit_number)};
  endfunction

  // checks against the model

  task automatic check_mailboxes();
    expect_read(REGS + 14'(REG_MAILBOX0), model.mailbox0, "MAILBOX0");
    expect_read(REGS + 14'(REG_MAILBOX1), model.mailbox1, "MAILBOX1");
  endtask

  // DMEM words that the program or host wrote, and optionally the west engine's
  task automatic check_dmem(int first, int last, bit streamed);
    logic [31:0] data;
    int compared;
    int wrong;
    compared = 0;
    wrong = 0;
    for (int index = first; index <= last; index++) begin
      if (model.dmem_written[index] || (streamed && model.dmem_streamed[index])) begin
        bus_read(14'h1000 + 14'(index * 4), data);
        compared++;
        if (data !== model.dmem_data(index)) begin
          wrong++;
          if (wrong <= 20) begin
            fail($sformatf("DMEM %04h = %08h, model %08h", 16'h1000 + 16'(index * 4), data, model.dmem_data(index)));
          end
        end
      end
    end
    $display("[%0d] DMEM: %0d words compared, %0d wrong", clk_cycles, compared, wrong);
  endtask

  task automatic check_east(int first);
    int wrong;
    wrong = 0;
    if (east_words.size() != model.east_expected.size() + first) begin
      fail($sformatf("east stream: %0d words seen, model sent %0d", east_words.size() - first, model.east_expected.size()));
    end
    for (int index = 0; index < model.east_expected.size() && first + index < east_words.size(); index++) begin
      if (east_words[first + index] !== model.east_expected[index]) begin
        wrong++;
        if (wrong <= 20) begin
          fail($sformatf("east word %0d = %08h, model %08h", index, east_words[first + index], model.east_expected[index]));
        end
      end
    end
    $display("[%0d] east: %0d words compared, %0d wrong", clk_cycles, model.east_expected.size(), wrong);
  endtask

  task automatic check_counters();
    expect_read(REGS + 14'(REG_ERR_IMEM), model.reg_read(REG_ERR_IMEM), "ERR_IMEM");
    expect_read(REGS + 14'(REG_ERR_DMEM), model.reg_read(REG_ERR_DMEM), "ERR_DMEM");
  endtask

  // Check that no resync ran. The cores stay in lockstep without an injected
  // fault, so a resync here means one copy went its own way.
  task automatic check_no_resync();
    logic [31:0] data;
    reg_read(REG_ERR_RESYNC, data);
    if (data !== 32'd0) fail($sformatf("ERR_RESYNC %08h without an injected fault", data));
    reg_read(REG_STATUS, data);
    if (data[3:0] !== 4'd0) fail($sformatf("STATUS %08h: resync or failed core without an injected fault", data));
  endtask

  // cycle figures as pairs of extra and stated cycles, ended by all ones
  task automatic check_timing(logic [13:0] address);
    logic [31:0] extra;
    logic [31:0] stated;
    int cases;
    cases = 0;
    forever begin
      bus_read(address, extra);
      if (extra == 32'hFFFF_FFFF) break;
      bus_read(address + 14'd4, stated);
      if ($signed(stated) < 0) begin
        $display("[%0d] timing case %0d: %0d extra cycles (no stated figure)", clk_cycles, cases, $signed(extra));
      end else if (extra != stated) begin
        fail($sformatf("timing case %0d: %0d extra cycles, stated %0d", cases, $signed(extra), stated));
      end
      address = address + 14'd8;
      cases++;
      if (cases > 100) break;
    end
    $display("[%0d] timing: %0d cases checked", clk_cycles, cases);
  endtask

  function automatic logic [31:0] lfsr_next(logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  function automatic void make_west_words(int count, logic [31:0] seed, ref logic [31:0] words [$]);
    logic [31:0] value;
    value = seed;
    words.delete();
    for (int index = 0; index < count; index++) begin
      value = lfsr_next(value);
      words.push_back(value);
    end
  endfunction

  // core cycles until an interrupt pin reaches a level, or the limit
  task automatic wait_pin(bit error_pin, bit level, int limit_cycles, output int cycles);
    cycles = 0;
    while ((error_pin ? irq_err : irq_evt) !== level && cycles < limit_cycles) begin
      @(posedge clk);
      cycles++;
    end
  endtask

  // workload of west burst, MAC kernel and east burst

  task automatic test_workload();
    logic [31:0] words [$];
    longint kernel_cycles;
    longint east_span;
    real mac_rate;
    real west_rate;
    real east_rate;

    watchdog_cycles = 200000;
    load_program("workload");
    make_west_words(1024, 32'h1234_5678, words);
    foreach (words[index]) begin
      west_queue.push_back(words[index]);
      model.west_pending.push_back(words[index]);
    end

    // whole of DMEM as the ring, west_valid held high from the first word
    host_reg_write(REG_WEST_BASE, 32'd0);
    host_reg_write(REG_WEST_LENGTH, 32'd1024);
    east_ready_percent = 100;
    west_gap_percent = 0;
    west_reset_counts();
    host_reg_write(REG_CTRL, CTRL_RUN | CTRL_WEST | CTRL_EAST);
    west_enable = 1;
    $display("[%0d] running: 1024 west words, 256 mac, 1024 east words", clk_cycles);
    model_finish();
    wait_end();

    // rates from the port transfers
    if (west_accepted != 1024) fail($sformatf("west accepted %0d words", west_accepted));
    west_rate = 1024.0 / real'(west_last_cycle - west_first_cycle + 1);
    mac_rate = 0.0;
    east_rate = 0.0;
    if (east_words.size() != 1026) begin
      fail($sformatf("east sent %0d words, expected 1026", east_words.size()));
    end else begin
      kernel_cycles = east_cycles[1] - east_cycles[0];
      mac_rate = real'(lanes * 256) / real'(kernel_cycles);
      east_span = east_cycles[1025] - east_cycles[2] + 1;
      east_rate = 1024.0 / real'(east_span);
      $display("[%0d] kernel marks %0d cycles apart for 256 mac and one store", clk_cycles, kernel_cycles);
      if (kernel_cycles != 257) fail($sformatf("kernel took %0d cycles, expected 257", kernel_cycles));
    end
    $display("FIGURE mac_per_cycle %0.4f", mac_rate);
    $display("FIGURE mac_lanes %0d", lanes);
    $display("FIGURE west_words_per_cycle %0.4f", west_rate);
    $display("FIGURE east_words_per_cycle %0.4f", east_rate);
    if (west_rate < 0.99) fail($sformatf("west rate %0.4f", west_rate));
    if (east_rate < 0.99) fail($sformatf("east rate %0.4f", east_rate));

    check_east(0);
    check_mailboxes();
    check_counters();
    check_dmem(0, 1023, 0);
    $display("FIGURE cycles %0d", clk_cycles);
    check_no_resync();
  endtask

  // instruction set, CSRs, traps and interrupt

  task automatic test_isa();
    logic [31:0] status;
    watchdog_cycles = 150000;
    load_program("isa");
    host_reg_write(REG_CTRL, CTRL_RUN);
    model_finish();
    wait_end();
    check_mailboxes();
    check_counters();
    reg_read(REG_STATUS, status);
    if (status !== model.status) fail($sformatf("STATUS %08h, model %08h", status, model.status));
    check_no_resync();
    check_dmem(0, 1023, 0);
    check_instret_writes();
    test_fetch_interrupts();
  endtask

  // Check the minstret reads that isa stores at 0x1100 against fixed
  // values, since the model could carry the same miscount as the RTL.
  task automatic check_instret_writes();
    logic [31:0] reads [8];
    logic [31:0] expected [8];
    string what [8];

    expected = '{32'd1000, 32'd1012, 32'd1015, 32'd2001, 32'd7, 32'd0, 32'd8, 32'd0};
    what = '{"minstret read after csrw minstret", "minstret read twelve instructions later",
             "old value returned by csrrw minstret", "minstret read one instruction after csrrw",
             "minstreth read after csrw of both halves", "minstret read after the carry",
             "minstreth read after the carry", "minstreth read after minstret went from all ones to zero"};
    for (int index = 0; index < 8; index++) bus_read(14'h1100 + 14'(index * 4), reads[index]);
    $display("[%0d] minstret writes read back %0d, %0d, %0d, %0d, then %0d, %0d, %0d, %0d", clk_cycles,
             reads[0], reads[1], reads[2], reads[3], reads[4], reads[5], reads[6], reads[7]);

    if (reads[1] - reads[0] != 32'd12) fail($sformatf("minstret counted %0d between two reads, expected 12",
                                                         reads[1] - reads[0]));
    for (int index = 0; index < 8; index++) begin
      if (reads[index] !== expected[index]) fail($sformatf("%s: %0d, expected %0d", what[index], reads[index],
                                                           expected[index]));
    end
  endtask

  // Straight-line issue rate, and interrupts taken while IF and the receive
  // register hold words, in a plain block and among jumps to the next word
  task automatic test_fetch_interrupts();
    logic [31:0] figures [8];
    logic [31:0] place;
    longint cycles;
    longint retired;
    real rate;

    $display("[%0d] issue rate and interrupts behind the fetch stages", clk_cycles);
    reload_program("irq");
    host_reg_write(REG_CTRL, CTRL_RUN);
    model_finish();
    wait_end();
    check_mailboxes();
    check_counters();
    check_no_resync();
    check_dmem(0, 'h2FF, 0);

    // cycles and retirements of the block less those of the empty reference
    for (int index = 0; index < 8; index++) bus_read(14'h1C00 + 14'(index * 4), figures[index]);
    cycles = longint'(figures[2] - figures[0]) - longint'(figures[6] - figures[4]);
    retired = longint'(figures[3] - figures[1]) - longint'(figures[7] - figures[5]);
    rate = (cycles > 0) ? real'(retired) / real'(cycles) : 0.0;
    $display("[%0d] straight-line block: %0d instructions in %0d cycles", clk_cycles, retired, cycles);
    $display("FIGURE issue_per_cycle %0.4f", rate);
    if (retired != 256) fail($sformatf("%0d instructions retired in the block, expected 256", retired));
    if (rate < 0.99) fail($sformatf("straight-line issue rate %0.4f", rate));

    for (int index = 0; index < 2; index++) begin
      bus_read(14'h1C40 + 14'(index * 4), place);
      $display("[%0d] interrupt %0d taken at byte %0d of its block", clk_cycles, index, place);
    end
  endtask

  // hazard sequences

  task automatic test_hazards();
    watchdog_cycles = 150000;
    load_program("hazards");
    host_reg_write(REG_CTRL, CTRL_RUN);
    model_finish();
    wait_end();
    check_mailboxes();
    check_counters();
    check_no_resync();
    check_dmem(0, 'h2FF, 0);
    check_timing(14'h1C00);
  endtask

  // SEC-DED on fetch, load, sub-word store, east and scrubbers

  function automatic void count_model_errors(output int imem_ce, output int imem_ue,
                                             output int dmem_ce, output int dmem_ue);
    logic [31:0] data;
    imem_ce = 0;
    imem_ue = 0;
    dmem_ce = 0;
    dmem_ue = 0;
    for (int index = 0; index < 1024; index++) begin
      case (secded_decode(model.imem[index], data))
        WORD_CORRECTED: imem_ce++;
        WORD_UNCORRECTABLE: imem_ue++;
        default: ;
      endcase
      case (model.dmem_decode(index, data))
        WORD_CORRECTED: dmem_ce++;
        WORD_UNCORRECTABLE: dmem_ue++;
        default: ;
      endcase
    end
  endfunction

  // A byte store lands on a word that the DMEM scrubber has read and is waiting to write back
  localparam logic [31:0] RACE_READY_TOKEN = 32'h0000_5C0B;

  task automatic test_scrub_race();
    logic [31:0] value;
    logic [31:0] counts;
    int polls;

    $display("[%0d] byte store into a word held by the scrubber", clk_cycles);
    load_program("scrub");
    inject_word(14'h1000, 32'h0BAD_CAFE, 32'h0000_0004, 7'h00);
    host_reg_write(REG_ERR_DMEM, 32'd0);
    east_ready_percent = 100;
    host_reg_write(REG_CTRL, CTRL_RUN | CTRL_EAST);

    // start the scrubber at word 0 once the bursts hold bank 0
    polls = 0;
    do begin
      reg_read(REG_MAILBOX0, value);
      polls++;
    end while (value != RACE_READY_TOKEN && polls < 100);
    host_reg_write(REG_CTRL, CTRL_RUN | CTRL_EAST | CTRL_DMEM_SCRUB);
    model_finish();
    wait_end();
    host_reg_write(REG_CTRL, CTRL_RUN | CTRL_EAST);

    // one correction by the scrubber's read and one by the store's read show that both read the faulty word
    reg_read(REG_ERR_DMEM, counts);
    $display("[%0d] ERR_DMEM %08h after the race", clk_cycles, counts);
    if (counts !== 32'h0000_0002) fail($sformatf("ERR_DMEM %08h after the race, expected two corrections", counts));
    check_east(0);
    expect_read(14'h1000, model.dmem_data(0), "word stored into while the scrubber held it");
    expect_read(14'h1004, model.dmem_data(1), "word loaded after the race");

    // leave the registers as a fresh program finds them
    host_reg_write(REG_CTRL, 32'd0);
    host_reg_write(REG_MAILBOX0, 32'd0);
    host_reg_write(REG_ERR_DMEM, 32'd0);
    host_reg_write(REG_STATUS, 32'hFFFF_FFFF);
    east_words.delete();
    east_cycles.delete();
  endtask

  task automatic test_ecc();
    int fetch_ce_data;
    int fetch_ce_check;
    int fetch_ue;
    int fetch_ce_timed;
    int sweep_fetch;
    logic [31:0] flip;
    logic [6:0] check_flip;
    int imem_ce;
    int imem_ue;
    int dmem_ce;
    int dmem_ue;
    int polls;
    logic [31:0] status;
    logic [31:0] imem_count;
    logic [31:0] dmem_count;
    logic [31:0] data;
    logic [13:0] dmem_words [$];

    watchdog_cycles = 250000;
    test_scrub_race();
    load_program("ecc");
    fetch_ce_data = find_word(32'h1230_0513);
    fetch_ce_check = find_word(32'h4560_0593);
    fetch_ue = find_word(32'h7890_0613);
    fetch_ce_timed = find_word(32'h3210_0693);
    sweep_fetch = find_word(32'h5C30_0513) + 1;
    if (fetch_ce_data < 0 || fetch_ce_check < 0 || fetch_ue < 0 || fetch_ce_timed < 0 || sweep_fetch < 1) begin
      fail("marker instructions not found in the ecc image");
      return;
    end

    // instruction words with a data-bit, a check-bit and a double error
    inject_word(14'(fetch_ce_data * 4), image[fetch_ce_data], 32'h0000_0020, 7'h00);
    inject_word(14'(fetch_ce_check * 4), image[fetch_ce_check], 32'h0000_0000, 7'h04);
    inject_word(14'(fetch_ue * 4), image[fetch_ue], 32'h0000_0201, 7'h00);
    inject_word(14'(fetch_ce_timed * 4), image[fetch_ce_timed], 32'h0010_0000, 7'h00);

    // data words for loads, sub-word stores and the east block
    inject_word(14'h1400, 32'h1111_1111, 32'h0000_1000, 7'h00);
    inject_word(14'h1404, 32'h2222_2222, 32'h0002_0008, 7'h00);
    inject_word(14'h1408, 32'h3333_3333, 32'h4000_0000, 7'h00);
    inject_word(14'h140C, 32'h4444_4444, 32'h0000_0003, 7'h00);
    inject_word(14'h1410, 32'h5555_5555, 32'h0000_0000, 7'h10);
    inject_word(14'h1508, 32'h6666_6666, 32'h0000_0080, 7'h00);
    inject_word(14'h1514, 32'h7777_7777, 32'h0100_0100, 7'h00);
    dmem_words = '{14'h1400, 14'h1404, 14'h1408, 14'h140C, 14'h1410, 14'h1508, 14'h1514};

    // sweep a single error over all 39 bit positions of fetch and load words
    for (int position = 0; position < 39; position++) begin
      flip = (position < 32) ? 32'd1 << position : 32'd0;
      check_flip = (position < 32) ? 7'd0 : 7'd1 << (position - 32);
      inject_word(14'((sweep_fetch + position) * 4), image[sweep_fetch + position], flip, check_flip);
      inject_word(14'h1600 + 14'(position * 4), 32'h9E37_79B9 * (position + 1), flip, check_flip);
      dmem_words.push_back(14'h1600 + 14'(position * 4));
    end

    host_reg_write(REG_CTRL, CTRL_RUN | CTRL_EAST);
    east_ready_percent = 100;
    model_finish();
    wait_end();

    // counters and status before any host read adds to them
    check_counters();
    reg_read(REG_STATUS, status);
    if ((status & 32'h0000_11F0) !== (model.status & 32'h0000_11F0)) begin
      fail($sformatf("STATUS %08h, model %08h", status, model.status));
    end
    check_mailboxes();
    check_no_resync();
    check_east(0);
    check_timing(14'h1C00);
    check_dmem(0, 'h2FF, 0);
    foreach (dmem_words[index]) begin
      expect_read(dmem_words[index], model.dmem_data((dmem_words[index] - 14'h1000) / 4), "injected word");
    end

    // scrub both memories with the cores stopped
    $display("[%0d] scrubbing", clk_cycles);
    host_reg_write(REG_CTRL, 32'd0);
    host_reg_write(REG_ERR_IMEM, 32'd0);
    host_reg_write(REG_ERR_DMEM, 32'd0);
    host_reg_write(REG_STATUS, 32'hFFFF_FFFF);
    inject_word(14'h0F00, 32'hA5A5_A5A5, 32'h0000_0200, 7'h00);
    inject_word(14'h1BF0, 32'h0F0F_0F0F, 32'h0800_0000, 7'h00);
    inject_word(14'h1FF8, 32'h3C3C_3C3C, 32'h0000_0000, 7'h40);
    dmem_words.push_back(14'h1BF0);
    dmem_words.push_back(14'h1FF8);
    count_model_errors(imem_ce, imem_ue, dmem_ce, dmem_ue);
    $display("[%0d] words with errors: IMEM %0d corrected, %0d uncorrectable; DMEM %0d, %0d",
             clk_cycles, imem_ce, imem_ue, dmem_ce, dmem_ue);
    host_reg_write(REG_CTRL, CTRL_IMEM_SCRUB | CTRL_DMEM_SCRUB);

    // two passes count each uncorrectable word twice and each corrected one once
    polls = 0;
    do begin
      fab_wait(100);
      reg_read(REG_ERR_IMEM, imem_count);
      reg_read(REG_ERR_DMEM, dmem_count);
      polls++;
    end while ((imem_count[31:16] < 2 * imem_ue || dmem_count[31:16] < 2 * dmem_ue) && polls < 400);
    $display("[%0d] scrub counts: ERR_IMEM %08h, ERR_DMEM %08h", clk_cycles, imem_count, dmem_count);
    if (imem_count[31:16] < 2 * imem_ue || dmem_count[31:16] < 2 * dmem_ue) fail("scrubbers did not finish two passes");
    if (imem_count[15:0] != imem_ce) fail($sformatf("IMEM scrubber corrected %0d words, expected %0d", imem_count[15:0], imem_ce));
    if (dmem_count[15:0] != dmem_ce) fail($sformatf("DMEM scrubber corrected %0d words, expected %0d", dmem_count[15:0], dmem_ce));
    reg_read(REG_STATUS, status);
    if ((status & 32'h0000_00F0) != 32'h0000_00F0) fail($sformatf("STATUS %08h after scrubbing", status));
    host_reg_write(REG_CTRL, 32'd0);

    // host reads find the corrected words written back
    host_reg_write(REG_ERR_IMEM, 32'd0);
    host_reg_write(REG_ERR_DMEM, 32'd0);
    expect_read(14'h0F00, 32'hA5A5_A5A5, "scrubbed IMEM word");
    expect_read(14'(fetch_ce_data * 4), image[fetch_ce_data], "scrubbed IMEM word");
    expect_read(14'(fetch_ce_check * 4), image[fetch_ce_check], "scrubbed IMEM word");
    expect_read(14'(fetch_ue * 4), image[fetch_ue] ^ 32'h0000_0201, "uncorrectable IMEM word");
    foreach (dmem_words[index]) begin
      expect_read(dmem_words[index], model.dmem_data((dmem_words[index] - 14'h1000) / 4), "scrubbed DMEM word");
    end
    expect_read(REGS + 14'(REG_ERR_IMEM), 32'h0001_0000, "ERR_IMEM after reading scrubbed words");
    expect_read(REGS + 14'(REG_ERR_DMEM), 32'(dmem_ue) << 16, "ERR_DMEM after reading scrubbed words");
    test_redirect_errors();
  endtask

  // Words with errors at and behind taken branches and jumps. Only the word
  // right behind the branch reaches the checker in ID, so it is counted in
  // ERR_IMEM, while the model, which never fetches it, counts nothing.
  task automatic test_redirect_errors();
    logic [31:0] shadow_words [$];
    logic [31:0] status;
    int target;
    int wrong_path;
    int index;

    $display("[%0d] fetch errors at and behind redirects", clk_cycles);
    reload_program("redirect");
    shadow_words = '{32'h7A10_0513, 32'h7A20_0513, 32'h7A30_0513, 32'h7A40_0513,
                     32'h7B10_0593, 32'h7B20_0593, 32'h7B30_0593, 32'h7C10_0613, 32'h7C20_0613};
    foreach (shadow_words[entry]) begin
      index = find_word(shadow_words[entry]);
      if (index < 0) begin
        fail($sformatf("word %08h not found in the redirect image", shadow_words[entry]));
        return;
      end
      inject_word(14'(index * 4), image[index], 32'h0000_0201, 7'h00);
    end
    target = find_word(32'h2D10_0693);
    wrong_path = find_word(32'h2E10_0693);
    if (target < 0 || wrong_path < 0) begin
      fail("corrected-word markers not found in the redirect image");
      return;
    end
    inject_word(14'(target * 4), image[target], 32'h0000_0400, 7'h00);
    inject_word(14'(wrong_path * 4), image[wrong_path], 32'h0000_0000, 7'h08);

    host_reg_write(REG_CTRL, CTRL_RUN);
    model_finish();
    wait_end();

    // three uncorrectable and one corrected word checked behind a redirect
    model.imem_ue_count += 16'd3;
    model.imem_ce_count += 16'd1;
    model.status[STATUS_IMEM_UE] = 1'b1;
    model.status[STATUS_IMEM_CE] = 1'b1;
    check_counters();
    reg_read(REG_STATUS, status);
    if ((status & 32'h0000_00F0) !== (model.status & 32'h0000_00F0)) begin
      fail($sformatf("STATUS %08h, model %08h", status, model.status));
    end
    check_mailboxes();
    check_no_resync();
    check_timing(14'h1C00);
    check_dmem(0, 'h2FF, 0);
  endtask

  // uncorrectable loads with younger instructions right behind them

  localparam logic [13:0] REPAIR_WORDS = 14'h1440;
  localparam logic [13:0] LOAD_TABLE = 14'h1980;
  localparam logic [13:0] TRAP_LOG = 14'h1A00;
  localparam int REPAIR_CASES = 14;

  // Every load of a repair word must trap with mepc at the load itself, once,
  // because the handler repairs the word and runs the load again.
  task automatic check_repair_traps();
    logic [31:0] record [3];
    logic [31:0] load_pc;
    int traps [REPAIR_CASES];
    int index;
    foreach (traps[number]) traps[number] = 0;
    for (int entry = 0; entry < 32; entry++) begin
      for (int field = 0; field < 3; field++) bus_read(TRAP_LOG + 14'(entry * 48 + field * 4), record[field]);
      if (record[2] == 32'd0) break;
      $display("[%0d] trap %0d: mcause %0d mtval %08h mepc %08h", clk_cycles, entry, record[0], record[1], record[2]);
      if (record[0] != 32'd5 || record[1] < 32'(REPAIR_WORDS) || record[1] >= 32'(REPAIR_WORDS) + 32'(4 * REPAIR_CASES)) continue;
      index = int'(record[1] - 32'(REPAIR_WORDS)) / 4;
      traps[index]++;
      bus_read(LOAD_TABLE + 14'(index * 4), load_pc);
      if (record[2] != load_pc) begin
        fail($sformatf("load fault on %08h: mepc %08h, the load is at %08h", record[1], record[2], load_pc));
      end
    end
    foreach (traps[number]) begin
      if (traps[number] != 1) fail($sformatf("load of repair word %0d trapped %0d times", number, traps[number]));
    end
  endtask

  task automatic test_load_faults();
    watchdog_cycles = 100000;
    load_program("faults");
    inject_word(14'h1404, 32'h2222_2222, 32'h0002_0008, 7'h00);
    inject_word(14'h1408, 32'h3333_3333, 32'h0000_0400, 7'h00);
    for (int index = 0; index < REPAIR_CASES; index++) begin
      inject_word(REPAIR_WORDS + 14'(index * 4), 32'hC0DE_0000 + 32'(index), 32'h0100_0001, 7'h00);
    end
    host_reg_write(REG_CTRL, CTRL_RUN | CTRL_EAST);
    east_ready_percent = 100;
    model_finish();
    wait_end();
    check_counters();
    check_no_resync();
    check_mailboxes();
    check_east(0);
    check_repair_traps();
    check_dmem(0, 'h3FF, 0);
  endtask

  // The specification's latency bounds, in cycles
  localparam int WEST_READABLE_BOUND = 3;
  localparam int EAST_FIRST_BOUND = 5;
  localparam int RESYNC_BOUND = 40;

  // fault injection and resync

  // The RESYNC event on irq_evt follows an injection's write within one loop
  // pass until the register is used (26 cycles, with a load of three), the
  // resync (40) and the status bit's way through the synchronizer and flop
  // onto fab_clk (4 fab cycles, 11).
  localparam int RESYNC_EVENT_BOUND = 77;

  // A completion event less than 22 cycles (the state items alone) after the
  // second write means that write landed inside the first resync, so the
  // delayed injection must start a second one.
  task automatic expect_resync(string what, int bound, int minimum_started, bit second_inside = 0,
                               int maximum_started = 2);
    int cycles;
    logic [31:0] status;
    logic [31:0] counts;
    wait_pin(0, 1'b1, 2000, cycles);
    if (irq_evt !== 1'b1) begin
      fail($sformatf("%s: no resync event", what));
      return;
    end
    $display("[%0d] %s: resync event %0d cycles after the injection", clk_cycles, what, cycles);
    if (cycles > bound) fail($sformatf("%s: resync event after %0d cycles, bound %0d", what, cycles, bound));
    if (second_inside && cycles < 22) minimum_started = 2;

    // let any second resync finish before reading the counters
    clk_wait(200);
    reg_read(REG_STATUS, status);
    reg_read(REG_ERR_RESYNC, counts);
    $display("[%0d] %s: STATUS %08h ERR_RESYNC %08h", clk_cycles, what, status, counts);
    if (!status[STATUS_RESYNC]) fail($sformatf("%s: STATUS.RESYNC not set", what));
    if (status[3:1] != 3'b000) fail($sformatf("%s: a core was marked failed", what));
    if (counts[15:0] < minimum_started || counts[15:0] > maximum_started) begin
      fail($sformatf("%s: %0d resyncs started", what, counts[15:0]));
    end
    if (counts[31:16] != 16'd0) fail($sformatf("%s: failed-core marks counted", what));
    if (irq_err !== 1'b0) fail($sformatf("%s: irq_err high", what));

    // clear for the next case
    reg_write(REG_STATUS, 32'h1);
    reg_write(REG_ERR_RESYNC, 32'd0);
    fab_wait(6);
    if (irq_evt !== 1'b0) fail($sformatf("%s: irq_evt still high after clearing STATUS", what));
  endtask

  // flip x2 in one core, start a program case that reads it, and wait for its answer
  task automatic resync_case(string what, int core, logic [31:0] token, int bound);
    logic [31:0] data;
    $display("[%0d] resync with a %s", clk_cycles, what);
    reg_write(REG_FAULT_CORE, fault_command(core, 2, 3 + core, 0, 1));
    host_reg_write(REG_MAILBOX1, token);
    model_advance();
    expect_resync(what, bound, 1, 0, 1);
    do begin
      fab_wait(8);
      reg_read(REG_MAILBOX1, data);
    end while (data != DONE_TOKEN);
  endtask

  task automatic test_resync();
    logic [31:0] data;
    logic [31:0] busy;
    longint start;
    int cycles;

    watchdog_cycles = 150000;
    load_program("resync");
    host_reg_write(REG_IRQ_EN, 32'h0000_000F);
    host_reg_write(REG_CTRL, CTRL_RUN);
    model_advance();
    clk_wait(300);

    // read back of the command register
    reg_write(REG_FAULT_CORE, fault_command(CORE_NONE, 9, 17, 0, 0));
    expect_read(REGS + 14'(REG_FAULT_CORE), fault_command(CORE_NONE, 9, 17, 0, 0), "FAULT_CORE");

    // single upset
    $display("[%0d] single upset in core B", clk_cycles);
    reg_write(REG_FAULT_CORE, fault_command(CORE_B, 6, 3, 0, 1));
    expect_resync("single upset", RESYNC_EVENT_BOUND, 1, 0, 1);

    // two upsets 20 cycles apart in different cores
    $display("[%0d] upsets in cores A and C, 20 cycles apart", clk_cycles);
    reg_write(REG_FAULT_CORE, fault_command(CORE_A, 7, 0, 0, 1));
    start = clk_cycles;
    while (clk_cycles < start + 20) @(posedge clk);
    @(posedge fab_clk);
    #1;
    reg_write(REG_FAULT_CORE, fault_command(CORE_C, 9, 31, 0, 1));
    expect_resync("two upsets", RESYNC_EVENT_BOUND + 40, 1);

    // second upset written while the first one's resync runs
    $display("[%0d] upset during a resync", clk_cycles);
    reg_write(REG_FAULT_CORE, fault_command(CORE_A, 8, 15, 0, 1));
    reg_write(REG_FAULT_CORE, fault_command(CORE_B, 5, 9, 0, 1));
    expect_resync("upset during a resync", RESYNC_EVENT_BOUND + 40, 1, 1);

    // resync while a load waits for its grant behind a DMEM clear
    $display("[%0d] resync during a load held by a DMEM clear", clk_cycles);
    reg_write(REG_FAULT_CORE, fault_command(CORE_B, 2, 4, 0, 1));
    host_reg_write(REG_MEM_CLEAR, 32'h2);
    host_reg_write(REG_MAILBOX1, HELD_TOKEN);
    model_advance();
    expect_resync("held load", 150, 1, 0, 1);
    do begin
      fab_wait(8);
      reg_read(REG_MAILBOX1, data);
    end while (data != DONE_TOKEN);
    reg_read(REG_MEM_CLEAR, busy);
    if (busy[1]) fail("program went on before the DMEM clear ended");

    // Resyncs that halt the cores while DMEM holds a retired word store,
    // the same behind an uncorrectable load, and while a granted load is
    // in W1 or M2. Each store and load must take effect exactly once.
    inject_word(14'h1870, 32'h7E57_0070, 32'h0000_0810, 7'h00);
    resync_case("held store", CORE_C, STORE_TOKEN, 150);
    resync_case("held store behind a load fault", CORE_A, FAULT_TOKEN, 150);
    resync_case("granted load in W1", CORE_B, W1_TOKEN, 150);
    resync_case("granted load in M2", CORE_C, M2_TOKEN, 150);

    // Upsets during a loop of mac instructions. Each resync halts the cores
    // with macs in MEM and WB, whose products must be counted exactly once
    // in the accumulators that the program stores at the end of the loop.
    $display("[%0d] resyncs during a mac loop", clk_cycles);
    host_reg_write(REG_MAILBOX1, MAC_TOKEN);
    model_advance();
    do begin
      fab_wait(4);
      reg_read(REG_MAILBOX1, data);
    end while (data != MAC_RUNNING_TOKEN);
    for (int round = 0; round < 3; round++) begin
      clk_wait(7 * round + 3);
      reg_write(REG_FAULT_CORE, fault_command(round, 11, 5 * round + 2, 0, 1));
      expect_resync($sformatf("mac loop, core %0d", round), RESYNC_EVENT_BOUND, 1, 0, 1);
      reg_read(REG_MAILBOX1, data);
      if (data != MAC_RUNNING_TOKEN) fail($sformatf("mac loop ended before upset %0d", round));
    end
    do begin
      fab_wait(8);
      reg_read(REG_MAILBOX1, data);
    end while (data != MAC_DONE_TOKEN);

    // end of the program
    host_reg_write(REG_MAILBOX1, STOP_TOKEN);
    model_finish();
    wait_end();
    check_mailboxes();
    check_counters();
    check_no_resync();
    check_dmem(0, 1023, 0);

    // The program flips a register of core B itself, so the resync starts at
    // a fixed point of a straight-line block, with words in IF, on the way
    // from IMEM and in the receive register.
    $display("[%0d] resync started in straight-line code", clk_cycles);
    reload_program("receive");
    host_reg_write(REG_CTRL, CTRL_RUN);
    expect_resync("resync in straight-line code", RESYNC_EVENT_BOUND, 1, 0, 1);
    model_finish();
    wait_end();
    check_mailboxes();
    check_dmem(0, 'h2FF, 0);
    test_csr_upset();
    test_resync_length();
  endtask

  // A flipped bit of t0 in core A is copied into its mscratch before a
  // voted write shows the upset. The resync must restore mscratch from the
  // other two cores.
  localparam logic [31:0] CSR_GO_TOKEN = 32'h0000_0C52;

  task automatic test_csr_upset();
    $display("[%0d] upset copied into mscratch before its resync", clk_cycles);
    reg_write(REG_CTRL, 32'd0);
    load_program("csr_upset");
    host_reg_write(REG_MAILBOX0, 32'd0);
    host_reg_write(REG_IRQ_EN, 32'h0000_000F);
    host_reg_write(REG_CTRL, CTRL_RUN);
    model_advance();
    clk_wait(100);
    reg_write(REG_FAULT_CORE, fault_command(CORE_A, 5, 13, 0, 1));
    fab_wait(4);
    host_reg_write(REG_MAILBOX1, CSR_GO_TOKEN);
    expect_resync("upset copied into mscratch", RESYNC_EVENT_BOUND, 1, 0, 1);
    model_finish();
    wait_end();
    check_mailboxes();
    check_dmem(0, 1023, 0);
    reg_write(REG_FAULT_CORE, fault_command(CORE_NONE, 0, 0, 0, 0));
  endtask

  // The program stores to CTRL in every cycle, each store toggling WEST_EN,
  // and the first store mismatches at the request vote. The resync halts the
  // cores inside this run and restarts them at the first store that had not
  // taken effect, so west_ready toggles in every cycle but those of the
  // resync. Both ends are CTRL stores, so the delay from a store to
  // west_ready cancels. The mismatch falls in the MEM cycle of the first
  // store. The restarted store is fetched in the first cycle of fetch and
  // reaches MEM five cycles later, after IF, IR, ID and EX.
  localparam int RESTART_STORES = 18;
  localparam int RESTART_TO_MEM = 5;

  task automatic test_resync_length();
    int breaks;
    int restart;
    longint length;

    $display("[%0d] resync length between CTRL stores", clk_cycles);
    reload_program("restart");
    west_enable = 0;
    west_queue.delete();
    host_reg_write(REG_WEST_BASE, 32'h300);
    host_reg_write(REG_WEST_LENGTH, 32'd16);
    host_reg_write(REG_IRQ_EN, 32'h0000_0001);
    ready_changes.delete();
    ready_watch = 1;
    host_reg_write(REG_CTRL, CTRL_RUN);
    expect_resync("resync between CTRL stores", 150, 1, 0, 1);
    model_finish();
    wait_end();
    ready_watch = 0;
    check_mailboxes();
    check_dmem(0, 1023, 0);
    reg_write(REG_FAULT_CORE, fault_command(CORE_NONE, 0, 0, 0, 0));

    // one break in the run of toggles, and every store seen once
    breaks = 0;
    restart = 0;
    for (int index = 1; index < ready_changes.size(); index++) begin
      if (ready_changes[index] != ready_changes[index - 1] + 1) begin
        breaks++;
        restart = index;
      end
    end
    $display("[%0d] west_ready toggled %0d times, %0d before the resync", clk_cycles, ready_changes.size(), restart);
    if (ready_changes.size() != RESTART_STORES) fail($sformatf("%0d CTRL stores seen, expected %0d", ready_changes.size(), RESTART_STORES));
    if (breaks != 1) fail($sformatf("%0d breaks in the CTRL stores, expected 1", breaks));
    length = (breaks == 1) ? ready_changes[restart] - ready_changes[0] - RESTART_TO_MEM : 0;
    $display("[%0d] resync from the mismatch to the first cycle of fetch: %0d cycles", clk_cycles, length);
    $display("FIGURE resync_cycles %0d", length);
    if (breaks == 1 && ready_changes.size() == RESTART_STORES && length <= RESYNC_BOUND) begin
      $display("LATENCY PASS resync within %0d cycles of the last mismatch (measured %0d)", RESYNC_BOUND, length);
    end else begin
      fail($sformatf("resync of %0d cycles, bound %0d", length, RESYNC_BOUND));
      $display("LATENCY FAIL resync within %0d cycles of the last mismatch (measured %0d)", RESYNC_BOUND, length);
    end
  endtask

  // stuck bits and failed-core marking

  task automatic test_stuck();
    logic [31:0] status;
    logic [31:0] counts;
    logic [31:0] later;
    int cycles;

    watchdog_cycles = 150000;
    load_program("resync");
    host_reg_write(REG_IRQ_EN, 32'h0000_000F);
    host_reg_write(REG_CTRL, CTRL_RUN);
    model_advance();
    clk_wait(300);
    if (irq_err !== 1'b0) fail("irq_err high before the fault");

    // send the program into a jump to itself through x1
    host_reg_write(REG_MAILBOX1, SPIN_TOKEN);
    model_advance();
    do begin
      fab_wait(8);
      reg_read(REG_MAILBOX1, status);
    end while (status != SPINNING_TOKEN);

    // Stuck bit 7 of x1 in core C, flipped now and on every write. Core C then
    // fetches from a wrong target right after every restart, so nothing
    // retires between two resyncs.
    $display("[%0d] stuck bit in the jump register of core C", clk_cycles);
    reg_write(REG_FAULT_CORE, fault_command(CORE_C, 1, 7, 1, 1));
    wait_pin(1, 1'b1, 3000, cycles);
    if (irq_err !== 1'b1) begin
      fail("core C not marked failed (irq_err low)");
    end else begin
      $display("[%0d] irq_err %0d cycles after the stuck bit", clk_cycles, cycles);
    end
    reg_read(REG_STATUS, status);
    reg_read(REG_ERR_RESYNC, counts);
    $display("[%0d] STATUS %08h ERR_RESYNC %08h", clk_cycles, status, counts);
    if (status[3:1] != 3'b100) fail($sformatf("STATUS %08h, expected FAIL_C alone", status));
    if (counts[31:16] != 16'd1) fail($sformatf("ERR_RESYNC %08h, expected one failed-core mark", counts));
    if (counts[15:0] < 16'd2) fail($sformatf("ERR_RESYNC %08h, expected two resyncs before the mark", counts));

    // the mark interrupts the cores out of the spin, and core C starts no resync
    model.status[STATUS_FAIL_A + 2] = 1'b1;
    model_advance();
    clk_wait(600);
    reg_read(REG_ERR_RESYNC, later);
    if (later != counts) fail($sformatf("ERR_RESYNC moved from %08h to %08h with core C failed", counts, later));

    // release the bit, clear the mark, and let a resync repair core C
    $display("[%0d] clearing the stuck bit and the mark", clk_cycles);
    reg_write(REG_FAULT_CORE, fault_command(CORE_NONE, 0, 0, 0, 0));
    reg_write(REG_ERR_RESYNC, 32'd0);
    reg_write(REG_STATUS, 32'h0000_0009);
    fab_wait(5);
    if (irq_err !== 1'b0) fail("irq_err still high after clearing FAIL_C");
    expect_resync("repair of core C", 400, 1, 0, 1);

    // A stuck data bit trips a voter each time the register is read, and the
    // reading instruction retires between two resyncs, as it does behind a
    // stuck ALU result bit. The core is marked on its fourth resync in the
    // window, and the loop then runs without resyncs.
    $display("[%0d] stuck bit in data register x5 of core C", clk_cycles);
    reg_write(REG_FAULT_CORE, fault_command(CORE_C, 5, 7, 1, 1));
    wait_pin(1, 1'b1, 2000, cycles);
    reg_read(REG_STATUS, status);
    reg_read(REG_ERR_RESYNC, counts);
    $display("[%0d] x5 held: irq_err %0d after %0d cycles, STATUS %08h ERR_RESYNC %08h", clk_cycles, irq_err, cycles,
             status, counts);
    if (irq_err !== 1'b1) fail("x5 held: core C not marked failed (irq_err low)");
    if (status[3:1] != 3'b100) fail($sformatf("x5 held: STATUS %08h, expected FAIL_C alone", status));
    if (counts != 32'h0001_0004) fail($sformatf("x5 held: ERR_RESYNC %08h, expected a mark on the fourth resync", counts));
    model.status[STATUS_FAIL_A + 2] = 1'b1;

    // measure the loop with core C marked
    reg_write(REG_STATUS, 32'h0000_0001);
    reg_write(REG_ERR_RESYNC, 32'd0);
    clk_wait(2000);
    reg_read(REG_ERR_RESYNC, counts);
    reg_read(REG_STATUS, status);
    $display("[%0d] x5 held, 2000 cycles after the mark: STATUS %08h ERR_RESYNC %08h", clk_cycles, status, counts);
    if (counts != 32'd0) fail($sformatf("x5 held: ERR_RESYNC %08h after the mark, expected no resync", counts));
    if (status[3:0] != 4'b1000) fail($sformatf("x5 held: STATUS %08h after the mark, expected FAIL_C alone", status));

    test_mark_in_window();

    host_reg_write(REG_MAILBOX1, STOP_TOKEN);
    model_finish();
    wait_end();
    reg_write(REG_FAULT_CORE, fault_command(CORE_NONE, 0, 0, 0, 0));
    check_mailboxes();
    check_counters();
    check_dmem(0, 1023, 0);
  endtask

  // The second mark must come within 900 cycles of the first, because the
  // window opened one resync (at least 31 cycles) before the first mark.
  localparam int WINDOW_GUARD = 900;

  // Mark core A as a repeat in the spin, clear FAIL_A at once and let the
  // same held x1 bit trip the loop. The count of core A starts again at the
  // clear, so the mark must come on the fourth resync after it, in the
  // window that the spin opened.
  task automatic test_mark_in_window();
    logic [31:0] status;
    logic [31:0] earlier;
    logic [31:0] counts;
    longint first_mark;
    longint second_mark;
    int cycles;

    // repair core C and let the repair's window close
    $display("[%0d] repeat mark cleared inside its window", clk_cycles);
    reg_write(REG_FAULT_CORE, fault_command(CORE_NONE, 0, 0, 0, 0));
    reg_write(REG_ERR_RESYNC, 32'd0);
    host_reg_write(REG_STATUS, 32'h0000_0009);
    expect_resync("repair of core C after x5", 400, 1, 0, 1);
    clk_wait(1100);

    // enter the spin with every core counted
    host_reg_write(REG_MAILBOX1, SPIN_TOKEN);
    model_advance();
    do begin
      fab_wait(8);
      reg_read(REG_MAILBOX1, status);
    end while (status != SPINNING_TOKEN);

    // hold x1 of core A until the repeat mark
    reg_write(REG_FAULT_CORE, fault_command(CORE_A, 1, 7, 1, 1));
    wait_pin(1, 1'b1, 3000, cycles);
    first_mark = clk_cycles;
    reg_read(REG_ERR_RESYNC, earlier);
    reg_write(REG_STATUS, 32'h0000_0002);
    $display("[%0d] window: repeat mark %0d cycles after x1 held, ERR_RESYNC %08h, FAIL_A cleared", clk_cycles,
             cycles, earlier);
    if (cycles >= 3000) fail("window: core A not marked in the spin");
    if (earlier != 32'h0001_0002) fail($sformatf("window: ERR_RESYNC %08h, expected a mark on the second resync", earlier));
    model.status[STATUS_FAIL_A] = 1'b1;
    model_advance();

    // the fourth resync after the clear marks core A again
    wait_pin(1, 1'b0, 200, cycles);
    if (irq_err !== 1'b0) fail("window: irq_err still high after clearing FAIL_A");
    wait_pin(1, 1'b1, 2000, cycles);
    second_mark = clk_cycles;
    reg_read(REG_STATUS, status);
    reg_read(REG_ERR_RESYNC, counts);
    $display("[%0d] window: second mark %0d cycles after the first, STATUS %08h ERR_RESYNC %08h", clk_cycles,
             second_mark - first_mark, status, counts);
    if (irq_err !== 1'b1) fail("window: core A not marked again after the clear");
    if (status[3:1] != 3'b001) fail($sformatf("window: STATUS %08h, expected FAIL_A alone", status));
    if (counts != earlier + 32'h0001_0004) begin
      fail($sformatf("window: ERR_RESYNC %08h, expected %08h for a mark on the fourth resync after the clear", counts,
                     earlier + 32'h0001_0004));
    end
    if (second_mark - first_mark > WINDOW_GUARD) fail("window: the second series ran past the window");
    model.status[STATUS_FAIL_A] = 1'b1;
  endtask

  // resets of each domain alone

  // pass-through program over a 64-word ring in bank 2
  task automatic start_pipe(int word_count, logic [31:0] seed, bit reload);
    logic [31:0] words [$];

    // drop a word the source may still hold from before a reset
    west_enable = 0;
    west_flush = 1;
    clk_wait(2);
    west_flush = 0;
    if (reload) begin
      load_program("pipe");
    end else begin
      model = new(lanes);
      model.load_image(image);
    end
    make_west_words(word_count, seed, words);
    west_queue.delete();
    foreach (words[index]) begin
      west_queue.push_back(words[index]);
      model.west_pending.push_back(words[index]);
    end
    east_words.delete();
    east_cycles.delete();
    west_reset_counts();
    host_reg_write(REG_WEST_BASE, 32'h200);
    host_reg_write(REG_WEST_LENGTH, 32'd64);
    host_reg_write(REG_IRQ_EN, 32'h0000_0100);
    west_closed_check = 0;
    east_closed_check = 0;
    host_reg_write(REG_CTRL, CTRL_RUN | CTRL_WEST | CTRL_EAST);
    west_enable = 1;
  endtask

  task automatic wait_east_words(int count, int limit_cycles);
    int cycles;
    cycles = 0;
    while (east_words.size() < count && cycles < limit_cycles) begin
      @(posedge clk);
      cycles++;
    end
    if (east_words.size() < count) fail($sformatf("only %0d of %0d east words arrived", east_words.size(), count));
  endtask

  // stop the pass-through program once every word is through, and compare
  task automatic finish_pipe(int word_count);
    wait_east_words(word_count, 40000);
    host_reg_write(REG_MAILBOX1, STOP_TOKEN);
    model_finish();
    wait_end();
    check_east(0);
    check_mailboxes();
    check_dmem(0, 1023, 0);
  endtask

  // The core domain enters reset at the fourth clk edge after rst_n falls,
  // and the banks sample nothing from that edge on.
  localparam int CORE_RESET_ASSERT_EDGES = 4;

  // assert one domain's reset in the data phase of a transfer
  task automatic reset_in_transfer(bit fabric, bit write, logic [13:0] address, logic [31:0] data,
                                   output bit error, output bit aborted);
    logic [31:0] rdata;
    int waits;
    fork
      ahb_transfer(write, address, data, rdata, error, waits, aborted);
      begin
        wait (ahb_data_phase);
        #2;
        if (fabric) begin
          fab_rst_n = 1'b0;
        end else begin
          rst_n = 1'b0;

          // check the streams closed from the cycle after the assertion edge
          repeat (CORE_RESET_ASSERT_EDGES) @(posedge clk);
          #0.1;
          west_closed_check = 1;
          east_closed_check = 1;
        end
      end
    join
    ahb_idle();
  endtask

  // hold rst_n low with the ports checked, then release it off the clock edges
  task automatic hold_core_reset();
    logic [31:0] unused;
    bit error;
    bit aborted;
    int waits;
    @(posedge clk);
    west_flush = 1;
    west_closed_check = 1;
    east_closed_check = 1;

    // a write during the reset ends with ERROR and changes nothing
    ahb_transfer(1, 14'h1C04, 32'hBAD0_0002, unused, error, waits, aborted);
    if (!error) fail("write during rst_n ended with OKAY");
    fab_wait(3);
    if (irq_err !== 1'b0 || irq_evt !== 1'b0) fail("interrupt pins high during rst_n");
    fab_wait(6);

    // west_valid stays high across the release
    west_flush = 0;
    west_enable = 0;
    west_queue.delete();
    west_queue.push_back(32'hDEAD_BEEF);
    west_enable = 1;
    #3.1;
    rst_n = 1'b1;
    released_edge = fab_cycles;
    $display("[%0d] rst_n released", clk_cycles);
  endtask

  // The core domain leaves reset at the third clk edge after rst_n rises,
  // and the fabric side sees that two fab_clk edges later. The first address
  // phase answered with OKAY is sampled at the next edge, which is this edge
  // after the release in the worst case over the clock phases.
  function automatic int core_reset_edges();
    return int'($ceil(3.0 * clk_period_ns / FAB_PERIOD_NS)) + 3;
  endfunction

  // check the transfers at the first edge after rst_n and at the first edge out of reset
  task automatic check_after_core_reset(bit write_first);
    logic [31:0] data;
    bit error;
    bit aborted;
    int waits;
    int first_edge;
    string kind;
    first_edge = core_reset_edges();
    kind = write_first ? "write" : "read";
    if (fab_cycles != released_edge) fail("bench: check after rst_n started late");

    // sample an address phase at the first edge after the release
    if (write_first) begin
      ahb_transfer(1, REGS + 14'(REG_MAILBOX0), 32'hBAD0_0005, data, error, waits, aborted);
    end else begin
      ahb_transfer(0, REGS + 14'(REG_ID), 32'd0, data, error, waits, aborted);
    end
    if (address_edge != released_edge + 1) fail("bench: transfer after rst_n not at the first edge");
    if (!error || aborted) fail($sformatf("%s sampled at the first fab_clk edge after rst_n: error %0d aborted %0d",
                                          kind, error, aborted));

    // sample the next one at the first edge out of reset
    while (fab_cycles < released_edge + first_edge - 1) fab_wait(1);
    if (write_first) begin
      ahb_transfer(1, REGS + 14'(REG_MAILBOX1), 32'h0000_1234, data, error, waits, aborted);
    end else begin
      ahb_transfer(0, REGS + 14'(REG_ID), 32'd0, data, error, waits, aborted);
    end
    if (address_edge != released_edge + first_edge) fail("bench: first transfer out of rst_n not at its edge");
    $display("[%0d] %s at fab_clk edge %0d after rst_n: error %0d, %0d wait states", clk_cycles,
             kind, first_edge, error, waits);
    if (error || aborted) fail($sformatf("%s at fab_clk edge %0d after rst_n: error %0d aborted %0d",
                                         kind, first_edge, error, aborted));
    if (write_first) begin
      expect_read(REGS + 14'(REG_MAILBOX1), 32'h0000_1234, "MAILBOX1 after the first write");
      expect_read(REGS + 14'(REG_MAILBOX0), 32'd0, "MAILBOX0 after a write refused at rst_n");
    end else begin
      if (data !== (ID_MAGIC | 32'(lanes))) fail($sformatf("first read after rst_n returned %08h", data));
      expect_read(REGS + 14'(REG_MAILBOX0), 32'd0, "MAILBOX0 after rst_n");
      expect_read(REGS + 14'(REG_MAILBOX1), 32'd0, "MAILBOX1 after rst_n");
      expect_read(REGS + 14'(REG_INJECT_DATA), 32'd0, "INJECT_DATA after rst_n");
      expect_read(REGS + 14'(REG_INJECT_FLIP), 32'd0, "INJECT_FLIP after rst_n");
    end
    expect_read(REGS + 14'(REG_CTRL), 32'd0, "CTRL after rst_n");
    expect_read(14'h1C00, 32'hC0DE_0001, "DMEM word kept through rst_n");
    expect_read(14'h1C04, 32'hC0DE_0002, "DMEM word written during rst_n");
    for (int index = 0; index < 4; index++) begin
      expect_read(14'(index * 4), image[index], "IMEM word kept through rst_n");
    end
    clk_wait(20);
  endtask

  task automatic hold_fabric_reset();
    int west_before;
    int east_before;
    west_before = west_accepted;
    east_before = east_words.size();

    // nothing is accepted and the bus stays ready while fab_rst_n is low
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = 14'h1C08;
    for (int cycle = 0; cycle < 12; cycle++) begin
      @(posedge fab_clk);
      #1;
      ahb_hwdata = 32'hBAD0_0003;
      if (cycle > 0 && (hready_q !== 1'b1 || hresp_q !== 1'b0)) fail("bus not ready and OKAY during fab_rst_n");
      if (cycle > 2 && (irq_err !== 1'b0 || irq_evt !== 1'b0)) fail("interrupt pins high during fab_rst_n");
    end
    ahb_idle();

    // A full ring can hold the west stream for a whole east burst, so wait up to 40 more edges for both streams
    for (int cycle = 0; cycle < 40 && (west_accepted == west_before || east_words.size() == east_before); cycle++) begin
      @(posedge fab_clk);
    end
    if (west_accepted == west_before || east_words.size() == east_before) begin
      fail($sformatf("streams stopped during fab_rst_n: %0d west and %0d east words", west_accepted - west_before,
                     east_words.size() - east_before));
    end
    #2.7;
    fab_rst_n = 1'b1;
    released_edge = fab_cycles;
    $display("[%0d] fab_rst_n released", clk_cycles);
  endtask

  // The fabric domain leaves reset at the second fab_clk edge after
  // fab_rst_n rises, and the slave takes its first address phase at the third.
  localparam int FABRIC_RESET_EDGES = 3;

  // check that an address phase before that edge is ignored with OKAY and one at it is served
  task automatic check_after_fabric_reset(logic [13:0] address, logic [31:0] data, logic [13:0] ignored_address,
                                          logic [31:0] ignored_old);
    logic [31:0] unused;
    bit error;
    bit aborted;
    int waits;
    if (fab_cycles != released_edge) fail("bench: check after fab_rst_n started late");

    // sample an address phase at the first edge after the release
    ahb_transfer(1, ignored_address, 32'hBAD0_0004, unused, error, waits, aborted);
    if (address_edge != released_edge + 1) fail("bench: transfer after fab_rst_n not at the first edge");
    if (error || aborted || waits != 0) fail($sformatf("write at the first edge after fab_rst_n: error %0d aborted %0d waits %0d",
                                                       error, aborted, waits));

    // sample the next one at the first edge out of reset
    while (fab_cycles < released_edge + FABRIC_RESET_EDGES - 1) fab_wait(1);
    ahb_transfer(1, address, data, unused, error, waits, aborted);
    if (address_edge != released_edge + FABRIC_RESET_EDGES) fail("bench: first transfer out of fab_rst_n not at its edge");
    $display("[%0d] write at fab_clk edge %0d after fab_rst_n: error %0d, %0d wait states", clk_cycles,
             FABRIC_RESET_EDGES, error, waits);
    if (error || aborted) fail($sformatf("write at fab_clk edge %0d after fab_rst_n: error %0d aborted %0d",
                                         FABRIC_RESET_EDGES, error, aborted));
    expect_read(address, data, "first write after fab_rst_n");
    expect_read(ignored_address, ignored_old, "write ignored after fab_rst_n");
  endtask

  // Pulse fab_rst_n for 20 ns, starting a given time into the data phase of a
  // transfer. Keep the delay within 1 to 17 ns modulo 20, so that neither end
  // of the pulse falls on a fab_clk edge.
  task automatic pulse_in_transfer(bit write, logic [13:0] address, logic [31:0] data, int delay_ns,
                                   output bit aborted);
    logic [31:0] rdata;
    bit error;
    int waits;
    fork
      ahb_transfer(write, address, data, rdata, error, waits, aborted);
      begin
        wait (ahb_data_phase);
        #(delay_ns);
        fab_rst_n = 1'b0;
        #20;
        fab_rst_n = 1'b1;
        released_edge = fab_cycles;
      end
    join
    ahb_idle();
  endtask

  // transfer sampled at the first edge that the slave takes after a pulse
  task automatic first_after_pulse(bit write, logic [13:0] address, logic [31:0] wdata,
                                   output logic [31:0] rdata, output int waits);
    bit error;
    bit aborted;
    string kind;
    kind = write ? "write" : "read";
    while (fab_cycles < released_edge + FABRIC_RESET_EDGES - 1) fab_wait(1);
    ahb_transfer(write, address, wdata, rdata, error, waits, aborted);
    if (address_edge != released_edge + FABRIC_RESET_EDGES) fail("bench: transfer after the pulse not at its edge");
    if (error || aborted) fail($sformatf("%s %04h after a fab_rst_n pulse: error %0d aborted %0d", kind, address,
                                         error, aborted));
  endtask

  // A second injection is written while the first one's resync runs, and
  // fab_rst_n is pulsed during that write. The ID read leaves a response in
  // the crossing that differs from STATUS.
  task automatic pulse_after_injection(int iteration, int delay_ns, bit write_after, logic [31:0] status);
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] counts;
    bit aborted;
    int waits;
    int core_first;
    int core_second;
    string kind;
    kind = write_after ? "write" : "read";
    core_first = iteration % 3;
    core_second = (iteration + 1) % 3;
    reg_read(REG_ID, data);
    reg_write(REG_FAULT_CORE, fault_command(core_first, 6, iteration % 32, 0, 1));
    pulse_in_transfer(1, REGS + 14'(REG_FAULT_CORE), fault_command(core_second, 8, (iteration * 7) % 32, 0, 1),
                      delay_ns, aborted);
    if (write_after) begin
      value = 32'hA5C3_0000 | 32'(iteration);
      first_after_pulse(1, REGS + 14'(REG_INJECT_DATA), value, data, waits);
      expect_read(REGS + 14'(REG_INJECT_DATA), value, $sformatf("INJECT_DATA written after a pulse %0d ns into an injection",
                                                                 delay_ns));
    end else begin
      first_after_pulse(0, REGS + 14'(REG_STATUS), 32'd0, data, waits);
      if (data !== status) fail($sformatf("STATUS read after a pulse %0d ns into an injection: %08h, expected %08h",
                                          delay_ns, data, status));
    end
    clk_wait(400);

    // count the resyncs of both injections, with no core marked
    reg_read(REG_ERR_RESYNC, counts);
    reg_write(REG_ERR_RESYNC, 32'd0);
    $display("[%0d] pulse %0d ns into an injection (aborted %0d), %s after it: %0d wait states, %0d resyncs",
             clk_cycles, delay_ns, aborted, kind, waits, counts[15:0]);
    if (counts[15:0] < 16'd1 || counts[31:16] != 16'd0) fail($sformatf("ERR_RESYNC %08h after a pulse", counts));
  endtask

  // A DMEM read waits behind a DMEM clear, which takes 256 cycles, and
  // fab_rst_n is pulsed 64 ns into it. The core side has copied the read by
  // then, so the transfer after the pulse waits for the clear.
  task automatic pulse_behind_clear(bit write_after, logic [31:0] status);
    logic [31:0] data;
    bit aborted;
    int waits;
    string kind;
    kind = write_after ? "write" : "read";
    host_reg_write(REG_MEM_CLEAR, 32'h2);
    pulse_in_transfer(0, 14'h1010, 32'd0, 64, aborted);
    if (!aborted) fail("DMEM read held by a clear was not cut off by fab_rst_n");
    if (write_after) begin
      first_after_pulse(1, 14'h1014, 32'h5EC0_0D01, data, waits);
      model.host_write(14'h1014, 32'h5EC0_0D01);
      expect_read(14'h1014, 32'h5EC0_0D01, "DMEM word written after a pulse behind a clear");
    end else begin
      first_after_pulse(0, REGS + 14'(REG_STATUS), 32'd0, data, waits);
      if (data !== status) fail($sformatf("STATUS read after a pulse behind a clear: %08h, expected %08h", data, status));
    end
    $display("[%0d] pulse behind a DMEM clear, %s after it: %0d wait states", clk_cycles, kind, waits);
    if (waits < 40) fail($sformatf("transfer after a pulse behind a clear waited only %0d cycles", waits));
  endtask

  // fab_rst_n pulses while the core side holds a copied request
  task automatic test_pulse_on_copied_request();
    logic [31:0] status;
    int cycles;
    $display("[%0d] fab_rst_n pulses on copied requests", clk_cycles);
    reg_write(REG_CTRL, 32'd0);
    load_program("resync");
    host_reg_write(REG_STATUS, 32'hFFFF_FFFF);
    host_reg_write(REG_IRQ_EN, 32'h0000_0001);
    host_reg_write(REG_CTRL, CTRL_RUN);
    model_advance();
    clk_wait(300);

    // set the sticky RESYNC bit, so that STATUS stays still from here
    reg_write(REG_FAULT_CORE, fault_command(CORE_B, 7, 3, 0, 1));
    wait_pin(0, 1'b1, 2000, cycles);
    clk_wait(200);
    reg_read(REG_STATUS, status);
    if (status !== 32'h0000_0001) fail($sformatf("STATUS %08h after the first resync", status));

    // sweep the pulse across the injection's handshake
    for (int iteration = 0; iteration < 12; iteration++) begin
      pulse_after_injection(iteration, 5 + 8 * iteration, iteration % 2, status);
    end
    pulse_behind_clear(0, status);
    pulse_behind_clear(1, status);

    // no core marked, and the program still ends as the model does
    expect_read(REGS + 14'(REG_STATUS), status, "STATUS after the pulses");
    if (irq_err !== 1'b0) fail("irq_err high after the pulses");
    host_reg_write(REG_MAILBOX1, STOP_TOKEN);
    model_finish();
    wait_end();
    check_mailboxes();
    check_counters();
    check_dmem(0, 1023, 0);
  endtask

  // With scan_mode high (capture mode) fab_rst_n acts straight from its pin
  task automatic test_capture_fabric_reset();
    $display("[%0d] fab_rst_n in the capture mode", clk_cycles);
    reg_write(REG_INJECT_DATA, 32'h0CA9_7001);
    expect_read(REGS + 14'(REG_INJECT_DATA), 32'h0CA9_7001, "INJECT_DATA before the capture mode");
    fab_wait(2);
    scan_mode = 1'b1;
    fab_wait(2);

    // the read data on ahb_hrdata clears with the assertion
    fab_rst_n = 1'b0;
    #1;
    if (ahb_hrdata !== 32'd0 || ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      fail($sformatf("capture mode, fab_rst_n low: hrdata %08h hreadyout %b hresp %b", ahb_hrdata, ahb_hreadyout,
                     ahb_hresp));
    end

    // a write offered during the reset is not accepted
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = REGS + 14'(REG_INJECT_DATA);
    for (int cycle = 0; cycle < 8; cycle++) begin
      @(posedge fab_clk);
      #1;
      ahb_hwdata = 32'hBAD0_0006;
      if (cycle > 0 && (hready_q !== 1'b1 || hresp_q !== 1'b0)) fail("capture mode: bus not ready and OKAY during fab_rst_n");
    end
    ahb_idle();
    #2.7;
    fab_rst_n = 1'b1;

    // leave the capture mode once the synchronizer holds the released level
    fab_wait(6);
    scan_mode = 1'b0;
    fab_wait(2);
    expect_read(REGS + 14'(REG_INJECT_DATA), 32'h0CA9_7001, "INJECT_DATA after a write offered during fab_rst_n");
    reg_write(REG_INJECT_DATA, 32'h0CA9_7002);
    expect_read(REGS + 14'(REG_INJECT_DATA), 32'h0CA9_7002, "INJECT_DATA written after the capture mode");
  endtask

  task automatic test_resets();
    bit error;
    bit aborted;
    logic [31:0] data;

    watchdog_cycles = 300000;
    east_ready_percent = 80;
    west_gap_percent = 10;

    // rst_n during a waiting read
    start_pipe(400, 32'h0BAD_CAFE, 1);
    bus_write(14'h1C00, 32'hC0DE_0001);
    bus_write(14'h1C04, 32'hC0DE_0002);
    reg_write(REG_MAILBOX0, 32'h5A5A_0000);
    reg_write(REG_MAILBOX1, 32'h5A5A_0001);
    reg_write(REG_INJECT_DATA, 32'h5A5A_0002);
    reg_write(REG_INJECT_FLIP, 32'h5A5A_0003);
    wait_east_words(100, 20000);
    $display("[%0d] rst_n during a host read", clk_cycles);
    reset_in_transfer(0, 0, 14'h1C00, 32'd0, error, aborted);
    if (!error) fail("read waiting at rst_n ended with OKAY");
    hold_core_reset();
    check_after_core_reset(0);

    // rst_n during a waiting write
    start_pipe(300, 32'h5EED_0002, 0);
    wait_east_words(100, 20000);
    $display("[%0d] rst_n during a host write", clk_cycles);
    reset_in_transfer(0, 1, 14'h1C00, 32'hBAD0_0001, error, aborted);
    if (!error) fail("write waiting at rst_n ended with OKAY");
    hold_core_reset();
    check_after_core_reset(1);

    // fab_rst_n twice while the program streams on
    start_pipe(600, 32'h5EED_0003, 0);
    bus_write(14'h1C08, 32'hC0DE_0003);
    bus_write(14'h1C0C, 32'hC0DE_0004);
    bus_write(14'h1C10, 32'hC0DE_0005);
    wait_east_words(100, 20000);
    $display("[%0d] fab_rst_n during a host read", clk_cycles);
    reset_in_transfer(1, 0, 14'h1C00, 32'd0, error, aborted);
    if (!aborted) fail("read waiting at fab_rst_n was not cut off");
    hold_fabric_reset();
    check_after_fabric_reset(14'h1C0C, 32'h0DDC_0FFE, 14'h1C08, 32'hC0DE_0003);

    $display("[%0d] fab_rst_n during a host write", clk_cycles);
    reset_in_transfer(1, 1, 14'h1C10, 32'h1234_5678, error, aborted);
    hold_fabric_reset();
    check_after_fabric_reset(14'h1C14, 32'h600D_0001, 14'h1C18, 32'd0);
    bus_read(14'h1C10, data);
    if (data !== 32'hC0DE_0005 && data !== 32'h1234_5678) fail($sformatf("word written at fab_rst_n reads %08h", data));
    $display("[%0d] word written at fab_rst_n reads %08h", clk_cycles, data);

    // every west word still reaches the east port
    finish_pipe(600);
    check_no_resync();

    test_pulse_on_copied_request();
    test_capture_fabric_reset();
  endtask

  // host waits under a fetch loop and a west burst

  // A memory word waits 1 fab cycle for the request level, 3 + 1 clk cycles
  // into the core side, 8 of aging, 2 for a sub-word write-back, 3 to grant,
  // read and decode, and 3 + 1 fab cycles back: 17 clk and 5 fab cycles, or
  // 226 ns, which is at most 12 wait states.
  localparam int HOST_WAIT_BOUND = 12;
  localparam int IDLE_WAIT_BOUND = 6;

  task automatic timed_read(logic [13:0] address, logic [31:0] expected, string what, inout int worst);
    logic [31:0] data;
    bit error;
    bit aborted;
    int waits;

    // leave the crossing time to return to idle
    fab_wait(6);
    ahb_transfer(0, address, 32'd0, data, error, waits, aborted);
    if (error || aborted) fail($sformatf("%s: read %04h failed", what, address));
    if (data !== expected) fail($sformatf("%s: read %04h = %08h, expected %08h", what, address, data, expected));
    if (waits > HOST_WAIT_BOUND) fail($sformatf("%s: read %04h waited %0d cycles", what, address, waits));
    if (waits > worst) worst = waits;
  endtask

  task automatic test_host_wait();
    logic [31:0] words [$];
    int worst_idle;
    int worst_fetch;
    int worst_west;

    watchdog_cycles = 150000;

    // read the idle banks, which take 5 or 6 wait states without a conflict, under straight-line fetch
    load_program("fetch");
    host_reg_write(REG_CTRL, CTRL_RUN);
    clk_wait(100);
    worst_idle = 0;
    for (int bank = 1; bank < 4; bank++) begin
      for (int index = 0; index < 4; index++) begin
        timed_read(14'(bank * 'h400 + index * 4), 32'd0, "idle IMEM bank", worst_idle);
      end
    end
    if (worst_idle > IDLE_WAIT_BOUND) fail($sformatf("idle IMEM bank read waited %0d cycles", worst_idle));
    host_reg_write(REG_CTRL, 32'd0);

    load_program("drain");
    for (int index = 0; index < 16; index++) begin
      host_write(14'h1000 + 14'((460 + index) * 4), 32'hA000_0000 + 32'(index));
    end
    host_reg_write(REG_CTRL, CTRL_RUN);
    model_advance();
    clk_wait(100);

    // the bank that the loop fetches from
    $display("[%0d] host reads of the fetched IMEM bank", clk_cycles);
    worst_fetch = 0;
    bus_write(14'h03F0, 32'hFEED_C0DE);
    for (int index = 0; index < 14; index++) begin
      timed_read(14'(index * 4), image[index], "fetched IMEM bank", worst_fetch);
    end
    timed_read(14'h03F0, 32'hFEED_C0DE, "fetched IMEM bank", worst_fetch);

    // the bank that a west burst fills
    $display("[%0d] host reads of the DMEM bank under a west burst", clk_cycles);
    make_west_words(2500, 32'h7777_0001, words);
    foreach (words[index]) begin
      west_queue.push_back(words[index]);
      model.west_pending.push_back(words[index]);
    end
    host_reg_write(REG_WEST_BASE, 32'd256);
    host_reg_write(REG_WEST_LENGTH, 32'd200);
    west_gap_percent = 0;
    west_reset_counts();
    host_reg_write(REG_CTRL, CTRL_RUN | CTRL_WEST);
    west_enable = 1;
    while (west_accepted < 50) @(posedge clk);
    worst_west = 0;
    for (int index = 0; index < 16; index++) begin
      timed_read(14'h1000 + 14'((460 + index) * 4), 32'hA000_0000 + 32'(index), "west bank", worst_west);
    end
    $display("[%0d] worst wait states: idle %0d (bound %0d), fetched bank %0d, west bank %0d (bound %0d)",
             clk_cycles, worst_idle, IDLE_WAIT_BOUND, worst_fetch, worst_west, HOST_WAIT_BOUND);

    // scrubbers behind the busy banks until they age past 1,024 cycles
    host_reg_write(REG_CTRL, CTRL_RUN | CTRL_WEST | CTRL_IMEM_SCRUB | CTRL_DMEM_SCRUB);
    while (west_accepted < 2500) @(posedge clk);
    host_reg_write(REG_CTRL, CTRL_RUN | CTRL_WEST);

    // all words in, then stop the program
    clk_wait(50);
    while (model.west_pending.size() > 0) model_advance();
    host_reg_write(REG_MAILBOX1, STOP_TOKEN);
    model_finish();
    wait_end();
    check_mailboxes();
    check_counters();
    check_no_resync();
    check_dmem(0, 1023, 1);
  endtask

  // stream engines

  task automatic test_streams();
    logic [31:0] words [$];
    logic [31:0] status;
    int first;
    int cycles;

    watchdog_cycles = 200000;
    load_program("pipe");
    make_west_words(240, 32'h00C0_FFEE, words);
    foreach (words[index]) begin
      west_queue.push_back(words[index]);
      model.west_pending.push_back(words[index]);
    end
    host_reg_write(REG_WEST_BASE, 32'h200);
    host_reg_write(REG_WEST_LENGTH, 32'd16);
    host_reg_write(REG_IRQ_EN, 32'h0000_0400);
    west_gap_percent = 20;
    east_ready_percent = 70;

    // closed while WEST_EN is low
    host_reg_write(REG_CTRL, CTRL_RUN);
    west_enable = 1;
    west_closed_check = 1;
    clk_wait(60);
    west_closed_check = 0;

    // small ring that wraps and fills while the east side is held
    $display("[%0d] 240 words through a 16-word ring", clk_cycles);
    host_reg_write(REG_CTRL, CTRL_RUN | CTRL_WEST | CTRL_EAST);
    wait_east_words(60, 20000);
    east_hold_low = 1;
    west_blocked_cycles = 0;
    clk_wait(400);
    east_hold_low = 0;
    if (west_blocked_cycles < 100) fail($sformatf("west_ready fell for only %0d cycles with the ring full", west_blocked_cycles));
    reg_read(REG_STATUS, status);
    if (!status[STATUS_WEST_FULL]) fail($sformatf("STATUS %08h: WEST_FULL not set", status));
    finish_pipe(240);

    // a start queued behind a running burst follows without a gap
    $display("[%0d] queued east start", clk_cycles);
    east_ready_percent = 100;
    first = east_words.size();
    host_reg_write(REG_EAST_START, (32'd64 << 16) | 32'h200);
    host_reg_write(REG_EAST_START, (32'd64 << 16) | 32'h200);
    reg_read(REG_EAST_STATUS, status);
    if (status[1:0] != 2'b11) fail($sformatf("EAST_STATUS %08h with a queued start", status));
    wait_east_words(first + 128, 2000);
    for (int index = first + 1; index < first + 128 && index < east_cycles.size(); index++) begin
      if (east_cycles[index] != east_cycles[index - 1] + 1) begin
        fail($sformatf("gap before east word %0d of the queued bursts", index - first));
      end
    end

    // a third start while one runs and one is queued is dropped
    $display("[%0d] east overrun", clk_cycles);
    east_hold_low = 1;
    clk_wait(4);
    first = east_words.size();
    host_reg_write(REG_EAST_START, (32'd8 << 16) | 32'h208);
    host_reg_write(REG_EAST_START, (32'd8 << 16) | 32'h200);
    reg_write(REG_EAST_START, (32'd8 << 16) | 32'h204);
    clk_wait(30);
    reg_read(REG_EAST_STATUS, status);
    if (status[1:0] != 2'b11 || status[26:16] != 11'd8) fail($sformatf("EAST_STATUS %08h with the east port held", status));
    reg_read(REG_STATUS, status);
    if (!status[STATUS_EAST_OVERRUN]) fail($sformatf("STATUS %08h: EAST_OVERRUN not set", status));
    fab_wait(4);
    if (irq_err !== 1'b1) fail("irq_err low with EAST_OVERRUN enabled");
    east_hold_low = 0;
    wait_east_words(first + 16, 2000);
    clk_wait(100);
    if (east_words.size() != first + 16) fail($sformatf("%0d words after the overrun, expected 16", east_words.size() - first));
    reg_write(REG_STATUS, 32'h0000_0400);
    fab_wait(5);
    if (irq_err !== 1'b0) fail("irq_err high after clearing EAST_OVERRUN");

    // nothing leaves while EAST_EN is low
    $display("[%0d] east closed while EAST_EN is low", clk_cycles);
    host_reg_write(REG_CTRL, CTRL_RUN | CTRL_WEST);
    east_closed_check = 1;
    host_reg_write(REG_EAST_START, (32'd4 << 16) | 32'h20C);
    clk_wait(100);
    east_closed_check = 0;
    host_reg_write(REG_CTRL, CTRL_RUN | CTRL_WEST | CTRL_EAST);
    wait_east_words(first + 20, 2000);

    // clear EAST_EN under an offered word, which stays until taken while no other follows
    $display("[%0d] offered east word across EAST_EN falling", clk_cycles);
    first = east_words.size();
    east_hold_low = 1;
    host_reg_write(REG_EAST_START, (32'd6 << 16) | 32'h210);
    cycles = 0;
    while (east_valid !== 1'b1 && cycles < 200) begin
      @(posedge clk);
      cycles++;
    end
    if (east_valid !== 1'b1) fail("held burst offers no east word");
    host_reg_write(REG_CTRL, CTRL_RUN | CTRL_WEST);
    clk_wait(30);
    if (east_valid !== 1'b1) fail("offered east word withdrawn when EAST_EN fell");
    east_hold_low = 0;
    wait_east_words(first + 1, 200);
    @(posedge clk);
    east_closed_check = 1;
    clk_wait(60);
    east_closed_check = 0;
    if (east_words.size() != first + 1) fail($sformatf("%0d east words left with EAST_EN low, expected 1", east_words.size() - first));
    host_reg_write(REG_CTRL, CTRL_RUN | CTRL_WEST | CTRL_EAST);
    wait_east_words(first + 6, 2000);
    clk_wait(50);
    check_east(0);
    test_west_readable();
    test_east_first_word();
    test_turnaround();
  endtask

  // Edge 0 of a host register access is the third clk edge after the
  // fab_clk edge that raises the crossing's request level: two edges in the
  // synchronizer and one in which the core side takes the request. A read
  // raises the level at its address phase and a write one fab_clk cycle
  // later. This holds only with the crossing idle, so each sample starts six
  // fab_clk cycles after the last transfer, and with the cores stopped, so
  // that no core register access delays the host.
  longint host_access_edge = 0;
  bit     host_edge_clash = 0;

  task automatic watch_host_access(bit write);
    realtime request_time;
    @(posedge fab_clk);
    if (write) @(posedge fab_clk);
    request_time = $realtime;
    host_edge_clash = (clk_edge_time == request_time);
    @(posedge clk);
    if ($realtime == request_time) host_edge_clash = 1;
    repeat (2) @(posedge clk);
    host_access_edge = clk_cycles;
  endtask

  // A west word is readable by a register access sampled WEST_READABLE_BOUND
  // edges after its transfer. Each sample reads WEST_WRITE with the host
  // while one word arrives. The read starts one fab_clk cycle after the
  // sample starts, and the word is offered 0 to 9 clk edges after the start,
  // so the distance from the transfer to the read's edge 0 takes every value
  // from a few edges before the transfer to several after it.
  task automatic test_west_readable();
    logic [31:0] value;
    logic [31:0] index;
    logic [31:0] previous;
    bit error;
    bit aborted;
    int waits;
    int distance;
    int samples;
    int seen_first;
    int unseen_last;
    int at_bound;
    int below_bound;
    int late;

    $display("[%0d] west word readable: host reads of WEST_WRITE around single words", clk_cycles);
    host_reg_write(REG_CTRL, 32'd0);
    west_enable = 0;
    west_queue.delete();
    host_reg_write(REG_WEST_BASE, 32'h300);
    host_reg_write(REG_WEST_LENGTH, 32'd64);
    host_reg_write(REG_CTRL, CTRL_WEST);
    west_gap_percent = 0;
    west_enable = 1;
    value = 32'h2468_ACE1;
    previous = 0;
    samples = 0;
    seen_first = 1000;
    unseen_last = -1000;
    at_bound = 0;
    below_bound = 0;
    late = 0;
    for (int sample = 0; sample < 30; sample++) begin
      value = lfsr_next(value);
      fab_wait(6);
      west_reset_counts();
      fork
        begin
          fab_wait(1);
          fork
            ahb_transfer(0, REGS + 14'(REG_WEST_WRITE), 32'd0, index, error, waits, aborted);
            watch_host_access(0);
          join
        end
        begin
          repeat (sample % 10) @(posedge clk);
          #0.5;
          west_queue.push_back(value);
        end
      join
      while (west_accepted == 0) @(posedge clk);
      if (error || aborted) fail("WEST_WRITE read failed");
      distance = int'(host_access_edge - west_last_cycle);
      if (!host_edge_clash) begin
        samples++;
        if (index == previous + 1) begin
          if (distance < seen_first) seen_first = distance;
        end else if (index == previous) begin
          if (distance > unseen_last) unseen_last = distance;
          if (distance >= WEST_READABLE_BOUND) begin
            late++;
            fail($sformatf("west word not readable %0d edges after its transfer, bound %0d", distance, WEST_READABLE_BOUND));
          end
        end else begin
          fail($sformatf("WEST_WRITE reads %0d, expected %0d or %0d", index, previous, previous + 1));
        end
        $display("[%0d] west word at edge %0d, read at edge %0d, %0d apart: %s", clk_cycles, west_last_cycle,
                 host_access_edge, distance, (index == previous + 1) ? "new index" : "old index");
        if (distance == WEST_READABLE_BOUND) at_bound++;
        if (distance == WEST_READABLE_BOUND - 1) below_bound++;
      end
      previous = previous + 1;
      bus_write(REGS + 14'(REG_WEST_READ), previous);
      expect_read(14'h1000 + 14'((32'h300 + previous - 1) * 4), value, "west ring word");
    end
    $display("[%0d] west word read from %0d edges after its transfer, last missed at %0d; %0d samples, %0d at the bound",
             clk_cycles, seen_first, unseen_last, samples, at_bound);
    $display("FIGURE west_readable_cycles %0d", seen_first);
    if (at_bound == 0 || below_bound == 0) fail("west readable: no sample at the bound or one edge below it");
    if (unseen_last >= seen_first) fail("west readable: an earlier read saw the word and a later one did not");
    if (late == 0 && at_bound > 0 && below_bound > 0 && unseen_last < seen_first && seen_first <= WEST_READABLE_BOUND) begin
      $display("LATENCY PASS west word readable within %0d cycles (measured %0d)", WEST_READABLE_BOUND, seen_first);
    end else begin
      $display("LATENCY FAIL west word readable within %0d cycles (measured %0d)", WEST_READABLE_BOUND, seen_first);
    end
  endtask

  // The first east word of a burst started by a host write to EAST_START
  // must be taken within EAST_FIRST_BOUND edges of the write's edge 0.
  task automatic test_east_first_word();
    int first;
    int samples;
    longint latency;
    longint worst;
    longint best;
    logic [31:0] data;

    $display("[%0d] first east word: host writes of EAST_START", clk_cycles);
    host_reg_write(REG_CTRL, CTRL_EAST);
    east_ready_percent = 100;
    east_hold_low = 0;
    for (int index = 0; index < 8; index++) begin
      host_write(14'h1000 + 14'((32'h340 + index) * 4), 32'hEA57_0000 + 32'(index));
    end
    samples = 0;
    worst = 0;
    best = 1000;
    for (int sample = 0; sample < 8; sample++) begin
      fab_wait(6 + sample % 3);
      first = east_words.size();
      fork
        reg_write(REG_EAST_START, (32'd1 << 16) | (32'h340 + 32'(sample)));
        watch_host_access(1);
      join
      wait_east_words(first + 1, 200);
      if (east_words.size() <= first) continue;
      data = east_words[first];
      if (data !== 32'hEA57_0000 + 32'(sample)) fail($sformatf("east word %08h, expected %08h", data, 32'hEA57_0000 + 32'(sample)));
      if (host_edge_clash) continue;
      latency = east_cycles[first] - host_access_edge;
      samples++;
      if (latency > worst) worst = latency;
      if (latency < best) best = latency;
    end
    $display("[%0d] first east word taken %0d to %0d edges after the start write, %0d samples", clk_cycles, best, worst, samples);
    $display("FIGURE east_first_word_cycles %0d", worst);
    if (samples > 0 && worst <= EAST_FIRST_BOUND) begin
      $display("LATENCY PASS first east word within %0d cycles (measured %0d)", EAST_FIRST_BOUND, worst);
    end else begin
      fail($sformatf("first east word after %0d edges, bound %0d", worst, EAST_FIRST_BOUND));
      $display("LATENCY FAIL first east word within %0d cycles (measured %0d)", EAST_FIRST_BOUND, worst);
    end
    east_words.delete();
    east_cycles.delete();
    host_reg_write(REG_CTRL, 32'd0);
  endtask

  // A program turns each single west word around into a one-word east burst.
  // The word is counted in WEST_WRITE by edge 3 after its transfer, the poll
  // loop (load, dependent branch, taken branch) samples every 10 cycles, the
  // start write follows the sampling load by 6 edges, and the east word leaves
  // within 5 edges of that write: 3 + 9 + 6 + 5 = 23.
  localparam int TURNAROUND_BOUND = 23;

  task automatic test_turnaround();
    logic [31:0] value;
    longint latency;
    longint best;
    longint worst;

    $display("[%0d] west-to-east turnaround of single words", clk_cycles);
    load_program("latency");
    east_words.delete();
    east_cycles.delete();
    west_queue.delete();
    host_reg_write(REG_WEST_BASE, 32'h200);
    host_reg_write(REG_WEST_LENGTH, 32'd64);
    east_ready_percent = 100;
    west_gap_percent = 0;
    host_reg_write(REG_CTRL, CTRL_RUN | CTRL_WEST | CTRL_EAST);
    clk_wait(50);
    best = 1000;
    worst = 0;
    value = 32'h1357_9BDF;
    for (int sample = 0; sample < 16; sample++) begin
      value = lfsr_next(value);
      west_queue.push_back(value);
      model.west_pending.push_back(value);
      wait_east_words(sample + 1, 200);
      if (east_cycles.size() <= sample) break;
      latency = east_cycles[sample] - west_last_cycle;
      if (latency < best) best = latency;
      if (latency > worst) worst = latency;
      clk_wait(3 + sample % 7);
    end
    $display("[%0d] turnaround %0d to %0d cycles (bound %0d)", clk_cycles, best, worst, TURNAROUND_BOUND);
    if (worst > TURNAROUND_BOUND) fail($sformatf("turnaround of %0d cycles, bound %0d", worst, TURNAROUND_BOUND));
    model_finish();
    wait_end();
    check_east(0);
    check_no_resync();
  endtask

  // core loads into the streamed bank

  task automatic test_east_conflict();
    int gaps;
    watchdog_cycles = 100000;
    load_program("conflict");
    east_ready_percent = 100;
    host_reg_write(REG_CTRL, CTRL_RUN | CTRL_EAST);
    model_finish();
    wait_end();
    check_east(0);
    check_mailboxes();
    check_no_resync();
    check_dmem(0, 1023, 0);

    // the reserve absorbs the first one or two lost reads of a burst
    if (east_cycles.size() >= 256) begin
      gaps = int'(east_cycles[255] - east_cycles[0] + 1) - 256;
      $display("[%0d] 16 conflicting loads left %0d gaps in 256 east words", clk_cycles, gaps);
      if (gaps < 14 || gaps > 15) fail($sformatf("%0d gaps, expected 14 or 15", gaps));
    end
  endtask


  // register map and host port responses

  task automatic expect_error(bit write, logic [13:0] address, logic [2:0] size, string what);
    logic [31:0] data;
    bit error;
    bit aborted;
    int waits;
    transfer_size = size;
    ahb_transfer(write, address, 32'hBAD0_BAD0, data, error, waits, aborted);
    transfer_size = 3'd2;
    if (!error) fail($sformatf("%s: %s %04h size %0d ended with OKAY", what, write ? "write" : "read", address, size));
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [7:0] offsets [$];
    int cycles;

    watchdog_cycles = 100000;
    model = new(lanes);

    // reset values, holes included
    $display("[%0d] reset values", clk_cycles);
    for (int offset = 4; offset < 256; offset += 4) begin
      expect_read(REGS + 14'(offset), 32'd0, "reset value");
    end

    // IDLE and BUSY get a zero-wait OKAY
    @(posedge fab_clk);
    #1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b01;
    ahb_haddr = REGS + 14'(REG_MAILBOX0);
    ahb_hwrite = 1'b1;
    repeat (2) begin
      @(posedge fab_clk);
      #1;
      if (hready_q !== 1'b1 || hresp_q !== 1'b0) fail("BUSY transfer not answered with a zero-wait OKAY");
    end
    ahb_htrans = 2'b00;
    repeat (2) begin
      @(posedge fab_clk);
      #1;
      if (hready_q !== 1'b1 || hresp_q !== 1'b0) fail("IDLE transfer not answered with a zero-wait OKAY");
    end
    ahb_idle();
    fab_wait(1);

    // writable fields
    $display("[%0d] register fields", clk_cycles);
    clear_memories();
    offsets = '{REG_IRQ_EN, REG_CORE_IRQ_EN, REG_FAULT_CORE, REG_INJECT_ADDR, REG_INJECT_DATA, REG_INJECT_FLIP,
                REG_WEST_BASE, REG_WEST_LENGTH, REG_WEST_READ, REG_MAILBOX0, REG_MAILBOX1, REG_ID, REG_WEST_WRITE,
                REG_EAST_STATUS, 8'h38, 8'h60, 8'hFC};
    foreach (offsets[index]) begin
      logic [31:0] mask;
      case (offsets[index])
        REG_IRQ_EN, REG_CORE_IRQ_EN: mask = 32'h0000_17FF;
        REG_FAULT_CORE: mask = 32'h0103_0F1F;
        REG_INJECT_ADDR: mask = 32'h0000_1FFC;
        REG_WEST_BASE: mask = 32'h0000_03FF;
        REG_WEST_LENGTH, REG_WEST_READ: mask = 32'h0000_07FF;
        REG_INJECT_DATA, REG_INJECT_FLIP, REG_MAILBOX0, REG_MAILBOX1: mask = 32'hFFFF_FFFF;
        default: mask = 32'd0;
      endcase
      reg_write(offsets[index], 32'h7FFF_FFFF);
      if (offsets[index] == REG_ID) begin
        expect_read(REGS + 14'(offsets[index]), 32'h4B44_0100 | 32'(lanes), "ID after a write");
      end else begin
        expect_read(REGS + 14'(offsets[index]), 32'h7FFF_FFFF & mask, $sformatf("register %02h", offsets[index]));
      end
      reg_write(offsets[index], 32'hA5A5_5A5A);
      if (offsets[index] != REG_ID) begin
        expect_read(REGS + 14'(offsets[index]), 32'hA5A5_5A5A & mask, $sformatf("register %02h", offsets[index]));
      end
    end

    // read each register after a write of all ones elsewhere, which a read must not copy in
    offsets = '{REG_CTRL, REG_IRQ_EN, REG_CORE_IRQ_EN, REG_FAULT_CORE, REG_INJECT_ADDR, REG_INJECT_DATA,
                REG_INJECT_FLIP, REG_WEST_BASE, REG_WEST_LENGTH, REG_WEST_READ, REG_MAILBOX0, REG_MAILBOX1};
    foreach (offsets[index]) begin
      reg_write(offsets[index], 32'd0);
      reg_write(8'hFC, 32'hFFFF_FFFF);
      expect_read(REGS + 14'(offsets[index]), 32'd0, $sformatf("register %02h after a read", offsets[index]));
      expect_read(REGS + 14'(offsets[index]), 32'd0, $sformatf("register %02h after two reads", offsets[index]));
    end

    reg_write(REG_CTRL, 32'h7FFF_FFFE);
    expect_read(REGS + 14'(REG_CTRL), 32'h0000_001E, "CTRL");
    reg_write(REG_CTRL, 32'd0);
    expect_read(REGS + 14'(REG_CTRL), 32'd0, "CTRL");

    // a base or length write resets both ring indices
    reg_write(REG_WEST_READ, 32'd5);
    reg_write(REG_WEST_BASE, 32'd0);
    expect_read(REGS + 14'(REG_WEST_READ), 32'd0, "WEST_READ after a WEST_BASE write");
    reg_write(REG_WEST_READ, 32'd7);
    reg_write(REG_WEST_LENGTH, 32'd16);
    expect_read(REGS + 14'(REG_WEST_READ), 32'd0, "WEST_READ after a WEST_LENGTH write");
    expect_read(REGS + 14'(REG_WEST_WRITE), 32'd0, "WEST_WRITE after a WEST_LENGTH write");

    // a host write to MAILBOX0 sets no status
    expect_read(REGS + 14'(REG_STATUS), 32'd0, "STATUS after host writes");

    // EAST_START reads its last value, and nothing leaves with EAST_EN low
    east_closed_check = 1;
    reg_write(REG_EAST_START, 32'hFFFF_FFFF);
    expect_read(REGS + 14'(REG_EAST_START), 32'h07FF_03FF, "EAST_START");
    reg_write(REG_EAST_START, (32'd3 << 16) | 32'd12);
    expect_read(REGS + 14'(REG_EAST_START), (32'd3 << 16) | 32'd12, "EAST_START");
    clk_wait(40);
    east_closed_check = 0;

    // counters clear on any write
    inject_word(14'h1010, 32'h0000_0001, 32'h0000_0100, 7'h00);
    inject_word(14'h0010, 32'h0000_0002, 32'h0000_0000, 7'h01);
    expect_read(14'h1010, 32'h0000_0001, "corrected host read");
    expect_read(14'h0010, 32'h0000_0002, "corrected host read");
    expect_read(REGS + 14'(REG_ERR_DMEM), 32'h0000_0001, "ERR_DMEM after a corrected host read");
    expect_read(REGS + 14'(REG_ERR_IMEM), 32'h0000_0001, "ERR_IMEM after a corrected host read");
    reg_write(REG_ERR_DMEM, 32'h1234_5678);
    reg_write(REG_ERR_IMEM, 32'd0);
    expect_read(REGS + 14'(REG_ERR_DMEM), 32'd0, "ERR_DMEM after a write");
    expect_read(REGS + 14'(REG_ERR_IMEM), 32'd0, "ERR_IMEM after a write");

    // interrupt pins follow STATUS and IRQ_EN
    reg_write(REG_IRQ_EN, 32'h0000_0050);
    fab_wait(5);
    if (irq_evt !== 1'b1 || irq_err !== 1'b0) fail($sformatf("pins %b%b with IMEM_CE and DMEM_CE enabled", irq_err, irq_evt));
    reg_write(REG_IRQ_EN, 32'h0000_0000);
    fab_wait(5);
    if (irq_evt !== 1'b0) fail("irq_evt high with nothing enabled");
    reg_write(REG_STATUS, 32'h0000_0050);
    expect_read(REGS + 14'(REG_STATUS), 32'd0, "STATUS after W1C");

    // host port errors, and a write with ERROR changes nothing
    $display("[%0d] host port errors", clk_cycles);
    reg_write(REG_MAILBOX1, 32'h0000_0111);
    expect_error(1, REGS + 14'(REG_MAILBOX1), 3'd0, "byte write");
    expect_error(1, REGS + 14'(REG_MAILBOX1), 3'd1, "halfword write");
    expect_error(1, REGS + 14'(REG_MAILBOX1) + 14'd2, 3'd2, "misaligned write");
    expect_error(0, REGS + 14'(REG_MAILBOX1) + 14'd1, 3'd2, "misaligned read");
    expect_error(1, 14'h2100, 3'd2, "write above the map");
    expect_error(0, 14'h3FFC, 3'd2, "read above the map");
    expect_error(1, 14'h1020, 3'd0, "byte write to DMEM");
    expect_read(REGS + 14'(REG_MAILBOX1), 32'h0000_0111, "MAILBOX1 after refused writes");
    expect_read(14'h1020, 32'd0, "DMEM word after a refused write");

    // memory words through the host path
    bus_write(14'h0FFC, 32'hCAFE_0001);
    bus_write(14'h1FFC, 32'hCAFE_0002);
    bus_write(14'h1000, 32'hCAFE_0003);
    expect_read(14'h0FFC, 32'hCAFE_0001, "last IMEM word");
    expect_read(14'h1FFC, 32'hCAFE_0002, "last DMEM word");
    expect_read(14'h1000, 32'hCAFE_0003, "first DMEM word");
    test_west_lengths();
    test_run_control();
    test_scrub_order();
    test_read_data_ignored();
    test_imem_scrub_after_write();
  endtask

  // The DMEM scrubber walks its words in order, so the word after a
  // corrected one is corrected a few cycles later and not a pass later.
  task automatic test_scrub_order();
    logic [31:0] counts;
    int polls;

    $display("[%0d] scrubber order", clk_cycles);
    clear_memories();
    inject_word(14'h1FBC, 32'h0C0F_FEE0, 32'h0000_0040, 7'h00);
    inject_word(14'h1FC0, 32'h0C0F_FEE1, 32'h0010_0000, 7'h00);
    reg_write(REG_ERR_DMEM, 32'd0);
    reg_write(REG_CTRL, CTRL_DMEM_SCRUB);

    // wait for the first correction, then give the next word 200 cycles
    polls = 0;
    do begin
      reg_read(REG_ERR_DMEM, counts);
      polls++;
    end while (counts[15:0] == 16'd0 && polls < 1000);
    clk_wait(200);
    reg_read(REG_ERR_DMEM, counts);
    reg_write(REG_CTRL, 32'd0);
    $display("[%0d] ERR_DMEM %08h after %0d polls", clk_cycles, counts, polls);
    if (counts !== 32'h0000_0002) fail($sformatf("ERR_DMEM %08h 200 cycles after the first scrub correction", counts));
    expect_read(14'h1FBC, 32'h0C0F_FEE0, "scrubbed DMEM word");
    expect_read(14'h1FC0, 32'h0C0F_FEE1, "scrubbed DMEM word");
  endtask

  // AHB-Lite lets a master drive any ahb_hwdata during a read, and no register may take it
  task automatic test_read_data_ignored();
    logic [31:0] data;
    logic [7:0] offsets [$];
    bit error;
    bit aborted;
    int waits;

    $display("[%0d] reads with junk write data", clk_cycles);
    offsets = '{REG_CTRL, REG_IRQ_EN, REG_CORE_IRQ_EN, REG_FAULT_CORE, REG_INJECT_ADDR, REG_INJECT_DATA,
                REG_INJECT_FLIP, REG_WEST_BASE, REG_WEST_LENGTH, REG_WEST_READ, REG_MAILBOX0, REG_MAILBOX1};
    foreach (offsets[index]) begin
      reg_write(offsets[index], 32'd0);

      // read straight after the write, then again after a pause
      ahb_transfer(0, REGS + 14'(offsets[index]), 32'hFFFF_FFFF, data, error, waits, aborted);
      if (error || aborted || data !== 32'd0) begin
        fail($sformatf("register %02h read with junk write data: %08h, error %0d", offsets[index], data, error));
      end
      fab_wait(8);
      ahb_transfer(0, REGS + 14'(offsets[index]), 32'hA5A5_5A5A, data, error, waits, aborted);
      if (error || aborted || data !== 32'd0) begin
        fail($sformatf("register %02h read late with junk write data: %08h, error %0d", offsets[index], data, error));
      end
      expect_read(REGS + 14'(offsets[index]), 32'd0, $sformatf("register %02h after reads with junk write data",
                                                                offsets[index]));
    end
  endtask

  // The IMEM scrubber writes a corrected word back although the last host
  // write went to the same word, since that write was long done.
  task automatic test_imem_scrub_after_write();
    logic [31:0] counts;
    int polls;

    $display("[%0d] IMEM scrub of the word that the host wrote last", clk_cycles);
    reg_write(REG_CTRL, 32'd0);
    inject_word(14'h0A40, 32'h5C2B_0A40, 32'h0000_0800, 7'h00);
    reg_write(REG_ERR_IMEM, 32'd0);
    reg_write(REG_CTRL, CTRL_IMEM_SCRUB);

    // wait for the correction, then leave time for the write-back
    polls = 0;
    do begin
      reg_read(REG_ERR_IMEM, counts);
      polls++;
    end while (counts[15:0] == 16'd0 && polls < 1000);
    clk_wait(30);
    reg_write(REG_CTRL, 32'd0);
    $display("[%0d] ERR_IMEM %08h after %0d polls", clk_cycles, counts, polls);
    if (counts !== 32'h0000_0001) fail($sformatf("ERR_IMEM %08h after the scrubber reached the injected word", counts));

    // a host read of a written-back word counts nothing
    expect_read(14'h0A40, 32'h5C2B_0A40, "IMEM word scrubbed after a host write to it");
    expect_read(REGS + 14'(REG_ERR_IMEM), 32'h0000_0001, "ERR_IMEM after reading the scrubbed word");
  endtask

  // offer west words to rings of legal and illegal lengths
  task automatic test_west_lengths();
    logic [31:0] data;
    logic [31:0] lengths [$];

    $display("[%0d] west ring lengths", clk_cycles);
    reg_write(REG_CTRL, 32'd0);
    reg_write(REG_WEST_BASE, 32'd64);
    west_queue.delete();
    for (int index = 0; index < 8; index++) west_queue.push_back(32'h3E57_0000 + 32'(index));
    west_reset_counts();
    west_enable = 1;

    // fill a ring of two with its one word
    reg_write(REG_WEST_LENGTH, 32'd2);
    reg_write(REG_CTRL, CTRL_WEST);
    clk_wait(40);
    if (west_accepted != 1) fail($sformatf("ring of two took %0d words", west_accepted));
    expect_read(REGS + 14'(REG_WEST_WRITE), 32'd1, "WEST_WRITE of a ring of two");
    expect_read(14'h1000 + 14'(64 * 4), 32'h3E57_0000, "word in a ring of two");

    // refuse words at each illegal length
    lengths = '{32'd0, 32'd1, 32'd1025, 32'd1536, 32'd2047};
    foreach (lengths[index]) begin
      reg_write(REG_CTRL, 32'd0);
      reg_write(REG_WEST_LENGTH, lengths[index]);
      west_reset_counts();
      west_closed_check = 1;
      reg_write(REG_CTRL, CTRL_WEST);
      clk_wait(40);
      west_closed_check = 0;
      reg_read(REG_WEST_WRITE, data);
      if (west_accepted != 0 || data != 32'd0) begin
        fail($sformatf("ring length %0d took %0d words, WEST_WRITE %0d", lengths[index], west_accepted, data));
      end
    end

    // take words again into a ring of 1,024
    reg_write(REG_CTRL, 32'd0);
    reg_write(REG_WEST_LENGTH, 32'd1024);
    reg_write(REG_CTRL, CTRL_WEST);
    clk_wait(40);
    if (west_accepted == 0) fail("ring of 1,024 took no word");
    reg_write(REG_CTRL, 32'd0);
    west_enable = 0;
    west_flush = 1;
    clk_wait(2);
    west_flush = 0;
  endtask

  // change CTRL.RUN only through CTRL writes
  task automatic test_run_control();
    logic [31:0] data;
    logic [7:0] offsets [$];

    $display("[%0d] run control", clk_cycles);
    load_program("mirror");
    reg_write(REG_MAILBOX0, 32'd0);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);

    // write bit 0 elsewhere with the cores stopped
    offsets = '{REG_ID, REG_STATUS, REG_IRQ_EN, REG_CORE_IRQ_EN, REG_ERR_IMEM, REG_ERR_DMEM, REG_INJECT_ADDR,
                REG_INJECT_DATA, REG_WEST_LENGTH, REG_WEST_READ, REG_MAILBOX1, 8'h84, 8'hC4};
    foreach (offsets[index]) reg_write(offsets[index], 32'h0000_0001);
    reg_write(REG_IRQ_EN, 32'd0);
    reg_write(REG_CORE_IRQ_EN, 32'd0);
    reg_write(REG_CTRL, 32'h0000_001E);
    reg_write(REG_CTRL, 32'd0);
    clk_wait(100);
    expect_read(REGS + 14'(REG_MAILBOX0), 32'd0, "MAILBOX0 with RUN low");
    reg_read(REG_STATUS, data);
    if (data[STATUS_MAILBOX]) fail($sformatf("STATUS %08h with RUN low", data));

    // start the copy of MAILBOX1 into MAILBOX0
    reg_write(REG_MAILBOX1, 32'h0000_0010);
    reg_write(REG_CTRL, CTRL_RUN);
    clk_wait(100);
    expect_read(REGS + 14'(REG_MAILBOX0), 32'h0000_0010, "MAILBOX0 after RUN");

    // write bit 0 low elsewhere with the cores running
    offsets = '{REG_ID, REG_STATUS, REG_IRQ_EN, REG_ERR_IMEM, REG_INJECT_ADDR, REG_INJECT_DATA, REG_WEST_LENGTH,
                REG_WEST_READ, 8'h84, 8'hC4};
    foreach (offsets[index]) reg_write(offsets[index], 32'hFFFF_FFFE);
    reg_write(REG_IRQ_EN, 32'd0);
    reg_write(REG_MAILBOX1, 32'h0000_0020);
    clk_wait(100);
    expect_read(REGS + 14'(REG_MAILBOX0), 32'h0000_0020, "MAILBOX0 after writes elsewhere");

    // stop the cores with a CTRL write
    reg_write(REG_CTRL, 32'h0000_001E);
    clk_wait(20);
    reg_write(REG_MAILBOX1, 32'h0000_0031);
    clk_wait(100);
    expect_read(REGS + 14'(REG_MAILBOX0), 32'h0000_0020, "MAILBOX0 after RUN cleared");
    reg_write(REG_CTRL, 32'd0);
    check_no_resync();
  endtask

  // test selection

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "isa";
    $display("[0] test %s, clk period %0.3f ns", test_name, clk_period_ns);

    // both domains out of reset
    rst_n = 1'b0;
    fab_rst_n = 1'b0;
    #100;
    fab_rst_n = 1'b1;
    #50;
    rst_n = 1'b1;
    fab_wait(4);
    read_id();
    $display("[%0d] ID reports %0d MAC lanes", clk_cycles, lanes);

    case (test_name)
      "workload": test_workload();
      "isa": test_isa();
      "hazards": test_hazards();
      "ecc": test_ecc();
      "load_faults": test_load_faults();
      "resync": test_resync();
      "stuck": test_stuck();
      "resets": test_resets();
      "host_wait": test_host_wait();
      "streams": test_streams();
      "east_conflict": test_east_conflict();
      "registers": test_registers();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (errors == 0) begin
      $display("[%0d] test %s passed", clk_cycles, test_name);
      $display("BENCH PASS");
    end else begin
      $display("[%0d] test %s: %0d failures", clk_cycles, test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
