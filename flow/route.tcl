source [file join [file dirname [info script]] stage.tcl]
set lib_corners {SS FF}
set ::clock_tree_built 1
load_stage 9_route_global
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
read_port_budgets

# Detailed routing starts only from a route that nearly meets timing.
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $route_setup_floor} {
  error "setup slack on global routes is under $route_setup_floor ps"
}

# ANTENNAS
# The kit's LEF has no antenna rules, so this only confirms that.
check_antennas -report_file $reports/antenna_global.txt

# DETAILED ROUTE
set_thread_count 8
detailed_route -output_drc $reports/route_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer $route_top_layer -verbose 1
set_thread_count 4
check_antennas -report_file $reports/antenna.txt

# FILL
# Fillers only: decap cells placed after routing can break spacing to the wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 10_route

# TIMING ON EXTRACTED WIRES
# Extraction drops the router's patches, so it comes after the checkpoint.
time_extracted $results/10_route.spef
read_port_budgets
report_stage_timing route
