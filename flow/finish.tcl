source [file join [file dirname [info script]] stage.tcl]
set lib_corners {SS FF}
set ::clock_tree_built 1
load_stage 11_eco
set_propagated_clock [all_clocks]
set final $::env(FINAL_DIR)
set name $::env(DESIGN_NAME)
file mkdir $final

# LAYOUT AND NETLIST
# The DEF is written before extraction, which drops the router's patches.
write_def $final/$name.def
write_db $final/$name.odb
write_verilog $final/$name.v
write_verilog -include_pwr_gnd $final/${name}_power.v

# PARASITICS AND CONSTRAINTS
time_extracted $final/$name.spef
read_port_budgets
write_sdc $final/$name.sdc

# REPORT
report_stage_timing finish
source [file join $flow_dir .. scripts clock_report.tcl]
foreach clock [all_clocks] {
  clock_report [get_name $clock] $reports/finish_clock_[get_name $clock].txt
}
check_placement -verbose
report_design_area
