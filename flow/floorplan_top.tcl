source [file join [file dirname [info script]] stage.tcl]
load_netlist
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# OUTLINE
# Two slices side by side with the channel between them, over and under the
# spine, and the west and east ends beside both rows that bring the die to
# 2:1 (outline.tcl).
source [file join $flow_dir outline.tcl]
set slices [instances_of hsb_slice]
set slice_master [[lindex $slices 0] getMaster]
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]
set completion [instances_of fakeram7_64x256]
set completion_master [[lindex $completion 0] getMaster]
lassign [top_outline $slice_width $slice_height] die_width die_height end_room
puts [format "top outline: %.2f x %.2f um, spine %.2f um, ends %.2f um" $die_width $die_height $spine_height $end_room]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set spine_low [expr {$margin_y + $slice_height}]
set spine_high [expr {$spine_low + $spine_height}]
set spine_middle [expr {($spine_low + $spine_high) / 2}]

# SLICES
# u_slice<k> sits in column k % 2 (west, east) and row k / 2 (north,
# south). The south row is mirrored, so that every slice turns its pin edge
# to the spine.
foreach slice $slices {
  if {![regexp {(\d+)$} [$slice getName] -> index]} {
    error "slice instance [$slice getName] has no index"
  }
  set x [expr {$end_room + ($index % 2) * ($slice_width + $channel)}]
  if {$index / 2 == 0} {
    place_macro_on_tracks $slice $x $spine_high R0
  } else {
    place_macro_on_tracks $slice $x $margin_y MX
  }
}

# DESCRIPTOR SRAMS
# Stacked at the west end of the spine, between the outer parser in the west
# end and the dispatcher, which their pins face (MY).
set descriptor [instances_of fakeram7_128x64]
set descriptor_master [[lindex $descriptor 0] getMaster]
set descriptor_width [microns [$descriptor_master getWidth]]
set descriptor_height [microns [$descriptor_master getHeight]]
# They stand 1 um apart: abutted, the first read pin of the upper SRAM sits
# beside the lower one's obstruction and its wire breaks M4 spacing.
set descriptor_gap 1.0
set x $end_room
set y [expr {$spine_middle - $descriptor_height - $descriptor_gap / 2}]
foreach sram $descriptor {
  place_macro_on_tracks $sram $x $y MY
  set y [expr {$y + $descriptor_height + $descriptor_gap}]
}

