# scan insertion
# sourced twice: after the floorplan it swaps every flop for its scan twin, and after global
# placement, where it finds the scan flops placed and their SI pins open, it stitches the chains
set db [ord::get_db]
set block [ord::get_db_block]
set scan_en_net [[$block findBTerm scan_en] getNet]

# the spare flops (prefix SPARE_PREFIX) are chain members, so a fix that takes one adds no scan hop
proc scan_flops {} {
  lmap inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set inst
  }
}

# swap
# SDFHxN has the pins of DFFHQNxN and the same QN polarity, plus SI and SE; odb refuses to swap
# a master for one with more pins, so each flop is rebuilt under its own name, which drops it
# from every constraint that named its pins (the next step reads the constraints again)
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> drive suffix]} continue
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$suffix] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_en_net
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan setLocation {*}$location
    $scan setOrient $orient
    $scan setPlacementStatus $status
  }
  incr swapped
}
if {$swapped} {
  utl::report "Scan: $swapped flops swapped for scan flops"
  return
}

# clock domain of a flop
# the clock pin is followed back through clock gates, buffers and inverters to its port
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set next [[$driver findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set next [[$driver findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# up the west half of a group and down its east half, so both ends lie at the south edge
proc serpentine {insts} {
  set by_x [lsort -integer -index 1 [lmap inst $insts { list $inst [lindex [centre $inst] 0] }]]
  set half [expr {[llength $by_x] / 2}]
  set west [lmap item [lrange $by_x 0 [expr {$half - 1}]] { list [lindex $item 0] [lindex [centre [lindex $item 0]] 1] }]
  set east [lmap item [lrange $by_x $half end] { list [lindex $item 0] [lindex [centre [lindex $item 0]] 1] }]
  concat [lmap item [lsort -integer -index 1 $west] { lindex $item 0 }] \
    [lmap item [lsort -integer -decreasing -index 1 $east] { lindex $item 0 }]
}

# up, down and up again through three strips of a group, so that the design part of a chain
# starts at the south edge by scan_in and ends at the north edge, by the first island of its tail;
# the strips run from west to east or back, whichever ends nearer that island
proc three_strips {insts toward_x} {
  set by_x [lsort -integer -index 1 [lmap inst $insts { list $inst [lindex [centre $inst] 0] }]]
  set count [llength $by_x]
  set strips {}
  for {set strip 0} {$strip < 3} {incr strip} {
    set first [expr {$strip * $count / 3}]
    set last [expr {($strip + 1) * $count / 3 - 1}]
    lappend strips [lmap item [lrange $by_x $first $last] { lindex $item 0 }]
  }
  if {abs($toward_x - [lindex $by_x 0 1]) < abs($toward_x - [lindex $by_x end 1])} {
    set strips [lreverse $strips]
  }
  set order {}
  set up 1
  foreach strip $strips {
    set by_y [lmap item [lsort -integer -index 1 [lmap inst $strip { list $inst [lindex [centre $inst] 1] }]] { lindex $item 0 }]
    lappend order {*}[expr {$up ? $by_y : [lreverse $by_y]}]
    set up [expr {!$up}]
  }
  return $order
}

# the spare flops of one grid line, island by island (a column from north to south, a row from
# east to west), the upper flop of an island first
proc spare_tail {flops axis} {
  set keyed [lmap inst $flops {
    regexp "^$::env(SPARE_PREFIX)(\\d+)_(\\d+)_" [$inst getName] -> column row
    list $inst [expr {$axis eq "column" ? $row : $column}] [lindex [centre $inst] 1]
  }]
  lmap item [lsort -integer -decreasing -index 1 [lsort -integer -decreasing -index 2 $keyed]] { lindex $item 0 }
}

# the design part's last flop drives the hop to the spare tail or to scan_out, so a synchronizer's
# first stage, which must feed its second stage alone, is moved off its end
proc avoid_sync_tail {chain} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match *.stage1* [[lindex $chain $index] getName]]} break
  }
  if {$index < 0} { utl::error FLW 901 "Scan: a chain holds synchronizer first stages only" }
  set tail [lindex $chain $index]
  concat [lreplace $chain $index $index] [list $tail]
}

