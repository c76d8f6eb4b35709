set scan_main_clock clk
set scan_other_clocks {}
set scan_chain_limit 500
set_routing_layers -signal M2-M6 -clock M4-M6
