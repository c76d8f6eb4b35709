source [file join [file dirname [info script]] stage.tcl]
load_stage 1_floorplan
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]

# SUPPLY NETS
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMP SITES
# Bumps cover the block at a 50 um pitch, as many columns and rows as lie
# wholly on the 483.89 x 241.92 um die (10 x 5), centred on it, VDD where
# column plus row is even. Each site is a 16 um square; no pad is drawn, since
# the kit caps M8 and M9 at 2 um, and its feed points are the M9 straps of its
# net that run through the square (scripts/bump_sources.py lists them).
set bump_pitch 50.0
set bump_size 16.0
set columns [expr {int(floor(($die_width - $bump_size) / $bump_pitch)) + 1}]
set rows [expr {int(floor(($die_height - $bump_size) / $bump_pitch)) + 1}]
set first_column [expr {$die_width / 2 - ($columns - 1) * $bump_pitch / 2}]
set first_row [expr {$die_height / 2 - ($rows - 1) * $bump_pitch / 2}]
set bumps [open $reports/bumps.txt w]
puts $bumps "# net x_um y_um size_um"
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    puts $bumps [format "%s %.3f %.3f %.1f" $net \
      [expr {$first_column + $column * $bump_pitch}] [expr {$first_row + $row * $bump_pitch}] $bump_size]
  }
}
close $bumps
puts "bumps: $columns x $rows"

# MESH PLACES
# M9 and M8 straps of 2 um, the widest the kit allows, alternate between VDD
# and VSS, eight pairs to a bump pitch. That leaves 1.125 um between straps,
# and the deck wants 1 um between any long edges on these layers, so
# narrower straps would carry less. Each site's centre lies halfway between a
# VDD strap below or west of it and a VSS strap above or east of it, and
# three straps of each net run through every site. The straps start with the
# first of either net that lies wholly over the core, which keeps a strap of
# each net within a few microns of every die edge.
set mesh_width 2.0
set mesh_pitch [expr {$bump_pitch / 8}]
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
proc mesh_start {site origin} {
  global mesh_pitch mesh_width
  set step [expr {$mesh_pitch / 2}]
  set vdd [expr {$site - $step / 2}]
  set first [expr {$vdd + ceil(($origin + $mesh_width / 2 - $vdd) / $step) * $step}]
  list [expr {$first - $origin}] [expr {round(($first - $vdd) / $step) % 2 == 0 ? "POWER" : "GROUND"}]
}
lassign [mesh_start $first_row $core_ly] m8_offset m8_first
lassign [mesh_start $first_column $core_lx] m9_offset m9_first

# SPINE PLACES
# The M6 pairs stand just inside both edges of the spine, so that the rows
# along each edge have a pair within about a micron. The slices' grid keeps a
# halo of 0.5 um in which no core strap is drawn, so the edge pairs keep
# 1 um from the slices, and the pitch is fitted between them. With a pair
# 0.5 um inside the south edge and the pitch fixed at 5.76 um, the halo cut
# both edge pairs, and the rows at the spine's edges drew their current
# 5 um along M5, a third of the top's estimated drop there.
set slice_insts {}
set spine_low 0
set spine_high 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hsb_slice"} {
    lappend slice_insts $inst
    if {[$inst getOrient] eq "MX"} {
      set spine_low [expr {max($spine_low, [[$inst getBBox] yMax] / double($dbu))}]
    } else {
      set spine_high [expr {min($spine_high, [[$inst getBBox] yMin] / double($dbu))}]
    }
  }
}
set m6_width 0.288
set m6_spacing 0.096
set m6_edge 1.0
set m6_span [expr {$spine_high - $spine_low - 2 * $m6_edge - 2 * $m6_width - $m6_spacing}]
set m6_pitch [expr {$m6_span / ceil($m6_span / 5.76)}]
set m6_offset [expr {fmod($spine_low + $m6_edge + $m6_width / 2 - $core_ly, $m6_pitch)}]
puts [format "M6: pairs every %.3f um, first at %.3f um" $m6_pitch [expr {$spine_low + $m6_edge + $m6_width / 2}]]

