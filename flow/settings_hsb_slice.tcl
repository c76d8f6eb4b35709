# WIRE ESTIMATES
# The slice's routes run longer than the estimated trees, most of all on its
# nets of many loads, which extract with a fifth more capacitance and over
# half again the wire delay of the M4 and M5 values. Those values timed the
# clock tree's netlist 46 ps better than its own routes did, and these time
# it 12 ps worse (wire_estimate.rst).
set_wire_rc -signal -resistance 0.030 -capacitance 0.22

# PLACEMENT
# The cells fill under half of the rows. A target density of 0.5 with one
# free site beside every cell spreads them over the whole slice, and the
# placer swells cells until the estimated routing demand is 80% of the
# capacity rather than 100%. The lanes' extraction shifters are mostly
# wiring, and without these settings global routing overflowed on several
# hundred edges.
set place_density 0.5
set_placement_padding -global -left 1 -right 1
set place_congestion_target 0.8

# PORTS
# Input buffer of the data inputs: 24 ps at FF into a register beside it,
# against 15 ps for a BUFx2, and the size of one. The scan inputs keep the
# buffer that port buffering picks by itself.
set input_delay_cell HB2xp67_ASAP7_75t_R
set scan_input_buffer BUFx3_ASAP7_75t_SL

# SCAN
# Every scan bit of the slice is free for its own chains, all on clk.
set scan_main_clock clk
set scan_other_clocks {}
set scan_chain_limit 500
set scan_async_inputs {}

# ROUTING
# The slice routes on M1 to M6; its M6 bands are blockages, so the global
# router already sees a third of M6 gone.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# MODE
# Ports that the mission-mode constraints hold by case analysis, at 0.
set case_ports {scan_en test_mode}

# CLOCK TREE
# BUFx12 buffers on M5 keep the insertion short. The skew limit leaves room
# under sign-off's 30 ps for port registers, and the slew aim at SS keeps
# the clock pins well under 60 ps at typical.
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
set route_top_layer M6

# ECO
set eco_setup_margin 0
# Sign-off times each corner alone, and at FF alone the port budgets count
# from another register than with both corners loaded, up to 1.2 ps later
# at the ingress ports.
set eco_hold_margin 12.5
