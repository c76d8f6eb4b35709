# Compares the wires that placement estimates with the extracted routes of
# the same netlist: wire delay and capacitance on the longest nets and on the
# nets of many loads, and setup slack.
source [file join [file dirname [file normalize [info script]]] .. flow stage.tcl]
set lib_corners {SS FF}
set ::clock_tree_built 1
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "11_eco"}]
load_stage $stage
set_propagated_clock [all_clocks]

# ESTIMATE
# The level's own values, or those that ESTIMATE sets over the platform's
# (an empty ESTIMATE leaves the platform's).
if {[info exists ::env(ESTIMATE)]} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  eval $::env(ESTIMATE)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NETS
# The 300 longest nets by pin box, and every net of 24 loads or more
set long {}
set wide {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getITermCount] < 2} {
    continue
  }
  set box [$net getTermBBox]
  set length [expr {double([$box dx] + [$box dy]) / $dbu}]
  set loads [expr {[$net getITermCount] + [$net getBTermCount] - 1}]
  if {$length >= $::env(MIN_LENGTH)} {
    lappend long [list [$net getName] $length $loads]
  }
  if {$loads >= 24} {
    lappend wide [list [$net getName] $length $loads]
  }
}
set long [lrange [lsort -real -decreasing -index 1 $long] 0 299]

# Worst wire delay from the driver to a load, in ps; none on clock nets
proc wire_delay {name} {
  set net [get_nets $name]
  set driver ""
  set worst 0.0
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      if {[get_property $pin is_clock]} {
        return ""
      }
      set driver [get_property $pin arrival_max]
    }
  }
  if {$driver eq "" || abs($driver) > 1e6} {
    return ""
  }
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set arrival [get_property $pin arrival_max]
    if {$arrival ne "" && abs($arrival) < 1e6} {
      set worst [expr {max($worst, $arrival - $driver)}]
    }
  }
  return $worst
}

proc read_nets {reading} {
  global long wide values
  foreach entry [concat $long $wide] {
    set name [lindex $entry 0]
    dict set values $name $reading [list [wire_delay $name] [get_property [get_nets $name] wire_capacitance]]
  }
  dict set values slack $reading [list [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
}

# ROUTES
# Without SPEF the stage is routed as it stands, with no repair, its
# extraction is written to ROUTED_SPEF, and the run ends there. Estimates
# taken in the same session after routing differ from those of a fresh one.
if {![info exists ::env(SPEF)]} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
  set report [open $::env(REPORT) w]
  puts $report [format "setup on global routes: worst %.1f ps, total %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  detailed_route -bottom_routing_layer M2 -top_routing_layer $route_top_layer
  time_extracted $::env(ROUTED_SPEF)
  puts $report [format "setup on the extracted routes: worst %.1f ps, total %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  close $report
  exit
}

# EXTRACTED
read_spef $::env(SPEF)
read_nets extracted

# ESTIMATED
estimate_parasitics -placement
read_nets estimate

# REPORT
set report [open $::env(REPORT) w]
puts $report [format "%-60s %8s %6s %9s %9s %9s %9s" net "box um" loads \
  "estimate" "extracted" "est. fF" "extr. fF"]
foreach {title entries} [list "longest nets, pin box of $::env(MIN_LENGTH) um or more" $long \
                             "nets of 24 loads or more" $wide] {
  set sums {0.0 0.0 0.0 0.0}
  set counted 0
  foreach entry $entries {
    lassign $entry name length loads
    lassign [dict get $values $name estimate] estimate_delay estimate_cap
    lassign [dict get $values $name extracted] extracted_delay extracted_cap
    if {$estimate_delay eq "" || $extracted_delay eq ""} {
      continue
    }
    puts $report [format "%-60s %8.1f %6d %9.1f %9.1f %9.1f %9.1f" $name $length $loads \
      $estimate_delay $extracted_delay $estimate_cap $extracted_cap]
    set sums [lmap sum $sums value [list $estimate_delay $extracted_delay $estimate_cap $extracted_cap] {
      expr {$sum + $value}
    }]
    incr counted
  }
  if {!$counted} {
    puts $report "no net could be timed"
    close $report
    exit 1
  }
  lassign [lmap sum $sums {expr {$sum / $counted}}] estimate_delay extracted_delay estimate_cap extracted_cap
  lappend summary [format "%s, %d: wire delay %.1f ps estimated, %.1f ps extracted; wire capacitance %.1f fF, %.1f fF" \
    $title $counted $estimate_delay $extracted_delay $estimate_cap $extracted_cap]
}
foreach reading {estimate extracted} words {estimated extracted} {
  lassign [dict get $values slack $reading] worst total
  lappend summary [format "setup on the %s wires: worst %.1f ps, total %.1f ps" $words $worst $total]
}
puts $report "\n[join $summary \n]"
close $report
