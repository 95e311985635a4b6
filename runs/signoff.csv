name,figure,value
aquarius_duc,bench_dac_samples_per_cycle,1
aquarius_duc,cell_area_um2,13305
aquarius_duc,core_area_um2,35381.8
aquarius_duc,die_area_um2,36475.7
aquarius_duc,excepted_endpoints,4
aquarius_duc,exceptions,6
aquarius_duc,hold_slack_ns,0.006193
aquarius_duc,max_delays_ns,5.8138
aquarius_duc,period_ns,0.8138
aquarius_duc,power_mw,65.404
aquarius_duc,setup_slack_ns,0.022995
aquarius_duc,synth_cells,73450
aquarius_duc,timed_endpoints,67356
aquarius_duc,wire_length_um,519812
aquarius_duc_eco,bench_dac_samples_per_cycle,1
aquarius_duc_eco,cell_area_um2,13305
aquarius_duc_eco,core_area_um2,35381.8
aquarius_duc_eco,die_area_um2,36475.7
aquarius_duc_eco,excepted_endpoints,4
aquarius_duc_eco,exceptions,6
aquarius_duc_eco,hold_slack_ns,0.006193
aquarius_duc_eco,max_delays_ns,5.8138
aquarius_duc_eco,period_ns,0.8138
aquarius_duc_eco,power_mw,65.4043
aquarius_duc_eco,setup_slack_ns,0.022994
aquarius_duc_eco,synth_cells,73615
aquarius_duc_eco,timed_endpoints,67358
aquarius_duc_eco,wire_length_um,520049
