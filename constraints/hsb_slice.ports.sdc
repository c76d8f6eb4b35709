# LOADS
# A slice output drives a spine repeater placed next to its pin.
set_load 10 [all_outputs]

# PORT BUDGETS
# Every data and handshake port is registered on both sides of the boundary, so each path is one flop to
# one flop. The top's side holds its launch flop or capture flop and up to 200 um of spine wire, and gets
# 70% of the period. The slice's side is a port buffer and the port register next to the pin.
#
# An input changes no sooner than 30 ps after the clock edge that the budgets count from: the top's
# launching register, its wire to the pin and its clock offset present at least that at FF. The top's
# hold checks against the slice's timing view keep it so, and flat timing checks it (input_min_delay).
source /opt/signoff/sdc.tcl
set period [get_property [get_clocks $clock] period]
set outside [at_mean_arrival $clock]

set input_min_delay 30
set inputs [get_ports {rst_n hw_* desc_valid desc_data* desc_tag* res_grant cfg_*}]
set_input_delay {*}$outside -max [expr {0.7 * $period}] $inputs
set_input_delay {*}$outside -min $input_min_delay $inputs

set outputs [get_ports {desc_credit res_req res_data* res_last res_tag* slot_free* stat_event*}]
set_output_delay {*}$outside -max [expr {0.7 * $period}] $outputs
set_output_delay {*}$outside -min 0 $outputs

# The top wires scan_in and scan_out straight between its own pins and the slice, so half the period is
# left outside the slice for the top's wire and its own port budget.
set_input_delay {*}$outside -max [expr {0.5 * $period}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {0.5 * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
