source [file join [file dirname [info script]] .. .. flow stage.tcl]
set lib_corners {SS FF}
set ::clock_tree_built 1

# START
# A link to release 1.0's routed top, so that the start is never written.
file delete $results/10_release.odb
file link -symbolic $results/10_release.odb [file normalize $::env(START_DB)]
load_stage 10_release
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

time_extracted $results/10_release.spef
report_stage_timing vxlan_port2_before

# Fillers give way to the new cells and come back after them.
remove_fillers
global_route -start_incremental

# CELLS OF THE CHANGE
set flop_cell SDFHx1_ASAP7_75t_R
set gate_cell ICGx2_ASAP7_75t_L
set reset_value 0x2118
set log [open $reports/vxlan_port2.txt w]

# REGISTERS BY RTL NAME
# Synthesis names each flop after its register and bit, with a suffix for the
# cell it inferred; every flop keeps its value on D and gives it inverted on QN.
set registers {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set name [string map {\\ {}} [$inst getName]]
    dict set registers [lindex [split $name \$] 0] $inst
  }
}

proc register {name} {
  global registers
  if {![dict exists $registers $name]} {
    error "no register $name"
  }
  return [dict get $registers $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc inverted {name} {
  pin_net [register $name] QN
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Follows a net back through buffers and inverters to a register's QN, and
# gives the register and the number of inverters on the way.
proc register_behind {net} {
  set inverters 0
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      return [list [lindex [split [string map {\\ {}} [$inst getName]] \$] 0] $inverters]
    }
    if {[string match INVx* $master]} {
      incr inverters
    } elseif {![string match BUFx* $master]} {
      return {}
    }
    set net [pin_net $inst A]
  }
  return {}
}

# The loads of a net and of every buffered copy of it
proc loads_through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUFx* [[$inst getMaster] getName]]} {
      lappend loads {*}[loads_through_buffers [pin_net $inst Y]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Nets whose pins change lose their wires and are routed again.
set touched {}
proc touch {net} {
  global touched
  dict set touched $net 1
}

# The buffered copy of a net with the most loads whose names start with the
# prefix
proc copy_serving {net prefix} {
  set best $net
  set most -1
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    set count 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUFx* [[$inst getMaster] getName]]} {
        lappend queue [pin_net $inst Y]
      } elseif {[string match $prefix* [$inst getName]]} {
        incr count
      }
    }
    if {$count > $most} {
      set best $current
      set most $count
    }
  }
  return $best
}

set added {}
set counter 0
proc add_cell {master_name connections} {
  global block db added counter
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master "eco_vxlan_port2_[incr counter]"]
  dict for {pin net} $connections {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend added $inst
  return $inst
}

proc add_net {name} {
  global block
  odb::dbNet_create $block "eco_vxlan_port2_$name"
}

# One gate: its output on a new net, which is returned
proc gate {master_name output inputs} {
  set net [add_net $output]
  add_cell $master_name [dict merge $inputs [dict create Y $net]]
  return $net
}

# EXISTING SIGNALS
# Every register here keeps its value on D, so QN carries the inverse.
set reset_active [copy_serving [inverted core_rst_n] u_core_regs.]
set write_low [inverted u_core_regs.access_write]
set busy_low [inverted u_core_regs.busy]
for {set bit 0} {$bit < 12} {incr bit} {
  set address_low($bit) [inverted "u_core_regs.access_addr\[$bit\]"]
}
for {set bit 0} {$bit < 16} {incr bit} {
  set data_low($bit) [inverted "u_core_regs.access_wdata\[$bit\]"]
}

# DECODE
# Offset 0x014: address bits 2 and 4 high, the other ten low
set low_a [gate AND5x1_ASAP7_75t_R low_a [dict create A $address_low(0) B $address_low(1) \
  C $address_low(3) D $address_low(5) E $address_low(6)]]
