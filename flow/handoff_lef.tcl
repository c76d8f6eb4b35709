source [file join [file dirname [info script]] stage.tcl]
set ::clock_tree_built 1
load_stage 11_eco
set handoff $::env(HANDOFF_DIR)
set name $::env(DESIGN_NAME)
file mkdir $handoff
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# SUPPLY PINS
# The block has no supply ports, and write_abstract_lef would turn only the
# mesh's ends at the die edges into pins. The pins are written here instead:
# at each bump site, the M9 straps of its net inside the site's square, where
# the package lands. The sites are those that the grid stage laid out.
set m9 [$tech findLayer M9]
set stream [open $reports/bumps.txt]
set sites [lsearch -all -inline -not [split [string trim [read $stream]] \n] {#*}]
close $stream
set supply_pins [dict create VDD {} VSS {}]
foreach line $sites {
  lassign $line net_name x y size
  set half [expr {$size / 2.0}]
  set left [expr {round(($x - $half) * $dbu)}]
  set right [expr {round(($x + $half) * $dbu)}]
  set bottom [expr {round(($y - $half) * $dbu)}]
  set top [expr {round(($y + $half) * $dbu)}]
  set found 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] ne $m9 || [$shape getDX] >= [$shape getDY]} {
        continue
      }
      set centre [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set low [expr {max([$shape yMin], $bottom)}]
      set high [expr {min([$shape yMax], $top)}]
      if {$centre < $left || $centre > $right || $high <= $low} {
        continue
      }
      dict lappend supply_pins $net_name [lmap value [list [$shape xMin] $low [$shape xMax] $high] {
        expr {$value / double($dbu)}
      }]
      incr found
    }
  }
  if {!$found} {
    error "the $net_name bump site at ($x, $y) has no M9 strap of its net"
  }
}
set pin_text {}
dict for {net_name boxes} $supply_pins {
  lappend pin_text "  PIN $net_name" "    DIRECTION INOUT ;" \
    "    USE [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}] ;" "    PORT" "      LAYER M9 ;"
  foreach box $boxes {
    lappend pin_text [format "        RECT %.3f %.3f %.3f %.3f ;" {*}$box]
  }
  lappend pin_text "    END" "  END $net_name"
}
puts "supply pins: [llength [dict get $supply_pins VDD]] VDD and [llength [dict get $supply_pins VSS]]\
  VSS strap pieces at [llength $sites] bump sites"

# OBSTRUCTIONS
# The chip routes nothing across the block, so M1 to M7 are closed over the
# whole die. M8 and M9 keep the shapes of the mesh.
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}
set lef_file $handoff/$name.lef
write_abstract_lef -bloat_factor 1 $lef_file

# The grid's own supply pins, slivers where the mesh meets the die edge, give
# way to the pins at the bump sites. Implant and well shapes of the cells come
# along as obstructions that no router reads, so only the metal layers are
# kept.
set stream [open $lef_file]
set lines [split [read $stream] "\n"]
close $stream
set kept {}
set in_obstructions 0
set keep_layer 1
set in_supply 0
foreach line $lines {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin] && [dict exists $supply_pins $pin]} {
    set in_supply 1
  }
  if {$in_supply} {
    set in_supply [expr {![regexp {^\s*END\s+(VDD|VSS)\s*$} $line]}]
    continue
  }
  if {[regexp {^\s*OBS\s*$} $line]} {
    lappend kept {*}$pin_text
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