# COMPLETION SRAMS
# Upright, since turned pins would need V4 cuts closer than the rule allows.
# They are stacked against the east edge of the east end, about the spine's
# middle, with their pins toward the retire logic to their west (R0). That
# end has no slice beside it, so the retire logic and the metadata registers
# spread north and south of the spine, and the metadata pins sit north and
# south of the stack, where no SRAM lies between them and their registers.
# Across the spine, 24 um apart, the SRAMs left only M6 for every wire that
# passed them, and global routing at placement overflowed on 240 edges.
set completion_width [microns [$completion_master getWidth]]
set completion_height [microns [$completion_master getHeight]]
set completion_gap 1.0
set x [expr {$die_width - $core_margin - 1.0 - $completion_width}]
set y [expr {$spine_middle - $completion_height - $completion_gap / 2}]
foreach sram $completion {
  place_macro_on_tracks $sram $x $y R0
  set y [expr {$y + $completion_height + $completion_gap}]
}

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# ROWS AND TAPS
# The spine keeps its rows, and beside the slice rows so do the west and
# east ends, up to 2 um from the slices. The channel and the margins over
# and under the slices stay free for wires, and cells there would sit far
# from all they serve.
# The ends' rows stop 60 um from the spine. The die corners lie 70 um from
# the nearest bump of one rail, and the floorplan IR estimate found its
# worst drop there. Within 60 um of the spine no row is farther than 53 um
# from a bump of either rail, as in the spine itself.
set row_gap 2.0
set end_reach 60.0
set west_end [expr {round(($end_room - $row_gap) * $dbu)}]
set east_end [expr {round(($die_width - $end_room + $row_gap) * $dbu)}]
set rows_low [expr {round(($spine_low - $end_reach) * $dbu)}]
set rows_high [expr {round(($spine_high + $end_reach) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= round($spine_low * $dbu) && [$box yMax] <= round($spine_high * $dbu)} {
    continue
  }
  if {[$box yMin] < $rows_low || [$box yMax] > $rows_high} {
    odb::dbRow_destroy $row
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set step [$row getSpacing]
  set orient [$row getOrient]
  lassign [$row getOrigin] row_x row_y
  set sites [$row getSiteCount]
  odb::dbRow_destroy $row
  set west_sites [expr {($west_end - $row_x) / $step}]
  set east_first [expr {($east_end - $row_x + $step - 1) / $step}]
  odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $step
  odb::dbRow_create $block ${name}_east $site [expr {$row_x + $east_first * $step}] $row_y $orient \
    HORIZONTAL [expr {$sites - $east_first}] $step
}
set halo 1.0
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo -row_min_width 14

# PIN PLACES
# Pins stand on every second M4 track along the west and east edges, in
# front of the ends, whose logic takes them.
proc track_places {layer low high} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  lassign [$grid getGridPatternY 0] origin count pitch
  set places {}
  set first [expr {int(ceil(double($low - $origin) / $pitch))}]
  for {set track $first} {$origin + $track * $pitch <= $high} {incr track 2} {
    lappend places [list $layer [expr {$origin + $track * $pitch}]]
  }
  return $places
}

set core_ly [[$block getCoreArea] yMin]
set core_uy [[$block getCoreArea] yMax]
set edge_places [track_places M4 [expr {$core_ly + round(1.0 * $dbu)}] [expr {$core_uy - round(1.0 * $dbu)}]]
set middle [expr {round($spine_middle * $dbu)}]
set edge_places [lsort -integer -index 2 [lmap place $edge_places {list {*}$place [expr {abs([lindex $place 1] - $middle)}]}]]

# No pin stands in front of a macro within 5 um of its edge, since its wire
# would have to go around the macro.
proc edge_free {places edge_x} {
  set reach [expr {round(5.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set fronts {}
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && ([$box xMin] - $edge_x <= $reach && $edge_x - [$box xMax] <= $reach)} {
      lappend fronts [list [$box yMin] [$box yMax]]
    }
  }
  lmap place $places {
    set y [lindex $place 1]
    set blocked 0
    foreach front $fronts {
      if {$y >= [lindex $front 0] - $reach && $y <= [lindex $front 1] + $reach} {
        set blocked 1
      }
    }
    if {$blocked} continue
    set place
  }
}

# PINS
# Ingress, its clock and reset, and the scan inputs on the west edge;
# metadata, APB and the scan outputs on the east edge. Each group takes the
# free places nearest the spine's middle and puts its bits in order from
# south to north. The control pins go first, then the scan pins, whose
# mission-mode paths cross the die from the west slices' chains within a
# tenth of the cycle, then the data buses, which have registers at the edge.
set edges [dict create \
  west {{rx_axis_tlast rx_axis_tuser rx_axis_tvalid clk rst_n scan_en test_mode} {scan_in*} {rx_axis_tdata* rx_axis_tkeep*}} \
  east {{md_valid md_ready pclk presetn apb_*} {scan_out*} {md_data*}}]
set placed {}
dict for {edge groups} $edges {
  set x [expr {$edge eq "west" ? 0.0 : $die_width}]
  set free [edge_free $edge_places [expr {round($x * $dbu)}]]
  set count 0
  foreach patterns $groups {
    set names {}
    foreach pattern $patterns {
      foreach port [lsort -dictionary [lmap port [get_ports $pattern] {get_property $port name}]] {
        if {![dict exists $placed $port]} {
          lappend names $port
          dict set placed $port 1
        }
      }
    }
    if {[llength $names] > [llength $free]} {
      error "$edge edge: no room for $patterns"
    }
    set places [lsort -integer -index 1 [lrange $free 0 [expr {[llength $names] - 1}]]]
    set free [lrange $free [llength $names] end]
    foreach name $names place $places {
      lassign $place layer y
      place_pin -pin_name $name -layer $layer -location [list $x [microns $y]] -force_to_die_boundary
    }
    incr count [llength $names]
  }
  puts "$edge edge: $count pins, [llength $free] places left"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed [$bterm getName]]} {
    error "port [$bterm getName] has no edge"
  }
}

report_design_area
save_stage 1_floorplan
