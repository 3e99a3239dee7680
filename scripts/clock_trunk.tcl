foreach lib $::env(LIBERTY) { read_liberty $lib }
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
unset_timing_derate

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# routed wire of a net in um, on each layer
proc wire_by_layer {net} {
  global dbu
  set wire [$net getWire]
  if {$wire eq "NULL"} { error "clock net [$net getName] has no routed wire" }
  set lengths [dict create]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} continue
      set dx [$box getDX]
      set dy [$box getDY]
      dict incr lengths [[$box getTechLayer] getName] [expr {max($dx, $dy) - min($dx, $dy)}]
    }
  }
  dict map {layer length} $lengths { expr {$length / $dbu} }
}

proc is_tree_cell {master} {
  regexp {^(BUF|HB|INV|CKINV|ICG)} $master
}

proc short_name {master} {
  regsub {_ASAP7_75t_[A-Z]+$} $master {}
}

# trunk
# every net of the clock from its port down to the nets that drive registers alone; a net whose
# loads are all registers or macros is a leaf net and is counted, not listed
set clock_name $::env(CLOCK)
set port [$block findBTerm $clock_name]
if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "no port $clock_name with a net" }
set root_net [$port getNet]

set rows {}
set leaf_nets 0
set queue [list [list $root_net 0 "port $clock_name" ""]]
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net depth driver input_slew
  set fanout [dict create]
  set next {}
  set worst_slew 0.0
  set worst_pin ""
  set pin_cap 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins $pin_name]
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} { error "no slew at $pin_name" }
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin $pin_name
    }
    dict incr fanout [short_name $master]
    if {[is_tree_cell $master] && (![string match ICG* $master] || [[$iterm getMTerm] getName] eq "CLK")} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend next [list [$out getNet] [expr {$depth + 1}] "[$inst getName] ([short_name $master])" $slew]
        }
      }
    }
  }
  if {![llength $next]} {
    incr leaf_nets
    continue
  }
  set sta_net [get_nets [$net getName]]
  set wire_cap [sta::format_capacitance [$sta_net wire_capacitance [sta::cmd_scene] max] 1]
  set layers [wire_by_layer $net]
  set length [tcl::mathop::+ 0.0 {*}[dict values $layers]]
  set fanout_text [join [lmap {cell count} [lsort -stride 2 -index 0 $fanout] { string cat $count " " $cell }] ", "]
  lappend rows [list $depth [$net getName] $driver $input_slew $length $wire_cap $worst_slew $worst_pin $fanout_text $layers]
  lappend queue {*}$next
}

# report
set slowest [lindex [lsort -real -decreasing -index 6 $rows] 0]
puts "clock $clock_name, corner $::env(CORNER): [llength $rows] trunk nets above $leaf_nets leaf nets"
puts "slowest trunk load [format %.1f [lindex $slowest 6]] ps at [lindex $slowest 7]"
puts [format "%-5s %-28s %-40s %8s %8s %8s %8s  %s" depth net driver "in ps" "wire um" "wire fF" "load ps" "fanout, slowest load, wire by layer"]
foreach row [lsort -integer -index 0 [lsort -dictionary -index 1 $rows]] {
  lassign $row depth name driver input_slew length wire_cap worst_slew worst_pin fanout_text layers
  set slew_text [expr {$input_slew eq "" ? "-" : [format %.1f $input_slew]}]
  set layer_text [join [lmap {layer value} [lsort -stride 2 -index 0 $layers] {
    if {$value < 0.05} continue
    format "%s %.1f" $layer $value
  }] ", "]
  puts [format "%-5d %-28s %-40s %8s %8.1f %8s %8.1f  %s; %s; %s" $depth $name $driver $slew_text $length $wire_cap \
    $worst_slew $fanout_text $worst_pin $layer_text]
}
