set started [clock seconds]
set corner [string tolower $::env(CORNER)]
set mode $::env(MODE)
set reports $::env(REPORT_DIR)
set run ${corner}_$mode
set report $reports/$run.txt
set top hsb_top
set slice hsb_slice
set copies {u_slice0 u_slice1 u_slice2 u_slice3}
file mkdir $reports
close [open $report w]

proc note {text} {
  set stream [open $::report a]
  puts $stream $text
  close $stream
}

# Ends the run on an input that can't be timed, with a summary line that says so.
proc stop {reason} {
  note "\nFLAT $::corner $::mode ERROR $reason"
  puts "FLAT $::corner $::mode ERROR $reason"
  exit 1
}

proc ps {seconds} {
  format %+.1f [sta::time_sta_ui $seconds]
}

# top, or the slice copy that holds the pin or port
proc region {name} {
  if {[regexp {^(u_slice\d+)/} $name -> copy] && $copy in $::copies} {
    return $copy
  }
  return top
}

# inside u_sliceK, top, or START to END for a path that crosses a slice boundary. The path's pins run
# from the endpoint back through the launching clock tree, which is left out.
proc path_class {path_end} {
  set start_pin [get_full_name [get_property $path_end startpoint]]
  set start [region $start_pin]
  set end [region [get_full_name [get_property $path_end endpoint]]]
  set regions {}
  foreach pin [[$path_end path] pins] {
    set name [get_full_name $pin]
    lappend regions [region $name]
    if {$name eq $start_pin} {
      break
    }
  }
  if {$start eq $end && [llength [lsort -unique $regions]] == 1} {
    return [expr {$start eq "top" ? "top" : "inside $start"}]
  }
  return "$start to $end"
}

proc path_table {title path_ends} {
  note "\n$title"
  if {![llength $path_ends]} {
    note "  none"
    return
  }
  note [format "  %9s  %-26s  %s" "slack ps" "class" "startpoint -> endpoint"]
  foreach path_end $path_ends {
    note [format "  %9.1f  %-26s  %s -> %s" [get_property $path_end slack] [path_class $path_end] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
}

proc worst_paths {side count args} {
  lrange [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack {*}$args] 0 [expr {$count - 1}]
}

proc full_path {side path_end args} {
  report_checks -path_delay $side -to [get_property $path_end endpoint] {*}$args -fields {slew capacitance fanout} -digits 1 >> $::report
}

# INPUTS
set inputs {}
foreach name {SDC_FILE TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF SLICE_TIMING SLICE_PORTS_SDC} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
  if {![file readable $::env($name)]} {
    stop "missing file $::env($name) ($name)"
  }
  lappend inputs [format "  %-14s %s" $name $::env($name)]
}
note "Flat timing of $top with its slices as modules, corner $corner, mode $mode\n\nInputs\n[join $inputs \n]"

# LIBERTY
# The flow's own list of cell and SRAM views, at this corner alone: with two corners loaded, the fast one
# would take the slow corner's delays. The slice's timing views are kept out, since its netlist stands in.
if {$corner ni {ss ff}} {
  stop "corner $corner is neither ss nor ff"
}
unset -nocomplain ::env(SLICE_VIEW_DIR) ::env(SLICE_LIB)
set lib_corners [list [string toupper $corner]]
apply {{flow} {
  set read_lefs 0
  source [file join $flow libraries.tcl]
}} [file join [file dirname [file normalize [info script]]] .. flow]

# NETLISTS
# Without LEF the fill and tap cells, which have no Liberty view, link as empty boxes. Any other cell
# without a view, or a slice without its netlist, fails the run.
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
  if {$instance eq ""} {
    stop "no instance $copy in $top"
  }
  if {[get_property $instance ref_name] ne $slice || ![get_property $instance is_hierarchical]} {
    stop "$copy is not linked to the netlist of $slice"
  }
}
set found [get_cells -quiet -filter "ref_name == $slice" *]
if {[llength $found] != [llength $copies]} {
  stop "$top holds [llength $found] copies of $slice, not [llength $copies]"
}
foreach line [split $link_text \n] {
  if {[regexp {STA-0198\] \S+ line \d+: (\S+) is neither} $line -> cell]} {
    if {![regexp {^(FILLER|TAPCELL|DECAP)} $cell]} {
      stop "unlinked cell $cell, which is neither a module nor in the Liberty of $corner"
    }
  } elseif {[regexp {^\[(WARNING|ERROR) } $line] && ![string match {*LPN-0068*} $line]} {
    stop "link_design: $line"
  }
}

