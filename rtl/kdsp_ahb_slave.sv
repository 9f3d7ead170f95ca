// AHB-Lite slave on the fabric clock

module kdsp_ahb_slave (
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

  // request to the core domain
  output logic        cross_req,
  output logic        cross_write,
  output logic [13:2] cross_addr,
  output logic [31:0] cross_wdata,

  // levels from the core domain
  input  logic        core_rst_level_n,
  input  logic        core_ready,
  input  logic        cross_ack,
  input  logic [31:0] cross_rdata,
  input  logic        core_irq_err,
  input  logic        core_irq_evt,

  output logic        irq_err,
  output logic        irq_evt
);

  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;

  // response states, encoded as {hresp, hreadyout}
  localparam logic [1:0] STATE_IDLE = 2'b01;
  localparam logic [1:0] STATE_WAIT = 2'b00;
  localparam logic [1:0] STATE_ERROR_FIRST = 2'b10;
  localparam logic [1:0] STATE_ERROR_SECOND = 2'b11;

  logic [1:0]  state_q;
  logic [1:0]  state_next;
  logic [1:0]  settle_q;
  logic        req_q;
  logic        req_next;
  logic        write_q;
  logic [13:2] addr_q;
  logic [31:0] wdata_q;
  logic [31:0] rdata_q;
  logic        addr_clk;
  logic        wdata_clk;
  logic        rdata_clk;
  logic        irq_err_q;
  logic        irq_evt_q;

  logic        core_up_sync;
  logic        core_ready_sync;
  logic        ack_sync;
  logic        irq_err_sync;
  logic        irq_evt_sync;

  logic        settled;
  logic        core_in_reset;
  logic        core_not_ready;
  logic        can_launch;
  logic        address_phase;
  logic        transfer_legal;
  logic        accept;
  logic        launch;
  logic        finish;

  // synchronize the core-domain handshake levels
  kdsp_sync #(
    .WIDTH(3)
  ) u_handshake_sync (
    .clk     (fab_clk),
    .rst_n   (fab_rst_n),
    .async_in({core_rst_level_n, core_ready, cross_ack}),
    .sync_out({core_up_sync, core_ready_sync, ack_sync})
  );

  // synchronize the interrupt levels
  kdsp_sync #(
    .WIDTH(2)
  ) u_irq_sync (
    .clk     (fab_clk),
    .rst_n   (fab_rst_n),
    .async_in({core_irq_err, core_irq_evt}),
    .sync_out({irq_err_sync, irq_evt_sync})
  );

  // Ignore the synchronized levels for two edges after reset. Until then
  // they show their reset value, which would read as a core domain in reset.
  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      settle_q <= 2'b00;
    end else begin
      settle_q <= {settle_q[0], 1'b1};
    end
  end

  assign settled = settle_q[1];

  // core side state as seen here
  assign core_in_reset = settled & ~core_up_sync;
  assign core_not_ready = settled & ~core_ready_sync;
  assign can_launch = settled & core_up_sync & core_ready_sync & ~ack_sync;

  // Gate the address phase with the reset level as well. The held address
  // must not move during reset while the core side may still copy it.
  assign address_phase = ahb_hsel
                       & ((ahb_htrans == HTRANS_NONSEQ) | (ahb_htrans == HTRANS_SEQ))
                       & ahb_hready
                       & fab_rst_n;

  // word transfers inside the map only
  assign transfer_legal = (ahb_hsize == 3'b010)
                        & (ahb_haddr[1:0] == 2'b00)
                        & (~ahb_haddr[13] | (ahb_haddr[12:8] == 5'h00));

  // response state machine
  always_comb begin
    state_next = state_q;
    req_next = req_q;
    accept = 1'b0;
    launch = 1'b0;
    finish = 1'b0;
    case (state_q)
      STATE_IDLE, STATE_ERROR_SECOND: begin
        state_next = STATE_IDLE;
        if (address_phase) begin
          if (!transfer_legal || core_in_reset) begin
            state_next = STATE_ERROR_FIRST;
          end else begin
            state_next = STATE_WAIT;
            accept = 1'b1;
            if (!ahb_hwrite && can_launch) begin
              req_next = 1'b1;
            end
          end
        end
      end
      STATE_WAIT: begin
        if (req_q && ack_sync) begin
          state_next = STATE_IDLE;
          req_next = 1'b0;
          finish = 1'b1;
        end else if (core_in_reset || (req_q && core_not_ready)) begin
          state_next = STATE_ERROR_FIRST;
          req_next = 1'b0;
        end else if (!req_q && can_launch) begin
          req_next = 1'b1;
          launch = 1'b1;
        end
      end
      STATE_ERROR_FIRST: begin
        state_next = STATE_ERROR_SECOND;
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      state_q <= STATE_IDLE;
      req_q <= 1'b0;
    end else begin
      state_q <= state_next;
      req_q <= req_next;
    end
  end

  // Hold address and data without reset. A request may already be on its
  // way to the core side when the fabric reset is asserted.
  kdsp_clock_gate u_addr_gate (
    .clk        (fab_clk),
    .enable     (accept),
    .test_enable(scan_en),
    .gated_clk  (addr_clk)
  );

  kdsp_clock_gate u_wdata_gate (
    .clk        (fab_clk),
    .enable     (launch),
    .test_enable(scan_en),
    .gated_clk  (wdata_clk)
  );

  always_ff @(posedge addr_clk) begin
    write_q <= ahb_hwrite;
    addr_q <= ahb_haddr[13:2];
  end

  always_ff @(posedge wdata_clk) begin
    wdata_q <= ahb_hwdata;
  end

  // capture read data when the acknowledge arrives
  kdsp_clock_gate u_rdata_gate (
    .clk        (fab_clk),
    .enable     (finish & ~write_q),
    .test_enable(scan_en),
    .gated_clk  (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      rdata_q <= 32'h0000_0000;
    end else begin
      rdata_q <= cross_rdata;
    end
  end

  // register the interrupts
  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      irq_err_q <= 1'b0;
      irq_evt_q <= 1'b0;
    end else begin
      irq_err_q <= irq_err_sync;
      irq_evt_q <= irq_evt_sync;
    end
  end

  assign ahb_hreadyout = state_q[0];
  assign ahb_hresp = state_q[1];
  assign ahb_hrdata = rdata_q;

  assign cross_req = req_q;
  assign cross_write = write_q;
  assign cross_addr = addr_q;
  assign cross_wdata = wdata_q;

  assign irq_err = irq_err_q;
  assign irq_evt = irq_evt_q;

endmodule
