foreach lib $::env(LIBERTY) { read_liberty $lib }
foreach lef $::env(LEFS) { read_lef $lef }
read_verilog $::env(NETLIST)
link_design $::env(TOP)
set limit $::env(GATED_LIMIT_PCT)

# trace back
# from a flop's clock pin through buffers and inverters to a port, noting every clock gate passed
proc trace_clock {iterm} {
  set gates 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $gates] }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} { return [list "undriven net [$net getName]" $gates] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      incr gates
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list "cell $master" $gates]
    }
  }
  return [list "open" $gates]
}

set total 0
set gated 0
set by_source [dict create]
set ungated [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  set inst [$pin instance]
  lassign [trace_clock $iterm] source gates
  incr total
  dict incr by_source "$source,[expr {$gates ? "gated" : "ungated"}]"
  if {$gates} {
    incr gated
  } else {
    # group ungated flops by their module path for the report
    set name [string map {\\ {}} [get_full_name $inst]]
    set group [join [lrange [split $name .] 0 end-1] .]
    dict incr ungated [expr {$group eq "" ? "(top)" : $group}]
  }
}
if {$total == 0} { error "no flops found in $::env(NETLIST)" }

puts [format "%-24s %8s %8s" "clock source" gated ungated]
foreach source [lsort -unique [lmap key [dict keys $by_source] { lindex [split $key ,] 0 }]] {
  set yes [expr {[dict exists $by_source $source,gated] ? [dict get $by_source $source,gated] : 0}]
  set no [expr {[dict exists $by_source $source,ungated] ? [dict get $by_source $source,ungated] : 0}]
  puts [format "%-24s %8d %8d" $source $yes $no]
}
puts "ungated flops by module:"
foreach {group count} [lsort -stride 2 -index 1 -integer -decreasing $ungated] {
  puts [format "  %6d  %s" $count $group]
}
set share [expr {100.0 * $gated / $total}]
puts [format "%d of %d flops behind a clock gate, %.2f %%, at least %s %%" $gated $total $share $limit]
if {$share < $limit} {
  puts "clock gating: FAIL"
  exit 1
}
puts "clock gating: PASS"
