name,figure,value
hsb_slice,bench_mpps,333.4
hsb_slice,cell_area_um2,5260.6
hsb_slice,core_area_um2,11333.2
hsb_slice,die_area_um2,14877.1
hsb_slice,excepted_endpoints,0
hsb_slice,exceptions,4
hsb_slice,hold_slack_ns,0.010766
hsb_slice,period_ns,1
hsb_slice,power_mw,12.3945
hsb_slice,setup_slack_ns,0.030909
hsb_slice,synth_cells,25493
hsb_slice,timed_endpoints,29742
hsb_slice,wire_length_um,396181
hsb_top,bench_mpps,333.4
hsb_top,cell_area_um2,4145.02
hsb_top,core_area_um2,89156.1
hsb_top,die_area_um2,117062
hsb_top,excepted_endpoints,336
hsb_top,exceptions,10
hsb_top,hold_slack_ns,0.013341
hsb_top,max_delays_ns,1
hsb_top,period_ns,1
hsb_top,power_mw,70.816
hsb_top,setup_slack_ns,0.114068
hsb_top,synth_cells,18194
hsb_top,timed_endpoints,34582
hsb_top,wire_length_um,557060
