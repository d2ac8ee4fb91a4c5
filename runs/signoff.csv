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
