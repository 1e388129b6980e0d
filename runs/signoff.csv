name,figure,value
lra,bench_cycles_per_event,8
lra,bench_release_latency_cycles,5
lra,cell_area_um2,616515
lra,core_area_um2,7.38892e+06
lra,die_area_um2,7.53173e+06
lra,excepted_endpoints,0
lra,exceptions,2
lra,hold_slack_ns,-0.046504
lra,period_ns,12.475
lra,power_mw,241.633
lra,setup_slack_ns,-3.8416
lra,synth_cells,42905
lra,timed_endpoints,40452
lra,wire_length_um,5.01562e+06