set low_b [gate AND5x1_ASAP7_75t_R low_b [dict create A $address_low(7) B $address_low(8) \
  C $address_low(9) D $address_low(10) E $address_low(11)]]
set high [gate NOR2x1_ASAP7_75t_R high [dict create A $address_low(2) B $address_low(4)]]
set hit [gate AND3x1_ASAP7_75t_R hit [dict create A $low_a B $low_b C $high]]
set hit_low [gate NAND3x1_ASAP7_75t_R hit_low [dict create A $low_a B $low_b C $high]]
set reset_low [gate INVx1_ASAP7_75t_R reset_low [dict create A $reset_active]]

# SETTINGS CLOCK
# VXLAN_PORT's flops sit behind gates that synthesis inferred, on the clock of
# the settings gate and its buffers. The settings gate also opens for a write
# to the new register.
set port_gate [[driver_of [pin_net [register u_core_regs.vxlan_port\[0\]] CLK]] getInst]
set settings_clock [pin_net $port_gate CLK]
set settings_icg [[driver_of $settings_clock] getInst]
while {[string match BUFx* [[$settings_icg getMaster] getName]]} {
  set settings_icg [[driver_of [pin_net $settings_icg A]] getInst]
}
if {![string match *u_settings_gate* [$settings_icg getName]]} {
  error "the settings clock comes from [$settings_icg getName]"
}
set settings_enable [pin_net $settings_icg ENA]
set write [gate NOR3x1_ASAP7_75t_R write [dict create A $busy_low B $write_low C $hit_low]]
set enable [add_net settings_enable]
[$settings_icg findITerm ENA] disconnect
[$settings_icg findITerm ENA] connect $enable
add_cell OR2x2_ASAP7_75t_R [dict create A $settings_enable B $write Y $enable]
touch $settings_enable

# REGISTER
# Three gates of five or six flops each, on the settings clock like the
# gates of VXLAN_PORT, opened by a write to 0x014 or the core reset.
set gate_enable [gate OR2x2_ASAP7_75t_R gate_enable [dict create A $hit B $reset_active]]
set scan_enable [pin_net $port_gate SE]
set flop_scan_enable [pin_net [register u_core_regs.vxlan_port\[0\]] SE]
foreach group {{0 5} {6 10} {11 15}} {
  lassign $group first last
  set clock [add_net "clock_$first"]
  set icg [add_cell $gate_cell [dict create CLK $settings_clock ENA $gate_enable SE $scan_enable GCLK $clock]]
  $icg rename "u_core_regs.vxlan_port2_gate_$first"
  touch $settings_clock
  for {set bit $first} {$bit <= $last} {incr bit} {
    if {($reset_value >> $bit) & 1} {
      set next [gate NAND2x1_ASAP7_75t_R "next_$bit" [dict create A $reset_low B $data_low($bit)]]
    } else {
      set next [gate NOR2x1_ASAP7_75t_R "next_$bit" [dict create A $reset_active B $data_low($bit)]]
    }
    set port_low($bit) [add_net "port_low_$bit"]
    set flop($bit) [add_cell $flop_cell [dict create CLK $clock D $next SE $flop_scan_enable QN $port_low($bit)]]
    $flop($bit) rename "u_core_regs.vxlan_port2\\\[$bit\\\]\$_SDFFE_PP[expr {($reset_value >> $bit) & 1}]P_"
  }
}

# READ DATA AND ERROR
# A read of 0x014 returns the register, where every other decode gives zero;
# the access is no longer an error.
set read_low [gate NAND3x1_ASAP7_75t_R read_low [dict create A $hit B $write_low C $reset_low]]
for {set bit 0} {$bit < 16} {incr bit} {
  set answer [register "u_core_regs.core_rdata\[$bit\]"]
  set old [pin_net $answer D]
  set leg [gate NOR2x1_ASAP7_75t_R "read_$bit" [dict create A $read_low B $port_low($bit)]]
  set next [add_net "rdata_$bit"]
  [$answer findITerm D] disconnect
  [$answer findITerm D] connect $next
  add_cell OR2x2_ASAP7_75t_R [dict create A $old B $leg Y $next]
  touch $old
}
set error_flop [register u_core_regs.core_error]
set old [pin_net $error_flop D]
set next [add_net error]
[$error_flop findITerm D] disconnect
[$error_flop findITerm D] connect $next
add_cell AND2x2_ASAP7_75t_R [dict create A $old B $hit_low Y $next]
touch $old

