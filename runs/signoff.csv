name,figure,value
lra,bench_cycles_per_event,8
lra,bench_release_latency_cycles,5
lra,cell_area_um2,638435
lra,core_area_um2,7.38892e+06
lra,die_area_um2,7.53173e+06
lra,excepted_endpoints,0
lra,exceptions,1
lra,hold_slack_ns,0.050735
lra,period_ns,12.475
lra,power_mw,234.794
lra,setup_slack_ns,0.087057
lra,synth_cells,42877
lra,timed_endpoints,50189
lra,wire_length_um,5.31375e+06
lra_eco,bench_cycles_per_event,8
lra_eco,bench_release_latency_cycles,5
lra_eco,cell_area_um2,637902
lra_eco,core_area_um2,7.38892e+06
lra_eco,die_area_um2,7.53173e+06
lra_eco,eco_changed_fraction,0.00852988
lra_eco,excepted_endpoints,0
lra_eco,exceptions,2
lra_eco,hold_slack_ns,0.0324
lra_eco,period_ns,12.475
lra_eco,power_mw,240.299
lra_eco,setup_slack_ns,0.129852
lra_eco,synth_cells,42905
lra_eco,timed_endpoints,40452
lra_eco,wire_length_um,4.84953e+06
