set corner $::env(CORNER)
set mode $::env(MODE)
foreach lib $::env(LIBERTY) { read_liberty $lib }
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)

with_output_to_variable units { report_units }
if {![regexp {time 1ps} $units]} { error "the libraries do not give times in ps:\n$units" }

# constraints
# the port budgets in the SDC count from the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

read_spef $::env(SPEF)
source [file join [file dirname [info script]] parasitics.tcl]
set unannotated [dict create]
foreach name [unannotated_drivers] { dict set unannotated $name 1 }

# slew limit
# the SDC's clock-path limit binds at every corner and mode; without one, the limit is the
# typical corner's
set file [open $::env(SDC)]
set sdc_text [read $file]
close $file
set slew_limit ""
foreach line [split $sdc_text \n] {
  if {![regexp {^\s*set_max_transition\s} $line] || ![string match *-clock_path* $line]} continue
  if {![regexp {set_max_transition\s+(?:-\S+\s+)*([0-9.]+)\s} "$line " -> value]} {
    error "cannot read the clock-path slew limit in: $line"
  }
  set slew_limit $value
}
if {$corner eq $::env(TYPICAL_CORNER) && ($slew_limit eq "" || $::env(CLOCK_SLEW_LIMIT_PS) < $slew_limit)} {
  set slew_limit $::env(CLOCK_SLEW_LIMIT_PS)
  set slew_source "the limit at the typical corner"
} elseif {$slew_limit ne ""} {
  set slew_source "the SDC's clock-path limit"
} else {
  set slew_source "no limit at this corner"
}

# clock tree
# from each clock port forward through buffers, inverters and clock gates; every pin met on
# the way belongs to the tree, and every other cell input on it is a sink
proc connected {pin} {
  set pins {}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} { lappend pins [$iterator next] }
  $iterator finish
  return $pins
}

proc tree {source} {
  set pins {}
  set sinks {}
  set drivers [list $source]
  set seen {}
  while {[llength $drivers]} {
    set drivers [lassign $drivers driver]
    if {[dict exists $seen [get_full_name $driver]]} continue
    dict set seen [get_full_name $driver] 1
    lappend pins $driver
    foreach pin [connected $driver] {
      if {$pin eq $driver || ![$pin is_load]} continue
      lappend pins $pin
      if {[$pin is_top_level_port]} continue
      set inst [$pin instance]
      set master [get_property $inst ref_name]
      set through [expr {[regexp {^(BUF|HB|INV|CKINV)} $master] ||
                         ([regexp {^ICG} $master] && [get_property $pin lib_pin_name] eq "CLK")}]
      if {$through} {
        lappend drivers {*}[get_pins -of_objects $inst -filter "direction == output"]
      } else {
        lappend sinks $pin
      }
    }
  }
  list $pins $sinks
}

proc number {value} {
  expr {[string is double -strict $value] && abs($value) < 1e9}
}

set registers [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set registers [get_full_name $pin] 1
}

# latency and skew
# nominal figures, so the derates of the constraints are taken out
unset_timing_derate
set failures 0
set latency_limit $::env(LATENCY_LIMIT_PS)
set skew_limit $::env(SKEW_LIMIT_PS)
set judged_clock $::env(CLOCK)
set all_pins {}
set judged 0
puts "corner $corner, mode $mode"
puts [format "%-6s %6s %6s %10s %10s %8s  %s" clock pins sinks "min ps" "max ps" "skew ps" result]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} { error "clock $name has [llength $sources] sources" }
  lassign [tree [lindex $sources 0]] pins sinks
  lappend all_pins {*}$pins

  # with scan_en held high, the timer passes no clock through a gate, so latency is read in
  # the functional mode alone
  if {$mode ne $::env(LATENCY_MODE)} {
    puts [format "%-6s %6d %6d %10s %10s %8s  %s" $name [llength $pins] [llength $sinks] - - - "latency not read in this mode"]
    continue
  }
  set latencies {}
  set odd {}
  foreach pin $sinks {
    set pin_name [get_full_name $pin]
    if {![dict exists $registers $pin_name]} {
      lappend odd "$pin_name ([get_property [$pin instance] ref_name])"
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![number $arrival]} {
      puts "error: no clock arrival at $pin_name"
      incr failures
      continue
    }
    lappend latencies [list $arrival $pin_name]
  }
  if {[llength $odd]} {
    puts "error: clock $name reaches [llength $odd] pins that are no register clock pin: [lrange $odd 0 4]"
    incr failures
  }
  if {![llength $latencies]} {
    puts "error: clock $name reaches no register"
    incr failures
    continue
  }
  set latencies [lsort -real -index 0 $latencies]
  set early [lindex $latencies 0]
  set late [lindex $latencies end]
  set skew [expr {[lindex $late 0] - [lindex $early 0]}]
  if {$name eq $judged_clock} {
    set judged 1
    set ok [expr {[lindex $late 0] <= $latency_limit && $skew <= $skew_limit}]
    set result [expr {$ok ? "pass" : "FAIL"}]
    incr failures [expr {!$ok}]
  } else {
    set result "not judged"
  }
  puts [format "%-6s %6d %6d %10.1f %10.1f %8.1f  %s" $name [llength $pins] [llength $latencies] \
    [lindex $early 0] [lindex $late 0] $skew $result]
  puts "       earliest [lindex $early 1], latest [lindex $late 1]"
}
if {$mode eq $::env(LATENCY_MODE)} {
  puts "insertion delay limit $latency_limit ps and skew limit $skew_limit ps on $judged_clock"
  if {!$judged} {
    puts "error: no clock $judged_clock in the constraints"
    incr failures
  }
}

# parasitics of the tree
set bare [lmap pin $all_pins { expr {[dict exists $unannotated [get_full_name $pin]] ? [get_full_name $pin] : [continue]} }]
if {[llength $bare]} {
  puts "error: [llength $bare] clock tree nets have no parasitics: [lrange $bare 0 4]"
  incr failures
}

# slew
set slews {}
foreach pin $all_pins {
  set slew [get_property $pin slew_max]
  if {![number $slew]} {
    puts "error: no slew at clock tree pin [get_full_name $pin]"
    incr failures
    continue
  }
  set master [expr {[$pin is_top_level_port] ? "port" : [get_property [$pin instance] ref_name]}]
  lappend slews [list $slew [get_full_name $pin] $master]
}
set slews [lsort -real -decreasing -index 0 $slews]
set over [llength [lmap item $slews { if {$slew_limit eq "" || [lindex $item 0] <= $slew_limit} continue; set item }]]
puts "clock tree pins [llength $slews], slowest:"
foreach item [lrange $slews 0 4] {
  puts [format "  %8.1f ps  %s (%s)" {*}$item]
}
if {$slew_limit eq ""} {
  puts "slew: $slew_source, worst [format %.1f [lindex $slews 0 0]] ps not judged"
} else {
  puts "slew: $over pins over $slew_limit ps, $slew_source"
  incr failures [expr {$over > 0}]
}

if {$failures} {
  puts "clocks $corner $mode: FAIL"
  exit 1
}
puts "clocks $corner $mode: PASS"
