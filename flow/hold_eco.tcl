set start [clock seconds]
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set margin $::env(HOLD_ECO_MARGIN)
set report [open $::env(REPORTS_DIR)/5_4_hold_eco.rpt w]

proc note {text} {
  puts $text
  puts $::report $text
}

proc fail {text} {
  close $::report
  error $text
}

# extraction
# the layout goes out as DEF to the open extractor, which reads it with the platform's rules and
# via resistances as sign-off does (flow/extract.tcl). The router's own extraction read net
# capacitance about 15% above sign-off's on this grade's layout and hold up to 3.5 ps better than
# sign-off at the worst ends. One file serves every corner, as sign-off reads one rule set for all
proc extract {name} {
  set ::env(EXTRACT_DEF) $::env(RESULTS_DIR)/$name.def
  set ::env(EXTRACT_SPEF) $::env(RESULTS_DIR)/$name.spef
  file delete $::env(EXTRACT_SPEF)
  write_def $::env(EXTRACT_DEF)
  set log $::env(LOG_DIR)/$name.log
  if {[catch {exec $::env(EXTRACT_EXE) -no_splash -exit -threads $::env(NUM_CORES) \
      $::env(EXTRACT_SCRIPT) >& $log} message]} {
    fail "the extraction of $name failed, see $log: $message"
  }
  if {![file exists $::env(EXTRACT_SPEF)] || ![file size $::env(EXTRACT_SPEF)]} {
    fail "the extraction of $name wrote no parasitics, see $log"
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(EXTRACT_SPEF)
  }
}
extract 5_4_hold_eco_before

# constraints
# the port delays count from the routed tree's mean arrival, so the constraints are read on the
# extracted layout; the parasitics are read again after them, since a load set later is timed
# wrongly until then
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_hold_eco_before.spef
}

# modes
# shift mode is the functional constraints with scan_en held at 1; hold does not depend on the
# period, and the scan ports keep the same least delays in both
set modes {func 0 shift 1}
proc set_mode {mode} {
  set_case_analysis [dict get $::modes $mode] [get_ports scan_en]
}

proc hold_slack {pin} {
  set paths [find_timing_paths -to $pin -path_delay min -corner fast]
  if {![llength $paths]} {
    return ""
  }
  get_property [lindex $paths 0] slack
}

proc setup_slack {pin} {
  set paths [find_timing_paths -to $pin -path_delay max -corner slow]
  if {![llength $paths]} {
    return ""
  }
  get_property [lindex $paths 0] slack
}

# hold slack at the fast corner and setup slack at the slow one, in each mode
proc slacks {pin} {
  set result {}
  foreach mode [dict keys $::modes] {
    set_mode $mode
    dict set result $mode [list [hold_slack $pin] [setup_slack $pin]]
  }
  set_mode func
  return $result
}

# an end that is timed for hold alone has no setup slack
proc worst {slacks index} {
  set values [lmap {mode pair} $slacks { expr {[lindex $pair $index] eq "" ? [continue] : [lindex $pair $index]} }]
  if {![llength $values]} {
    return ""
  }
  tcl::mathfunc::min {*}$values
}

proc ps {value} {
  expr {$value eq "" ? "none" : [format "%.2f ps" $value]}
}

proc worst_slack {delay corner} {
  set paths [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack -group_path_count 1]
  tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]
}

proc design_slacks {label} {
  foreach mode [dict keys $::modes] {
    set_mode $mode
    note [format "%s, %s mode: worst hold %.2f ps at the fast corner, worst setup %.2f ps at the slow one" \
      $label $mode [worst_slack min fast] [worst_slack max slow]]
  }
  set_mode func
}

# ends below the margin
design_slacks before
set ends {}
foreach mode [dict keys $modes] {
  set_mode $mode
  set paths [find_timing_paths -path_delay min -corner fast -slack_max $margin \
    -group_path_count 100000 -endpoint_path_count 1]
  foreach path $paths {
    dict set ends [get_full_name [get_property $path endpoint]] 1
  }
  note "hold ends below $margin ps at the fast corner, $mode mode: [llength $paths]"
}
set_mode func

