source [file join [file dirname [info script]] stage.tcl]
load_netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# The upright banks set the height, and the width is release 1.2's
# (outline.tcl). The width that the netlist, grown by what placement adds,
# and the two banks would need at the planned utilization is printed beside
# it. The core keeps two rows of margin on every side for the edge pins.
source [file join $flow_dir outline.tcl]
set cell_area 0.0
set macro_area 0.0
set bank_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set bank_height [expr {max($bank_height, [$master getHeight] / double($dbu))}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
lassign [slice_outline $cell_area $macro_area $bank_height] sites rows planned
set die_width [expr {$sites * $site_width}]
set die_height [expr {$rows * $row_height}]
puts [format "slice outline: %.2f x %.2f um for %.0f um2 of cells and %.0f um2 of macros (%.2f um wide at the planned utilization)" \
  $die_width $die_height $cell_area $macro_area [expr {$planned * $site_width}]]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# HEADER BANKS
# Both banks stand upright in the north corners, in instance name order from
# the west, with their pin edge (the master's west edge, M4) toward the lanes
# between them: the west bank is mirrored (MY), the east one is not.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend banks $inst
  }
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
if {[llength $banks] != 2} {
  error "expected two header banks, found [llength $banks]"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_y [expr {$core_uy - $bank_height - 0.05}]
place_macro_on_tracks [lindex $banks 0] [expr {$core_lx + 0.05}] $bank_y MY
place_macro_on_tracks [lindex $banks 1] [expr {$core_ux - $bank_width - 0.05}] $bank_y R0
set lanes_lx [expr {[[[lindex $banks 0] getBBox] xMax] / double($dbu)}]
set lanes_ux [expr {[[[lindex $banks 1] getBBox] xMin] / double($dbu)}]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# ROWS AND TAPS
# Row pieces under 14 um, as beside a bank, would get no tap and are dropped.
set halo 2.0
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo -row_min_width 14

# M6 BANDS
# A third of the M6 tracks stays free for the top's buses, as bands across
# the full width, one every 90 tracks (5.76 um) from track 60, so that the
# first strap pair fits below. Each band is made wide enough that the bands
# together hold at least a third of the tracks. The router and the grid
# keep out of them.
set m6 [[ord::get_db_tech] findLayer M6]
set track_offset 0.016
set track_pitch 0.064
set tracks [expr {int(($die_height - $track_offset) / $track_pitch) + 1}]
set bands [expr {($tracks - 60 - 32) / 90 + 1}]
set band_tracks [expr {max(31, int(ceil($tracks / (3.0 * $bands))))}]
set free 0
for {set first 60} {$first + $band_tracks <= $tracks} {incr first 90} {
  incr free $band_tracks
  set y_low [expr {$track_offset + ($first - 0.5) * $track_pitch}]
  set y_high [expr {$track_offset + ($first + $band_tracks - 0.5) * $track_pitch}]
  odb::dbObstruction_create $block $m6 0 [expr {round($y_low * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round($y_high * $dbu)}]
}
puts "M6 bands: $free of $tracks tracks free"

# PINS
# Every signal port sits on the south (spine) edge on M5, between the banks
# and as many tracks apart as that stretch allows; packed closer, their
# wires crowd the bottom rows, and below a bank they would have to turn
# round its corner. Buses stay together and in bit order so that the top
# runs them straight. The scan pins form one group with each chain's input
# and output side by side; spreading them along the edge instead would cut
# it into stretches too short for the 256-bit buses.
set ports {}
set buses {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lappend ports $name
  if {[regexp {^(.*)\[\d+\]$} $name -> bus] && $bus ni {scan_in scan_out}} {
    dict lappend buses $bus $name
  }
}
set pins_lx [expr {$lanes_lx + 2.0}]
set pins_ux [expr {$lanes_ux - 2.0}]
set_io_pin_constraint -pin_names $ports -region bottom:$pins_lx-$pins_ux
dict for {bus bits} $buses {
  set_io_pin_constraint -pin_names [lsort -dictionary $bits] -group -order
}
set scan_pins {}
for {set bit 0} {$bit < [llength [get_ports scan_in*]]} {incr bit} {
  lappend scan_pins "scan_in\[$bit\]" "scan_out\[$bit\]"
}
set_io_pin_constraint -pin_names $scan_pins -group -order
set m5_pitch 0.048
set spacing [expr {max(2, int(($pins_ux - $pins_lx) / ([llength $ports] * $m5_pitch)))}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance $spacing -min_distance_in_tracks

report_design_area
save_stage 1_floorplan
