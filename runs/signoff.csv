name,figure,value
mitosis_cre,bench_round_cycles,33614
mitosis_cre,cell_area_um2,477502
mitosis_cre,core_area_um2,5.64346e+06
mitosis_cre,die_area_um2,5.76812e+06
mitosis_cre,excepted_endpoints,1722
mitosis_cre,exceptions,14
mitosis_cre,hold_slack_ns,0.123959
mitosis_cre,max_delays_ns,72.5
mitosis_cre,period_ns,12.5
mitosis_cre,power_mw,92.6931
mitosis_cre,setup_slack_ns,1.05684
mitosis_cre,synth_cells,38666
mitosis_cre,timed_endpoints,28018
mitosis_cre,wire_length_um,2.42745e+06
mitosis_cre_100,bench_round_cycles,33614
mitosis_cre_100,cell_area_um2,499426
mitosis_cre_100,core_area_um2,5.64346e+06
mitosis_cre_100,die_area_um2,5.76812e+06
mitosis_cre_100,excepted_endpoints,1722
mitosis_cre_100,exceptions,14
mitosis_cre_100,hold_slack_ns,0.043139
mitosis_cre_100,max_delays_ns,72.5
mitosis_cre_100,period_ns,10
mitosis_cre_100,power_mw,112.523
mitosis_cre_100,setup_slack_ns,0.049439
mitosis_cre_100,synth_cells,41657
mitosis_cre_100,timed_endpoints,28230
mitosis_cre_100,wire_length_um,2.49808e+06
mitosis_cre_100_lp,bench_round_cycles,33614
mitosis_cre_100_lp,cell_area_um2,491788
mitosis_cre_100_lp,core_area_um2,5.64346e+06
mitosis_cre_100_lp,die_area_um2,5.76812e+06
mitosis_cre_100_lp,excepted_endpoints,1722
mitosis_cre_100_lp,exceptions,14
mitosis_cre_100_lp,hold_slack_ns,0.061199
mitosis_cre_100_lp,max_delays_ns,72.5
mitosis_cre_100_lp,period_ns,10
mitosis_cre_100_lp,power_mw,75.0617
mitosis_cre_100_lp,setup_slack_ns,0.075826
mitosis_cre_100_lp,synth_cells,41679
mitosis_cre_100_lp,timed_endpoints,27427
mitosis_cre_100_lp,wire_length_um,2.52212e+06
mitosis_cre_100_meco,bench_round_cycles,33614
mitosis_cre_100_meco,cell_area_um2,499426
mitosis_cre_100_meco,core_area_um2,5.64346e+06
mitosis_cre_100_meco,die_area_um2,5.76812e+06
mitosis_cre_100_meco,excepted_endpoints,1722
mitosis_cre_100_meco,exceptions,14
mitosis_cre_100_meco,hold_slack_ns,0.043072
mitosis_cre_100_meco,max_delays_ns,72.5
mitosis_cre_100_meco,period_ns,10
mitosis_cre_100_meco,power_mw,112.532
mitosis_cre_100_meco,setup_slack_ns,0.049674
mitosis_cre_100_meco,synth_cells,41720
mitosis_cre_100_meco,timed_endpoints,28230
mitosis_cre_100_meco,wire_length_um,2.50269e+06
mitosis_cre_eco,bench_round_cycles,33614
mitosis_cre_eco,cell_area_um2,478508
mitosis_cre_eco,core_area_um2,5.64346e+06
mitosis_cre_eco,die_area_um2,5.76812e+06
mitosis_cre_eco,excepted_endpoints,1722
mitosis_cre_eco,exceptions,14
mitosis_cre_eco,hold_slack_ns,0.127529
mitosis_cre_eco,max_delays_ns,72.5
mitosis_cre_eco,period_ns,12.5
mitosis_cre_eco,power_mw,92.7242
mitosis_cre_eco,setup_slack_ns,1.05684
mitosis_cre_eco,synth_cells,38937
mitosis_cre_eco,timed_endpoints,28098
mitosis_cre_eco,wire_length_um,2.43647e+06
mitosis_cre_lp,bench_round_cycles,33614
mitosis_cre_lp,cell_area_um2,491788
mitosis_cre_lp,core_area_um2,5.64346e+06
mitosis_cre_lp,die_area_um2,5.76812e+06
mitosis_cre_lp,excepted_endpoints,1722
mitosis_cre_lp,exceptions,14
mitosis_cre_lp,hold_slack_ns,0.061199
mitosis_cre_lp,max_delays_ns,72.5
mitosis_cre_lp,period_ns,12.5
mitosis_cre_lp,power_mw,64.6393
mitosis_cre_lp,setup_slack_ns,2.3151
mitosis_cre_lp,synth_cells,41679
mitosis_cre_lp,timed_endpoints,27427
mitosis_cre_lp,wire_length_um,2.52212e+06
