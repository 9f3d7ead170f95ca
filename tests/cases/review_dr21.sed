# let a waiting one-time flip land during a resync
s/assign inject_wait = halt_q | (load_divert & (wb_rd_q == inject_index_q));/assign inject_wait = load_divert \& (wb_rd_q == inject_index_q);/
