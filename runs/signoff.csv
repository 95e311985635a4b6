name,figure,value
aquarius_duc,bench_dac_samples_per_cycle,1
aquarius_duc,cell_area_um2,13228
aquarius_duc,core_area_um2,35381.8
aquarius_duc,die_area_um2,36475.7
aquarius_duc,excepted_endpoints,4
aquarius_duc,exceptions,5
aquarius_duc,hold_slack_ns,0.006632
aquarius_duc,max_delays_ns,5.8138
aquarius_duc,period_ns,0.8138
aquarius_duc,power_mw,62.2365
aquarius_duc,setup_slack_ns,0.026558
aquarius_duc,synth_cells,73120
aquarius_duc,timed_endpoints,84043
aquarius_duc,wire_length_um,529482
aquarius_duc4,bench_dac_samples_per_cycle,1
aquarius_duc4,cell_area_um2,15144.1
aquarius_duc4,core_area_um2,38502.4
aquarius_duc4,die_area_um2,39676.3
aquarius_duc4,excepted_endpoints,4
aquarius_duc4,exceptions,5
aquarius_duc4,hold_slack_ns,0.006322
aquarius_duc4,max_delays_ns,5.8138
aquarius_duc4,period_ns,0.8138
aquarius_duc4,power_mw,70.6489
aquarius_duc4,setup_slack_ns,0.018636
aquarius_duc4,synth_cells,81285
aquarius_duc4,timed_endpoints,96908
aquarius_duc4,wire_length_um,667341
