# Kept hierarchy and registers

# Keep the units of the top level, the cores, the SRAM banks and the voted state registers as modules of their own
setattr -mod -set keep_hierarchy 1 kozhikode_dsp/c:* %M
setattr -mod -set keep_hierarchy 1 {dsp_core$*} {kdsp_sram_bank$*} {kdsp_tmr_reg$*}

# Keep every register whose variable the RTL marks keep. A keep on the variable alone does not stop opt_merge from
# folding the three copies of a voted register, which share one input, into one flop.
setattr -set keep 1 w:* a:keep %i %ci1 {t:$*dff*} %i
