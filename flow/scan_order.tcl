# scan chains in clock tree order
# Sourced once the tree stands and before hold repair. The chains stitched after global
# placement follow location, so a hop from one flop's QN to the next flop's SI often crosses
# from one branch of the tree to another; the clock paths of the two flops then part high up,
# and the timing derate on the parts that they do not share costs that hop its hold slack.
# Here every flop is visited in the tree's own order, depth first, so that consecutive flops
# share one leaf net wherever they can and otherwise the nearest branch; the design's clk flops
# are cut into eight parts of equal length in that order, and the pclk flops make the ninth chain.
# Within a leaf net the flops are taken nearest first, and among the branches of one driver the
# nearest comes first, which keeps the hops short. The chains keep their ports and port buffers.
# The spare flops (prefix SPARE_PREFIX) stay out of the walk and in tails at the ends of the clk
# chains, as the stitching after global placement put them: a design register whose SI takes a
# spare flop's QN has no next state that equivalence can decide, since the spare's island gate is
# shut in func mode. Each part takes the ten spare flops of one grid line (flow/scan.tcl gives
# the axis and order) and runs along the tree or against it; parts, lines and directions are
# matched for the least
# wire from scan_in to the part, from the part's end to the tail and from the tail to scan_out.
# The part's last flop can stand anywhere in the core, and its QN also feeds logic. Its hop to the
# tail, or to the scan_out port buffer for chain 8, is a net that placement never saw: a hop of
# over 100 um slowed that flop's clock-to-output by some 90 ps, so the part's last flop drives the
# hop through a buffer of its own beside it.
set block [ord::get_db_block]

proc scan_order_spare {inst} {
  string match $::env(SPARE_PREFIX)* [$inst getName]
}

proc scan_order_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the clock arrival at the slow corner, for the count of hops that capture later than they launch
proc scan_order_arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} { utl::error FLW 914 "Scan order: the timer has no pin $name" }
  get_property $pin arrival_max_rise
}

# the output net of a clock tree cell, or NULL for a sink
proc scan_order_tree_output {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
    return [[$inst findITerm GCLK] getNet]
  }
  if {[regexp {^(BUF|INV|CKINV)} $master]} {
    return [[$inst findITerm Y] getNet]
  }
  return NULL
}

# every scan flop below a net, in depth-first order, with its clock arrival
proc scan_order_walk {net last} {
  upvar 1 $last previous
  set sinks {}
  set branches {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      if {[[$iterm getMTerm] getName] eq "CLK" && ![scan_order_spare $inst]} { lappend sinks $inst }
      continue
    }
    set output [scan_order_tree_output $iterm]
    if {$output eq "NULL"} continue
    lappend branches $output
  }
  set order {}
  set arrivals {}
  # the flops on this net itself, nearest first from the last one taken
  while {[llength $sinks]} {
    set best -1
    set best_distance 0
    set index 0
    foreach inst $sinks {
      lassign [scan_order_centre $inst] x y
      if {$previous eq ""} {
        set distance [expr {$x + $y}]
      } else {
        lassign $previous px py
        set distance [expr {abs($x - $px) + abs($y - $py)}]
      }
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $sinks $best]
    set sinks [lreplace $sinks $best $best]
    lappend order $inst
    lappend arrivals [scan_order_arrival [$inst findITerm CLK]]
    set previous [scan_order_centre $inst]
  }
  # the branches, nearest first: each time the one whose closest flop lies nearest to the last
  # flop taken, so that the hop into it stays short
  set pending {}
  foreach output $branches {
    set places [scan_order_flop_places $output]
    if {[llength $places]} { lappend pending [list $output $places] }
  }
  while {[llength $pending]} {
    set best -1
    set best_distance 0
    set index 0
    foreach item $pending {
      foreach place [lindex $item 1] {
        lassign $place x y
        if {$previous eq ""} {
          set distance [expr {$x + $y}]
        } else {
          lassign $previous px py
          set distance [expr {abs($x - $px) + abs($y - $py)}]
        }
        if {$best < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      incr index
    }
    set item [lindex $pending $best]
    set pending [lreplace $pending $best $best]
    set result [scan_order_walk [lindex $item 0] previous]
    lappend order {*}[lindex $result 0]
    lappend arrivals {*}[lindex $result 1]
  }
  list $order $arrivals
}

# the scan flops below a net
proc scan_order_flops_below {net} {
  set flops {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} { lappend flops $inst }
        continue
      }
      set output [scan_order_tree_output $iterm]
      if {$output ne "NULL"} { lappend queue $output }
    }
  }
  return $flops
}

