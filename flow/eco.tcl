source [file join [file dirname [info script]] stage.tcl]
set lib_corners {SS FF}
set ::clock_tree_built 1
load_stage 10_route
set_propagated_clock [all_clocks]

# TIMING ON EXTRACTED WIRES
time_extracted $results/10_route.spef
read_port_budgets
report_stage_timing eco_before

# REPAIR
# Fillers give way to new and resized cells and come back after them. Only
# the nets that the repair touched are routed again.
remove_fillers
global_route -start_incremental
repair_limits
repair_timing -setup -setup_margin $eco_setup_margin
repair_hold $eco_hold_margin
detailed_placement
global_route -end_incremental

# ROUTE
set_thread_count 8
detailed_route -output_drc $reports/eco_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer $route_top_layer -verbose 1
set_thread_count 4
check_antennas -report_file $reports/eco_antenna.txt

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 11_eco

time_extracted $results/11_eco.spef
read_port_budgets
report_stage_timing eco
source [file join $flow_dir .. scripts clock_report.tcl]
foreach clock [all_clocks] {
  clock_report [get_name $clock] $reports/eco_clock_[get_name $clock].txt
}
