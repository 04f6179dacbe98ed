name,figure,value
sgm_pair,bench_peak_from_ns,1.50473e+06
sgm_pair,bench_peak_to_ns,1.51919e+06
sgm_pair,bench_profiles_per_second,1731
sgm_pair,cell_area_um2,699584
sgm_pair,core_area_um2,1.75758e+06
sgm_pair,die_area_um2,1.78032e+06
sgm_pair,excepted_endpoints,1296
sgm_pair,exceptions,7
sgm_pair,hold_slack_ns,0.0228
sgm_pair,max_delays_ns,48.68
sgm_pair,period_ns,8.68
sgm_pair,power_mw,77.8336
sgm_pair,setup_slack_ns,0.141398
sgm_pair,synth_cells,36947
sgm_pair,timed_endpoints,31108
sgm_pair,wire_length_um,2.32305e+06
yerres_sgm,bench_peak_from_ns,1.50473e+06
yerres_sgm,bench_peak_to_ns,1.51919e+06
yerres_sgm,bench_profiles_per_second,1731
yerres_sgm,cell_area_um2,447182
yerres_sgm,core_area_um2,8.66401e+06
yerres_sgm,die_area_um2,8.74513e+06
yerres_sgm,excepted_endpoints,7214
yerres_sgm,exceptions,17
yerres_sgm,hold_slack_ns,0.076773
yerres_sgm,max_delays_ns,68.68
yerres_sgm,period_ns,8.68
yerres_sgm,power_mw,330.283
yerres_sgm,setup_slack_ns,0.351069
yerres_sgm,synth_cells,17467
yerres_sgm,timed_endpoints,27011
yerres_sgm,wire_length_um,1.29532e+06
