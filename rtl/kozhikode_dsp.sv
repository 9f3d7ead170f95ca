// Kozhikode-DSP top level

module kozhikode_dsp #(
  parameter int MAC_LANES = 1
) (
  input  logic        clk,
  input  logic        fab_clk,
  input  logic        rst_n,
  input  logic        fab_rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  output logic        irq_err,
  output logic        irq_evt,

  input  logic        west_valid,
  input  logic [31:0] west_data,
  output logic        west_ready,

  output logic        east_valid,
  output logic [31:0] east_data,
  input  logic        east_ready,

  input  logic        ahb_hsel,
  input  logic [13:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp
);

  // resets
  logic        core_rst_n;
  logic        fab_rst_sync_n;
  logic        memory_hold;
  logic        memory_idle;

  // fetch
  logic [31:0] fetch_addr_a;
  logic [31:0] fetch_addr_b;
  logic [31:0] fetch_addr_c;
  logic        fetch_req_a;
  logic        fetch_req_b;
  logic        fetch_req_c;
  logic        fetch_block;
  logic [38:0] fetch_word;

  // data requests
  logic        dreq_valid_a;
  logic        dreq_valid_b;
  logic        dreq_valid_c;
  logic        dreq_write_a;
  logic        dreq_write_b;
  logic        dreq_write_c;
  logic [13:0] dreq_addr_a;
  logic [13:0] dreq_addr_b;
  logic [13:0] dreq_addr_c;
  logic [3:0]  dreq_be_a;
  logic [3:0]  dreq_be_b;
  logic [3:0]  dreq_be_c;
  logic [31:0] dreq_wdata_a;
  logic [31:0] dreq_wdata_b;
  logic [31:0] dreq_wdata_c;
  logic        dmem_wait_a;
  logic        dmem_wait_b;
  logic        dmem_wait_c;
  logic [38:0] load_word;

  // peer results
  logic [31:0] fwd_exmem_a;
  logic [31:0] fwd_exmem_b;
  logic [31:0] fwd_exmem_c;
  logic [31:0] fwd_memwb_a;
  logic [31:0] fwd_memwb_b;
  logic [31:0] fwd_memwb_c;
  logic [36:0] rf_write_a;
  logic [36:0] rf_write_b;
  logic [36:0] rf_write_c;

  // voter flags
  logic        core_mismatch_a;
  logic        core_mismatch_b;
  logic        core_mismatch_c;
  logic [2:0]  core_minority_a;
  logic [2:0]  core_minority_b;
  logic [2:0]  core_minority_c;
  logic        imem_mismatch;
  logic [2:0]  imem_minority;
  logic        dmem_mismatch;
  logic [2:0]  dmem_minority;

  // resync
  logic        run_a;
  logic        run_b;
  logic        run_c;
  logic        fetch_run_next_a;
  logic        fetch_run_next_b;
  logic        fetch_run_next_c;
  logic        retire_a;
  logic        retire_b;
  logic        retire_c;
  logic        drained_a;
  logic        drained_b;
  logic        drained_c;
  logic [31:0] restart_pc_a;
  logic [31:0] restart_pc_b;
  logic [31:0] restart_pc_c;
  logic [63:0] state_rdata_a;
  logic [63:0] state_rdata_b;
  logic [63:0] state_rdata_c;
  logic        resync_halt;
  logic        dmem_flush;
  logic [4:0]  state_index;
  logic        state_write;
  logic [4:0]  state_write_index;
  logic [63:0] state_wdata_a;
  logic [63:0] state_wdata_b;
  logic [63:0] state_wdata_c;
  logic        restart;
  logic [31:0] restart_pc_voted;
  logic        inject_once_a;
  logic        inject_once_b;
  logic        inject_once_c;
  logic        inject_hold_a;
  logic        inject_hold_b;
  logic        inject_hold_c;
  logic [3:0]  inject_index;
  logic [4:0]  inject_bit;
  logic [2:0]  failed;
  logic        resync_start;
  logic        resync_done;
  logic        resync_busy;
  logic        fail_set;

  // host side
  logic        run_write;
  logic        run_value;
  logic        fault_once;
  logic        fault_hold;
  logic [1:0]  fault_core;
  logic [3:0]  fault_index;
  logic [4:0]  fault_bit;
  logic [2:0]  fail_clear;
  logic        core_irq;
  logic        imem_host_req;
  logic        imem_host_ack;
  logic [38:0] imem_host_rdata;
  logic        dmem_host_req;
  logic        dmem_host_ack;
  logic [38:0] dmem_host_rdata;
  logic        host_write;
  logic [9:0]  host_addr;
  logic [38:0] host_wdata;
  logic        reg_req;
  logic        reg_write;
  logic [7:2]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;

  // error events, [0] core A, [1] core B, [2] core C
  logic [2:0]  fetch_ce;
  logic [2:0]  fetch_ue;
  logic [2:0]  load_ce;
  logic [2:0]  load_ue;
  logic        imem_scrub_ce;
  logic        imem_scrub_ue;
  logic        dmem_scrub_ce;
  logic        dmem_scrub_ue;
  logic        dmem_rmw_ce;
  logic        dmem_rmw_ue;

  // memory control
  logic        imem_scrub_enable;
  logic        dmem_scrub_enable;
  logic        imem_clear_start;
  logic        imem_clear_busy;
  logic        dmem_clear_start;
  logic        dmem_clear_busy;

  // streams
  logic        west_enable;
  logic [9:0]  west_base;
  logic [10:0] west_length;
  logic [10:0] west_read;
  logic        west_ring_clear;
  logic [10:0] west_write;
  logic        west_full;
  logic        west_req;
  logic [9:0]  west_addr;
  logic [38:0] west_wdata;
  logic        west_grant;
  logic        east_enable;
  logic        east_start;
  logic [9:0]  east_start_base;
  logic [10:0] east_start_count;
  logic        east_busy;
  logic        east_queued;
  logic [10:0] east_remaining;
  logic        east_done;
  logic        east_overrun;
  logic        east_ce;
  logic        east_ue;
  logic        east_req;
  logic [9:0]  east_addr;
  logic        east_grant;
  logic [38:0] east_rdata;

  // tie off scan until the chains are stitched
  logic [7:0]  unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = 8'h00;

  // sample the core reset on clk, with the banks held idle around it
  kdsp_core_reset u_core_reset (
    .clk        (clk),
    .async_rst_n(rst_n),
    .scan_mode  (scan_mode),
    .rst_n      (core_rst_n),
    .memory_hold(memory_hold)
  );

  // Hold the banks idle in shift and around a core reset. The memories take
  // this on their scan_en input, which also opens their read-capture clock
  // gates for those cycles. Nothing uses a captured word before the next read.
  assign memory_idle = scan_en | memory_hold;

  // release the fabric reset on fab_clk
  kdsp_reset_sync u_fab_reset (
    .clk        (fab_clk),
    .async_rst_n(fab_rst_n),
    .scan_mode  (scan_mode),
    .rst_n      (fab_rst_sync_n)
  );

  // run three cores in lockstep
  dsp_core #(
    .MAC_LANES(MAC_LANES)
  ) u_core_a (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .run             (run_a),
    .fetch_run_next  (fetch_run_next_a),
    .fetch_addr      (fetch_addr_a),
    .fetch_req       (fetch_req_a),
    .fetch_block     (fetch_block),
    .fetch_word      (fetch_word),
    .dreq_valid      (dreq_valid_a),
    .dreq_write      (dreq_write_a),
    .dreq_addr       (dreq_addr_a),
    .dreq_be         (dreq_be_a),
    .dreq_wdata      (dreq_wdata_a),
    .dmem_wait       (dmem_wait_a),
    .load_word       (load_word),
    .fwd_exmem       (fwd_exmem_a),
    .fwd_memwb       (fwd_memwb_a),
    .peer0_fwd_exmem (fwd_exmem_b),
    .peer1_fwd_exmem (fwd_exmem_c),
    .peer0_fwd_memwb (fwd_memwb_b),
    .peer1_fwd_memwb (fwd_memwb_c),
    .rf_write        (rf_write_a),
    .peer0_rf_write  (rf_write_b),
    .peer1_rf_write  (rf_write_c),
    .vote_mismatch   (core_mismatch_a),
    .vote_minority   (core_minority_a),
    .retire          (retire_a),
    .fetch_ce        (fetch_ce[0]),
    .fetch_ue        (fetch_ue[0]),
    .load_ce         (load_ce[0]),
    .load_ue         (load_ue[0]),
    .irq_external    (core_irq),
    .resync_halt     (resync_halt),
    .resync_drained  (drained_a),
    .restart_pc      (restart_pc_a),
    .state_index     (state_index),
    .state_rdata     (state_rdata_a),
    .state_write     (state_write),
    .state_write_index(state_write_index),
    .state_wdata     (state_wdata_a),
    .restart         (restart),
    .restart_pc_voted(restart_pc_voted),
    .inject_once     (inject_once_a),
    .inject_hold     (inject_hold_a),
    .inject_index    (inject_index),
    .inject_bit      (inject_bit)
  );

  dsp_core #(
    .MAC_LANES(MAC_LANES)
  ) u_core_b (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .run             (run_b),
    .fetch_run_next  (fetch_run_next_b),
    .fetch_addr      (fetch_addr_b),
    .fetch_req       (fetch_req_b),
    .fetch_block     (fetch_block),
    .fetch_word      (fetch_word),
    .dreq_valid      (dreq_valid_b),
    .dreq_write      (dreq_write_b),
    .dreq_addr       (dreq_addr_b),
    .dreq_be         (dreq_be_b),
    .dreq_wdata      (dreq_wdata_b),
    .dmem_wait       (dmem_wait_b),
    .load_word       (load_word),
    .fwd_exmem       (fwd_exmem_b),
    .fwd_memwb       (fwd_memwb_b),
    .peer0_fwd_exmem (fwd_exmem_c),
    .peer1_fwd_exmem (fwd_exmem_a),
    .peer0_fwd_memwb (fwd_memwb_c),
    .peer1_fwd_memwb (fwd_memwb_a),
    .rf_write        (rf_write_b),
    .peer0_rf_write  (rf_write_c),
    .peer1_rf_write  (rf_write_a),
    .vote_mismatch   (core_mismatch_b),
    .vote_minority   (core_minority_b),
    .retire          (retire_b),
    .fetch_ce        (fetch_ce[1]),
    .fetch_ue        (fetch_ue[1]),
    .load_ce         (load_ce[1]),
    .load_ue         (load_ue[1]),
    .irq_external    (core_irq),
    .resync_halt     (resync_halt),
    .resync_drained  (drained_b),
    .restart_pc      (restart_pc_b),
    .state_index     (state_index),
    .state_rdata     (state_rdata_b),
    .state_write     (state_write),
    .state_write_index(state_write_index),
    .state_wdata     (state_wdata_b),
    .restart         (restart),
    .restart_pc_voted(restart_pc_voted),
    .inject_once     (inject_once_b),
    .inject_hold     (inject_hold_b),
    .inject_index    (inject_index),
    .inject_bit      (inject_bit)
  );

  dsp_core #(
    .MAC_LANES(MAC_LANES)
  ) u_core_c (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .run             (run_c),
    .fetch_run_next  (fetch_run_next_c),
    .fetch_addr      (fetch_addr_c),
    .fetch_req       (fetch_req_c),
    .fetch_block     (fetch_block),
    .fetch_word      (fetch_word),
    .dreq_valid      (dreq_valid_c),
    .dreq_write      (dreq_write_c),
    .dreq_addr       (dreq_addr_c),
    .dreq_be         (dreq_be_c),
    .dreq_wdata      (dreq_wdata_c),
    .dmem_wait       (dmem_wait_c),
    .load_word       (load_word),
    .fwd_exmem       (fwd_exmem_c),
    .fwd_memwb       (fwd_memwb_c),
    .peer0_fwd_exmem (fwd_exmem_a),
    .peer1_fwd_exmem (fwd_exmem_b),
    .peer0_fwd_memwb (fwd_memwb_a),
    .peer1_fwd_memwb (fwd_memwb_b),
    .rf_write        (rf_write_c),
    .peer0_rf_write  (rf_write_a),
    .peer1_rf_write  (rf_write_b),
    .vote_mismatch   (core_mismatch_c),
    .vote_minority   (core_minority_c),
    .retire          (retire_c),
    .fetch_ce        (fetch_ce[2]),
    .fetch_ue        (fetch_ue[2]),
    .load_ce         (load_ce[2]),
    .load_ue         (load_ue[2]),
    .irq_external    (core_irq),
    .resync_halt     (resync_halt),
    .resync_drained  (drained_c),
    .restart_pc      (restart_pc_c),
    .state_index     (state_index),
    .state_rdata     (state_rdata_c),
    .state_write     (state_write),
    .state_write_index(state_write_index),
    .state_wdata     (state_wdata_c),
    .restart         (restart),
    .restart_pc_voted(restart_pc_voted),
    .inject_once     (inject_once_c),
    .inject_hold     (inject_hold_c),
    .inject_index    (inject_index),
    .inject_bit      (inject_bit)
  );

  // vote fetches and serve IMEM
  kdsp_imem u_imem (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (memory_idle),
    .fetch_addr_a (fetch_addr_a),
    .fetch_addr_b (fetch_addr_b),
    .fetch_addr_c (fetch_addr_c),
    .fetch_req_a  (fetch_req_a),
    .fetch_req_b  (fetch_req_b),
    .fetch_req_c  (fetch_req_c),
    .fetch_block  (fetch_block),
    .fetch_word   (fetch_word),
    .vote_mismatch(imem_mismatch),
    .vote_minority(imem_minority),
    .host_req     (imem_host_req),
    .host_write   (host_write),
    .host_addr    (host_addr),
    .host_wdata   (host_wdata),
    .host_ack     (imem_host_ack),
    .host_rdata   (imem_host_rdata),
    .scrub_enable (imem_scrub_enable),
    .clear_start  (imem_clear_start),
    .clear_busy   (imem_clear_busy),
    .scrub_ce     (imem_scrub_ce),
    .scrub_ue     (imem_scrub_ue)
  );

  // vote requests and serve DMEM
  kdsp_dmem u_dmem (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (memory_idle),
    .dreq_valid_a (dreq_valid_a),
    .dreq_valid_b (dreq_valid_b),
    .dreq_valid_c (dreq_valid_c),
    .dreq_write_a (dreq_write_a),
    .dreq_write_b (dreq_write_b),
    .dreq_write_c (dreq_write_c),
    .dreq_addr_a  (dreq_addr_a),
    .dreq_addr_b  (dreq_addr_b),
    .dreq_addr_c  (dreq_addr_c),
    .dreq_be_a    (dreq_be_a),
    .dreq_be_b    (dreq_be_b),
    .dreq_be_c    (dreq_be_c),
    .dreq_wdata_a (dreq_wdata_a),
    .dreq_wdata_b (dreq_wdata_b),
    .dreq_wdata_c (dreq_wdata_c),
    .dmem_wait_a  (dmem_wait_a),
    .dmem_wait_b  (dmem_wait_b),
    .dmem_wait_c  (dmem_wait_c),
    .load_word    (load_word),
    .vote_mismatch(dmem_mismatch),
    .vote_minority(dmem_minority),
    .flush        (dmem_flush),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .west_req     (west_req),
    .west_addr    (west_addr),
    .west_wdata   (west_wdata),
    .west_grant   (west_grant),
    .east_req     (east_req),
    .east_addr    (east_addr),
    .east_grant   (east_grant),
    .east_rdata   (east_rdata),
    .host_req     (dmem_host_req),
    .host_write   (host_write),
    .host_addr    (host_addr),
    .host_wdata   (host_wdata),
    .host_ack     (dmem_host_ack),
    .host_rdata   (dmem_host_rdata),
    .scrub_enable (dmem_scrub_enable),
    .clear_start  (dmem_clear_start),
    .clear_busy   (dmem_clear_busy),
    .scrub_ce     (dmem_scrub_ce),
    .scrub_ue     (dmem_scrub_ue),
    .rmw_ce       (dmem_rmw_ce),
    .rmw_ue       (dmem_rmw_ue)
  );

  // resync the cores and hold run control
  kdsp_resync u_resync (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .core_a_mismatch (core_mismatch_a),
    .core_a_minority (core_minority_a),
    .core_b_mismatch (core_mismatch_b),
    .core_b_minority (core_minority_b),
    .core_c_mismatch (core_mismatch_c),
    .core_c_minority (core_minority_c),
    .imem_mismatch   (imem_mismatch),
    .imem_minority   (imem_minority),
    .dmem_mismatch   (dmem_mismatch),
    .dmem_minority   (dmem_minority),
    .retire_a        (retire_a),
    .retire_b        (retire_b),
    .retire_c        (retire_c),
    .drained_a       (drained_a),
    .drained_b       (drained_b),
    .drained_c       (drained_c),
    .restart_pc_a    (restart_pc_a),
    .restart_pc_b    (restart_pc_b),
    .restart_pc_c    (restart_pc_c),
    .state_rdata_a   (state_rdata_a),
    .state_rdata_b   (state_rdata_b),
    .state_rdata_c   (state_rdata_c),
    .run_write       (run_write),
    .run_value       (run_value),
    .fault_once      (fault_once),
    .fault_hold      (fault_hold),
    .fault_core      (fault_core),
    .fault_index     (fault_index),
    .fault_bit       (fault_bit),
    .fail_clear      (fail_clear),
    .run_a           (run_a),
    .run_b           (run_b),
    .run_c           (run_c),
    .fetch_run_next_a(fetch_run_next_a),
    .fetch_run_next_b(fetch_run_next_b),
    .fetch_run_next_c(fetch_run_next_c),
    .resync_halt     (resync_halt),
    .dmem_flush      (dmem_flush),
    .state_index     (state_index),
    .state_write     (state_write),
    .state_write_index(state_write_index),
    .state_wdata_a   (state_wdata_a),
    .state_wdata_b   (state_wdata_b),
    .state_wdata_c   (state_wdata_c),
    .restart         (restart),
    .restart_pc_voted(restart_pc_voted),
    .inject_once_a   (inject_once_a),
    .inject_once_b   (inject_once_b),
    .inject_once_c   (inject_once_c),
    .inject_hold_a   (inject_hold_a),
    .inject_hold_b   (inject_hold_b),
    .inject_hold_c   (inject_hold_c),
    .inject_index    (inject_index),
    .inject_bit      (inject_bit),
    .failed          (failed),
    .resync_start    (resync_start),
    .resync_done     (resync_done),
    .fail_set        (fail_set),
    .busy            (resync_busy)
  );

  // write the west stream into DMEM
  kdsp_west u_west (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .west_valid (west_valid),
    .west_data  (west_data),
    .west_ready (west_ready),
    .enable     (west_enable),
    .ring_base  (west_base),
    .ring_length(west_length),
    .ring_read  (west_read),
    .ring_clear (west_ring_clear),
    .ring_write (west_write),
    .ring_full  (west_full),
    .west_req   (west_req),
    .west_addr  (west_addr),
    .west_wdata (west_wdata),
    .west_grant (west_grant)
  );

  // read the east stream out of DMEM
  kdsp_east u_east (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .east_valid (east_valid),
    .east_data  (east_data),
    .east_ready (east_ready),
    .enable     (east_enable),
    .start      (east_start),
    .start_base (east_start_base),
    .start_count(east_start_count),
    .busy       (east_busy),
    .queued     (east_queued),
    .remaining  (east_remaining),
    .done       (east_done),
    .overrun    (east_overrun),
    .ce         (east_ce),
    .ue         (east_ue),
    .east_req   (east_req),
    .east_addr  (east_addr),
    .east_grant (east_grant),
    .east_rdata (east_rdata)
  );

  // bridge AHB-Lite to the registers and memories
  kdsp_host #(
    .MAC_LANES(MAC_LANES)
  ) u_host (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .fab_clk          (fab_clk),
    .fab_rst_n        (fab_rst_sync_n),
    .scan_en          (scan_en),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .irq_err          (irq_err),
    .irq_evt          (irq_evt),
    .imem_host_req    (imem_host_req),
    .imem_host_ack    (imem_host_ack),
    .imem_host_rdata  (imem_host_rdata),
    .dmem_host_req    (dmem_host_req),
    .dmem_host_ack    (dmem_host_ack),
    .dmem_host_rdata  (dmem_host_rdata),
    .host_write       (host_write),
    .host_addr        (host_addr),
    .host_wdata       (host_wdata),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .fetch_ce         (fetch_ce),
    .fetch_ue         (fetch_ue),
    .load_ce          (load_ce),
    .load_ue          (load_ue),
    .imem_scrub_ce    (imem_scrub_ce),
    .imem_scrub_ue    (imem_scrub_ue),
    .dmem_scrub_ce    (dmem_scrub_ce),
    .dmem_scrub_ue    (dmem_scrub_ue),
    .dmem_rmw_ce      (dmem_rmw_ce),
    .dmem_rmw_ue      (dmem_rmw_ue),
    .east_ce          (east_ce),
    .east_ue          (east_ue),
    .resync_start     (resync_start),
    .resync_done      (resync_done),
    .resync_busy      (resync_busy),
    .fail_set         (fail_set),
    .failed           (failed),
    .fail_clear       (fail_clear),
    .fault_once       (fault_once),
    .fault_hold       (fault_hold),
    .fault_core       (fault_core),
    .fault_index      (fault_index),
    .fault_bit        (fault_bit),
    .imem_clear_start (imem_clear_start),
    .imem_clear_busy  (imem_clear_busy),
    .dmem_clear_start (dmem_clear_start),
    .dmem_clear_busy  (dmem_clear_busy),
    .run_write        (run_write),
    .run_value        (run_value),
    .imem_scrub_enable(imem_scrub_enable),
    .dmem_scrub_enable(dmem_scrub_enable),
    .west_enable      (west_enable),
    .east_enable      (east_enable),
    .core_irq         (core_irq),
    .west_base        (west_base),
    .west_length      (west_length),
    .west_read        (west_read),
    .west_ring_clear  (west_ring_clear),
    .west_write       (west_write),
    .west_full        (west_full),
    .east_start       (east_start),
    .east_start_base  (east_start_base),
    .east_start_count (east_start_count),
    .east_busy        (east_busy),
    .east_queued      (east_queued),
    .east_remaining   (east_remaining),
    .east_done        (east_done),
    .east_overrun     (east_overrun)
  );

endmodule
