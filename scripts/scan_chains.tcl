foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]

# a path between two scan cells may hold buffers and inverters that the repair steps added
proc trace_back {net} {
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName] $inversions] }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return [list open [$net getName] $inversions] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    if {[regexp {^SDF} $master]} {
      if {$pin eq "QN"} { incr inversions }
      return [list flop [$inst getName] $inversions]
    }
    if {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } else {
      return [list cell "[$inst getName] ($master)" $inversions]
    }
  }
  return [list open "" $inversions]
}

# spares taken by an ECO
# every spare flop is a chain member from the start; the ones that the ECO's list names are
# reported with their place in the chain
set failures 0
set spare_prefix $::env(SPARE_PREFIX)
set taken {}
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
  set listing [open $::env(SPARE_USED)]
  foreach line [split [read $listing] \n] {
    if {![regexp {^\s*([^#\s]\S*)} $line -> name]} continue
    set inst [$block findInst $name]
    if {![string match $spare_prefix* $name] || $inst eq "NULL"} {
      puts "error: the list of spares taken names $name, which is no spare cell of the layout"
      incr failures
      continue
    }
    if {[regexp {^SDF} [[$inst getMaster] getName]]} { dict set taken $name 1 }
  }
  close $listing
  puts "[dict size $taken] spare flops taken by the ECO ($::env(SPARE_USED))"
}

# predecessors
set heads {}
set next {}
set flops {}
set spares 0
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
  lassign [trace_back [[$inst findITerm SI] getNet]] kind source inversions
  if {[string match $spare_prefix* [$inst getName]]} { incr spares }
  lappend flops [$inst getName]
  lassign [trace_back [[$inst findITerm SE] getNet]] se_kind se_source se_inversions
  if {$se_kind ne "port" || $se_source ne "scan_en" || $se_inversions % 2} {
    puts "error: SE of [$inst getName] is not on scan_en: $se_kind $se_source ($se_inversions inversions)"
    incr failures
  }
  switch $kind {
    port {
      if {![regexp {^scan_in\[(\d+)\]$} $source -> chain]} {
        puts "error: SI of [$inst getName] comes from port $source"
        incr failures
        continue
      }
      if {[dict exists $heads $chain]} {
        puts "error: scan_in\[$chain\] feeds both [lindex [dict get $heads $chain] 0] and [$inst getName]"
        incr failures
      }
      dict set heads $chain [list [$inst getName] $inversions]
    }
    flop {
      if {[dict exists $next $source]} {
        puts "error: $source feeds the SI of both [lindex [dict get $next $source] 0] and [$inst getName]"
        incr failures
      }
      dict set next $source [list [$inst getName] $inversions]
    }
    default {
      puts "error: SI of [$inst getName] is not on a chain: $kind $source"
      incr failures
    }
  }
}

# chains from scan_in to scan_out
set file [open $::env(CHAINS) w]
set seen {}
for {set chain 0} {$chain < $::env(CHAIN_COUNT)} {incr chain} {
  if {![dict exists $heads $chain]} {
    puts "error: scan_in\[$chain\] reaches no scan flop"
    incr failures
    continue
  }
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "error: scan_out\[$chain\] is missing or unconnected"
    incr failures
    continue
  }
  lassign [trace_back [$bterm getNet]] kind tail tail_inversions
  if {$kind ne "flop"} {
    puts "error: scan_out\[$chain\] is driven by $kind $tail"
    incr failures
    continue
  }
  lassign [dict get $heads $chain] inst inversions
  set order {}
  while {1} {
    if {[dict exists $seen $inst]} {
      puts "error: chain $chain runs into $inst a second time"
      incr failures
      break
    }
    dict set seen $inst $chain
    lappend order $inst
    if {$inst eq $tail} break
    if {![dict exists $next $inst]} {
      puts "error: chain $chain ends at $inst, not at scan_out\[$chain\]'s flop $tail"
      incr failures
      break
    }
    lassign [dict get $next $inst] inst step
    incr inversions $step
  }
  incr inversions $tail_inversions
  puts $file "chain $chain length [llength $order] inversions $inversions"
  foreach inst $order { puts $file "  $inst" }
  puts "chain $chain: [llength $order] flops, [expr {$inversions % 2 ? "inverting" : "not inverting"}] ($inversions inversions)"
}
close $file

set unchained [expr {[llength $flops] - [dict size $seen]}]
puts "[llength $flops] scan flops, $spares of them spare flops, [dict size $seen] on the chains"
if {$unchained} {
  puts "error: $unchained scan flops are on no chain from scan_in to scan_out"
  incr failures
}
foreach name [dict keys $taken] {
  if {![dict exists $seen $name]} {
    puts "error: spare flop $name is taken by the ECO but on no chain"
    incr failures
  }
}

# tree-order count
# the clock trees from clk and pclk must reach every chain member, and each chain must stay on one
# clock; the hops that stay within one leaf net are counted, and the islands whose two spare flops
# follow one another on their gate's net
set leaf {}
set root {}
foreach port {clk pclk} {
  set queue [list [[$block findBTerm $port] getNet]]
  set visited {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^SDF} $master]} {
        if {$pin eq "CLK"} {
          dict set leaf [$inst getName] [$net getName]
          dict set root [$inst getName] $port
        }
      } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        lappend queue [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
}
set reached 0
foreach name $flops {
  if {[dict exists $root $name]} { incr reached }
}
puts "tree order: the trees of clk and pclk reach $reached of [llength $flops] scan flops"
if {$reached != [llength $flops] || [dict size $root] != [llength $flops]} {
  puts "error: the clock trees miss [expr {[llength $flops] - $reached}] scan flops and reach\
    [expr {[dict size $root] - $reached}] flops that are no chain member"
  incr failures
}
set file [open $::env(CHAINS)]
set chain ""
set members {}
foreach line [split [read $file] \n] {
  if {[regexp {^chain (\d+) } $line -> number]} {
    set chain $number
  } elseif {[string trim $line] ne ""} {
    dict lappend members $chain [string trim $line]
  }
}
close $file
# the tails run along the axis of the spare grid that has a cell for each of the eight clk chains
lassign $::env(SPARE_GRID) grid_columns grid_rows
if {$grid_columns == 8} {
  set axis column
} elseif {$grid_rows == 8} {
  set axis row
} else {
  puts "error: the spare grid $grid_columns x $grid_rows has no axis of 8 cells"
  incr failures
  set axis column
}
proc grid_place {inst} {
  if {![regexp "^${::spare_prefix}(\\d+)_(\\d+)_" $inst -> column row]} { return {} }
  list $column $row
}
set paired 0
set tail_lines {}
dict for {chain order} $members {
  for {set index 1} {$index < [llength $order]} {incr index} {
    set here [lindex $order $index]
    set before [lindex $order [expr {$index - 1}]]
    if {[string match $spare_prefix* $here] && [string match $spare_prefix* $before] && [dict exists $leaf $here]
        && [dict exists $leaf $before] && [dict get $leaf $here] eq [dict get $leaf $before]} {
      incr paired
    }
  }
  set clocks [lsort -unique [lmap inst $order {expr {[dict exists $root $inst] ? [dict get $root $inst] : "none"}}]]
  if {[llength $clocks] != 1} {
    puts "error: chain $chain runs on the clocks $clocks"
    incr failures
  }
  set shared 0
  for {set index 1} {$index < [llength $order]} {incr index} {
    set here [lindex $order $index]
    set before [lindex $order [expr {$index - 1}]]
    if {[dict exists $leaf $here] && [dict exists $leaf $before] && [dict get $leaf $here] eq [dict get $leaf $before]} {
      incr shared
    }
  }
  puts "tree order: chain $chain on $clocks, $shared of [expr {[llength $order] - 1}] hops within one leaf net"

  # tail
  # the spare flops end their chain, the ten of one grid line (a column from its north island to
  # its south one, a row from its east island to its west one), so that no design register takes a
  # spare flop's QN on SI
  set tail {}
  set after_spare {}
  foreach inst $order {
    if {[string match $spare_prefix* $inst]} {
      lappend tail $inst
    } elseif {[llength $tail]} {
      lappend after_spare "$inst after [lindex $tail end]"
    }
  }
  if {[llength $after_spare]} {
    puts "error: chain $chain: [llength $after_spare] design registers follow a spare flop, first [lindex $after_spare 0]"
    incr failures
  }
  if {[llength $tail]} {
    set places [lmap inst $tail { grid_place $inst }]
    set line_index [expr {$axis eq "column" ? 0 : 1}]
    set along_index [expr {1 - $line_index}]
    set lines [lsort -unique [lmap place $places { lindex $place $line_index }]]
    set along [lmap place $places { lindex $place $along_index }]
    set line_flops 0
    foreach inst $flops {
      set place [grid_place $inst]
      if {[llength $place] && [lindex $place $line_index] eq [lindex $lines 0]} { incr line_flops }
    }
    set across [expr {$axis eq "column" ? "island rows" : "island columns"}]
    if {[llength $lines] != 1 || $along ne [lsort -integer -decreasing $along] || [llength $tail] != $line_flops} {
      puts "error: chain $chain: its [llength $tail] spare flops are of ${axis}s $lines, in $across $along"
      incr failures
    } elseif {![llength $after_spare]} {
      puts "tail: chain $chain ends in the [llength $tail] spare flops of $axis $lines, $across $along"
    }
    dict lappend tail_lines $lines $chain
  }
  for {set index 0} {$index < [llength $order]} {incr index} {
    set inst [lindex $order $index]
    if {![dict exists $taken $inst]} continue
    set before [expr {$index ? [lindex $order [expr {$index - 1}]] : "scan_in\[$chain\]"}]
    set after [expr {$index < [llength $order] - 1 ? [lindex $order [expr {$index + 1}]] : "scan_out\[$chain\]"}]
    set here [expr {[dict exists $leaf $inst] ? [dict get $leaf $inst] : "no leaf"}]
    puts "tree order: spare flop $inst at position [expr {$index + 1}] of chain $chain, after $before and\
      before $after, on $here"
  }
}
puts "tree order: $paired island pairs of spare flops follow one another on one leaf net"
dict for {line chains} $tail_lines {
  if {[llength $chains] > 1} {
    puts "error: the chains $chains share the spare flops of $axis $line"
    incr failures
  }
}

if {$failures} {
  puts "scan chains: FAIL ($failures errors)"
  exit 1
}
puts "scan chains: PASS"
