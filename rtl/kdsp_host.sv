// Host port

module kdsp_host #(
  parameter int MAC_LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        scan_en,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [13:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        irq_err,
  output logic        irq_evt,

  // host access to IMEM and DMEM
  output logic        imem_host_req,
  input  logic        imem_host_ack,
  input  logic [38:0] imem_host_rdata,
  output logic        dmem_host_req,
  input  logic        dmem_host_ack,
  input  logic [38:0] dmem_host_rdata,
  output logic        host_write,
  output logic [9:0]  host_addr,
  output logic [38:0] host_wdata,

  // core register port through DMEM
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:2]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // error pulses, [0] core A, [1] core B, [2] core C
  input  logic [2:0]  fetch_ce,
  input  logic [2:0]  fetch_ue,
  input  logic [2:0]  load_ce,
  input  logic [2:0]  load_ue,
  input  logic        imem_scrub_ce,
  input  logic        imem_scrub_ue,
  input  logic        dmem_scrub_ce,
  input  logic        dmem_scrub_ue,
  input  logic        dmem_rmw_ce,
  input  logic        dmem_rmw_ue,
  input  logic        east_ce,
  input  logic        east_ue,

  // resync controller
  input  logic        resync_start,
  input  logic        resync_done,
  input  logic        resync_busy,
  input  logic        fail_set,
  input  logic [2:0]  failed,
  output logic [2:0]  fail_clear,
  output logic        fault_once,
  output logic        fault_hold,
  output logic [1:0]  fault_core,
  output logic [3:0]  fault_index,
  output logic [4:0]  fault_bit,

  // memory clear
  output logic        imem_clear_start,
  input  logic        imem_clear_busy,
  output logic        dmem_clear_start,
  input  logic        dmem_clear_busy,

  // control
  output logic        run_write,
  output logic        run_value,
  output logic        imem_scrub_enable,
  output logic        dmem_scrub_enable,
  output logic        west_enable,
  output logic        east_enable,
  output logic        core_irq,

  // west stream
  output logic [9:0]  west_base,
  output logic [10:0] west_length,
  output logic [10:0] west_read,
  output logic        west_ring_clear,
  input  logic [10:0] west_write,
  input  logic        west_full,

  // east stream
  output logic        east_start,
  output logic [9:0]  east_start_base,
  output logic [10:0] east_start_count,
  input  logic        east_busy,
  input  logic        east_queued,
  input  logic [10:0] east_remaining,
  input  logic        east_done,
  input  logic        east_overrun
);

  logic        cross_req;
  logic        cross_write;
  logic [13:2] cross_addr;
  logic [31:0] cross_wdata;
  logic        core_ready;
  logic        cross_ack;
  logic [31:0] cross_rdata;
  logic        irq_err_level;
  logic        irq_evt_level;

  // fabric side
  kdsp_ahb_slave u_ahb (
    .fab_clk         (fab_clk),
    .fab_rst_n       (fab_rst_n),
    .scan_en         (scan_en),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .cross_req       (cross_req),
    .cross_write     (cross_write),
    .cross_addr      (cross_addr),
    .cross_wdata     (cross_wdata),
    .core_rst_level_n(rst_n),
    .core_ready      (core_ready),
    .cross_ack       (cross_ack),
    .cross_rdata     (cross_rdata),
    .core_irq_err    (irq_err_level),
    .core_irq_evt    (irq_evt_level),
    .irq_err         (irq_err),
    .irq_evt         (irq_evt)
  );

  // core side
  kdsp_regs #(
    .MAC_LANES(MAC_LANES)
  ) u_regs (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .cross_req        (cross_req),
    .cross_write      (cross_write),
    .cross_addr       (cross_addr),
    .cross_wdata      (cross_wdata),
    .fab_rst_level_n  (fab_rst_n),
    .core_ready       (core_ready),
    .cross_ack        (cross_ack),
    .cross_rdata      (cross_rdata),
    .irq_err_level    (irq_err_level),
    .irq_evt_level    (irq_evt_level),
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
