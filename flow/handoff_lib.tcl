set corner [string tolower $::env(CORNER)]
set mode $::env(MODE)
set handoff $::env(HANDOFF_DIR)
set results $::env(RESULTS_DIR)
set name $::env(DESIGN_NAME)
set slice hsb_slice
file mkdir $handoff $results

# LIBERTY
# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output and hide hold misses at the chip. The slice's own
# timing views stay out, since its netlist stands in for them.
unset -nocomplain ::env(SLICE_VIEW_DIR) ::env(SLICE_LIB)
set lib_corners [list [string toupper $corner]]

# The kit's list is read in a scope of its own, since its loop over the
# corners would overwrite corner here.
apply {{flow} {
  set read_lefs 0
  source [file join $flow libraries.tcl]
}} [file dirname [file normalize [info script]]]

# NETLISTS
# Each slice is timed as its netlist with its own extraction, as flat timing
# times it. Through the slice's timing view, its clock pin is a lumped load
# and its outputs are table drivers, which put the top's view up to 5 ps off
# flat timing on the scan ports that pass straight through to the slices.
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(NETLIST)
link_design $name
set slices [get_cells -quiet -filter "ref_name == $slice" *]
if {![llength $slices]} {
  error "$name holds no instance of $slice"
}
foreach instance $slices {
  if {![get_property $instance is_hierarchical]} {
    error "[get_full_name $instance] is not linked to the netlist of $slice"
  }
}

# PARASITICS
read_spef $::env(TOP_SPEF)
foreach instance $slices {
  read_spef -path [get_full_name $instance] $::env(SLICE_SPEF)
}
tee -variable annotation -quiet {report_parasitic_annotation}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial} {
  error "parasitics are incomplete: [string trim $annotation]"
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# A driving cell would count into every arc of the view.
set written $results/views_$mode.sdc
write_sdc $written
set stream [open $written]
set text [read $stream]
close $stream
if {[regexp -line {^set_driving_cell.*$} $text line]} {
  error "$::env(VIEWS_SDC) still sets a driving cell: $line"
}

# TIMING VIEW
set view $handoff/${name}_${corner}_$mode.lib
write_timing_model -library_name ${name}_${corner}_$mode -cell_name $name $view

# The SRAM views are typical only and serve every corner, so the view says
# which of its figures are estimates.
set stream [open $view]
set text [read $stream]
close $stream
set note [join [list \
  "/* $name at [string toupper $corner] in mode $mode, from the final netlists and extracted" \
  "   parasitics of $name and of each $slice under its instance. The SRAM views are typical" \
  "   only and serve every corner, so figures that rest on them are estimates. */" ""] \n]
set stream [open $view w]
puts -nonewline $stream $note$text
close $stream
