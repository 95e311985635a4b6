name,figure,value
aquarius_duc,bench_dac_samples_per_cycle,1
aquarius_duc,cell_area_um2,13326.6
aquarius_duc,core_area_um2,35381.8
aquarius_duc,die_area_um2,36475.7
aquarius_duc,excepted_endpoints,4
aquarius_duc,exceptions,6
aquarius_duc,hold_slack_ns,0.006712
aquarius_duc,max_delays_ns,5.8138
aquarius_duc,period_ns,0.8138
aquarius_duc,power_mw,63.0166
aquarius_duc,setup_slack_ns,0.017375
aquarius_duc,synth_cells,74297
aquarius_duc,timed_endpoints,67416
aquarius_duc,wire_length_um,540410
aquarius_duc4,bench_dac_samples_per_cycle,1
aquarius_duc4,cell_area_um2,14923.2
aquarius_duc4,core_area_um2,38502.4
aquarius_duc4,die_area_um2,39676.3
aquarius_duc4,excepted_endpoints,4
aquarius_duc4,exceptions,6
aquarius_duc4,hold_slack_ns,0.006445
aquarius_duc4,max_delays_ns,5.8138
aquarius_duc4,period_ns,0.8138
aquarius_duc4,power_mw,70.2952
aquarius_duc4,setup_slack_ns,0.022798
aquarius_duc4,synth_cells,81282
aquarius_duc4,timed_endpoints,77676
aquarius_duc4,wire_length_um,648234
