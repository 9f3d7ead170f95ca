include = ["signoff/kozhikode_dsp.limits.toml", "signoff/kozhikode_dsp.power.toml"]

patience = 4
design = "$build/respin/src/design.json"

# The build folder, as make's BUILD
[vars]
build = "build"

# Both test pins low
[[mode]]
name = "func"
sdc = ["constraints/kozhikode_dsp.sdc"]

# scan_mode high bypasses the reset synchronizers, scan_en low loads functional data
[[mode]]
name = "capture"
sdc = ["constraints/kozhikode_dsp.sdc"]

# Both test pins high, 40 ns on both clock pins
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
