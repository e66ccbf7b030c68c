name,figure,value
tully_tlp,bench_completion_latency_cycles,10
tully_tlp,bench_cycles_per_four_writes,18.46
tully_tlp,bench_posted_latency_cycles,11
tully_tlp,cell_area_um2,33742.6
tully_tlp,core_area_um2,71524.7
tully_tlp,die_area_um2,74906.8
tully_tlp,die_aspect,1.30955
tully_tlp,excepted_endpoints,1318
tully_tlp,exceptions,10
tully_tlp,hold_slack_ns,-0.007666
tully_tlp,max_delays_ns,1
tully_tlp,period_ns,1
tully_tlp,power_mw,162.282
tully_tlp,setup_slack_ns,-0.013751
tully_tlp,synth_cells,187522
tully_tlp,timed_endpoints,177545
tully_tlp,wire_length_um,1.93669e+06
