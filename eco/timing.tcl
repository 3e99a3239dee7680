# setup and hold of the paths through the cells of the release 1.4 ECO, at one corner and mode
# a session, on the ECO'd layout's extraction; it fails if any of them misses

foreach lib $::env(LIBERTY) { read_liberty $lib }
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set listing [open $::env(ECO_SPARES)]
set cells {}
foreach line [split [read $listing] \n] {
  if {[regexp {^(spare_\S+)} $line -> name] && ![string match *TIE* $name]} {
    lappend cells $name
  }
}
close $listing

set corner $::env(CORNER)
set mode $::env(MODE)
set report [open $::env(REPORT) w]
set missed 0
puts $report "ECO paths, corner $corner, mode $mode"
foreach cell $cells {
  set pins [get_pins -quiet $cell/* -filter "direction == output"]
  if {![llength $pins]} {
    error "no output pin of $cell"
  }
  foreach delay {max min} {
    set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 1]
    if {![llength $paths]} {
      puts $report [format "%-24s %-5s unconstrained" $cell $delay]
      continue
    }
    set worst [lindex [lsort -real -index 0 [lmap path $paths {list [get_property $path slack] $path}]] 0]
    lassign $worst slack path
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $report [format "%-24s %-5s %8.1f ps  %s -> %s" $cell $delay $slack $start $end]
    if {$slack < 0} {
      set missed 1
    }
  }
}
close $report
set through [get_pins [lmap cell $cells {string cat $cell /*}] -filter "direction == output"]
report_checks -through $through -path_delay max -format full_clock_expanded -fields {slew cap} -digits 1 >> $::env(REPORT)
report_checks -through $through -path_delay min -format full_clock_expanded -fields {slew cap} -digits 1 >> $::env(REPORT)
if {$missed} {
  error "a path through the ECO's cells misses at $corner in $mode mode; see $::env(REPORT)"
}
puts "ECO timing $corner $mode: every path through the ECO's cells meets; see $::env(REPORT)"
