# PLACEMENT
set place_density 0.6
set place_congestion_target 0.8

# SCAN
# The scan bits that the RTL leaves free (scan_in unread, scan_out tied) are
# the top's own; the others pass the slices' chains. The APB domain shifts on
# pclk in the last two free bits, and the core domain takes the rest.
set scan_main_clock clk
set scan_other_clocks {pclk 2}
set scan_chain_limit 500
# rst_n and presetn enter synchronizers without asynchronous clear.
set scan_async_inputs {rst_n presetn}

# ROUTING
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# MODE
# Ports that the mission-mode constraints hold by case analysis, at 0.
set case_ports {scan_en test_mode}

# CLOCK TREE
set clock_root_cell BUFx16f_ASAP7_75t_L
set clock_cells {BUFx12f_ASAP7_75t_L}
set clock_skew_limit 20
set clock_slew_limit 50

# Leaves gather up to 30 sinks within 100 um. The ungated part of the tree
# reaches the clock gates and the few registers without an enable, which lie
# far apart, and the builder's own clusters gave it a BUFx12 leaf for about
# three of them: in the slice those leaves drew a fifth of its logic power.
set clock_cluster_size 30
set clock_cluster_diameter 100

# Buffer levels by which the SRAMs' clock gates move up the built tree
set advance_sram_levels 2

# REPAIR
# Hold aims 1 ps past the +10 ps that sign-off must show at FF, here and on
# the extracted wires of the last stage, so that no end is padded for slack
# it would keep anyway.
set setup_margin 5
set hold_margin 11

# ROUTE
# Detailed routing starts only within this setup slack (ps) on global routes.
set route_setup_floor -20
set fill_cells {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}
set route_top_layer M7

# ECO
set eco_setup_margin 0
# Sign-off times each corner alone, and at FF alone the port budgets count
# from another register than with both corners loaded. Picked on extracted
# wires, that register put the ingress inputs up to 4.7 ps worse at sign-off
# than in the flow (+9.9 against +14.6 ps), so the margin is the +10 ps bar,
# that gap and 1.8 ps for the repair's own spread.
set eco_hold_margin 16.5
