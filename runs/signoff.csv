name,figure,value
crepe_ilf,bench_ctu_cycles,3249
crepe_ilf,cell_area_um2,20459.7
crepe_ilf,core_area_um2,62902.1
crepe_ilf,die_area_um2,64537.8
crepe_ilf,excepted_endpoints,432
crepe_ilf,exceptions,14
crepe_ilf,hold_slack_ns,0.007071
crepe_ilf,max_delays_ns,0.943
crepe_ilf,period_ns,0.943
crepe_ilf,power_mw,71.4166
crepe_ilf,setup_slack_ns,0.015326
crepe_ilf,synth_cells,86851
crepe_ilf,timed_endpoints,143408
crepe_ilf,wire_length_um,1.1921e+06
