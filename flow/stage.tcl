set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir .. tools hooks.tcl]
set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
set_thread_count 4

proc load_netlist {} {
  global flow_dir
  set read_lefs 1
  source $flow_dir/libraries.tcl
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN_NAME)
  read_sdc $::env(SDC_FILE)
}

proc load_stage {name {sdc ""}} {
  global flow_dir results
  set read_lefs 0
  source $flow_dir/libraries.tcl
  read_db $results/$name.odb
  read_sdc [expr {$sdc eq "" ? $::env(SDC_FILE) : $sdc}]
  source $::env(PLATFORM_DIR)/setRC.tcl

  # Nets long enough for repair to buffer are routed on M4 and above, at
  # about 20 ohm/um or less, where the platform's average is 32 ohm/um. A
  # level's settings may replace these values.
  set_wire_rc -signal -layers {M4 M5}

  # The same cells stay out as in synthesis: the weakest sizes, whose pins
  # crowd the tracks, and flops without a scan twin or with a reset.
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*}
  uplevel #0 source $flow_dir/settings_$::env(DESIGN_NAME).tcl
  limits_only
}

proc save_stage {name} {
  global results
  global_connect
  write_db $results/$name.odb
  write_def $results/$name.def
}

# Places a macro so that its signal pins sit on M5 columns and M4 rows,
# where the router reaches them without jogs.
proc place_macro_on_tracks {inst x y orient} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech [ord::get_db_tech]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      break
    }
  }
  set pin [$iterm getBBox]
  set center_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set center_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set columns [$block findTrackGrid [$tech findLayer M5]]
  set rows [$block findTrackGrid [$tech findLayer M4]]
  lassign [$columns getGridPatternX 0] origin_x - pitch_x
  lassign [$rows getGridPatternY 0] origin_y - pitch_y
  set shift_x [expr {round(double($center_x - $origin_x) / $pitch_x) * $pitch_x + $origin_x - $center_x}]
  set shift_y [expr {round(double($center_y - $origin_y) / $pitch_y) * $pitch_y + $origin_y - $center_y}]
  set location [$inst getLocation]
  $inst setLocation [expr {[lindex $location 0] + $shift_x}] [expr {[lindex $location 1] + $shift_y}]
  $inst setPlacementStatus FIRM
}

# Finds what drives a net, looking through buffers and inverters: a port or
# the output of another cell.
proc source_of {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $bterm
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    if {![regexp {^(BUF|INV)x} [[[$driver getInst] getMaster] getName]]} {
      return $driver
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return NULL
}

# Worst slack and total negative slack of setup and hold, then the worst
# ends at each corner and the limits that fail.
proc report_stage_timing {name} {
  global reports
  set file $reports/${name}_timing.txt
  set stream [open $file w]
  foreach side {max min} check {setup hold} {
    puts $stream [format "%s worst %.1f ps, total %.1f ps" $check \
      [sta::time_sta_ui [sta::worst_slack_cmd $side]] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
  }
  close $stream
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    report_check_types -scenes $corner -max_delay -min_delay -digits 1 >> $file
    report_checks -scenes $corner -path_delay max -format end -group_path_count 10 -digits 1 >> $file
    report_checks -scenes $corner -path_delay min -format end -group_path_count 10 -digits 1 >> $file
  }
  report_checks -path_delay max -fields {slew capacitance fanout} -digits 1 >> $file
  report_checks -path_delay min -fields {slew capacitance fanout} -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
}

# Extracts the routed wires and hands them to the timer through a SPEF file,
# which is also what sign-off times.
proc time_extracted {spef} {
  extract_wires $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

# Port budgets count from the register nearest the mean clock arrival, which
# the constraints pick when they are read. Read before the clock nets had
# parasitics, they picked a register 8 ps before the mean at SS and 13 ps at
# FF, which sign-off, reading the extracted wires first, does not. Every
# stage after the tree reads them again once its wires are timed.
proc read_port_budgets {{sdc ""}} {
  set ::clock_tree_built 1
  read_sdc [expr {$sdc eq "" ? $::env(SDC_FILE) : $sdc}]
  set_propagated_clock [all_clocks]
}

# Writes the block's LEF abstract. The top sees M1 to M5 as taken over the
# whole block, since its routes are kept out of it, and M6 as taken
# everywhere but in the bands. The band blockages themselves are dropped so
# that the abstract leaves them open.
proc write_block_abstract {lef_file} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6"} {
      lappend bands [list [$box yMin] [$box yMax]]
      odb::dbObstruction_destroy $obstruction
    }
  }
  foreach layer {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  set y [$die yMin]
  foreach band [lsort -integer -index 0 $bands] {
    lassign $band low high
    odb::dbObstruction_create $block [$tech findLayer M6] [$die xMin] $y [$die xMax] $low
    set y $high
  }
  odb::dbObstruction_create $block [$tech findLayer M6] [$die xMin] $y [$die xMax] [$die yMax]

  write_abstract_lef -bloat_factor 1 $lef_file

  # The cells' implant shapes come along as thousands of obstructions that no
  # router reads, so only the metal layers are kept.
  set stream [open $lef_file]
  set lines [split [read $stream] "\n"]
  close $stream
  set kept {}
  set in_obstructions 0
  set keep_layer 1
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstructions 1
    } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
      set in_obstructions 0
      set keep_layer 1
    } elseif {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set keep_layer [regexp {^M\d$} $layer]
    }
    if {!$in_obstructions || $keep_layer} {
      lappend kept $line
    }
  }
  set stream [open $lef_file w]
  puts -nonewline $stream [join $kept "\n"]
  close $stream
}

# Sign-off judges slew and load on the nets that case analysis holds, such
# as the scan enable's tree, which the timer leaves unjudged while the case
# holds. The limits are repaired with the case lifted.
proc repair_limits {} {
  set held [get_ports $::case_ports]
  unset_case_analysis $held
  repair_design -slew_margin 5 -cap_margin 5
  set_case_analysis 0 $held
}
