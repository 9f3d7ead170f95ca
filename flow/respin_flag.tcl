# Respin: scrubbers' uncorrectable flag

source flow/respin_common.tcl
load_design $build/6_1_east.odb

# Patch the host's register block, after which the whole netlist must match the respin's
respin_change respin_flag u_host/u_regs/ 1

save_stage 6_2_flag
