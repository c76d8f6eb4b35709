# Sourced by the clock tree stage once the tree is built. Each chain keeps its
# flops, its ports and its last flop, and is walked again so that neighbours
# share a clock leaf wherever the chain allows. Neighbours on different leaves
# see the skew between branches, and a third of the flops needed a hold buffer
# on their scan input for it.
set block [ord::get_db_block]

# Loads that a net reaches through buffers and pairs of inverters: scan
# inputs and scan outputs. Repair may have put either on a scan connection.
proc scan_loads {net} {
  set loads {}
  set nets [list $net 0]
  while {[llength $nets]} {
    set nets [lassign $nets net inverted]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        if {$inverted} {
          error "[$inst getName]/SI reads [[$iterm getNet] getName] inverted"
        }
        lappend loads $iterm
      } elseif {[regexp {^BUFx} $master]} {
        lappend nets [[$inst findITerm Y] getNet] $inverted
      } elseif {[regexp {^INVx} $master]} {
        lappend nets [[$inst findITerm Y] getNet] [expr {!$inverted}]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]] && !$inverted} {
        lappend loads $bterm
      }
    }
  }
  return $loads
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {one other} {
  expr {abs([lindex $one 0] - [lindex $other 0]) + abs([lindex $one 1] - [lindex $other 1])}
}

# Removes buffers and inverters that drive nothing any more, back to the
# flop's own net
proc remove_idle_buffers {net} {
  while {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] || [llength [$net getBTerms]]} {
        return
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)x} [[$driver getMaster] getName]]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# CHAINS AS STITCHED
set domains {}
set stream [open $reports/scan_chains.txt]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^scan_in\[(\d+)\] \S+ (\S+) \d+} $line -> bit domain]} {
    dict set domains $bit $domain
  }
}
close $stream

set reordered 0
set leaf_changes_before 0
set leaf_changes_after 0
set report_lines {}
foreach bit [lsort -integer [dict keys $domains]] {
  set in_port [$block findBTerm "scan_in\[$bit\]"]
  set out_port [$block findBTerm "scan_out\[$bit\]"]
  set members {}
  set loads [scan_loads [$in_port getNet]]
  while {[llength $loads] == 1 && [lindex $loads 0] ne $out_port} {
    set flop [[lindex $loads 0] getInst]
    lappend members $flop
    set loads [scan_loads [[$flop findITerm QN] getNet]]
  }
  if {[llength $loads] != 1} {
    error "scan_in\[$bit\]: [llength $loads] scan loads after [llength $members] flops"
  }

  # LEAF GROUPS
  # Groups keep the order in which the stitch walked them, by their mean
  # place in the chain. The last flop stays last, since the stitch chose it.
  set last [lindex $members end]
  set groups {}
  set index 0
  foreach flop $members {
    set leaf [[$flop findITerm CLK] getNet]
    dict lappend groups $leaf [list $flop $index]
    incr index
  }
  set ranked {}
  dict for {leaf entries} $groups {
    set sum 0
    foreach entry $entries {
      incr sum [lindex $entry 1]
    }
    set mean [expr {double($sum) / [llength $entries]}]
    if {$leaf eq [[$last findITerm CLK] getNet]} {
      set mean [expr {[llength $members] + 1}]
    }
    lappend ranked [list $leaf $mean]
  }
  set ranked [lsort -real -index 1 $ranked]

  # Within a group each flop goes to its nearest neighbour left.
  set head [[$in_port getNet] getName]
  set order {}
  set here [center [lindex $members 0]]
  foreach group $ranked {
    set left {}
    foreach entry [dict get $groups [lindex $group 0]] {
      set flop [lindex $entry 0]
      if {$flop ne $last} {
        lappend left $flop
      }
    }
    while {[llength $left]} {
      set best 0
      set best_distance [distance $here [center [lindex $left 0]]]
      for {set candidate 1} {$candidate < [llength $left]} {incr candidate} {
        set gap [distance $here [center [lindex $left $candidate]]]
        if {$gap < $best_distance} {
          set best $candidate
          set best_distance $gap
        }
      }
      set flop [lindex $left $best]
      lappend order $flop
      set here [center $flop]
      set left [lreplace $left $best $best]
    }
  }
  lappend order $last

  foreach list [list $members $order] counter {leaf_changes_before leaf_changes_after} {
    for {set position 1} {$position < [llength $list]} {incr position} {
      if {[[[lindex $list $position] findITerm CLK] getNet] ne [[[lindex $list $position-1] findITerm CLK] getNet]} {
        incr $counter
      }
    }
  }

  # STITCH AGAIN
  # The last flop and its way to scan_out stay. Every scan input is taken off
  # its net, which may leave buffers idle.
  set first_net [[[lindex $members 0] findITerm SI] getNet]
  set idle {}
  foreach flop $members {
    set pin [$flop findITerm SI]
    lappend idle [$pin getNet]
    $pin disconnect
  }
  set net $first_net
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }
  foreach net $idle {
    if {$net ne $first_net} {
      remove_idle_buffers $net
    }
  }
  incr reordered

  lappend report_lines "scan_in\[$bit\] scan_out\[$bit\] [dict get $domains $bit] [llength $order]"
  foreach flop $order {
    lappend report_lines "  [$flop getName]"
  }
}
set chain_report [open $reports/scan_chains.txt w]
puts $chain_report [join $report_lines "\n"]
close $chain_report
puts "scan reorder: $reordered chains, neighbours on different clock leaves $leaf_changes_before before, $leaf_changes_after after"
