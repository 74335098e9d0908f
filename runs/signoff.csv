name,figure,value
cseq_chan,aspect_ratio,1.98244
cseq_chan,bench_col_latency_max,10
cseq_chan,bench_col_per_kcycle,8000
cseq_chan,bench_idle_end_ns,4633
cseq_chan,bench_idle_start_ns,185
cseq_chan,bench_load_end_ns,10801
cseq_chan,bench_load_start_ns,1691
cseq_chan,cell_area_um2,3748.17
cseq_chan,core_area_um2,6580.68
cseq_chan,die_area_um2,6767.72
cseq_chan,excepted_endpoints,5092
cseq_chan,exceptions,14
cseq_chan,hold_slack_ns,0.01423
cseq_chan,max_delays_ns,1.111
cseq_chan,period_ns,1.111
cseq_chan,power_mw,8.29351
cseq_chan,setup_slack_ns,0.072544
cseq_chan,synth_cells,22211
cseq_chan,timed_endpoints,19482
cseq_chan,wire_length_um,122251
cseq_top,bench_col_latency_max,10
cseq_top,bench_col_per_kcycle,8000
cseq_top,bench_idle_end_ns,4633
cseq_top,bench_idle_start_ns,185
cseq_top,bench_load_end_ns,10801
cseq_top,bench_load_start_ns,1691
cseq_top,cell_area_um2,7736.44
cseq_top,core_area_um2,95990.1
cseq_top,die_area_um2,95990.1
cseq_top,excepted_endpoints,64
cseq_top,exceptions,12
cseq_top,hold_slack_ns,-0.258186
cseq_top,max_delays_ns,1.111
cseq_top,period_ns,1.111
cseq_top,power_mw,164.902
cseq_top,setup_slack_ns,0.030874
cseq_top,synth_cells,36409
cseq_top,timed_endpoints,41268
cseq_top,wire_length_um,463244