# PARASITICS
# Each copy gets the slice's own extraction, placed under its instance.
set spef_text ""
if {[catch {tee -variable spef_text [list read_spef $::env(TOP_SPEF)]} message]} {
  stop "read_spef of $::env(TOP_SPEF): $message"
}
foreach copy $copies {
  if {[catch {tee -append -variable spef_text [list read_spef -path $copy $::env(SLICE_SPEF)]} message]} {
    stop "read_spef -path $copy: $message"
  }
}
set spef_warnings [regexp -all -line {^\[(WARNING|ERROR)} $spef_text]
if {$spef_warnings} {
  note "\n$spef_text"
  stop "$spef_warnings warnings while reading the parasitics"
}

# A driver may lack parasitics only where its net has no wire, that is no other pin or port.
tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop "report_parasitic_annotation gave no counts"
}
set open_drivers 0
set missing {}
set listing [lindex [regexp -inline {unannotated drivers\.\n(.*?)Found \d+ partially} $annotation] 1]
foreach name [split [string trim $listing] \n] {
  set name [string trim $name]
  if {$name eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects [sta::find_pin $name]]
  if {$net eq "" || ([llength [get_pins -quiet -of_objects $net]] == 1 && [llength [get_ports -quiet -of_objects $net]] == 0)} {
    incr open_drivers
  } else {
    lappend missing $name
  }
}
note "\nParasitics\n  unannotated drivers $unannotated, of which $open_drivers drive no wire\n  partially annotated drivers $partial"
if {$open_drivers != $unannotated && ![llength $missing]} {
  stop "the list of unannotated drivers does not match their count"
}
if {[llength $missing] || $partial} {
  note "  wired but unannotated: [join [lrange $missing 0 19] {, }]"
  stop "[llength $missing] wired nets and $partial partly annotated nets have no parasitics"
}

