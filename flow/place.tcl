source [file join [file dirname [info script]] stage.tcl]
load_stage 5_scan_stitch

# GLOBAL PLACEMENT
# Goes on from the first placement, now with the scan chains in the netlist,
# and again keeps no buffers of the placer's own repair.
global_placement -incremental -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0 \
  -routability_target_rc_metric $place_congestion_target

# REPAIR
# Every port gets its own buffer. scan_en and test_mode are held by case
# analysis in mission mode, which would leave the scan enable's thousands of
# loads on one net, so repair also takes the nets of such ports.
estimate_parasitics -placement
buffer_ports
repair_design -case_ports

# DETAILED PLACEMENT
detailed_placement
improve_placement
check_placement -verbose

report_design_area
save_stage 6_place
