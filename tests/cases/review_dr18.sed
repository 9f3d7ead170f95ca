# divert every load to the pending register, clean ones too
s/& wb_rd_write_q & load_error & ~fault_write_q;/\& wb_rd_write_q \& ~fault_write_q;/
