# scan chains in clock tree order
# Sourced once the tree stands and before hold repair. The chains stitched after global
# placement follow location, so a hop from one flop's QN to the next flop's SI often crosses
# from one branch of the tree to another; the clock paths of the two flops then part high up,
# and the timing derate on the parts that they do not share costs that hop its hold slack.
# Here every flop is visited in the tree's own order, depth first, so that consecutive flops
# share one leaf net wherever they can and otherwise the nearest branch; the clk flops are cut
# into eight chains of equal length in that order, and the pclk flops make the ninth. Within a
# leaf net the flops are taken nearest first, and among the branches of one driver the nearest
# comes first, which keeps the hops short. The chains keep their ports and port buffers.
# The spare flops (prefix SPARE_PREFIX) are chain members too. Each island's pair hangs on its own
# gate, a branch like any other, so the two follow one another in their chain.
# The last flop of a chain can stand anywhere in the core, and its QN also feeds logic. Its wire to
# the scan_out port buffer at the south edge can run over 100 um on a net that placement never saw,
# which slowed the tail's clock-to-output by some 90 ps, so each tail drives the port buffer
# through a buffer of its own beside it.
set block [ord::get_db_block]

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
      if {[[$iterm getMTerm] getName] eq "CLK"} { lappend sinks $inst }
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

# the places of the scan flops below a net
proc scan_order_flop_places {net} {
  set places {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} { lappend places [scan_order_centre $inst] }
        continue
      }
      set output [scan_order_tree_output $iterm]
      if {$output ne "NULL"} { lappend queue $output }
    }
  }
  return $places
}

# a synchronizer's first stage must feed its second stage alone, so none ends a chain
proc scan_order_avoid_sync_tail {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *.stage1* [[lindex $chain $index] getName]]} break
  }
  if {$index < 0} { utl::error FLW 911 "Scan order: a chain holds synchronizer first stages only" }
  set tail [lindex $chain $index]
  concat [lreplace $chain $index $index] [list $tail]
}

# the net that feeds a chain's first SI, behind the scan_in port buffer, and the scan_out port
# buffer that its last QN drives
proc scan_order_ports {index} {
  set block [ord::get_db_block]
  set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set head NULL
  foreach iterm [$in_net getITerms] {
    if {[$iterm isInputSignal]} { set head [[[$iterm getInst] findITerm Y] getNet] }
  }
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set tail_buffer NULL
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} { set tail_buffer [$iterm getInst] }
  }
  if {$head eq "NULL" || $tail_buffer eq "NULL"} {
    utl::error FLW 912 "Scan order: no port buffers found for chain $index"
  }
  list $head $tail_buffer
}

proc scan_order_stitch {index chain} {
  lassign [scan_order_ports $index] previous tail_buffer
  foreach inst $chain {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set block [ord::get_db_block]
  set tail [lindex $chain end]
  set buffer [odb::dbInst_create $block [$tail_buffer getMaster] "[$tail_buffer getName]_tail"]
  $buffer setLocation {*}[$tail getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  set net [odb::dbNet_create $block "[$buffer getName]_out"]
  [$buffer findITerm Y] connect $net
  set input [$tail_buffer findITerm A]
  $input disconnect
  $input connect $net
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
  if {[string match $::env(SPARE_PREFIX)* [$inst getName]]} { incr spares }
}
set reached [expr {[llength $clk_order] + [llength $pclk_order]}]
set spares_reached [llength [lsearch -all [lmap inst $clk_order { $inst getName }] $::env(SPARE_PREFIX)*]]
if {$reached != $total || $spares_reached != $spares} {
  utl::error FLW 913 "Scan order: the tree reaches $reached of $total scan flops, $spares_reached of $spares spare flops on $::env(SPARE_CLOCK)"
}
utl::report "Scan order: the tree reaches $reached of $total scan flops, $spares_reached of them spare flops"

set groups 8
set count [llength $clk_order]
for {set index 0} {$index < $groups} {incr index} {
  set first [expr {$index * $count / $groups}]
  set last [expr {($index + 1) * $count / $groups - 1}]
  set chain [scan_order_avoid_sync_tail [lrange $clk_order $first $last]]
  scan_order_stitch $index $chain
  set chain_spares [llength [lsearch -all [lmap inst $chain { $inst getName }] $::env(SPARE_PREFIX)*]]
  utl::report "Scan order: chain $index on clk, [llength $chain] flops ($chain_spares spare), tail [[lindex $chain end] getName]"
}
set chain [scan_order_avoid_sync_tail $pclk_order]
scan_order_stitch 8 $chain
utl::report "Scan order: chain 8 on pclk, [llength $chain] flops, tail [[lindex $chain end] getName]"

# the tail buffers stand on their flops until legalized
detailed_placement