# the places of the design's scan flops below a net
proc scan_order_flop_places {net} {
  lmap inst [scan_order_flops_below $net] {
    if {[scan_order_spare $inst]} continue
    scan_order_centre $inst
  }
}

# a synchronizer's first stage must feed its second stage alone, so none ends a design part
proc scan_order_avoid_sync_tail {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *.stage1* [[lindex $chain $index] getName]]} break
  }
  if {$index < 0} { utl::error FLW 911 "Scan order: a chain holds synchronizer first stages only" }
  set tail [lindex $chain $index]
  concat [lreplace $chain $index $index] [list $tail]
}

# the net that feeds a chain's first SI, behind the scan_in port buffer, and the port buffers of
# scan_in and scan_out
proc scan_order_ports {index} {
  set block [ord::get_db_block]
  set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set head NULL
  set in_buffer NULL
  foreach iterm [$in_net getITerms] {
    if {[$iterm isInputSignal]} {
      set in_buffer [$iterm getInst]
      set head [[$in_buffer findITerm Y] getNet]
    }
  }
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set out_buffer NULL
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} { set out_buffer [$iterm getInst] }
  }
  if {$head eq "NULL" || $out_buffer eq "NULL"} {
    utl::error FLW 912 "Scan order: no port buffers found for chain $index"
  }
  list $head $in_buffer $out_buffer
}

