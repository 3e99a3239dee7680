# outline from the synthesized netlist
# the core holds the cells as they will stand after the scan swap, their taps and the SRAMs
# at the target utilization, so the area is summed here rather than taken from the netlist alone
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc gcd {a b} {
  while {$b} { lassign [list $b [expr {$a % $b}]] a b }
  return $a
}

proc master_area {master dbu} {
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master $dbu]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx([0-9])_(ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
    set scan_master [$db findMaster SDFHx${drive}_$suffix]
    set scan_area [expr {$scan_area + [master_area $scan_master $dbu] - $area}]
    incr flops
  }
}

# taps
# every row gets an end cap at each end and a tap about every tapcell distance between
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [master_area $tap_master $dbu]
set site [$tap_master getSite]
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set tap_distance 25.0

# spare islands, one of SPARE_MIX on each cell of SPARE_GRID
lassign $::env(SPARE_GRID) grid_x grid_y
set spare_area 0.0
foreach {cell count} $::env(SPARE_MIX) {
  set master [$db findMaster ${cell}_$::env(SPARE_SUFFIX)]
  if {$master eq "NULL"} { utl::error FLW 945 "Outline: no cell ${cell}_$::env(SPARE_SUFFIX) for the spares" }
  set spare_area [expr {$spare_area + $count * $grid_x * $grid_y * [master_area $master $dbu]}]
}

# the die, not the core, takes the aspect ratio, so the margin is solved for here
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT_RATIO)
set margin $::env(CORE_MARGIN)
set fixed_area [expr {$cell_area + $scan_area + $spare_area + $macro_area}]
set core_area [expr {$fixed_area / $utilization}]
for {set pass 0} {$pass < 4} {incr pass} {
  set b [expr {2.0 * $margin * (1.0 + $aspect)}]
  set c [expr {4.0 * $margin * $margin - $core_area}]
  set die_width [expr {($b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
  set width [expr {$die_width - 2.0 * $margin}]
  set height [expr {$die_width * $aspect - 2.0 * $margin}]
  set taps [expr {round($height / $row_height) * (2 + int($width / $tap_distance))}]
  set core_area [expr {($fixed_area + $taps * $tap_area) / $utilization}]
}

# snap the height to whole row pairs, so both core edges carry the same rail, that also land on
# the M4 track grid to which place_macro snaps a macro, or the SRAMs flush with the north edge
# would stick out of the core; the width then follows the aspect ratio
set track [[[$db getTech] findLayer M4] getPitch]
set pair [expr {2 * [$site getHeight]}]
set step [expr {$pair * $track / [gcd $pair $track]}]
set height [expr {double($step) / $dbu * round($height * $dbu / $step)}]
set die_width [expr {($height + 2.0 * $margin) / $aspect}]
set width [expr {$site_width * round(($die_width - 2.0 * $margin) / $site_width)}]

utl::report "Outline: cells [format %.1f $cell_area] um2, scan swap [format %.1f $scan_area] um2 on $flops flops,\
  taps [format %.1f [expr {$taps * $tap_area}]] um2 ($taps), spares [format %.1f $spare_area] um2\
  ([expr {$grid_x * $grid_y}] islands), macros [format %.1f $macro_area] um2"
utl::report "Outline: derived core [format %.3f $width] x [format %.3f $height] um, die\
  [format %.3f [expr {$width + 2 * $margin}]] x [format %.3f [expr {$height + 2 * $margin}]] um"

# frozen outline
# from RTL freeze on the outline stays as the frozen netlist gave it, and only the utilization
# follows the netlist; an empty FROZEN_CORE takes the derived one
if {[info exists ::env(FROZEN_CORE)] && [llength $::env(FROZEN_CORE)]} {
  if {[llength $::env(FROZEN_CORE)] != 2} { utl::error FLW 946 "Outline: FROZEN_CORE is not a width and a height" }
  lassign $::env(FROZEN_CORE) width height
  utl::report "Outline: frozen core $width x $height um"
}
utl::report "Outline: core [format %.3f $width] x [format %.3f $height] um, die\
  [format %.3f [expr {$width + 2 * $margin}]] x [format %.3f [expr {$height + 2 * $margin}]] um, aspect\
  [format %.3f [expr {($width + 2 * $margin) / ($height + 2 * $margin)}]]:1, utilization\
  [format %.2f [expr {100.0 * ($fixed_area + $taps * $tap_area) / ($width * $height)}]] %"

set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
unset ::env(CORE_UTILIZATION)
