source [file join [file dirname [info script]] stage.tcl]
load_stage 3_scan_swap

# FIRST GLOBAL PLACEMENT
# This placement only gives the scan stitch its locations; the chains do not
# exist yet, so they cannot pull flops together. The placer's own timing
# repair runs while cells are still heaped, and the buffers it leaves stayed
# to the end of the flow, so it keeps none; repair follows on spread cells.
global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0 \
  -routability_target_rc_metric $place_congestion_target

save_stage 4_global_place
