# Respin: east stream ahead of core loads

source flow/respin_common.tcl
load_design $::env(RESPIN_START)

# Patch the four DMEM bank arbiters
respin_change respin_east u_dmem/ 0

save_stage 6_1_east
