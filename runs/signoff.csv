name,figure,value
blumenau_chip,bench_eval_cycles,1024
blumenau_chip,bench_latency_cycles,1100
blumenau_chip,bench_sustained_end_ns,3.74655e+06
blumenau_chip,bench_sustained_start_ns,2.44425e+06
blumenau_chip,cell_area_um2,1.06692e+06
blumenau_chip,core_area_um2,2.94486e+06
blumenau_chip,die_area_um2,6.03685e+06
blumenau_chip,die_side_difference_um,0
blumenau_chip,excepted_endpoints,35363
blumenau_chip,exceptions,28
blumenau_chip,hold_slack_ns,0.065324
blumenau_chip,latency_beyond_evaluation,76
blumenau_chip,max_delays_ns,33
blumenau_chip,multicycles,10
blumenau_chip,period_ns,7.5
blumenau_chip,power_mw,96.7014
blumenau_chip,setup_slack_ns,0.239381
blumenau_chip,synth_cells,52003
blumenau_chip,timed_endpoints,112516
blumenau_chip,wire_length_um,4.7151e+06
