foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
foreach lib $::env(LIBS) { read_liberty $lib }

# constraints
# an unmatched name gives a warning that check_place.py counts as a failure
read_sdc $::env(SDC)
puts "== check_setup"
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
puts "== end check_setup"

# scan hops out of the spare flops
# their island gates open with scan_en alone, so the functional constraints leave the next scan
# input of each unconstrained; shift mode times it
proc scan_loads {net} {
  set loads {}
  foreach bterm [$net getBTerms] { lappend loads [$bterm getName] }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend loads {*}[scan_loads [[$inst findITerm Y] getNet]]
    } else {
      lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $loads
}
puts "== spare scan hops"
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match $::env(SPARE_PREFIX)* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
  foreach load [scan_loads [[$inst findITerm QN] getNet]] { puts [string map {\\ {}} $load] }
}
puts "== end spare scan hops"

# placement and macros
puts "== check_placement"
check_placement -verbose
puts "== end check_placement"

set block [ord::get_db_block]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} { lappend macros $inst }
}
puts "macros [llength $macros]"
foreach inst $macros {
  set box [$inst getBBox]
  set status [$inst getPlacementStatus]
  if {$status ni {FIRM LOCKED PLACED}} {
    puts "FAIL macro [$inst getName] is $status"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "FAIL macro [$inst getName] lies outside the die"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] <= [$inst getName]} { continue }
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      puts "FAIL macro [$inst getName] overlaps [$other getName]"
    }
  }
}

# supplies
puts "== check_power_grid"
foreach net {VDD VSS} { check_power_grid -net $net }
puts "== end check_power_grid"
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} { continue }
    set net [$iterm getNet]
    set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $want} {
      incr loose
      if {$loose <= 10} { puts "FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $want" }
    }
  }
}
puts "unconnected supply pins $loose"
puts "check_place: done"
