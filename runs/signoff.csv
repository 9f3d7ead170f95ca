name,figure,value
kozhikode_dsp,bench_cycles,9122
kozhikode_dsp,bench_east_first_word_cycles,5
kozhikode_dsp,bench_east_words_per_cycle,1
kozhikode_dsp,bench_issue_per_cycle,1
kozhikode_dsp,bench_mac_lanes,1
kozhikode_dsp,bench_mac_per_cycle,0.9961
kozhikode_dsp,bench_resync_cycles,33
kozhikode_dsp,bench_west_readable_cycles,3
kozhikode_dsp,bench_west_words_per_cycle,1
kozhikode_dsp,cell_area_um2,1.39233e+06
kozhikode_dsp,core_area_um2,3.20874e+06
kozhikode_dsp,die_area_um2,3.37078e+06
kozhikode_dsp,excepted_endpoints,9157
kozhikode_dsp,exceptions,12
kozhikode_dsp,hold_slack_ns,-0.088019
kozhikode_dsp,mac_per_lane_cycle,0.9961
kozhikode_dsp,max_delays_ns,7.407
kozhikode_dsp,period_ns,7.407
kozhikode_dsp,power_mw,38.3207
kozhikode_dsp,setup_slack_ns,-1.65707
kozhikode_dsp,synth_cells,73392
kozhikode_dsp,timed_endpoints,60601
kozhikode_dsp,wire_length_um,7.04214e+06
kozhikode_dsp_respin,bench_cycles,9122
kozhikode_dsp_respin,bench_east_first_word_cycles,5
kozhikode_dsp_respin,bench_east_words_per_cycle,1
kozhikode_dsp_respin,bench_issue_per_cycle,1
kozhikode_dsp_respin,bench_mac_lanes,1
kozhikode_dsp_respin,bench_mac_per_cycle,0.9961
kozhikode_dsp_respin,bench_resync_cycles,33
kozhikode_dsp_respin,bench_west_readable_cycles,3
kozhikode_dsp_respin,bench_west_words_per_cycle,1
kozhikode_dsp_respin,cell_area_um2,1.39233e+06
kozhikode_dsp_respin,core_area_um2,3.20874e+06
kozhikode_dsp_respin,die_area_um2,3.37078e+06
kozhikode_dsp_respin,excepted_endpoints,9157
kozhikode_dsp_respin,exceptions,12
kozhikode_dsp_respin,hold_slack_ns,-0.086783
kozhikode_dsp_respin,mac_per_lane_cycle,0.9961
kozhikode_dsp_respin,max_delays_ns,7.407
kozhikode_dsp_respin,period_ns,7.407
kozhikode_dsp_respin,power_mw,38.3219
kozhikode_dsp_respin,setup_slack_ns,-3.21595
kozhikode_dsp_respin,synth_cells,73247
kozhikode_dsp_respin,timed_endpoints,60609
kozhikode_dsp_respin,wire_length_um,7.04941e+06
