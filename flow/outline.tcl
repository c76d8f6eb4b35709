# OUTLINE PLAN
# Both levels share these sizes. The top is two slices side by side above
# and two below a horizontal spine, 2:1 overall.
set site_width 0.054
set row_height 0.27
set core_margin [expr {2 * $row_height}]
set channel 10.2                                  ;# between west and east slices
set margin_y $core_margin                         ;# slice to the north and south die edges
set spine_height [expr {240 * $row_height}]       ;# see below
set slice_utilization 0.54
set placement_growth 1.2                          ;# scan twins, port buffers and repair over the netlist

# The spine is 64.8 um, 240 rows. It must hold the descriptor SRAMs (44.2 um
# with their gap) and about 1,100 horizontal nets that cross the die's
# middle. At the core margins, spines of 47.5, 51.8 and 56.2 um routed at
# placement as well, but each raised the floorplan IR estimate of the top's
# cells (2.00 to 2.31% against 1.98% at peak), so the spine keeps its height.

# The header banks stand upright at the slice's west and east ends. Their
# pins lie on M4 rows, which the router reaches straight from the lanes;
# turned, every pin needed a via into the banks' M4 obstruction and the
# routed slice kept over 1,200 violations at the bank pins. An upright bank
# is 84 um tall, so it sets the slice height: the bank, ten rows below it for
# the lanes' wires around its corner, and the core margins, 88.02 um
# (326 rows). The width followed from the area at the planned utilization,
# 169.02 um (3,130 sites) for the netlist of release 1.2. It is kept since
# then: the slice's pins and the top's floorplan rest on it, and a wider die
# breaks the slice's area limit of 14,880 um2.
set bank_clearance [expr {10 * $row_height}]
set slice_sites 3130

# Returns {sites rows} of the slice die, and the sites that the planned
# utilization would ask for. Utilization counts the cells, taps and macros
# over the core.
proc slice_outline {cell_area macro_area bank_height} {
  global site_width row_height core_margin bank_clearance
  global slice_utilization placement_growth slice_sites
  set area [expr {($macro_area + $placement_growth * $cell_area) / $slice_utilization}]
  set rows [expr {int(ceil(($bank_height + $bank_clearance + 2 * $core_margin) / $row_height))}]
  set core_height [expr {$rows * $row_height - 2 * $core_margin}]
  set planned [expr {int(ceil(($area / $core_height + 2 * $core_margin) / $site_width))}]
  list $slice_sites $rows $planned
}

# Two slices and the channel fall about 145 um short of the width that a
# 2:1 outline needs at their height. The rest goes to the west and east
# ends of the top, beside both slice rows, where the ingress and outer
# parser (west) and the retire, metadata and APB logic (east) sit next to
# their pins. With 88 um slices the die is 483.9 x 241.9 um and each end
# is about 68 um wide.
proc top_outline {slice_width slice_height} {
  global channel spine_height margin_y site_width
  set die_height [expr {2 * $slice_height + $spine_height + 2 * $margin_y}]
  set end_room [expr {ceil(($die_height - $slice_width - $channel / 2) / $site_width) * $site_width}]
  set die_width [expr {2 * $slice_width + $channel + 2 * $end_room}]
  list $die_width $die_height $end_room
}
