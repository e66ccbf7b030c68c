name,figure,value
tully_tlp,bench_completion_latency_cycles,10
tully_tlp,bench_cycles_per_four_writes,18.46
tully_tlp,bench_posted_latency_cycles,11
tully_tlp,cell_area_um2,32713.9
tully_tlp,core_area_um2,71442.5
tully_tlp,die_area_um2,74822.2
tully_tlp,excepted_endpoints,1310
tully_tlp,exceptions,10
tully_tlp,hold_slack_ns,-0.169845
tully_tlp,max_delays_ns,1
tully_tlp,period_ns,1
tully_tlp,power_mw,159.369
tully_tlp,setup_slack_ns,-0.096007
tully_tlp,synth_cells,184351
tully_tlp,timed_endpoints,174633
tully_tlp,wire_length_um,1.82332e+06
