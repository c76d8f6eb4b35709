# Sourced by the clock tree stage once the tree is built. Each SRAM's clock
# gate is moved up the tree by whole buffer levels (advance_sram_levels), so
# that the macro is clocked ahead of the registers around it. The macros'
# inputs ask about 50 ps of hold, which the registers that write them cannot
# give from the same edge, while the read data has most of the period to
# spare. The gate moves with its macro, and the macro never passes it.
set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The clock pin that moves for a macro: its gate's, or its own where no gate
# drives it through the tree's buffers.
proc moving_pin {pin} {
  set net [$pin getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return $pin
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst findITerm CLK]
    }
    if {![regexp {^BUFx} $master]} {
      return $pin
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc advance {pin levels} {
  set net [$pin getNet]
  for {set level 0} {$level < $levels} {incr level} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^BUFx} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  $pin disconnect
  $pin connect $net
  return 1
}

# SRAMS
set sram_pins {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set pin [moving_pin [$inst findITerm clk]]
    if {[[[$pin getInst] getMaster] getName] eq [[$inst getMaster] getName]} {
      error "[$inst getName]: no clock gate drives the macro's clock"
    }
    dict set sram_pins $pin 1
  }
}

foreach pin [dict keys $sram_pins] {
  if {![advance $pin $advance_sram_levels]} {
    error "[[$pin getInst] getName]: fewer than $advance_sram_levels buffer levels above it"
  }
}
puts "clock advance: [dict size $sram_pins] SRAM clock gates $advance_sram_levels levels up the tree"
