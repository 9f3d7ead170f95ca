# Kept hierarchy and registers

# Keep the units of the top level, the cores, the SRAM banks and the voted state registers as modules of their own
setattr -mod -set keep_hierarchy 1 kozhikode_dsp/c:* %M
setattr -mod -set keep_hierarchy 1 {dsp_core$*} {kdsp_sram_bank$*} {kdsp_tmr_reg$*}

# Keep the DMEM bank arbiters and the host's register block, whose decisions and status bits the respin changes by
# a metal-only ECO. Flattened, their grants and write strobes have no net of their own to patch.
setattr -mod -set keep_hierarchy 1 {kdsp_dmem_arbiter$*} {kdsp_regs$*}

# Keep every register whose variable the RTL marks keep. A keep on the variable alone does not stop opt_merge from
# folding the three copies of a voted register, which share one input, into one flop.
setattr -set keep 1 w:* a:keep %i %ci1 {t:$*dff*} %i

# Keep every register in the RTL's own encoding. Yosys's FSM pass recoded each core's 4-bit ex_csr_index_q as 13
# one-hot flops, and the sign-off's comparison of the netlist with the RTL then found no partner for them and 966
# registers that it could not match.
setattr -set fsm_encoding {"none"} w:*
