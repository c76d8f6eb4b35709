source [file join [file dirname [info script]] stage.tcl]
set lib_corners {SS FF}
load_stage 6_place

# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um, while the tree runs on M5
# at 19.
set_wire_rc -clock -layer M5

# TREE
# Every SRAM is clocked through its wrapper's clock gate, which the builder
# balances as a branch of the register tree. Taken off their gates during the
# build and put back after it, they came 130 to 140 ps late at SS and cost a
# third more hold buffers. Once the tree stands, the gates are moved up it on
# purpose (clock_advance.tcl).
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_cells \
  -max_skew $clock_skew_limit -max_slew $clock_slew_limit \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter

# SCAN ORDER AND EARLY SINKS
source [file join $flow_dir scan_reorder.tcl]
source [file join $flow_dir clock_advance.tcl]

# CONSTRAINTS AGAIN
# Port budgets count from the mean arrival at the registers, which only the
# built tree gives.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_port_budgets
report_clock_skew -setup > $reports/cts_skew.txt
report_clock_skew -hold >> $reports/cts_skew.txt

# REPAIR
# Setup and hold with both corners loaded
repair_limits
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement -verbose

# REPORT
estimate_parasitics -placement
read_port_budgets
report_stage_timing cts
source [file join $flow_dir .. scripts clock_report.tcl]
foreach clock [all_clocks] {
  clock_report [get_name $clock] $reports/cts_clock_[get_name $clock].txt
}
report_design_area

save_stage 8_cts
