name,figure,value
scanner_lane,cell_area_um2,13070.5
scanner_lane,core_area_um2,32724.8
scanner_lane,die_area_um2,33129.8
scanner_lane,excepted_endpoints,0
scanner_lane,exceptions,4
scanner_lane,hold_slack_ns,0.005578
scanner_lane,period_ns,1.176
scanner_lane,power_mw,55.175
scanner_lane,setup_slack_ns,0.017258
scanner_lane,synth_cells,88339
scanner_lane,timed_endpoints,61252
scanner_lane,wire_length_um,481916