# port buffers
# every scan port gets a buffer of its own, placed at the core edge next to the pin
proc port_buffer {bterm buffer_master} {
  set block [ord::get_db_block]
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$buffer_master getWidth], [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$buffer_master getHeight], [$box yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc scan_input {name buffer_master} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block $name]
    $bterm connect $port_net
  }
  set buffer [port_buffer $bterm $buffer_master]
  [$buffer findITerm A] connect $port_net
  set net [odb::dbNet_create $block "[$buffer getName]_out"]
  [$buffer findITerm Y] connect $net
  return $net
}

# a scan output is tied low in the RTL; its tie cell, or the buffer behind one, gives way to a
# port buffer driven by the chain's tail
proc scan_output {name net buffer_master} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set port_net [$bterm getNet]
  set buffer NULL
  set old_inputs {}
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {$buffer eq "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
      set buffer $driver
      lappend old_inputs [[$driver findITerm A] getNet]
      [$driver findITerm A] disconnect
    } else {
      odb::dbInst_destroy $driver
    }
  }
  if {$buffer eq "NULL"} {
    set buffer [port_buffer $bterm $buffer_master]
    [$buffer findITerm Y] connect $port_net
  }
  [$buffer findITerm A] connect $net
  foreach old $old_inputs {
    if {$old eq "NULL" || [llength [$old getBTerms]]} continue
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads} continue
    foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
    odb::dbNet_destroy $old
  }
}

# a spare flop's QN is open until its chain takes it
proc stitch {index chain buffer_master} {
  set previous [scan_input "scan_in\[$index\]" $buffer_master]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} { $qn connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_qn"] }
    set previous [$qn getNet]
  }
  scan_output "scan_out\[$index\]" $previous $buffer_master
}

# chains
# chains 0 to 7 split the design's clk flops into eight column groups of equal size, west to
# east, and chain 8 holds the pclk flops, so no chain crosses a clock and none needs a lockup
# latch. Each clk chain ends in the spare flops of grid line k for chain k, along the axis of
# SPARE_GRID that has eight cells: a spare flop's island gate is shut in func mode, so
# equivalence finds no next state for it, and a design register that took its QN on SI would be
# left undecided too
set groups 8
lassign $::env(SPARE_GRID) grid_columns grid_rows
if {$grid_columns == $groups} {
  set axis column
} elseif {$grid_rows == $groups} {
  set axis row
} else {
  utl::error FLW 904 "Scan: the spare grid $grid_columns x $grid_rows has no axis of $groups cells, one for each clk chain"
}
set core_flops {}
set apb_flops {}
set lines {}
foreach inst [scan_flops] {
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    utl::error FLW 902 "Scan: [$inst getName] is already stitched"
  }
  set port [clock_port $inst]
  if {$port eq "clk" && [regexp "^$::env(SPARE_PREFIX)(\\d+)_(\\d+)_" [$inst getName] -> column row]} {
    dict lappend lines [expr {$axis eq "column" ? $column : $row}] $inst
  } elseif {$port eq "clk"} {
    lappend core_flops $inst
  } elseif {$port eq "pclk"} {
    lappend apb_flops $inst
  } else {
    utl::error FLW 903 "Scan: no clock port found for [$inst getName]"
  }
}

# scan output buffers take the flavour of the flops
regexp {_(ASAP7_75t_\w+)$} [[[lindex $core_flops 0] getMaster] getName] -> suffix
set buffer_master [$db findMaster BUFx2_$suffix]

if {[dict size $lines] != $groups} {
  utl::error FLW 904 "Scan: the spare flops stand in [dict size $lines] grid ${axis}s, not in one for each of the $groups clk chains"
}
set by_x [lmap item [lsort -integer -index 1 [lmap inst $core_flops { list $inst [lindex [centre $inst] 0] }]] { lindex $item 0 }]
set count [llength $by_x]
for {set index 0} {$index < $groups} {incr index} {
  set first [expr {$index * $count / $groups}]
  set last [expr {($index + 1) * $count / $groups - 1}]
  set tail [spare_tail [dict get $lines $index] $axis]
  set design [avoid_sync_tail [three_strips [lrange $by_x $first $last] [lindex [centre [lindex $tail 0]] 0]]]
  stitch $index [concat $design $tail] $buffer_master
  utl::report "Scan: chain $index on clk, [llength $design] flops and a tail of [llength $tail] spare flops of $axis $index,\
    design part ends at [[lindex $design end] getName]"
}
set chain [avoid_sync_tail [serpentine $apb_flops]]
stitch 8 $chain $buffer_master
utl::report "Scan: chain 8 on pclk, [llength $chain] flops, tail [[lindex $chain end] getName]"

global_connect
