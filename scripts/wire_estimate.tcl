# Compares the wire delays that placement estimates with those of the
# extracted routes, on the longest nets of a routed level, at SS.
source [file join [file dirname [file normalize [info script]]] .. flow stage.tcl]
set ::clock_tree_built 1
load_stage 11_eco
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORT) w]

# LONGEST NETS
set candidates {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getITermCount] < 2} {
    continue
  }
  set box [$net getTermBBox]
  set length [expr {double([$box dx] + [$box dy]) / $dbu}]
  if {$length >= $::env(MIN_LENGTH)} {
    lappend candidates [list [$net getName] $length]
  }
}
set candidates [lrange [lsort -real -decreasing -index 1 $candidates] 0 299]
puts $report "[llength $candidates] nets with a pin box of $::env(MIN_LENGTH) um or more (longest 300)"

# Worst wire delay from the driver to a load, in ps
proc wire_delay {name} {
  set net [get_nets $name]
  set driver ""
  set worst 0.0
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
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

# ESTIMATES AND EXTRACTION
set readings {}
foreach reading {platform layers extracted} {
  if {$reading eq "platform"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
  } elseif {$reading eq "layers"} {
    set_wire_rc -signal -layers {M4 M5}
    estimate_parasitics -placement
  } else {
    read_spef $::env(SPEF)
  }
  foreach entry $candidates {
    dict set readings [lindex $entry 0] $reading [wire_delay [lindex $entry 0]]
  }
}

puts $report [format "%-60s %8s %9s %9s %9s" net "box um" "platform" "M4/M5" "extracted"]
set sums {platform 0.0 layers 0.0 extracted 0.0}
set counted 0
foreach entry $candidates {
  lassign $entry name length
  set values [dict get $readings $name]
  if {"" in [dict values $values]} {
    continue
  }
  puts $report [format "%-60s %8.1f %9.1f %9.1f %9.1f" $name $length \
    [dict get $values platform] [dict get $values layers] [dict get $values extracted]]
  foreach key {platform layers extracted} {
    dict set sums $key [expr {[dict get $sums $key] + [dict get $values $key]}]
  }
  incr counted
}
if {!$counted} {
  puts $report "no net could be timed"
  close $report
  exit 1
}
puts $report [format "\nmean wire delay over %d nets: platform %.1f ps, M4/M5 %.1f ps, extracted %.1f ps" $counted \
  [expr {[dict get $sums platform] / $counted}] [expr {[dict get $sums layers] / $counted}] \
  [expr {[dict get $sums extracted] / $counted}]]
close $report
