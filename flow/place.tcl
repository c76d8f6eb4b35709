source [file join [file dirname [info script]] stage.tcl]
load_stage 5_scan_stitch

# GLOBAL PLACEMENT
# Goes on from the first placement, now with the scan chains in the netlist,
# and again keeps no buffers of the placer's own repair.
global_placement -incremental -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0 \
  -routability_target_rc_metric $place_congestion_target

# PORT BUFFERS
# Every port gets its own buffer. Where the level names one, each data
# input's buffer is a delay cell, so that the input's hold against the 30 ps
# input budget does not rest on where the tree puts its register. Setup
# repair may still trade it for a faster buffer on a long input wire.
estimate_parasitics -placement
if {[info exists input_delay_cell]} {
  unset_dont_use $input_delay_cell
  buffer_ports -inputs -buffer_cell $input_delay_cell
  set_dont_use $input_delay_cell
  buffer_ports -outputs

  # Scan inputs keep the ordinary buffer, since the chain scripts follow
  # scan paths through buffers and inverters alone.
  set ordinary [[ord::get_db] findMaster $scan_input_buffer]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $input_delay_cell} {
        [$iterm getInst] swapMaster $ordinary
      }
    }
  }
} else {
  buffer_ports
}

# REPAIR
# scan_en and test_mode are held by case analysis in mission mode, which
# would leave the scan enable's thousands of loads on one net, so repair also
# takes the nets of such ports.
repair_design -case_ports

# DETAILED PLACEMENT
detailed_placement
improve_placement
check_placement -verbose

report_design_area
save_stage 6_place
