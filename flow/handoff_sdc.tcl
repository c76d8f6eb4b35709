source [file join [file dirname [info script]] stage.tcl]
set mode $::env(MODE)
set handoff $::env(HANDOFF_DIR)
set name $::env(DESIGN_NAME)
file mkdir $handoff

# The mode's constraints as sign-off times them, on the final database, with
# every sourced file and computed budget resolved into plain numbers.
set ::clock_tree_built 1
load_stage 11_eco $::env(MODE_SDC)
set_propagated_clock [all_clocks]
set sdc $handoff/$name.$mode.sdc
write_sdc $sdc

set stream [open $sdc]
set text [read $stream]
close $stream
foreach pattern {{^\s*source\M} {/opt/} {/work/} {/var/} {/home/}} {
  if {[regexp -line -- $pattern $text line]} {
    error "$sdc is not self-contained: $line"
  }
}
