foreach lef $::env(LEFS) { read_lef $lef }
read_verilog $::env(NETLIST)
link_design $::env(TOP)
set limit $::env(SLVT_LIMIT_PCT)

# taps, fill and decap have no logic, so the judged share leaves them out
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set type [$master getType]
  if {![string match CORE* $type]} {
    error "[$inst getName] is a [$master getName] of class $type, which this check does not sort"
  }
  if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    error "[$inst getName] is a [$master getName], whose threshold voltage is not in its name"
  }
  set kind [expr {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match DECAP* [$master getName]] ? "physical" : "logic"}]
  dict incr counts $kind,$flavour
}

proc count {kind flavour} {
  expr {[dict exists $::counts $kind,$flavour] ? [dict get $::counts $kind,$flavour] : 0}
}
set logic [expr {[count logic SL] + [count logic L] + [count logic R]}]
set physical [expr {[count physical SL] + [count physical L] + [count physical R]}]
if {$logic == 0} { error "no standard cells in $::env(NETLIST)" }

puts [format "%-34s %8s %8s %8s %8s" "cells" SLVT LVT RVT total]
puts [format "%-34s %8d %8d %8d %8d" "logic (judged)" [count logic SL] [count logic L] [count logic R] $logic]
puts [format "%-34s %8d %8d %8d %8d" "taps, fill and decap" [count physical SL] [count physical L] [count physical R] $physical]
set share [expr {100.0 * [count logic SL] / $logic}]
set share_all [expr {100.0 * ([count logic SL] + [count physical SL]) / ($logic + $physical)}]
puts [format "SLVT share of logic cells %.2f %%, of all standard cells %.2f %%, limit %s %%" $share $share_all $limit]
if {$share > $limit} {
  puts "vt mix: FAIL"
  exit 1
}
puts "vt mix: PASS"
