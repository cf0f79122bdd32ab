name,figure,value
deflate_scanner,bench_bytes_per_cycle,16
deflate_scanner,bench_cycles,12288
deflate_scanner,cell_area_um2,7932.64
deflate_scanner,core_area_um2,348208
deflate_scanner,die_area_um2,349742
deflate_scanner,excepted_endpoints,23190
deflate_scanner,exceptions,11
deflate_scanner,hold_slack_ns,0.00752
deflate_scanner,max_delays_ns,11
deflate_scanner,period_ns,1.176
deflate_scanner,power_mw,421.374
deflate_scanner,setup_slack_ns,0.015592
deflate_scanner,synth_cells,44064
deflate_scanner,timed_endpoints,47813
deflate_scanner,wire_length_um,794296
scanner_lane,cell_area_um2,12882.7
scanner_lane,core_area_um2,32724.8
scanner_lane,die_area_um2,33129.8
scanner_lane,excepted_endpoints,0
scanner_lane,exceptions,3
scanner_lane,hold_slack_ns,0.001512
scanner_lane,period_ns,1.176
scanner_lane,power_mw,51.1485
scanner_lane,setup_slack_ns,0.018391
scanner_lane,synth_cells,83424
scanner_lane,timed_endpoints,76210
scanner_lane,wire_length_um,491888
