name,figure,value
taconite_ddp,bench_cycles,18003
taconite_ddp,bench_throughput_gbps,200
taconite_ddp,bench_window_end_ns,18763.8
taconite_ddp,bench_window_start_ns,329.271
taconite_ddp,cell_area_um2,26900.5
taconite_ddp,core_area_um2,79628.8
taconite_ddp,die_area_um2,82104.3
taconite_ddp,excepted_endpoints,96
taconite_ddp,exceptions,35
taconite_ddp,hold_slack_ns,-0.022919
taconite_ddp,max_delays_ns,3.304
taconite_ddp,period_ns,1.024
taconite_ddp,power_mw,202.159
taconite_ddp,setup_slack_ns,-0.038872
taconite_ddp,synth_cells,143785
taconite_ddp,timed_endpoints,133839
taconite_ddp,wire_length_um,1.50953e+06
