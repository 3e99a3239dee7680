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

# predecessors
set heads {}
set next {}
set flops {}
set failures 0
set spare_prefix $::env(SPARE_PREFIX)
set spares 0
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
  lassign [trace_back [[$inst findITerm SI] getNet]] kind source inversions

  # spare flops stay off the chains with SI tied low
  if {[string match $spare_prefix* [$inst getName]]} {
    incr spares
    if {$kind ne "cell" || ![string match {* (TIELO*)} $source]} {
      puts "error: SI of spare flop [$inst getName] is not tied low: $kind $source"
      incr failures
    }
    continue
  }
  lappend flops [$inst getName]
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
puts "[llength $flops] scan flops, [dict size $seen] on the chains, and $spares spare flops off them"
if {$unchained} {
  puts "error: $unchained scan flops are on no chain from scan_in to scan_out"
  incr failures
}
if {$failures} {
  puts "scan chains: FAIL ($failures errors)"
  exit 1
}
