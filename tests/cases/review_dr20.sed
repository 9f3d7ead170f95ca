# hold the restart PC in a single register
s/kdsp_tmr_reg #(.WIDTH(30)) u_restart_pc (/review_single_reg #(.WIDTH(30)) u_restart_pc (/
