name,figure,value
aquarius_duc,bench_dac_samples_per_cycle,1
aquarius_duc,cell_area_um2,13021.5
aquarius_duc,core_area_um2,35381.8
aquarius_duc,die_area_um2,36475.7
aquarius_duc,excepted_endpoints,4
aquarius_duc,exceptions,6
aquarius_duc,hold_slack_ns,0.006483
aquarius_duc,max_delays_ns,5.8138
aquarius_duc,period_ns,0.8138
aquarius_duc,power_mw,79.5933
aquarius_duc,setup_slack_ns,0.025759
aquarius_duc,synth_cells,73559
aquarius_duc,timed_endpoints,66908
aquarius_duc,wire_length_um,520432
aquarius_duc_eco,bench_dac_samples_per_cycle,1
aquarius_duc_eco,cell_area_um2,13074.8
aquarius_duc_eco,core_area_um2,35381.8
aquarius_duc_eco,die_area_um2,36475.7
aquarius_duc_eco,excepted_endpoints,4
aquarius_duc_eco,exceptions,6
aquarius_duc_eco,hold_slack_ns,0.006483
aquarius_duc_eco,max_delays_ns,5.8138
aquarius_duc_eco,period_ns,0.8138
aquarius_duc_eco,power_mw,79.7072
aquarius_duc_eco,setup_slack_ns,0.02501
aquarius_duc_eco,synth_cells,73584
aquarius_duc_eco,timed_endpoints,66988
aquarius_duc_eco,wire_length_um,529735
