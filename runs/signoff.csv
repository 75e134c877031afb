name,figure,value
crepe_ilf,bench_ctu_cycles,3249
crepe_ilf,cell_area_um2,20580.1
crepe_ilf,clock_arrival_budget_ns,0.384753
crepe_ilf,clock_power_bound_mw,6.34959
crepe_ilf,core_area_um2,62902.1
crepe_ilf,die_area_um2,64537.8
crepe_ilf,excepted_endpoints,432
crepe_ilf,exceptions,14
crepe_ilf,hold_slack_ns,0.00674
crepe_ilf,max_delays_ns,0.943
crepe_ilf,period_ns,0.943
crepe_ilf,power_mw,70.2048
crepe_ilf,setup_slack_ns,0.052094
crepe_ilf,std_cell_power_bound_mw,16.8824
crepe_ilf,synth_cells,87340
crepe_ilf,timed_endpoints,143824
crepe_ilf,wire_length_um,1.1675e+06
crepe_ilf_eco,bench_ctu_cycles,3249
crepe_ilf_eco,cell_area_um2,20909.6
crepe_ilf_eco,clock_arrival_budget_ns,0.382786
crepe_ilf_eco,clock_power_bound_mw,6.40022
crepe_ilf_eco,core_area_um2,62902.1
crepe_ilf_eco,die_area_um2,64537.8
crepe_ilf_eco,excepted_endpoints,432
crepe_ilf_eco,exceptions,14
crepe_ilf_eco,hold_slack_ns,0.008178
crepe_ilf_eco,max_delays_ns,0.943
crepe_ilf_eco,period_ns,0.943
crepe_ilf_eco,power_mw,70.4764
crepe_ilf_eco,setup_slack_ns,0.051266
crepe_ilf_eco,std_cell_power_bound_mw,17.1493
crepe_ilf_eco,synth_cells,88399
crepe_ilf_eco,timed_endpoints,143838
crepe_ilf_eco,wire_length_um,1.20415e+06