# M7 PLACES
# The slices' M6 pins are 0.16 um straps, whose own resistance counts against
# the top, so M7 straps of each net cross them every 2.4 um. The offset is
# chosen so that the M7 strap of each net nearest each end of the pins, in
# both slice columns, lies as close to that end as the pitch allows.
set m7_width 0.544
set m7_pitch 2.4
set pin_ends {}
foreach inst $slice_insts {
  set origin [expr {[[$inst getBBox] xMin] / double($dbu)}]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M6"} {
          lappend pin_ends [list [expr {$origin + [$box xMin] / double($dbu)}] \
            [expr {$origin + [$box xMax] / double($dbu)}]]
        }
      }
    }
  }
}
set pin_ends [lsort -unique $pin_ends]
set reach [expr {$m7_width / 2 + 0.03}]
set best_stub 1e9
for {set step 0} {$step < 600} {incr step} {
  set offset [expr {$step * $m7_pitch / 600}]
  set stub 0
  foreach shift [list 0 [expr {$m7_pitch / 2}]] {
    set center [expr {$core_lx + $offset + $shift}]
    foreach ends $pin_ends {
      lassign $ends low high
      set first [expr {$center + ceil(($low + $reach - $center) / $m7_pitch) * $m7_pitch}]
      set last [expr {$center + floor(($high - $reach - $center) / $m7_pitch) * $m7_pitch}]
      set stub [expr {max($stub, $first - $low, $high - $last)}]
    }
  }
  if {$stub < $best_stub} {
    set best_stub $stub
    set m7_offset $offset
  }
}
puts [format "M7: offset %.3f um, pin ends at most %.3f um from a strap of their net" $m7_offset $best_stub]

# CORE GRID
# Rails on M1 and M2 and the M5 and M6 straps serve the spine, as in the
# slices. M7 straps run over the whole die and join the slices' M6 pins, the
# spine's M6 straps and the mesh, and they carry current north and south
# beside M9. They take 45% of M7, and global routing at placement then
# overflowed on 188 edges, against 60 with straps every 10 um, mostly where
# the east buses turn down to the spine. Every 3.6 um it was 112 edges, for
# a drop 0.2 to 0.3 points higher. The vias to M7 and to M9 keep their cuts
# apart as the kit's cut spacing rules need. The core's M5 pairs are 0.216 um
# wide, as over the SRAMs: at 0.12 um, M5 and its vias carried most of the
# floorplan estimate's drop below M8 at the worst top cells (1.975% and 1.982%
# of the supply against the top's 1.9% share); at 0.216 um the estimate reads
# 1.772% and 1.805%, and global routing after the clock tree left 24
# overflowed edges, against 139.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
  -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $m8_offset -starts_with $m8_first -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $m9_offset -starts_with $m9_first -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICES
# The slices' own M6 pins meet the M7 straps that cross them.
define_pdn_grid -name slices -macro -cells hsb_slice -voltage_domains CORE -halo 0.5
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMS
# Upright SRAMs have their M4 supply pins along M4, so M5 straps cross them.
# At the core's 0.12 um every 2.7 um, these straps and their vias up to M6
# took a third of the top's drop at the SRAM pins.
define_pdn_grid -name srams -macro -cells {fakeram7_128x64 fakeram7_64x256} -voltage_domains CORE \
  -halo 0.5
add_pdn_stripe -grid srams -layer M5 -width 0.216 -spacing 0.072 -pitch 1.35 -offset 0.5
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

# The slices leave their M6 bands open for the top's buses, and the spine's
# M6 straps must not fall into them: M6 is closed over the slices while the
# grid is built.
set closures {}
foreach inst $slice_insts {
  set box [$inst getBBox]
  lappend closures [odb::dbObstruction_create $block [$tech findLayer M6] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
pdngen
foreach closure $closures {
  odb::dbObstruction_destroy $closure
}

check_power_grid -net VDD
check_power_grid -net VSS
save_stage 2_grid
