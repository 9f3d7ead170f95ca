# let a one-time flip land in the WB cycle of a corrected load
s/assign inject_wait = halt_q | (load_divert & (wb_rd_q == inject_index_q));/assign inject_wait = halt_q;/
