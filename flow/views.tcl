source [file join [file dirname [info script]] stage.tcl]
set view $::env(VIEW)
set views $::env(VIEWS_DIR)
set name $::env(DESIGN_NAME)
file mkdir $views

# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output and hide hold misses at the top.
set lib_corners [expr {$view eq "lef" ? {SS} : [list [string toupper $view]]}]
set ::clock_tree_built 1
load_stage 11_eco $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

if {$view eq "lef"} {
  write_block_abstract $views/$name.lef
} else {
  # TIMING VIEW
  # The views SDC has no driving cell, which would otherwise count into every
  # arc, and the routed slice's own parasitics stand for its wires.
  read_spef $results/11_eco.spef
  read_port_budgets $::env(VIEWS_SDC)
  write_timing_model -library_name ${name}_$view -cell_name $name $views/${name}_$view.lib
}
