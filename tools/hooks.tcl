# Extraction of a layout that may still hold shorts: laypnr stops on a
# connection fault unless told to keep the parasitics of the rest.
proc extract_wires {rules} {
  extract_parasitics -ext_model_file $rules -allow_connection_faults
}

# laypnr repairs nets into and over hardened blocks for crosstalk, toward
# edges of about 70 ps, which no limit of this design asks for. The repairs
# keep to the libraries' and the constraints' limits alone.
proc limits_only {} {
  set_signoff_parts -noise_cures 0
}

# laypnr's hold repair also pads ends that already meet the margin. Only the
# ends that miss it are repaired here.
proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}
