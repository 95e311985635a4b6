name,figure,value
aquarius_duc,bench_dac_samples_per_cycle,1
aquarius_duc,cell_area_um2,13087.6
aquarius_duc,core_area_um2,35381.8
aquarius_duc,die_area_um2,36475.7
aquarius_duc,excepted_endpoints,4
aquarius_duc,exceptions,6
aquarius_duc,hold_slack_ns,0.006713
aquarius_duc,max_delays_ns,5.8138
aquarius_duc,period_ns,0.8138
aquarius_duc,power_mw,64.7713
aquarius_duc,setup_slack_ns,0.024781
aquarius_duc,synth_cells,73450
aquarius_duc,timed_endpoints,67032
aquarius_duc,wire_length_um,514122
