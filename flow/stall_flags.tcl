# stall flag copies by their pins
# Global placement puts a flag copy near the region that it stalls, which leaves the wire from the
# far edge on the port path. Each flop of a STALL_FLAG_PLACES pattern therefore goes to the core
# edge beside the mean of its pins, with the gates between those pins and its D input, and
# detailed placement legalizes them; the OR after the flags stays where the placer put it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc stall_flag_held {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]}
}

proc stall_flag_outputs {inst} {
  lmap iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    $iterm getNet
  }
}

proc stall_flag_inputs {inst} {
  lmap iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    $iterm getNet
  }
}

# gates within a few levels after a port, up to the registers
proc stall_flag_fanout {net} {
  set found [dict create]
  set level [list $net]
  for {set depth 0} {$depth < 8 && [llength $level]} {incr depth} {
    set next {}
    foreach current $level {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[stall_flag_held $inst] || [dict exists $found [$inst getName]]} continue
        dict set found [$inst getName] $inst
        lappend next {*}[stall_flag_outputs $inst]
      }
    }
    set level $next
  }
  return $found
}

# gates within a few levels before a net, back to registers and ports
proc stall_flag_fanin {net} {
  set found [dict create]
  set level [list $net]
  for {set depth 0} {$depth < 8 && [llength $level]} {incr depth} {
    set next {}
    foreach current $level {
      foreach iterm [$current getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[stall_flag_held $inst] || [dict exists $found [$inst getName]]} continue
        dict set found [$inst getName] $inst
        lappend next {*}[stall_flag_inputs $inst]
      }
    }
    set level $next
  }
  return $found
}

foreach {pattern pins} $::env(STALL_FLAG_PLACES) {
  set flops [lmap inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] || ![stall_flag_held $inst]} continue
    set inst
  }]
  if {![llength $flops]} { utl::error FLW 950 "Stall flags: no flop matches $pattern" }

  # the mean of the pins, brought onto the core edge
  set x 0.0
  set y 0.0
  set port_gates [dict create]
  foreach pin $pins {
    set bterm [$block findBTerm $pin]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} { utl::error FLW 951 "Stall flags: no placed pin $pin" }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $pins]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $pins]}]
    set port_gates [dict merge $port_gates [stall_flag_fanout [$bterm getNet]]]
  }
  set x [expr {round(min(max($x, [$core xMin]), [$core xMax]))}]
  set y [expr {round(min(max($y, [$core yMin]), [$core yMax]))}]

  # the gates between the pins and the flops, less the port buffers, which stay at their pins
  set gates [dict create]
  foreach flop $flops {
    dict for {name inst} [stall_flag_fanin [[$flop findITerm D] getNet]] {
      if {![dict exists $port_gates $name]} continue
      set from_port 0
      foreach net [stall_flag_inputs $inst] {
        if {[llength [$net getBTerms]]} { set from_port 1 }
      }
      if {!$from_port} { dict set gates $name $inst }
    }
  }

  foreach inst [concat $flops [dict values $gates]] {
    set master [$inst getMaster]
    set cell_x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set cell_y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    set box [$inst getBBox]
    set from [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
    $inst setLocation $cell_x $cell_y
    utl::report "Stall flags: [$inst getName] ([$master getName]) moved [format %.1f [expr {$from / $dbu}]] um to\
      ([format %.2f [expr {double($cell_x) / $dbu}]], [format %.2f [expr {double($cell_y) / $dbu}]]) um beside $pins"
  }
  utl::report "Stall flags: [llength $flops] flops and [dict size $gates] gates of $pattern moved beside $pins"
}