# CONSTRAINTS
# Port budgets count from the mean clock arrival, which needs the built tree.
set ::clock_tree_built 1
if {[catch {tee -variable sdc_text [list read_sdc $::env(SDC_FILE)]} message]} {
  stop "read_sdc $::env(SDC_FILE): $message"
}
set sdc_warnings [regexp -all -line {^\[(WARNING|ERROR)} $sdc_text]
if {$sdc_warnings} {
  note "\n$sdc_text"
  stop "$sdc_warnings warnings while reading $::env(SDC_FILE)"
}
set_propagated_clock [all_clocks]

# The top's port budgets count from its own register nearest the mean, as in its sign-off, where the
# slices are timing views. Flat, the slices' registers would move that mean by several picoseconds, so
# the constraints are read again with the top's own reference in place of at_mean_arrival.
proc top_reference {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[region [get_full_name $pin]] ne "top" || [get_property [get_property $pin instance] is_macro]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early ne "" && $late ne "" && abs($late) < 1e6} {
      lappend arrivals [list [expr {($early + $late) / 2}] $pin]
    }
  }
  if {![llength $arrivals]} {
    stop "no registers of $clock in $::top"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 0}]] / [llength $arrivals]}]
  set nearest [lindex [lsort -real -index 0 [lmap entry $arrivals {
    list [expr {abs([lindex $entry 0] - $mean)}] [lindex $entry 1]
  }]] 0 1]
  list -clock $clock -reference_pin $nearest
}
set stream [open $::env(SDC_FILE)]
set sdc_source [read $stream]
close $stream
set constraints_dir [file dirname [file normalize $::env(SDC_FILE)]]
set top_sdc $reports/${run}_top_reference.sdc
set stream [open $top_sdc w]
puts $stream [string map [list {[at_mean_arrival } {[top_reference } {[file dirname [info script]]} $constraints_dir] $sdc_source]
close $stream
if {[catch {tee -variable sdc_text [list read_sdc $top_sdc]} message]} {
  stop "read_sdc $top_sdc: $message"
}
if {[regexp -all -line {^\[(WARNING|ERROR)} $sdc_text]} {
  note "\n$sdc_text"
  stop "warnings while reading $top_sdc"
}
set_propagated_clock [all_clocks]
note "\nClocks"
foreach clock [all_clocks] {
  set words [top_reference [get_name $clock]]
  set reference [expr {[llength $words] > 2 ? [get_full_name [lindex $words 3]] : "none"}]
  note [format "  %-8s period %.0f ps, port budgets from %s" [get_name $clock] [get_property $clock period] $reference]
}
tee -variable setup_text -quiet {check_setup -verbose}
note "\nConstraint checks\n  [string map [list \n "\n  "] [string trim $setup_text]]"

# WHOLE BLOCK
# The figures count the paths between registers and macros, inside either level and across their
# boundary. Paths from and to the top's own ports are listed, but the top's sign-off judges them: their
# budgets count from a register nearest the mean that each session picks for itself, and at FF the
# flat session picked one 5.7 ps earlier than the top's sign-off did.
set figures {}
set register_clocks [all_registers -clock_pins]
set register_data [all_registers -data_pins]
foreach side {max min} check {setup hold} {
  set worst [sta::worst_slack_cmd $side]
  set paths [worst_paths $side 10]
  if {$worst > 1e20 || ![llength $paths]} {
    stop "no constrained $check paths"
  }
  note "\n[string toupper $check]\n  all paths: worst [ps $worst] ps, total [ps [sta::total_negative_slack_cmd $side]] ps, [sta::endpoint_violation_count $side] violating endpoints"
  path_table "Ten worst $check paths" $paths
  set inside [find_timing_paths -path_delay $side -from $register_clocks -to $register_data -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  set between [worst_paths $side 10 -from $register_clocks -to $register_data]
  if {![llength $between]} {
    stop "no constrained $check paths between registers"
  }
  set worst_between [get_property [lindex $between 0] slack]
  dict set figures $check [list [format %+.1f $worst_between] [llength $inside]]
  note "  between registers and macros: worst [format %+.1f $worst_between] ps, [llength $inside] violating endpoints"
  path_table "Ten worst $check paths between registers and macros" $between
  foreach path_end [lrange $paths 0 0] {
    full_path $side $path_end
  }
  full_path $side [lindex $between 0] -from $register_clocks
}

# SLICE BOUNDARIES
# Entering a slice covers paths from the top's registers and ports and from another slice. Port paths,
# which carry the SDC's budgets, are listed apart from those between registers and SRAMs. Inside a slice
# the path starts and ends in the same copy.
set slice_inputs [get_pins -of_objects [get_cells $copies] -filter "direction == input"]
set slice_outputs [get_pins -of_objects [get_cells $copies] -filter "direction == output"]
set register_clocks [all_registers -clock_pins]
set register_data [all_registers -data_pins]
set worst_inside {}
foreach side {max min} check {setup hold} {
  note "\n[string toupper $check] ACROSS SLICE BOUNDARIES"
  foreach title {"top to slice" "slice to top"} pins [list $slice_inputs $slice_outputs] {
    set paths [worst_paths $side 10 -through $pins]
    path_table "Ten worst $check paths, $title" $paths
    set registers [worst_paths $side 10 -from $register_clocks -through $pins -to $register_data]
    path_table "Ten worst $check paths, $title, between registers" $registers
    foreach path_end [list [lindex $paths 0] [lindex $registers 0]] words [list {} [list -from $register_clocks]] {
      if {$path_end ne ""} {
        full_path $side $path_end -through $pins {*}$words
      }
    }
  }
  note "\n[string toupper $check] INSIDE EACH SLICE"
  set inside {}
  foreach copy $copies {
    set cells [get_cells $copy/*]
    set found 0
    foreach path_end [worst_paths $side 10 -from $cells -to $cells] {
      if {[path_class $path_end] eq "inside $copy"} {
        lappend inside $path_end
        incr found
      }
    }
    if {!$found} {
      stop "no $check paths inside $copy"
    }
  }
  set inside [lrange [lsort -command {apply {{a b} {expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $inside] 0 9]
  path_table "Ten worst $check paths inside a slice" $inside
  set cells [get_cells [region [get_full_name [get_property [lindex $inside 0] endpoint]]]/*]
  full_path $side [lindex $inside 0] -from $cells
  dict set worst_inside $check [get_property [lindex $inside 0] slack]
}

# SLICE INPUT BUDGET
# The slice is built with a least input delay that stands for the top's launching register, wire and
# clock offset. Here each data input's earliest arrival, at the slice's first cell behind the pin, is
# taken against the clock arrival that the slice's constraints count from, and must not come sooner than the
# budget that the slice's constraints state.
if {$mode eq "func"} {
  set stream [open $::env(SLICE_PORTS_SDC)]
  set ports_text [read $stream]
  close $stream
  if {![regexp -line {^set input_min_delay (\S+)} $ports_text -> budget]} {
    stop "no input_min_delay in $::env(SLICE_PORTS_SDC)"
  }
  set data_ports {rst_n hw_* desc_valid desc_data* desc_tag* res_grant cfg_*}
  note "\nSLICE INPUT BUDGET, $corner: earliest arrival behind each data input, from the early clock arrival at the copy's register nearest the mean (budget $budget ps)"
  note [format "  %-9s %10s %10s %9s  %s" copy "mean ps" "base ps" "least ps" "pin"]
  set least ""
  set unread 0
  foreach copy $copies {
    set arrivals {}
    foreach pin [get_pins -of_objects [get_cells $copy/*] -filter "is_register_clock == 1"] {
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {$early ne "" && $late ne "" && abs($late) < 1e6} {
        lappend arrivals [list $early $late]
      }
    }
    if {![llength $arrivals]} {
      stop "no register clock arrivals in $copy"
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {expr {([lindex $entry 0] + [lindex $entry 1]) / 2}}]] / [llength $arrivals]}]

    # As in the slice's constraints, the delay counts from the early clock arrival at the register
    # nearest the mean.
    set reference [lindex [lsort -real -index 0 [lmap entry $arrivals {
      list [expr {abs(([lindex $entry 0] + [lindex $entry 1]) / 2 - $mean)}] [lindex $entry 0]
    }]] 0 1]
    set worst ""
    foreach port $data_ports {
      foreach pin [get_pins $copy/$port] {
        set inside [get_nets -quiet [get_full_name $pin]]
        if {$inside eq ""} {
          stop "no net [get_full_name $pin] inside $copy"
        }
        set loads [get_pins -quiet -of_objects $inside -filter "direction == input && is_hierarchical == 0"]
        foreach load $loads {
          if {![string match $copy/* [get_full_name $load]]} {
            continue
          }
          set time [get_property $load arrival_min]
          if {$time eq "" || abs($time) > 1e6} {
            incr unread
            continue
          }
          set offset [expr {$time - $reference}]
          if {$worst eq "" || $offset < [lindex $worst 0]} {
            set worst [list $offset [get_full_name $pin]]
          }
        }
      }
    }
    note [format "  %-9s %10.1f %10.1f %9.1f  %s" $copy $mean $reference {*}$worst]
    if {$least eq "" || [lindex $worst 0] < [lindex $least 0]} {
      set least $worst
    }
  }
  if {$unread} {
    note "  $unread loads without an arrival of clk (constant or unclocked)"
  }
  set fits [expr {[lindex $least 0] >= $budget}]
  note [format "  least %.1f ps at %s, budget %s ps: %s" {*}$least $budget [expr {$fits ? "met" : "MISSED"}]]
  dict set figures budget [list [format %.1f [lindex $least 0]] $fits]
}

# SLICE ALONE
# The slice's own final report lists, for each corner in the order ss then ff, the ten worst setup and
# hold endpoints. Each is looked up in the four copies here.
set stream [open $::env(SLICE_TIMING)]
set alone_text [read $stream]
close $stream
set block -1
set alone {}
set check ""
foreach line [split $alone_text \n] {
  if {[regexp {^Group\s+Slack} $line]} {
    incr block
    set check ""
  } elseif {[regexp {^(max|min)_delay/(setup|hold) group} $line -> - check]} {
    set rows 0
  } elseif {$check ne "" && [regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[\d.]+) \((MET|VIOLATED)\)} $line -> pin slack]} {
    if {[lindex {ss ff} $block] eq $corner} {
      dict lappend alone $check [list $pin $slack]
    }
    incr rows
  } elseif {$check ne "" && $rows && [string trim $line] eq ""} {
    set check ""
  }
}
if {![dict exists $alone setup] || ![dict exists $alone hold]} {
  stop "no $corner endpoints found in $::env(SLICE_TIMING)"
}

# Setup is compared in the func mode alone, since the slice's report is taken at the func period.
set compared [expr {$mode eq "func" ? {setup hold} : {hold}}]
note "\nSLICE ALONE AGAINST FLAT, $corner, with the slice alone in its func mode ($::env(SLICE_TIMING))"
foreach check {setup hold} property {slack_max slack_min} {
  if {$check ni $compared} {
    continue
  }
  note [format "\n  %-8s %9s %9s %9s  %-9s %s" $check "alone ps" "flat ps" "change" "copy" "endpoint"]
  set loss ""
  foreach entry [dict get $alone $check] {
    lassign $entry pin slack_alone
    set worst ""
    foreach copy $copies {
      set found [sta::find_pin $copy/$pin]
      if {$found eq ""} {
        stop "endpoint $pin of the slice report is not in $copy"
      }
      set slack [get_property $found $property]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $copy]
      }
    }
    lassign $worst slack copy
    set change [expr {$slack - $slack_alone}]
    note [format "  %-8s %9.1f %9.1f %+9.1f  %-9s %s" "" $slack_alone $slack $change $copy $pin]
    if {$loss eq "" || $change < [lindex $loss 0]} {
      set loss [list $change $copy/$pin]
    }
  }
  set alone_worst [tcl::mathfunc::min {*}[lmap entry [dict get $alone $check] {lindex $entry 1}]]
  note [format "  least change at these endpoints %+.1f ps (%s)" {*}$loss]
  note [format "  worst %s: slice alone %.1f ps (port paths included), flat inside a slice %.1f ps" \
    $check $alone_worst [dict get $worst_inside $check]]
}

# SUMMARY
lassign [dict get $figures setup] setup_slack setup_violating
lassign [dict get $figures hold] hold_slack hold_violating
set budget_words ""
set budget_met 1
if {[dict exists $figures budget]} {
  lassign [dict get $figures budget] least budget_met
  set budget_words " slice inputs $least ps ([expr {$budget_met ? "budget met" : "budget missed"}])"
}
set verdict [expr {$setup_slack >= 0 && $hold_slack >= 0 && $setup_violating == 0 && $hold_violating == 0 && $budget_met ? "PASS" : "FAIL"}]
set summary "FLAT $corner $mode between registers setup $setup_slack ps ($setup_violating violating) hold $hold_slack ps ($hold_violating violating)$budget_words $verdict"
note "\nSession took [expr {[clock seconds] - $started}] s\n\n$summary"
puts $summary
exit [expr {$verdict eq "PASS" ? 0 : 1}]
