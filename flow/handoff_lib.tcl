source [file join [file dirname [info script]] stage.tcl]
set corner [string tolower $::env(CORNER)]
set mode $::env(MODE)
set handoff $::env(HANDOFF_DIR)
set name $::env(DESIGN_NAME)
file mkdir $handoff

# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output and hide hold misses at the chip.
set lib_corners [list [string toupper $corner]]
set ::clock_tree_built 1
load_stage 11_eco $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $results/11_eco.spef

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
  "/* $name at [string toupper $corner] in mode $mode, from the routed layout with its extracted" \
  "   parasitics and the routed views of hsb_slice. The SRAM views are typical only and serve" \
  "   every corner, so figures that rest on them are estimates. */" ""] \n]
set stream [open $view w]
puts -nonewline $stream $note$text
close $stream
