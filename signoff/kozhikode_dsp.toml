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

# Both test pins high, 40 ns on both clock pins
[[mode]]
name = "shift"
sdc = ["constraints/kozhikode_dsp.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after synthesis, and the chains are stitched after placement"
