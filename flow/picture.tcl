set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeram7_128x64 fakeram7_64x256} {
  read_lef $platform/lef/$master.lef
}
if {[info exists ::env(SLICE_LEF)]} {
  read_lef $::env(SLICE_LEF)
}
read_def $::env(PICTURE_DEF)
set prefix $::env(PICTURE_PREFIX)

# DISPLAY
# Colors and highlights are taken only in GUI mode. Its hidden window has no useful size, so every
# picture names its area, and a control keeps its setting from one picture to the next.
foreach control {
  {Instances/Physical/Fill cell} {Instances/Physical/Welltap} {Instances/Physical/Endcap}
  {Shape Types/Pins} {Shape Types/Routing/Vias}
} {
  gui::set_display_controls $control visible false
}

# Shapes under five pixels are left out otherwise, which at these scales is most cells and wires.
gui::set_display_controls {Misc/Detailed view} visible true

# wire colors
foreach {layer color} {
  M1 #8090a0 M2 #ff3838 M3 #38c838 M4 #3878ff M5 #e8e8e8 M6 #e048ff M7 #28e0e0
} {
  gui::set_display_controls Layers/$layer color $color
}

# GRID
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_area [list [expr {[$die xMin] / $dbu - 1}] [expr {[$die yMin] / $dbu - 1}] \
  [expr {[$die xMax] / $dbu + 1}] [expr {[$die yMax] / $dbu + 1}]]

set resolution 0.25
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}

gui::set_display_controls {Nets/*} visible false
gui::set_display_controls {Nets/Power} visible true
gui::set_display_controls {Nets/Ground} visible true
save_image -resolution $resolution -area $die_area ${prefix}_grid.png

# LAYOUT
# macros as outlines
gui::set_display_controls {Misc/Instances/Pins} visible false
gui::set_display_controls {Misc/Instances/Blockages} visible false

# signal nets only
gui::set_display_controls {Nets/*} visible true
gui::set_display_controls {Nets/Power} visible false
gui::set_display_controls {Nets/Ground} visible false

# At these scales the wires hide the cells, so the cells are drawn over them as a highlight.
set cell_group 1
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
    gui::highlight_inst [$inst getName] $cell_group
  }
}
save_image -resolution $resolution -area $die_area ${prefix}_layout.png

# SPINE
# slices
set slices {}
if {[info exists ::env(SLICE_LEF)]} {
  set slice_library [file rootname [file tail $::env(SLICE_LEF)]]
  foreach inst [$block getInsts] {
    if {[[[$inst getMaster] getLib] getName] eq $slice_library} {
      lappend slices $inst
    }
  }
}
if {[llength $slices] == 0} {
  return
}

# band between the slice rows
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set bottom [$die yMin]
set top [$die yMax]
set west [$die xMax]
set east [$die xMin]
foreach slice $slices {
  set box [$slice getBBox]
  if {[$box yMax] <= $middle} {
    set bottom [expr {max($bottom, [$box yMax])}]
  } else {
    set top [expr {min($top, [$box yMin])}]
  }
  set west [expr {min($west, [$box xMin])}]
  set east [expr {max($east, [$box xMax])}]
}

# The rows of the two ends reach well above and below the band, and the area takes them in.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $west || [$box xMin] >= $east} {
    set bottom [expr {min($bottom, [$box yMin])}]
    set top [expr {max($top, [$box yMax])}]
  }
}
set spine_area [list [lindex $die_area 0] [expr {$bottom / $dbu}] [lindex $die_area 2] [expr {$top / $dbu}]]

# The scale is fixed, so that the spine pictures of two runs compare side by side.
set spine_resolution 0.2

# cells
gui::set_display_controls {Nets/*} visible false
save_image -resolution $spine_resolution -area $spine_area ${prefix}_spine_cells.png

# routing
gui::clear_highlights $cell_group
gui::set_display_controls {Instances/StdCells/*} visible false
gui::set_display_controls {Nets/*} visible true
gui::set_display_controls {Nets/Power} visible false
gui::set_display_controls {Nets/Ground} visible false

# Every layer is drawn in faint white, so that a pixel's brightness counts the wires through it.
# In full colors the whole band is covered, however loaded.
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  gui::set_display_controls Layers/$layer color #ffffff18
}
save_image -resolution $spine_resolution -area $spine_area ${prefix}_spine_routing.png
