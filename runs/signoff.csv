name,figure,value
mitosis_cre,bench_round_cycles,33614
mitosis_cre,cell_area_um2,468944
mitosis_cre,core_area_um2,5.64346e+06
mitosis_cre,die_area_um2,5.76812e+06
mitosis_cre,excepted_endpoints,1718
mitosis_cre,exceptions,14
mitosis_cre,hold_slack_ns,0.104691
mitosis_cre,max_delays_ns,72.5
mitosis_cre,period_ns,12.5
mitosis_cre,power_mw,93.4624
mitosis_cre,setup_slack_ns,0.678512
mitosis_cre,synth_cells,38832
mitosis_cre,timed_endpoints,28008
mitosis_cre,wire_length_um,2.41853e+06