proc scan_order_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# the design part, its end buffer and then the tail, from scan_in to scan_out
proc scan_order_stitch {index design tail} {
  lassign [scan_order_ports $index] previous in_buffer out_buffer
  foreach inst $design {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set block [ord::get_db_block]
  set last [lindex $design end]
  set buffer [odb::dbInst_create $block [$out_buffer getMaster] "scan_${index}_end_buffer"]
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  set previous [odb::dbNet_create $block "[$buffer getName]_out"]
  [$buffer findITerm Y] connect $previous
  foreach inst $tail {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set input [$out_buffer findITerm A]
  $input disconnect
  $input connect $previous
}

# the columns for the parts, at the least total cost: row r of costs holds part r's cost with
# each column
proc scan_order_assign {costs row taken sum} {
  if {$row == [llength $costs]} {
    set ::scan_order_best [list $sum $taken]
    return
  }
  set column 0
  foreach cost [lindex $costs $row] {
    if {$column ni $taken && $sum + $cost < [lindex $::scan_order_best 0]} {
      scan_order_assign $costs [expr {$row + 1}] [concat $taken $column] [expr {$sum + $cost}]
    }
    incr column
  }
}

# the flops of each clock, in tree order
set clk_order {}
set pclk_order {}
foreach port {clk pclk} {
  set previous ""
  set result [scan_order_walk [[$block findBTerm $port] getNet] previous]
  set flops [lindex $result 0]
  set arrivals [lindex $result 1]
  if {$port eq "clk"} { set clk_order $flops } else { set pclk_order $flops }
  set steps 0
  set later 0
  for {set index 1} {$index < [llength $arrivals]} {incr index} {
    incr steps
    if {[lindex $arrivals $index] > [lindex $arrivals [expr {$index - 1}]] + 1.0} { incr later }
  }
  utl::report "Scan order: [llength $flops] flops on $port; $later of $steps hops capture over 1 ps later than they launch"
}

set total 0
set spares 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  incr total
  if {[scan_order_spare $inst]} { incr spares }
}
set spare_flops [lmap inst [scan_order_flops_below [[$block findBTerm $::env(SPARE_CLOCK)] getNet]] {
  if {![scan_order_spare $inst]} continue
  set inst
}]
set reached [expr {[llength $clk_order] + [llength $pclk_order] + [llength $spare_flops]}]
if {$reached != $total || [llength $spare_flops] != $spares} {
  utl::error FLW 913 "Scan order: the tree reaches $reached of $total scan flops, [llength $spare_flops] of $spares spare flops on $::env(SPARE_CLOCK)"
}
utl::report "Scan order: the tree reaches $reached of $total scan flops, [llength $spare_flops] of them spare flops"

# tails
# the spare flops of each grid line along the axis of SPARE_GRID that has eight cells, island by
# island (a column from north to south, a row from east to west) and the upper flop of an island
# first
set groups 8
lassign $::env(SPARE_GRID) grid_columns grid_rows
if {$grid_columns == $groups} {
  set axis column
} elseif {$grid_rows == $groups} {
  set axis row
} else {
  utl::error FLW 915 "Scan order: the spare grid $grid_columns x $grid_rows has no axis of $groups cells, one for each clk chain"
}
set lines {}
foreach inst $spare_flops {
  regexp "^$::env(SPARE_PREFIX)(\\d+)_(\\d+)_" [$inst getName] -> column row
  if {$axis eq "column"} {
    dict lappend lines $column [list $inst $row [lindex [scan_order_centre $inst] 1]]
  } else {
    dict lappend lines $row [list $inst $column [lindex [scan_order_centre $inst] 1]]
  }
}
if {[dict size $lines] != $groups} {
  utl::error FLW 915 "Scan order: the spare flops stand in [dict size $lines] grid ${axis}s, not in one for each of the $groups clk chains"
}
set tails {}
foreach line [lsort -integer [dict keys $lines]] {
  set keyed [lsort -integer -decreasing -index 1 [lsort -integer -decreasing -index 2 [dict get $lines $line]]]
  lappend tails [list $line [lmap item $keyed { lindex $item 0 }]]
}

# parts
# each part in tree order and against it, the cost of each with each tail, and the match
set parts {}
set costs {}
set count [llength $clk_order]
for {set index 0} {$index < $groups} {incr index} {
  set first [expr {$index * $count / $groups}]
  set last [expr {($index + 1) * $count / $groups - 1}]
  set part [lrange $clk_order $first $last]
  lassign [scan_order_ports $index] head in_buffer out_buffer
  set ways [list along [scan_order_avoid_sync_tail $part] against [scan_order_avoid_sync_tail [lreverse $part]]]
  set row {}
  set choices {}
  foreach item $tails {
    set tail [lindex $item 1]
    set best ""
    foreach {direction way} $ways {
      set cost [expr {[scan_order_distance [scan_order_centre $in_buffer] [scan_order_centre [lindex $way 0]]]
        + [scan_order_distance [scan_order_centre [lindex $way end]] [scan_order_centre [lindex $tail 0]]]
        + [scan_order_distance [scan_order_centre [lindex $tail end]] [scan_order_centre $out_buffer]]}]
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $direction $way] }
    }
    lappend row [lindex $best 0]
    lappend choices [lrange $best 1 2]
  }
  lappend costs $row
  lappend parts $choices
}
set ::scan_order_best [list Inf {}]
scan_order_assign $costs 0 {} 0

set dbu [$block getDbUnitsPerMicron]
for {set index 0} {$index < $groups} {incr index} {
  set column [lindex $::scan_order_best 1 $index]
  lassign [lindex $parts $index $column] direction design
  lassign [lindex $tails $column] grid_line tail
  scan_order_stitch $index $design $tail
  set hop [scan_order_distance [scan_order_centre [lindex $design end]] [scan_order_centre [lindex $tail 0]]]
  set length 0
  for {set step 1} {$step < [llength $tail]} {incr step} {
    incr length [scan_order_distance [scan_order_centre [lindex $tail [expr {$step - 1}]]] [scan_order_centre [lindex $tail $step]]]
  }
  utl::report "Scan order: chain $index on clk, [llength $design] flops $direction the tree and the [llength $tail] spare flops\
    of $axis $grid_line; the design part ends at [[lindex $design end] getName],\
    [format %.1f [expr {$hop / double($dbu)}]] um from the tail, which runs [format %.1f [expr {$length / double($dbu)}]] um"
}
set chain [scan_order_avoid_sync_tail $pclk_order]
scan_order_stitch 8 $chain {}
utl::report "Scan order: chain 8 on pclk, [llength $chain] flops, tail [[lindex $chain end] getName]"

# the end buffers stand on their flops until legalized
detailed_placement
