name,figure,value
nabeul_agg,bench_cycles_per_record,8
nabeul_agg,bench_idle_end_ns,7494.06
nabeul_agg,bench_idle_start_ns,438.3
nabeul_agg,bench_quarter_cycles_per_record,32
nabeul_agg,bench_quarter_end_ns,21100.4
nabeul_agg,bench_quarter_start_ns,2284.38
nabeul_agg,bench_steady_end_ns,22058.8
nabeul_agg,bench_steady_start_ns,2302.02
nabeul_agg,cell_area_um2,11344.5
nabeul_agg,core_area_um2,33872.7
nabeul_agg,die_area_um2,34295.8
nabeul_agg,die_aspect,2
nabeul_agg,excepted_endpoints,997
nabeul_agg,exceptions,18
nabeul_agg,hold_slack_ns,0.008779
nabeul_agg,max_delays_ns,11.176
nabeul_agg,period_ns,1.176
nabeul_agg,power_mw,57.6037
nabeul_agg,setup_slack_ns,0.005014
nabeul_agg,synth_cells,69202
nabeul_agg,timed_endpoints,49749
nabeul_agg,wire_length_um,807605
