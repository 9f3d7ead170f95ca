include = ["signoff/kozhikode_dsp.limits.toml", "signoff/kozhikode_dsp.power.toml"]

# About 96,000 instances with fill, so each tool gets four times its usual time
patience = 4
design = "design.json"

# The build folder, as make's BUILD
[vars]
build = "build"

[files]
synth = "$build/flow/results/ihp-sg13g2/kozhikode_dsp/base/1_2_yosys.v"
odb = "$build/flow/final.odb"
gds = "$build/flow/final.gds"

# Both test pins low
[[mode]]
name = "func"
sdc = ["constraints/kozhikode_dsp.sdc"]

# scan_mode high bypasses the reset synchronizers, scan_en low loads functional data
[[mode]]
name = "capture"
sdc = ["constraints/kozhikode_dsp.sdc"]

# scan_mode high, scan_en free and timed against its budget, 40 ns on both clock pins
[[mode]]
name = "shift"
sdc = ["constraints/kozhikode_dsp.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after synthesis, and the chains are stitched after placement"

# HTRANS[0] tells SEQ from NONSEQ, and the slave takes both alike (interface specification, section AHB-Lite port)
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "a transfer is any NONSEQ or SEQ, which HTRANS[1] alone marks; IDLE and BUSY are ignored"

# Crossings of the host port (specification, section Host port): a four-phase handshake on levels
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_pin_sync.stage1_q"]
modes = ["func"]
reason = "core reset pin, sampled on clk by a two-flop synchronizer in both directions"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_fab_reset.stage1_q", "u_fab_reset.stage2_q"]
modes = ["func"]
reason = "fabric reset pin, asserted at once and released through a two-flop synchronizer on fab_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_host.u_ahb.cross_req", "u_fab_reset.stage2_q"]
to = ["u_host.u_regs.u_request_sync.stage1_q"]
reason = "the request level and the fabric domain's synchronized reset, each through two flops on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.reset_n_q", "u_host.u_regs.core_ready", "u_host.u_regs.cross_ack"]
to = ["u_host.u_ahb.u_handshake_sync.stage1_q"]
reason = "the core domain's synchronized reset, its ready level and the acknowledge level, each through two flops on fab_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_host.u_regs.irq_err_level", "u_host.u_regs.irq_evt_level"]
to = ["u_host.u_ahb.u_irq_sync.stage1_q"]
reason = "interrupt levels, each through two flops on fab_clk"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_ahb.cross_addr", "u_host.u_ahb.cross_write", "u_host.u_ahb.cross_wdata"]
reason = "held from before the request level rises until the acknowledge returns; the core side copies them once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_regs.cross_rdata"]
to = ["u_host.u_ahb.ahb_hrdata"]
reason = "held from before the acknowledge level rises until the request falls; the AHB side takes it on the synchronized acknowledge"
