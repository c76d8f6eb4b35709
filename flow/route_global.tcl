source [file join [file dirname [info script]] stage.tcl]
set lib_corners {SS FF}
set ::clock_tree_built 1
load_stage 8_cts
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# Without -allow_congestion the stage stops on any overflow.
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
read_port_budgets
report_stage_timing route_global

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_limits
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion.rpt
check_placement -verbose
estimate_parasitics -global_routing
read_port_budgets
report_stage_timing route_repaired

save_stage 9_route_global
