foreach lef $::env(LEFS) { read_lef $lef }
set target $::env(UTILIZATION_TARGET_PCT)
set tolerance 1.0

# cells, taps and macros over the core; fill and decap only take up what is left over
proc utilization {def} {
  set db [ord::get_db]
  if {[$db getChip] ne "NULL"} { odb::dbChip_destroy [$db getChip] }
  read_def $def
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set used 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr count
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  if {$count == 0 || $core_area <= 0} { error "$def holds no instances or no core area" }
  list [expr {100.0 * $used / $core_area}] $used $core_area [$core dx] [$core dy] $count
}

lassign [utilization $::env(FLOORPLAN_DEF)] start start_used start_core start_x start_y start_count
lassign [utilization $::env(DEF)] final final_used final_core final_x final_y final_count
puts [format "%-10s %10s %12s %12s %8s" stage instances "used um2" "core um2" "util %"]
puts [format "%-10s %10d %12.1f %12.1f %8.2f" floorplan $start_count $start_used $start_core $start]
puts [format "%-10s %10d %12.1f %12.1f %8.2f" final $final_count $final_used $final_core $final]
puts [format "growth %.2f points, target at the floorplan %s %% within %.1f" [expr {$final - $start}] $target $tolerance]

set failures 0
if {abs($start - $target) > $tolerance} {
  puts "error: the floorplan's utilization is [format %.2f $start] %, not $target %"
  incr failures
}
if {$start_x != $final_x || $start_y != $final_y} {
  puts "error: the core changed from the floorplan's $start_x x $start_y to $final_x x $final_y database units"
  incr failures
}
if {$failures} {
  puts "utilization: FAIL"
  exit 1
}
puts "utilization: PASS"
