name,figure,value
crepe_ilf,bench_ctu_cycles,3249
crepe_ilf,cell_area_um2,20525.7
crepe_ilf,core_area_um2,62902.1
crepe_ilf,die_area_um2,64537.8
crepe_ilf,excepted_endpoints,432
crepe_ilf,exceptions,14
crepe_ilf,hold_slack_ns,0.006098
crepe_ilf,max_delays_ns,0.943
crepe_ilf,period_ns,0.943
crepe_ilf,power_mw,70.7395
crepe_ilf,setup_slack_ns,0.027803
crepe_ilf,synth_cells,87340
crepe_ilf,timed_endpoints,143434
crepe_ilf,wire_length_um,1.16127e+06
crepe_ilf_eco,bench_ctu_cycles,3249
crepe_ilf_eco,cell_area_um2,20527.3
crepe_ilf_eco,core_area_um2,62902.1
crepe_ilf_eco,die_area_um2,64537.8
crepe_ilf_eco,excepted_endpoints,432
crepe_ilf_eco,exceptions,14
crepe_ilf_eco,hold_slack_ns,0.006098
crepe_ilf_eco,max_delays_ns,0.943
crepe_ilf_eco,period_ns,0.943
crepe_ilf_eco,power_mw,70.7567
crepe_ilf_eco,setup_slack_ns,0.050156
crepe_ilf_eco,synth_cells,87340
crepe_ilf_eco,timed_endpoints,143434
crepe_ilf_eco,wire_length_um,1.16129e+06