# COMPARATOR
# Each bit of VXLAN_PORT meets the selected UDP word in one XOR gate, and an
# OR tree joins the mismatches, with other terms that also stop VXLAN, into
# one net (stop = other | mismatch). The second port gets its own XOR gates
# and OR tree, and the root is gated to stop & (mismatch2 | other), which is
# other | (mismatch & mismatch2): VXLAN on a match of either port.
set leaves {}
set mismatches {}
for {set bit 0} {$bit < 16} {incr bit} {
  set found {}
  foreach iterm [loads_through_buffers [inverted "u_core_regs.vxlan_port\[$bit\]"]] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^XN?OR2x} $master]} {
      continue
    }
    set other [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]
    set word [pin_net $inst $other]
    lassign [register_behind $word] source inverters
    if {$source eq "u_outer_parser.select_word\[$bit\]"} {
      lappend found [list $inst $word [expr {$inverters % 2 == 1}]]
    }
  }
  if {[llength $found] != 1} {
    error "bit $bit of VXLAN_PORT meets the UDP word in [llength $found] gates"
  }
  lassign [lindex $found 0] compare word word_true
  set compare_master [[$compare getMaster] getName]
  if {$word_true == [string match XNOR* $compare_master]} {
    dict set leaves [pin_net $compare Y] $bit
  } else {
    error "bit $bit of VXLAN_PORT: [$compare getName] ($compare_master) is high on a match"
  }

  # The word is true where it passes an odd number of inverters; the new gate
  # gives a mismatch high either way.
  set master [expr {$word_true ? "XNOR2x2_ASAP7_75t_R" : "XOR2x2_ASAP7_75t_R"}]
  lappend mismatches [gate $master "mismatch_$bit" [dict create A $word B $port_low($bit)]]
  puts $log "bit $bit: [$compare getName] ($compare_master) with [$word getName]"
}

# The tree: the OR gates and buffers forward from the leaves. Its root is the
# first gate with all sixteen below it, and every net below the root must be
# read once, by the tree.
set reached {}
set queue [dict keys $leaves]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(OR[2-5]|BUF)x} [[$inst getMaster] getName]]} {
      set output [pin_net $inst Y]
      if {![dict exists $reached $output]} {
        dict set reached $output $inst
        lappend queue $output
      }
    }
  }
}

proc bits_below {net} {
  global leaves reached
  if {[dict exists $leaves $net]} {
    return [list [dict get $leaves $net]]
  }
  set bits {}
  foreach iterm [[dict get $reached $net] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
        && ([dict exists $leaves [$iterm getNet]] || [dict exists $reached [$iterm getNet]])} {
      lappend bits {*}[bits_below [$iterm getNet]]
    }
  }
  return [lsort -integer -unique $bits]
}

set root ""
dict for {net inst} $reached {
  if {[llength [bits_below $net]] != 16} {
    continue
  }
  set lowest 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [dict exists $reached [$iterm getNet]]
        && [llength [bits_below [$iterm getNet]]] == 16} {
      set lowest 0
    }
  }
  if {$lowest} {
    set root $inst
  }
}
if {$root eq ""} {
  error "the mismatches of VXLAN_PORT meet in no one gate"
}

