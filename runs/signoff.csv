name,figure,value
merlot_aoi,bench_cycles,6360
merlot_aoi,bench_idle_from_ns,11.335
merlot_aoi,bench_idle_to_ns,3036.6
merlot_aoi,bench_max_wait,7
merlot_aoi,bench_pixels_per_cycle,25.6
merlot_aoi,bench_workload_from_ns,279.813
merlot_aoi,bench_workload_to_ns,848.773
merlot_aoi,cell_area_um2,2669.86
merlot_aoi,core_area_um2,5752.92
merlot_aoi,die_area_um2,33240.9
merlot_aoi,excepted_endpoints,4
merlot_aoi,exceptions,4
merlot_aoi,hold_slack_ns,0.014199
merlot_aoi,max_delays_ns,0.4
merlot_aoi,period_ns,0.88889
merlot_aoi,power_mw,41.729
merlot_aoi,setup_slack_ns,0.037038
merlot_aoi,synth_cells,11337
merlot_aoi,timed_endpoints,14080
merlot_aoi,wire_length_um,126336
merlot_aoi_eco,bench_cycles,1905
merlot_aoi_eco,bench_idle_from_ns,11.335
merlot_aoi_eco,bench_idle_to_ns,3036.6
merlot_aoi_eco,bench_max_wait,7
merlot_aoi_eco,bench_pixels_per_cycle,25.6
merlot_aoi_eco,cell_area_um2,2801.96
merlot_aoi_eco,core_area_um2,5752.92
merlot_aoi_eco,die_area_um2,33240.9
merlot_aoi_eco,excepted_endpoints,4
merlot_aoi_eco,exceptions,4
merlot_aoi_eco,hold_slack_ns,0.012373
merlot_aoi_eco,max_delays_ns,0.4
merlot_aoi_eco,period_ns,0.88889
merlot_aoi_eco,power_mw,31.0943
merlot_aoi_eco,setup_slack_ns,0.034059
merlot_aoi_eco,synth_cells,11794
merlot_aoi_eco,timed_endpoints,14054
merlot_aoi_eco,wire_length_um,131238
thin_tile,bench_cycles,1905
thin_tile,bench_idle_from_ns,11.335
thin_tile,bench_idle_to_ns,3036.6
thin_tile,bench_max_wait,7
thin_tile,bench_pixels_per_cycle,25.6
thin_tile,bench_workload_from_ns,279.813
thin_tile,bench_workload_to_ns,848.773
thin_tile,cell_area_um2,2054.02
thin_tile,core_area_um2,2551.97
thin_tile,die_area_um2,2781.3
thin_tile,excepted_endpoints,0
thin_tile,exceptions,2
thin_tile,hold_slack_ns,0.017465
thin_tile,period_ns,0.88889
thin_tile,power_mw,4.66807
thin_tile,setup_slack_ns,0.011154
thin_tile,synth_cells,8484
thin_tile,timed_endpoints,12976
thin_tile,wire_length_um,47970
thin_tile_eco,bench_cycles,1905
thin_tile_eco,bench_idle_from_ns,11.335
thin_tile_eco,bench_idle_to_ns,3036.6
thin_tile_eco,bench_max_wait,7
thin_tile_eco,bench_pixels_per_cycle,25.6
thin_tile_eco,cell_area_um2,1894.74
thin_tile_eco,core_area_um2,2551.97
thin_tile_eco,die_area_um2,2781.3
thin_tile_eco,excepted_endpoints,0
thin_tile_eco,exceptions,2
thin_tile_eco,hold_slack_ns,0.017379
thin_tile_eco,period_ns,0.88889
thin_tile_eco,power_mw,7.07246
thin_tile_eco,setup_slack_ns,0.036976
thin_tile_eco,synth_cells,8595
thin_tile_eco,timed_endpoints,12898
thin_tile_eco,wire_length_um,37898.3
