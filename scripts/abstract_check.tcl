set corner [string tolower $::env(CORNER)]
set mode $::env(MODE)
set out $::env(FLAT_LIB)
set top hsb_top
set slice hsb_slice
set copies {u_slice0 u_slice1 u_slice2 u_slice3}
file mkdir [file dirname $out]
file delete -force $out $out.direct

proc stop {reason} {
  puts "ABSTRACT FLAT $::corner $::mode ERROR $reason"
  exit 1
}

# INPUTS
foreach name {VIEWS_SDC TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    stop "$name is not set or not readable"
  }
}

# LIBERTY
# The flow's cell and SRAM views at this corner alone, without the slice's
# timing views, since its netlist stands in for them.
if {$corner ni {ss tt ff}} {
  stop "corner $corner is not one of ss, tt, ff"
}
unset -nocomplain ::env(SLICE_VIEW_DIR) ::env(SLICE_LIB)
set lib_corners [list [string toupper $corner]]
apply {{flow} {
  set read_lefs 0
  source [file join $flow libraries.tcl]
}} [file join [file dirname [file normalize [info script]]] .. flow]

# NETLISTS
# Fill and tap cells have no timing view and link as empty boxes; anything
# else without a view fails the run.
foreach netlist [list $::env(SLICE_NETLIST) $::env(TOP_NETLIST)] {
  if {[catch {read_verilog $netlist} message]} {
    stop "read_verilog $netlist: $message"
  }
}
if {[catch {tee -variable link_text [list link_design $top]} message] || ![sta::network_is_linked]} {
  stop "$top does not link: $message"
}
foreach copy $copies {
  set instance [get_cells -quiet $copy]
  if {$instance eq "" || [get_property $instance ref_name] ne $slice || ![get_property $instance is_hierarchical]} {
    stop "$copy is missing or not linked to the netlist of $slice"
  }
}
foreach line [split $link_text \n] {
  if {[regexp {STA-0198\] \S+ line \d+: (\S+) is neither} $line -> cell]} {
    if {![regexp {^(FILLER|TAPCELL|DECAP)} $cell]} {
      stop "unlinked cell $cell"
    }
  } elseif {[regexp {^\[(WARNING|ERROR) } $line] && ![string match {*LPN-0068*} $line]} {
    stop "link_design: $line"
  }
}

# PARASITICS
# Each copy gets the slice's own extraction under its instance.
if {[catch {tee -variable spef_text [list read_spef $::env(TOP_SPEF)]} message]} {
  stop "read_spef $::env(TOP_SPEF): $message"
}
foreach copy $copies {
  if {[catch {tee -append -variable spef_text [list read_spef -path $copy $::env(SLICE_SPEF)]} message]} {
    stop "read_spef -path $copy: $message"
  }
}
if {[regexp -line {^\[(WARNING|ERROR).*$} $spef_text line]} {
  stop "while reading the parasitics: $line"
}
tee -variable annotation -quiet {report_parasitic_annotation}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial} {
  stop "partly annotated drivers: [string trim $annotation]"
}

# CONSTRAINTS
# The same SDC as the hand-off views, so that both sides leave out the
# driving cells alike.
set ::clock_tree_built 1
if {[catch {tee -variable sdc_text [list read_sdc $::env(VIEWS_SDC)]} message]} {
  stop "read_sdc $::env(VIEWS_SDC): $message"
}
if {[regexp -line {^\[(WARNING|ERROR).*$} $sdc_text line]} {
  stop "while reading $::env(VIEWS_SDC): $line"
}
set_propagated_clock [all_clocks]

# FLAT VIEW
# The flat design characterized by the same command as the hand-off view,
# which reads the same files, so that any difference between them lies in
# what the two sessions were given.
write_timing_model -library_name ${top}_flat_${corner}_$mode -cell_name $top $out
if {![file exists $out]} {
  stop "no flat view written"
}

# DIRECT FIGURES
# The clock pins' insertion delay straight from the flat timing, as a view
# states it: no derates, an ideal edge at the port, the latest and earliest
# arrival of a rising edge at any register. It shows that the characterized
# view means what the comparison takes it to mean.
unset_timing_derate
set stream [open $out.direct w]
foreach clock [all_clocks] {
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  set late {}
  set early {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  if {![llength $late]} {
    stop "no registers on [get_name $clock]"
  }
  puts $stream [format "insertion %s max %.3f" $port [tcl::mathfunc::max {*}$late]]
  puts $stream [format "insertion %s min %.3f" $port [tcl::mathfunc::min {*}$early]]
}
close $stream
puts "ABSTRACT FLAT $corner $mode written $out"