set others {}
set queue [list $root]
while {[llength $queue] > 0} {
  set queue [lassign $queue inst]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[dict exists $leaves $net] || [dict exists $reached $net]} {
      set readers 0
      foreach load [$net getITerms] {
        incr readers [$load isInputSignal]
      }
      if {$readers != 1 || [llength [$net getBTerms]] > 0} {
        error "[$net getName] in the mismatch tree has $readers readers"
      }
      if {[dict exists $reached $net]} {
        lappend queue [dict get $reached $net]
      }
    } else {
      lappend others $net
    }
  }
}
puts $log "mismatch tree root: [$root getName] ([[$root getMaster] getName]), other terms: [lmap net $others {$net getName}]"

set groups {}
foreach {a b c d} $mismatches {
  lappend groups [gate OR4x1_ASAP7_75t_R "mismatch_group_[llength $groups]" [dict create A $a B $b C $c D $d]]
}
set allow_inputs [concat $groups $others]
if {[llength $allow_inputs] > 5} {
  set groups [list [gate OR4x1_ASAP7_75t_R differs [dict create A [lindex $groups 0] B [lindex $groups 1] \
    C [lindex $groups 2] D [lindex $groups 3]]]]
  set allow_inputs [concat $groups $others]
}
if {[llength $allow_inputs] > 5} {
  error "too many other terms in the mismatch tree: [llength $others]"
}
set pins {A B C D E}
set allow_pins {}
foreach net $allow_inputs pin [lrange $pins 0 [expr {[llength $allow_inputs] - 1}]] {
  dict set allow_pins $pin $net
}
set allow [gate OR[llength $allow_inputs]x1_ASAP7_75t_R allow $allow_pins]
set stop [pin_net $root Y]
set raw [add_net stop_first]
[$root findITerm Y] disconnect
[$root findITerm Y] connect $raw
add_cell AND2x4_ASAP7_75t_R [dict create A $raw B $allow Y $stop]
touch $stop

# PLACEMENT
# Each new cell goes to the mean place of the placed cells that it shares a
# net with, leaving out nets of more than 24 pins, such as the clocks and the
# scan enable. Then only the new cells are legalized, every other cell locked.
proc cell_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set new_cells {}
foreach inst $added {
  dict set new_cells $inst 1
}
set located {}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || ![$neighbour isPlaced]} {
          continue
        }
        if {[dict exists $new_cells $neighbour] && ![dict exists $located $neighbour]} {
          continue
        }
        lassign [cell_center $neighbour] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
      dict set located $inst 1
    }
  }
}
foreach inst $added {
  if {![dict exists $located $inst]} {
    error "new cell [$inst getName] shares no net with a placed cell"
  }
}

proc legalize_new {cells} {
  global block
  set moving {}
  foreach inst $cells {
    dict set moving $inst 1
  }
  set statuses {}
  foreach inst [$block getInsts] {
    if {![dict exists $moving $inst] && [$inst isPlaced] && ![$inst isFixed]} {
      dict set statuses $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {inst status} $statuses {
    $inst setPlacementStatus $status
  }
}
legalize_new $added

# SCAN
# The new flops join the core-domain chain that passes nearest to them,
# between two neighbours of that chain, in order of place.
set stream [open $::env(START_CHAINS)]
set chains {}
foreach line [split [read $stream] "\n"] {
  if {[regexp {^(scan_in\S+) (scan_out\S+) (\S+) (\d+)$} $line -> in out clock count]} {
    set chain [list $in $out $clock]
    dict set chains $chain {}
  } elseif {[regexp {^\s+(\S+)$} $line -> member]} {
    dict lappend chains $chain $member
  }
}
close $stream

set center_x 0
set center_y 0
for {set bit 0} {$bit < 16} {incr bit} {
  lassign [cell_center $flop($bit)] x y
  incr center_x $x
  incr center_y $y
}
set center_x [expr {$center_x / 16}]
set center_y [expr {$center_y / 16}]
set best ""
dict for {chain members} $chains {
  if {[lindex $chain 2] ne $scan_main_clock || [llength $members] + 16 > $scan_chain_limit} {
    continue
  }
  for {set index 0} {$index < [llength $members]} {incr index} {
    lassign [cell_center [$block findInst [lindex $members $index]]] x y
    set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $chain $index]
    }
  }
}
if {$best eq ""} {
  error "no core-domain chain has room for 16 flops"
}
lassign $best distance chain index
set members [dict get $chains $chain]
set before [$block findInst [lindex $members $index]]

