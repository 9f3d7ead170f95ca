# Detailed placement

source flow/common.tcl
load_design $build/3_4_repair.odb

clear_fences
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

save_stage 3_5_detail
