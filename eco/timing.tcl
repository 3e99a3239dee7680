# setup and hold of the paths through the cells of the release 1.4 ECO, and of every path through
# the driver of a base net that the ECO changed, at one corner and mode a session; it fails if any
# of them misses. On the base layout (no ECO_SPARES) it reads the same base nets, for comparison.

foreach lib $::env(LIBERTY) { read_liberty $lib }
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set cells {}
if {[info exists ::env(ECO_SPARES)]} {
  set listing [open $::env(ECO_SPARES)]
  foreach line [split [read $listing] \n] {
    if {[regexp {^(spare_\S+)} $line -> name] && ![string match *TIE* $name]} {
      lappend cells $name
    }
  }
  close $listing
}

# the base nets that the ECO changed, by their drivers
set drivers {}
set listing [open $::env(ECO_NETS)]
foreach line [split [read $listing] \n] {
  set name [lindex $line 1]
  if {$name eq "" || [string match eco_* $name] || [string match spare_* $name]} {
    continue
  }
  set pin [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
  if {[llength $pin] != 1} {
    error "no single driver of $name"
  }
  lappend drivers [list $name $pin]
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
# the scan hops into the new flops pass through no new cell
foreach cell $cells {
  set pin [get_pins -quiet $cell/SI]
  if {![llength $pin]} {
    continue
  }
  foreach delay {max min} {
    set paths [find_timing_paths -to $pin -path_delay $delay -group_path_count 1]
    if {![llength $paths]} {
      puts $report [format "%-24s %-5s unconstrained (to SI)" $cell $delay]
      continue
    }
    lassign [lindex [lsort -real -index 0 [lmap path $paths {list [get_property $path slack] $path}]] 0] slack path
    puts $report [format "%-24s %-5s %8.1f ps  %s -> %s" $cell/SI $delay $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name $pin]]
    if {$slack < 0} {
      set missed 1
    }
  }
}

foreach driver $drivers {
  lassign $driver name pin
  foreach delay {max min} {
    set paths [find_timing_paths -through $pin -path_delay $delay -group_path_count 1]
    if {![llength $paths]} {
      puts $report [format "net %-20s %-5s unconstrained" $name $delay]
      continue
    }
    lassign [lindex [lsort -real -index 0 [lmap path $paths {list [get_property $path slack] $path}]] 0] slack path
    set end [get_full_name [get_property $path endpoint]]
    puts $report [format "net %-20s %-5s %8.1f ps  %s -> %s" $name $delay $slack [get_full_name $pin] $end]
    if {$slack < 0} {
      set missed 1
    }
  }
}
close $report
if {![llength $cells]} {
  if {$missed} {
    error "a path through a changed net misses at $corner in $mode mode; see $::env(REPORT)"
  }
  puts "ECO timing $corner $mode: the changed nets' paths read; see $::env(REPORT)"
  exit
}
set through [get_pins [lmap cell $cells {string cat $cell /*}] -filter "direction == output"]
report_checks -through $through -path_delay max -format full_clock_expanded -fields {slew cap} -digits 1 >> $::env(REPORT)
report_checks -through $through -path_delay min -format full_clock_expanded -fields {slew cap} -digits 1 >> $::env(REPORT)
if {$missed} {
  error "a path through the ECO's cells misses at $corner in $mode mode; see $::env(REPORT)"
}
puts "ECO timing $corner $mode: every path through the ECO's cells meets; see $::env(REPORT)"