# Nearest neighbour order from the flop before the cut
set order {}
set left {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend left $flop($bit)
}
set here [cell_center $before]
while {[llength $left] > 0} {
  set nearest ""
  foreach inst $left {
    lassign [cell_center $inst] x y
    set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $inst]
    }
  }
  set inst [lindex $nearest 1]
  lappend order $inst
  set left [lsearch -all -inline -not -exact $left $inst]
  set here [cell_center $inst]
}

# The net that left the flop before the cut now enters the first new flop,
# and the last new flop drives what that net drove on the chain.
set link [pin_net $before QN]
if {$index + 1 < [llength $members]} {
  set after [[$block findInst [lindex $members [expr {$index + 1}]]] findITerm SI]
  set chain_net [$after getNet]
} else {
  set after [$block findBTerm [lindex $chain 1]]
  set chain_net [$after getNet]
}
touch $chain_net
$after disconnect
set net $chain_net
foreach inst $order {
  [$inst findITerm SI] connect $net
  touch $net
  set net [pin_net $inst QN]
}
$after connect $net
puts $log "scan: [llength $order] flops in [lindex $chain 0] after [$before getName], [expr {$distance / $dbu}] um from their center"

set stream [open $reports/scan_chains.txt w]
dict for {each members} $chains {
  set names $members
  if {$each eq $chain} {
    set names [linsert $members [expr {$index + 1}] {*}[lmap inst $order {$inst getName}]]
  }
  puts $stream "[join $each { }] [llength $names]"
  foreach name $names {
    puts $stream "  $name"
  }
}
close $stream

# ROUTE
# Every net whose pins changed loses its wires and is routed again.
dict for {net -} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/vxlan_port2_congestion.rpt
set_thread_count 8
detailed_route -output_drc $reports/vxlan_port2_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer $route_top_layer -verbose 1
set_thread_count 4

time_extracted $results/11_vxlan_port2.spef
report_stage_timing vxlan_port2_routed

# REPAIR
# Setup and hold on the extracted wires, only where either misses its margin.
# Only new and resized cells are legalized, and only the nets that the repair
# touched are routed again.
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts $log [format "routed: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
if {$setup_slack < $eco_setup_margin || $hold_slack < $eco_hold_margin} {
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters $inst [[$inst getMaster] getName]
  }
  global_route -start_incremental
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin
  set moved {}
  foreach inst [$block getInsts] {
    if {![dict exists $masters $inst]} {
      lappend moved $inst
      lappend added $inst
    } elseif {[dict get $masters $inst] ne [[$inst getMaster] getName]} {
      lappend moved $inst
      puts $log "resized: [$inst getName] [dict get $masters $inst] -> [[$inst getMaster] getName]"
    }
  }
  legalize_new $moved
  global_route -end_incremental -congestion_report_file $reports/vxlan_port2_congestion.rpt
  set_thread_count 8
  detailed_route -output_drc $reports/vxlan_port2_drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer $route_top_layer -verbose 1
  set_thread_count 4
}
check_antennas -report_file $reports/vxlan_port2_antenna.txt

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

foreach inst $added {
  puts $log "added: [$inst getName] [[$inst getMaster] getName]"
}
puts $log "cells added: [llength $added]"
puts $log "nets rerouted: [dict size $touched]"
close $log

save_stage 11_eco

time_extracted $results/11_eco.spef
report_stage_timing eco
source [file join $flow_dir .. scripts clock_report.tcl]
foreach clock [all_clocks] {
  clock_report [get_name $clock] $reports/eco_clock_[get_name $clock].txt
}
