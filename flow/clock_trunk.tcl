# clock trunk split
# The tree builder groups the clock gates and the upper buffers of the tree by the delay that each
# still needs, not by place, so one trunk buffer can drive sinks from opposite ends of the core
# (in release 1.3, the originals SRAM gates on the north edge with the result capture gates on
# the east edge, on 167 um of wire). Where the slowest load of a net driven by a clock buffer is
# over CLOCK_TRUNK_MAX_SLEW_PS at the slow corner, the loads are parted in two by place, and the
# far group gets a copy of the driver, fed from the driver's own input net, so that the depth of
# the tree and the arrival of those sinks stay about the same.
set block [ord::get_db_block]
set max_slew $::env(CLOCK_TRUNK_MAX_SLEW_PS)
set rounds $::env(CLOCK_TRUNK_ROUNDS)

proc trunk_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc trunk_slew {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} { utl::error FLW 930 "Clock trunk: the timer has no pin $name" }
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} { utl::error FLW 931 "Clock trunk: no slew at $name" }
  return $slew
}

proc trunk_is_tree_cell {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  expr {[regexp {^(BUF|INV|CKINV)} $master] || ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")}
}

# nets of every clock, from the port down through buffers and gates
proc trunk_nets {block} {
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend nets [$bterm getNet] }
    }
  }
  set seen [dict create]
  set trunk {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set below {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![trunk_is_tree_cell $iterm]} continue
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend below [$out getNet] }
      }
    }
    if {[llength $below]} { lappend trunk $net }
    lappend nets {*}$below
  }
  return $trunk
}

proc trunk_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc trunk_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc trunk_mean {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# two groups by place: seeded by the two loads farthest apart, then each load to the nearer mean
proc trunk_part {loads} {
  set far -1
  foreach a $loads {
    foreach b $loads {
      set distance [trunk_distance [lindex $a 1] [lindex $b 1]]
      if {$distance > $far} {
        set far $distance
        set means [list [lindex $a 1] [lindex $b 1]]
      }
    }
  }
  for {set step 0} {$step < 10} {incr step} {
    set groups [list {} {}]
    foreach load $loads {
      set side [expr {[trunk_distance [lindex $load 1] [lindex $means 0]] > [trunk_distance [lindex $load 1] [lindex $means 1]]}]
      lset groups $side [concat [lindex $groups $side] [list $load]]
    }
    if {![llength [lindex $groups 0]] || ![llength [lindex $groups 1]]} break
    set means [list [trunk_mean [lmap load [lindex $groups 0] { lindex $load 1 }]] \
      [trunk_mean [lmap load [lindex $groups 1] { lindex $load 1 }]]]
  }
  return $groups
}

set split 0
for {set round 1} {$round <= $rounds} {incr round} {
  set slow {}
  foreach net [trunk_nets $block] {
    set driver [trunk_driver $net]
    if {$driver eq "NULL"} continue
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { set worst [expr {max($worst, [trunk_slew $iterm])}] }
    }
    if {$worst > $max_slew} { lappend slow [list $net $driver $worst] }
  }
  if {![llength $slow]} break

  foreach item $slow {
    lassign $item net driver worst
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![regexp {^BUF} [$master getName]]} {
      utl::warn FLW 932 "Clock trunk: [$net getName] reaches [format %.1f $worst] ps, and its driver\
        [$inst getName] ([$master getName]) is no buffer"
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads [list $iterm [trunk_centre [$iterm getInst]]] }
    }
    if {[llength $loads] < 2} {
      utl::warn FLW 933 "Clock trunk: [$net getName] reaches [format %.1f $worst] ps with one load"
      continue
    }

    # The group farther from the driver moves to the copy, placed halfway between the driver and
    # that group's load nearest their mean. Placed at the group, the copy's input wire became the
    # slow net instead (63.5 ps), and a second copy there took the originals SRAM gates 38 ps earlier.
    lassign [trunk_part $loads] near far
    set origin [trunk_centre $inst]
    set far_mean [trunk_mean [lmap load $far { lindex $load 1 }]]
    if {[trunk_distance $origin [trunk_mean [lmap load $near { lindex $load 1 }]]] > [trunk_distance $origin $far_mean]} {
      lassign [list $near $far] far near
      set far_mean [trunk_mean [lmap load $far { lindex $load 1 }]]
    }
    set target [lindex [lsort -real -index 0 [lmap load $far {
      list [trunk_distance [lindex $load 1] $far_mean] {*}[lindex $load 1]
    }]] 0]
    set x [expr {([lindex $target 1] + [lindex $origin 0]) / 2}]
    set y [expr {([lindex $target 2] + [lindex $origin 1]) / 2}]
    incr split
    set copy [odb::dbInst_create $block $master "[$inst getName]_split$split"]
    $copy setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $copy setPlacementStatus PLACED
    set copy_net [odb::dbNet_create $block "[$net getName]_split$split"]
    $copy_net setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} { $copy_net setNonDefaultRule [$net getNonDefaultRule] }
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach load $far {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    utl::report "Clock trunk: [$net getName] reached [format %.1f $worst] ps; [$copy getName] takes\
      [llength $far] of its [llength $loads] loads"
  }
  global_connect
  estimate_parasitics -placement
}

# what is left over the aim
foreach net [trunk_nets $block] {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set slew [trunk_slew $iterm]
    if {$slew > $max_slew} {
      utl::warn FLW 934 "Clock trunk: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on\
        [$net getName] still reaches [format %.1f $slew] ps at the slow corner"
    }
  }
}
utl::report "Clock trunk: $split drivers copied, aim $max_slew ps at the slow corner"