if {[dict size $ends]} {
  unset_dont_use $::env(HOLD_CELLS)
  set hold_cells [lmap name $::env(HOLD_CELLS) { lindex [get_lib_cells */$name] 0 }]
  set fillers_before [llength [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] in $::env(FILL_CELLS) ? 1 : [continue]}
  }]]
  remove_fillers
  global_route -start_incremental

  # delay cells
  # each end gets the smallest delay cell that lifts it to the margin in both modes; where the
  # largest falls short, a second goes in front of the first, up to four in a row
  set new_cells {}
  set touched {}
  set before {}
  foreach end [dict keys $ends] {
    set iterm [$block findITerm $end]
    if {$iterm eq "NULL"} {
      fail "hold misses at the output port $end, which takes no delay cell here"
    }
    set pin [get_pins $end]
    dict set before $end [slacks $pin]
    lappend touched [$iterm getNet]
    set chain 0
    set met 0
    while {!$met && $chain < 4} {
      set cell [insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins $pin \
        -buffer_name hold_eco -net_name hold_eco]
      set inst [$block findInst [get_full_name $cell]]
      lappend new_cells $inst
      lappend touched [[$inst findITerm Y] getNet]
      incr chain
      foreach master $hold_cells {
        replace_cell $cell $master
        set now [slacks $pin]
        if {[worst $now 0] >= $margin} {
          set met 1
          break
        }
      }
      set pin [get_pins [get_full_name $cell]/A]
    }
    set now [slacks [get_pins $end]]
    note "$end: $chain cell(s), hold [ps [worst [dict get $before $end] 0]] to [ps [worst $now 0]],\
      setup [ps [worst [dict get $before $end] 1]] to [ps [worst $now 1]] (new wires not extracted)"
    if {!$met} {
      fail "hold at $end stays under the margin of $margin ps with four delay cells"
    }
    if {[worst $now 1] ne "" && [worst $now 1] < 0} {
      fail "the delay cells at $end break setup"
    }
  }

  # placement
  # only the new cells move; every other cell is locked for the legalization
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $new_cells && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $new_cells {
    set box [$inst getBBox]
    note [format "placed %s %s at %.3f %.3f um" [$inst getName] [[$inst getMaster] getName] \
      [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
  }

  # routing
  set touched [lsort -unique $touched]
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  note "nets routed again: [join [lmap net $touched {$net getName}] {, }]"
  global_route -end_incremental
  set drc_report $::env(REPORTS_DIR)/5_4_hold_eco_drc.rpt
  file delete $drc_report
  detailed_route -output_drc $drc_report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  set violations 0
  if {[file exists $drc_report] && [file size $drc_report]} {
    set file [open $drc_report]
    set violations [regexp -all -line {^\s*violation type} [read $file]]
    close $file
    if {!$violations} {
      fail "$drc_report lists no violation in a form that this script reads"
    }
  }
  note "routing violations: $violations"
  set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_4_hold_eco_antennas.log]
  note "antenna violations: $antennas"

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  set fillers_after [llength [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] in $::env(FILL_CELLS) ? 1 : [continue]}
  }]]
  note "fillers: $fillers_before before, $fillers_after after"
  if {$violations || $antennas} {
    fail "the hold ECO's routing leaves $violations routing and $antennas antenna violations"
  }

  # result
  # the repaired ends are timed again on a fresh extraction, and every hold end in both modes
  extract 5_4_hold_eco_after
  set missed {}
  foreach end [dict keys $ends] {
    set now [slacks [get_pins $end]]
    note "$end: hold [ps [worst $now 0]], setup [ps [worst $now 1]] (extracted)"
    if {[worst $now 0] eq "" || [worst $now 0] < 0} {
      lappend missed $end
    }
  }
  design_slacks after
  note "new cells: [llength $new_cells], nets routed again: [llength $touched]"
  if {[llength $missed]} {
    fail "hold still misses after the ECO at [join $missed {, }]"
  }
}

# with no ends under the margin, the database is left as it is, and this check reads the
# extraction from before
foreach mode [dict keys $modes] {
  set_mode $mode
  if {[worst_slack min fast] < 0} {
    fail "hold misses in $mode mode after the ECO"
  }
}
set_mode func
if {[dict size $ends]} {
  log_cmd write_db $::env(RESULTS_DIR)/5_route.odb
}

# the register that the port delays count from (the constraints' at_mean_arrival), and its early
# clock arrival at the fast corner, as the worst hold path from an input port shows it. With both
# corners in one session that register is the one nearest the mean at both; sign-off times each
# corner in a session of its own and may count from another register, which moves every port
# input's launch by the difference of the two arrivals (scripts/hold_correlation.py sets the two
# side by side)
proc port_reference {} {
  set paths [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -corner fast \
    -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    fail "no hold path from an input port at the fast corner"
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  with_output_to_variable text {
    report_checks -path_delay min -corner fast -from $start -to $end -format full_clock_expanded \
      -digits 3
  }
  set previous ""
  foreach line [split $text \n] {
    if {[string match "*input external delay*" $line]} {
      if {![regexp {(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\(} $previous -> time pin]} {
        fail "the path from $start to $end shows no reference register in: $previous"
      }
      return [list $pin $time $start $end]
    }
    set previous $line
  }
  fail "the path from $start to $end shows no input external delay"
}

# hold at the fast corner for sign-off to be compared with (scripts/hold_correlation.py): every
# end under the listing bound in each mode, and the ECO's ends, on the last extraction read, and
# the port reference
set bound 20
set table [open $::env(REPORTS_DIR)/5_4_hold_eco.tsv w]
puts $table "# written by flow/hold_eco.tcl: hold slack in ps at the fast corner, on the last extraction;\
  a reference line gives the port reference register and its early clock arrival in ps"
puts $table "mode\tkind\tend\tslack_ps"
foreach mode [dict keys $modes] {
  set_mode $mode
  lassign [port_reference] reference arrival from to
  puts $table [format "%s\treference\t%s\t%.3f" $mode $reference $arrival]
  note "port reference at the fast corner, $mode mode: $reference, early clock arrival $arrival ps\
    (path $from to $to)"
  set paths [find_timing_paths -path_delay min -corner fast -slack_max $bound \
    -group_path_count 100000 -endpoint_path_count 1]
  foreach path $paths {
    set end [get_full_name [get_property $path endpoint]]
    set kind [expr {[dict exists $ends $end] ? "eco" : "listed"}]
    puts $table [format "%s\t%s\t%s\t%.3f" $mode $kind $end [get_property $path slack]]
  }
  foreach end [dict keys $ends] {
    set slack [hold_slack [get_pins $end]]
    if {$slack ne "" && $slack >= $bound} {
      puts $table [format "%s\teco\t%s\t%.3f" $mode $end $slack]
    }
  }
  note "hold ends under $bound ps at the fast corner, $mode mode: [llength $paths]"
}
set_mode func
close $table

note "hold ECO: [expr {[clock seconds] - $start}] s"
close $report
