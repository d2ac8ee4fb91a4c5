name,figure,value
cortona_hdrc,bench_latency_cycles,18
cortona_hdrc,bench_max_latency_cycles,18
cortona_hdrc,bench_pixels_per_cycle,1
cortona_hdrc,cell_area_um2,10262.5
cortona_hdrc,core_area_um2,22475.9
cortona_hdrc,die_area_um2,23532.5
cortona_hdrc,die_aspect,0.666379
cortona_hdrc,excepted_endpoints,0
cortona_hdrc,exceptions,1
cortona_hdrc,hold_slack_ns,0.006862
cortona_hdrc,period_ns,0.8417
cortona_hdrc,power_mw,50.5768
cortona_hdrc,setup_slack_ns,0.011773
cortona_hdrc,synth_cells,62054
cortona_hdrc,timed_endpoints,43383
cortona_hdrc,wire_length_um,351584
cortona_hdrc_eco1,bench_latency_cycles,18
cortona_hdrc_eco1,bench_max_latency_cycles,18
cortona_hdrc_eco1,bench_pixels_per_cycle,1
cortona_hdrc_eco1,cell_area_um2,10287.5
cortona_hdrc_eco1,core_area_um2,22475.9
cortona_hdrc_eco1,die_area_um2,23532.5
cortona_hdrc_eco1,die_aspect,0.666379
cortona_hdrc_eco1,excepted_endpoints,0
cortona_hdrc_eco1,exceptions,1
cortona_hdrc_eco1,hold_slack_ns,0.005594
cortona_hdrc_eco1,period_ns,0.8417
cortona_hdrc_eco1,power_mw,50.6181
cortona_hdrc_eco1,setup_slack_ns,0.004345
cortona_hdrc_eco1,synth_cells,62930
cortona_hdrc_eco1,timed_endpoints,43408
cortona_hdrc_eco1,wire_length_um,358130
