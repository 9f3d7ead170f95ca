{
  "top": "kozhikode_dsp",
  "files": [
    "rtl/kdsp_secded_enc.sv",
    "rtl/kdsp_secded_dec.sv",
    "rtl/kdsp_vote.sv",
    "rtl/kdsp_sync.sv",
    "rtl/kdsp_reset_sync.sv",
    "rtl/kdsp_core_reset.sv",
    "rtl/kdsp_clock_gate.sv",
    "rtl/kdsp_tmr_reg.sv",
    "rtl/kdsp_sram_bank.sv",
    "rtl/kdsp_scrubber.sv",
    "rtl/dsp_core_address.sv",
    "rtl/dsp_core_alu.sv",
    "rtl/dsp_core_csr.sv",
    "rtl/dsp_core_decode.sv",
    "rtl/dsp_core_fetch.sv",
    "rtl/dsp_core_hazard.sv",
    "rtl/dsp_core_load_align.sv",
    "rtl/dsp_core_mac_lane.sv",
    "rtl/dsp_core_multiplier.sv",
    "rtl/dsp_core_product.sv",
    "rtl/dsp_core_regfile.sv",
    "rtl/dsp_core.sv",
    "rtl/kdsp_imem.sv",
    "rtl/kdsp_dmem_arbiter.sv",
    "rtl/kdsp_dmem_request.sv",
    "rtl/kdsp_dmem_rmw.sv",
    "rtl/kdsp_dmem.sv",
    "rtl/kdsp_resync.sv",
    "rtl/kdsp_west.sv",
    "rtl/kdsp_east.sv",
    "rtl/kdsp_host_counter.sv",
    "rtl/kdsp_regs.sv",
    "rtl/kdsp_ahb_slave.sv",
    "rtl/kdsp_host.sv",
    "rtl/kozhikode_dsp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.407,
      "target_ns": 7.407
    },
    {
      "port": "fab_clk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kdsp_tb",
    "files": [
      "model/kdsp_model.sv",
      "tb/kdsp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload.hex",
      "tests/cases/isa.hex",
      "tests/cases/hazards.hex",
      "tests/cases/ecc.hex",
      "tests/cases/resync.hex",
      "tests/cases/pipe.hex",
      "tests/cases/drain.hex",
      "tests/cases/conflict.hex",
      "tests/cases/latency.hex",
      "tests/cases/mirror.hex",
      "tests/cases/fetch.hex",
      "tests/cases/faults.hex",
      "tests/cases/scrub.hex",
      "tests/cases/redirect.hex",
      "tests/cases/irq.hex",
      "tests/cases/receive.hex",
      "tests/cases/csr_upset.hex",
      "tests/cases/restart.hex"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=isa",
      "+test=hazards",
      "+test=ecc",
      "+test=resync",
      "+test=stuck",
      "+test=resets",
      "+test=host_wait",
      "+test=streams",
      "+test=east_conflict",
      "+test=registers",
      "+test=load_faults"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kdsp_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/kozhikode_dsp.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
