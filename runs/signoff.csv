name,figure,value
merlot_aoi,bench_cycles,1905
merlot_aoi,bench_idle_from_ns,11.335
merlot_aoi,bench_idle_to_ns,3036.6
merlot_aoi,bench_max_wait,7
merlot_aoi,bench_pixels_per_cycle,25.6
merlot_aoi,cell_area_um2,2370.24
merlot_aoi,core_area_um2,5752.92
merlot_aoi,die_area_um2,33240.9
merlot_aoi,excepted_endpoints,4
merlot_aoi,exceptions,4
merlot_aoi,hold_slack_ns,0.013141
merlot_aoi,max_delays_ns,0.4
merlot_aoi,period_ns,0.88889
merlot_aoi,power_mw,59.8931
merlot_aoi,setup_slack_ns,0.049953
merlot_aoi,synth_cells,8353
merlot_aoi,timed_endpoints,13314
merlot_aoi,wire_length_um,124438
thin_tile,bench_cycles,1905
thin_tile,bench_idle_from_ns,11.335
thin_tile,bench_idle_to_ns,3036.6
thin_tile,bench_max_wait,7
thin_tile,bench_pixels_per_cycle,25.6
thin_tile,cell_area_um2,1886.14
thin_tile,core_area_um2,2551.97
thin_tile,die_area_um2,2781.3
thin_tile,excepted_endpoints,0
thin_tile,exceptions,2
thin_tile,hold_slack_ns,0.017376
thin_tile,period_ns,0.88889
thin_tile,power_mw,7.07198
thin_tile,setup_slack_ns,0.042463
thin_tile,synth_cells,8553
thin_tile,timed_endpoints,12898
thin_tile,wire_length_um,36910.2
