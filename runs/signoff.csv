name,figure,value
hsb_slice,bench_mpps,333.4
hsb_slice,cell_area_um2,5396
hsb_slice,core_area_um2,11333.2
hsb_slice,die_area_um2,14877.1
hsb_slice,excepted_endpoints,0
hsb_slice,exceptions,4
hsb_slice,hold_slack_ns,0.01363
hsb_slice,period_ns,1
hsb_slice,power_mw,12.7325
hsb_slice,setup_slack_ns,0.0205
hsb_slice,synth_cells,25411
hsb_slice,timed_endpoints,29736
hsb_slice,wire_length_um,343330
hsb_top,bench_mpps,333.4
hsb_top,cell_area_um2,5526.11
hsb_top,core_area_um2,89156.1
hsb_top,die_area_um2,117062
hsb_top,excepted_endpoints,336
hsb_top,exceptions,10
hsb_top,hold_slack_ns,0.013674
hsb_top,max_delays_ns,1
hsb_top,period_ns,1
hsb_top,power_mw,73.6437
hsb_top,setup_slack_ns,0.106367
hsb_top,synth_cells,18023
hsb_top,timed_endpoints,34508
hsb_top,wire_length_um,562287
hsb_top_vxlan_port2,bench_mpps,333.4
hsb_top_vxlan_port2,cell_area_um2,5541.48
hsb_top_vxlan_port2,core_area_um2,89156.1
hsb_top_vxlan_port2,die_area_um2,117062
hsb_top_vxlan_port2,excepted_endpoints,336
hsb_top_vxlan_port2,exceptions,10
hsb_top_vxlan_port2,hold_slack_ns,0.01262
hsb_top_vxlan_port2,max_delays_ns,1
hsb_top_vxlan_port2,period_ns,1
hsb_top_vxlan_port2,power_mw,73.4999
hsb_top_vxlan_port2,setup_slack_ns,0.082682
hsb_top_vxlan_port2,synth_cells,18083
hsb_top_vxlan_port2,timed_endpoints,34578
hsb_top_vxlan_port2,wire_length_um,564347
