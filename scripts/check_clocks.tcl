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
# the specification's limit binds at every corner and mode, and a tighter clock-path limit in
# the SDC takes its place
set file [open $::env(SDC)]
set sdc_text [read $file]
close $file
set slew_limit $::env(CLOCK_SLEW_LIMIT_PS)
set slew_source "the specification's limit"
foreach line [split $sdc_text \n] {
  if {![regexp {^\s*set_max_transition\s} $line] || ![string match *-clock_path* $line]} continue
  if {![regexp {set_max_transition\s+(?:-\S+\s+)*([0-9.]+)\s} "$line " -> value]} {
    error "cannot read the clock-path slew limit in: $line"
  }
  if {$value < $slew_limit} {
    set slew_limit $value
    set slew_source "the SDC's clock-path limit"
  }
}

# slew reserve, second session
# the leaf nets near the spare islands, read with the load that the first session added
if {[info exists ::env(RESERVE_TARGETS)]} {
  unset_timing_derate
  set file [open $::env(RESERVE_TARGETS)]
  set rows [split [string trim [read $file]] \n]
  close $file
  set failures 0
  set reserve {}
  foreach row $rows {
    lassign $row net_name before driver
    set net [get_nets -quiet $net_name]
    if {$net eq ""} { error "no net $net_name" }
    set slowest 0.0
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] eq "output"} continue
      set slowest [expr {max($slowest, [get_property $pin slew_max])}]
    }
    # a load that the timer did not take leaves the edge as it was
    if {$slowest < $before + 0.1} {
      puts "error: $net_name reads [format %.1f $slowest] ps with the load, [format %.1f $before] ps without"
      incr failures
    }
    lappend reserve [list $slowest $before $net_name $driver]
  }
  if {![llength $reserve]} {
    puts "error: no leaf nets in $::env(RESERVE_TARGETS)"
    incr failures
  }
  set reserve [lsort -real -decreasing -index 0 $reserve]
  set over [llength [lmap item $reserve { if {[lindex $item 0] <= $slew_limit} continue; set item }]]
  puts "slew reserve: [llength $reserve] leaf nets with $::env(RESERVE_LOAD_FF) fF added, slowest:"
  foreach item [lrange $reserve 0 [expr {max(4, min($over, 20) - 1)}]] {
    lassign $item slew before net_name driver
    set mark [expr {$slew > $slew_limit ? "over" : ""}]
    puts [string trimright [format "  %8.1f ps (%.1f ps without)  %s (%s) %s" $slew $before $net_name $driver $mark]]
  }
  set by_driver [dict create]
  foreach item $reserve {
    lassign $item slew before net_name driver
    set cell [regsub {_ASAP7_75t_[A-Z]+$} $driver {}]
    if {![dict exists $by_driver $cell]} { dict set by_driver $cell {0 0 0.0} }
    lassign [dict get $by_driver $cell] count cell_over worst
    dict set by_driver $cell [list [incr count] [expr {$cell_over + ($slew > $slew_limit)}] [expr {max($worst, $slew)}]]
  }
  foreach cell [lsort [dict keys $by_driver]] {
    lassign [dict get $by_driver $cell] count cell_over worst
    puts [format "  %-10s %4d nets, %3d over, slowest %.1f ps" $cell $count $cell_over $worst]
  }
  puts "slew reserve: $over leaf nets over $slew_limit ps with $::env(RESERVE_LOAD_FF) fF added"
  incr failures [expr {$over > 0}]
  if {$failures} {
    puts "clocks reserve $corner: FAIL"
    exit 1
  }
  puts "clocks reserve $corner: PASS"
  exit 0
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
set clock_sinks [dict create]
set judged 0
puts "corner $corner, mode $mode"
puts [format "%-6s %6s %6s %10s %10s %8s  %s" clock pins sinks "min ps" "max ps" "skew ps" result]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} { error "clock $name has [llength $sources] sources" }
  lassign [tree [lindex $sources 0]] pins sinks
  lappend all_pins {*}$pins
  dict set clock_sinks $name $sinks

  # with scan_en held high, the timer passes no clock through a gate, so latency is read in
  # the functional mode alone
  if {$mode ne $::env(LATENCY_MODE)} {
    puts [format "%-6s %6d %6d %10s %10s %8s  %s" $name [llength $pins] [llength $sinks] - - - "latency not read in this mode"]
    continue
  }
  set latencies {}
  set macro_latencies {}
  set odd {}
  set shut 0
  foreach pin $sinks {
    set pin_name [get_full_name $pin]
    if {![dict exists $registers $pin_name]} {
      lappend odd "$pin_name ([get_property [$pin instance] ref_name])"
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    # a spare flop's island gate opens with scan_en alone, so its clock pin holds still here
    if {![number $arrival] && [string match $::env(SPARE_PREFIX)* [get_name [$pin instance]]]
        && [sta::pin_sim_logic_value $pin] in {0 1}} {
      incr shut
      continue
    }
    if {![number $arrival]} {
      puts "error: no clock arrival at $pin_name"
      incr failures
      continue
    }
    lappend latencies [list $arrival $pin_name]
    set master [[ord::get_db] findMaster [get_property [$pin instance] ref_name]]
    if {$master ne "NULL" && [$master isBlock]} { lappend macro_latencies [list $arrival $pin_name] }
  }
  if {$shut} { puts "       $shut spare flops behind their shut island gates, no latency in this mode" }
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
  foreach item [lreverse [lrange $latencies end-4 end]] {
    puts [format "       late   %6.1f ps  %s" {*}$item]
  }
  foreach item [lsort -real -decreasing -index 0 $macro_latencies] {
    puts [format "       macro  %6.1f ps  %s" {*}$item]
  }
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
set over [llength [lmap item $slews { if {[lindex $item 0] <= $slew_limit} continue; set item }]]
puts "clock tree pins [llength $slews], slowest:"
foreach item [lrange $slews 0 [expr {max(4, min($over, 20) - 1)}]] {
  set mark [expr {[lindex $item 0] > $slew_limit ? "over" : ""}]
  puts [string trimright [format "  %8.1f ps  %s (%s) %s" {*}$item $mark]]
}
if {$over > 20} { puts "  and [expr {$over - 20}] more pins over the limit" }
puts "slew: $over pins over $slew_limit ps, $slew_source"
incr failures [expr {$over > 0}]

# slew reserve near the spare islands
# Every leaf net of the judged clock with a sink within RESERVE_DISTANCE_UM of a spare island
# takes RESERVE_LOAD_FF more at the pin node of its slowest sink, in a copy of the parasitics
# that a second session times, and its slowest pin is held to the limit. Read over the first
# parasitics in one session, part of the nets kept their old edges. All nets take the load at
# once, so a net that also drives a buffer passes a slower edge down to the nets below.
# A leaf net that a gate of RESERVE_GATE drives directly takes no load and keeps
# RESERVE_GATE_IN_HAND_PS under the limit instead.
proc plain_name {name} { string map {\\ ""} $name }

proc box_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc reserve_parasitics {spef copy targets load_ff} {
  set in [open $spef]
  set out [open $copy w]
  set names [dict create]
  set section ""
  set scale ""
  set block {}
  set found 0
  while {[gets $in line] >= 0} {
    if {![llength $block] && ![string match {\*D_NET *} $line]} {
      puts $out $line
      if {$section ne "nets"} {
        if {[regexp {^\*([A-Z_]+)\s*} $line -> keyword] && ![string is integer -strict $keyword]} { set section $keyword }
        if {[regexp {^\*C_UNIT\s+([0-9.]+)\s+(FF|PF)} $line -> value unit]} {
          set scale [expr {$value * ($unit eq "PF" ? 1e-3 : 1.0)}]
        }
        if {$section eq "NAME_MAP" && [regexp {^(\*\d+)\s+(\S+)$} $line -> index name]} {
          dict set names $index [plain_name $name]
        }
      }
      continue
    }
    if {[string match {\*D_NET *} $line]} {
      set section nets
      set net_name [lindex $line 1]
      if {[dict exists $names $net_name]} { set net_name [dict get $names $net_name] }
      if {[dict exists $targets [plain_name $net_name]]} {
        set block [list $line]
      } else {
        puts $out $line
      }
      continue
    }
    lappend block $line
    if {![string match {\*END*} $line]} continue

    # the load at the pin node of the slowest sink
    if {$scale eq ""} { error "no *C_UNIT in FF or PF in $spef" }
    set pin_name [dict get $targets [plain_name $net_name]]
    set node ""
    foreach entry $block {
      if {![regexp {^\*I\s+(\S+):(\S+)\s} $entry -> index port]} continue
      set inst_name [expr {[dict exists $names $index] ? [dict get $names $index] : [plain_name $index]}]
      if {"$inst_name/$port" eq $pin_name} { set node "$index:$port" }
    }
    if {$node eq ""} { error "no node of $pin_name in the parasitics of $net_name" }
    set added [expr {$load_ff * $scale}]
    set last 0
    set cap_end -1
    set in_cap 0
    for {set i 0} {$i < [llength $block]} {incr i} {
      set entry [lindex $block $i]
      if {[string match {\*CAP*} $entry]} { set in_cap 1; continue }
      if {$in_cap && [regexp {^(\d+)\s} $entry -> number]} { set last [expr {max($last, $number)}]; set cap_end $i; continue }
      if {$in_cap && [string match {\**} $entry]} { set in_cap 0 }
    }
    if {$cap_end < 0} { error "no capacitance section in the parasitics of $net_name" }
    set block [linsert $block [expr {$cap_end + 1}] "[expr {$last + 1}] $node $added"]
    set header [lindex $block 0]
    lset block 0 "[lrange $header 0 1] [expr {[lindex $header 2] + $added}]"
    puts $out [join $block \n]
    set block {}
    incr found
  }
  close $in
  close $out
  return $found
}

if {$corner eq $::env(RESERVE_CORNER) && $mode eq $::env(LATENCY_MODE)} {
  set block [ord::get_db_block]
  set prefix $::env(SPARE_PREFIX)
  lassign $::env(SPARE_GRID) columns rows
  set reserve_distance $::env(RESERVE_DISTANCE_UM)
  set reserve_load $::env(RESERVE_LOAD_FF)
  set gate_pattern $::env(RESERVE_GATE)
  set gate_limit [expr {$slew_limit - $::env(RESERVE_GATE_IN_HAND_PS)}]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]

  # islands
  set island_boxes [dict create]
  foreach inst [$block getInsts] {
    if {![regexp "^${prefix}(\\d+)_(\\d+)_" [$inst getName] -> column row]} continue
    set box [$inst getBBox]
    set key "$column $row"
    if {[dict exists $island_boxes $key]} {
      lassign [dict get $island_boxes $key] x0 y0 x1 y1
      dict set island_boxes $key [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      dict set island_boxes $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[dict size $island_boxes] != $columns * $rows} {
    puts "error: [dict size $island_boxes] spare islands ($prefix) found, the grid has [expr {$columns * $rows}]"
    incr failures
  }
  set islands [lmap {key box} $island_boxes {
    lassign $box x0 y0 x1 y1
    list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]
  }]

  # leaf nets near an island, each with its slowest load
  set targets [dict create]
  set reserve_rows [dict create]
  set near_nets [dict create]
  foreach pin [dict get $clock_sinks $judged_clock] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || $inst eq ""} { error "no instance of [get_full_name $pin] in the layout" }
    lassign [box_centre $inst] x y
    set x [expr {$x / $dbu}]
    set y [expr {$y / $dbu}]
    set near 0
    foreach island $islands {
      if {abs($x - [lindex $island 0]) + abs($y - [lindex $island 1]) <= $reserve_distance} { set near 1; break }
    }
    if {!$near} continue
    set net [get_nets -of_objects $pin]
    dict set near_nets [get_full_name $net] $net
  }
  set gate_nets {}
  foreach {net_name net} $near_nets {
    set slowest {-1 ""}
    set driver "port"
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] eq "output"} { set driver [get_property [$pin instance] ref_name]; continue }
      set slew [get_property $pin slew_max]
      if {$slew > [lindex $slowest 0]} { set slowest [list $slew $pin] }
    }
    if {[string match $gate_pattern $driver]} {
      lappend gate_nets [list [lindex $slowest 0] $net_name $driver]
      dict unset near_nets $net_name
      continue
    }
    dict set targets [plain_name $net_name] [plain_name [get_full_name [lindex $slowest 1]]]
    dict set reserve_rows $net_name [list [lindex $slowest 0] $driver]
  }

  # the same nets with the load added, timed in a session of their own (RESERVE_TARGETS)
  set copy [file join $::env(RESERVE_DIR) reserve.spef]
  file mkdir $::env(RESERVE_DIR)
  file delete [file join $::env(RESERVE_DIR) targets.txt]
  set loaded [reserve_parasitics $::env(SPEF) $copy $targets $reserve_load]
  if {$loaded != [dict size $targets]} {
    puts "error: the load was added to $loaded of [dict size $targets] leaf nets"
    incr failures
  }
  set file [open [file join $::env(RESERVE_DIR) targets.txt] w]
  foreach {net_name row} $reserve_rows { puts $file [list $net_name {*}$row] }
  close $file
  puts "slew reserve: [llength $islands] spare islands, [dict size $targets] leaf nets of $judged_clock within\
    $reserve_distance um take $reserve_load fF in $copy"

  set gate_nets [lsort -real -decreasing -index 0 $gate_nets]
  set gate_over [llength [lmap item $gate_nets { if {[lindex $item 0] <= $gate_limit} continue; set item }]]
  puts "slew reserve: [llength $gate_nets] leaf nets driven by $gate_pattern, held to $gate_limit ps, slowest:"
  foreach item [lrange $gate_nets 0 [expr {max(4, min($gate_over, 20) - 1)}]] {
    lassign $item slew net_name driver
    set mark [expr {$slew > $gate_limit ? "over" : ""}]
    puts [string trimright [format "  %8.1f ps  %s (%s) %s" $slew $net_name $driver $mark]]
  }
  puts "slew reserve: $gate_over leaf nets driven by $gate_pattern over $gate_limit ps"
  incr failures [expr {$gate_over > 0}]
}

if {$failures} {
  puts "clocks $corner $mode: FAIL"
  exit 1
}
puts "clocks $corner $mode: PASS"
