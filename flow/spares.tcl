# spare cells
# Sourced after the tap cells and before the power grid. It builds the plan of the
# specification, section Spare cells: one island of SPARE_MIX on each cell of a SPARE_GRID
# grid over the core, at the legal position nearest the cell's centre. Rows, taps, macros and
# their halos, hold strips and pins are all found by query, so the islands follow the floorplan.
# Gates and tie cells are fixed (FIRM) and dont_touch. Every input is tied to the TIELO of its row
# of the island and every output stays open, but for the flops and their clock gate: the flops
# are clocked by the island's gate, which is on the clock root net and opens only in shift, and
# they take SE from scan_en, so that the scan steps stitch them into the tails of the chains.
# Gate and flops are fixed but not dont_touch, which leaves them to the tree builder.
# Everything is named with the prefix spare_.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }

lassign $::env(SPARE_GRID) grid_x grid_y
set suffix $::env(SPARE_SUFFIX)
set clock_net [[$block findBTerm $::env(SPARE_CLOCK)] getNet]
if {$clock_net eq "NULL"} { utl::error FLW 940 "Spares: the port $::env(SPARE_CLOCK) has no net" }
set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} { utl::error FLW 946 "Spares: the port scan_en has no net" }

# the island's cells, in two rows of about equal width: a TIELO at the head of each row, which
# ties the inputs of its own row, then the others widest first, each to the shorter row
set cells {}
set ties {}
foreach {cell count} $::env(SPARE_MIX) {
  set master [$db findMaster ${cell}_$suffix]
  if {$master eq "NULL"} { utl::error FLW 941 "Spares: no cell ${cell}_$suffix" }
  for {set n 0} {$n < $count} {incr n} {
    if {[string match TIELO* $cell]} {
      lappend ties [list $cell $master [$master getWidth]]
    } else {
      lappend cells [list $cell $master [$master getWidth]]
    }
  }
}
if {[llength $ties] != 2} { utl::error FLW 945 "Spares: the mix needs one TIELO for each of the two rows" }
if {[llength [lsearch -all -index 0 $cells ICG*]] != 1} { utl::error FLW 947 "Spares: the mix needs one clock gate" }
set island_rows [lmap tie $ties { list $tie }]
set row_width [lmap tie $ties { lindex $tie 2 }]
foreach entry [lsort -integer -decreasing -index 2 $cells] {
  set r [expr {[lindex $row_width 0] <= [lindex $row_width 1] ? 0 : 1}]
  lset island_rows $r [concat [lindex $island_rows $r] [list $entry]]
  lset row_width $r [expr {[lindex $row_width $r] + [lindex $entry 2]}]
}
set width [tcl::mathfunc::max {*}$row_width]

# keep-outs
# macros with their halo, hold strips (soft blockages) with a margin, and the pin-access
# region of each pin group: the core edge SPARE_PIN_DEPTH deep over the group's span,
# widened by SPARE_PIN_WIDEN at each end
set core [$block getCoreArea]
set keepouts {}
set halo_x [um $::env(MACRO_ROWS_HALO_X)]
set halo_y [um $::env(MACRO_ROWS_HALO_Y)]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
set strip_margin [um $::env(SPARE_STRIP_MARGIN)]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [expr {[$box xMin] - $strip_margin}] [$box yMin] [expr {[$box xMax] + $strip_margin}] [$box yMax]]
}
set depth [um $::env(SPARE_PIN_DEPTH)]
set widen [um $::env(SPARE_PIN_WIDEN)]
set groups {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  regsub {\[.*$} [$bterm getName] {} group
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set xc [expr {([$box xMin] + [$box xMax]) / 2}]
    set yc [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$xc <= [$core xMin]} { set side W } elseif {$xc >= [$core xMax]} { set side E } \
      elseif {$yc <= [$core yMin]} { set side S } else { set side N }
    set key "$group $side"
    if {[dict exists $groups $key]} {
      lassign [dict get $groups $key] lo hi
    } else {
      set lo inf; set hi -inf
    }
    set along [expr {$side in {W E} ? $yc : $xc}]
    dict set groups $key [list [expr {min($lo, $along)}] [expr {max($hi, $along)}]]
  }
}
set pin_regions 0
dict for {key span} $groups {
  lassign $key group side
  lassign $span lo hi
  set lo [expr {$lo - $widen}]
  set hi [expr {$hi + $widen}]
  switch $side {
    W { lappend keepouts [list [$core xMin] $lo [expr {[$core xMin] + $depth}] $hi] }
    E { lappend keepouts [list [expr {[$core xMax] - $depth}] $lo [$core xMax] $hi] }
    S { lappend keepouts [list $lo [$core yMin] $hi [expr {[$core yMin] + $depth}]] }
    N { lappend keepouts [list $lo [expr {[$core yMax] - $depth}] $hi [$core yMax]] }
  }
  incr pin_regions
}

# rows by their lower edge, and the cells that already stand in them (taps)
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $rows]]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set occupied {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $ax1 > $bx0 && $ay0 < $by1 && $ay1 > $by0}
}

# the orientation of the row segment that holds x0..x1 at y, or "" where none does
proc row_piece {y x0 x1} {
  global rows occupied
  if {![dict exists $rows $y]} { return "" }
  foreach piece [dict get $rows $y] {
    lassign $piece lo hi orient
    if {$x0 < $lo || $x1 > $hi} continue
    if {[dict exists $occupied $y]} {
      foreach cell [dict get $occupied $y] {
        if {$x0 < [lindex $cell 1] && $x1 > [lindex $cell 0]} { return "" }
      }
    }
    return $orient
  }
  return ""
}

# an island with its lower left corner at x, y: the orientations of its two rows, or "" where
# it is not legal
proc island_fits {x y} {
  global width row_height keepouts
  set box [list $x $y [expr {$x + $width}] [expr {$y + 2 * $row_height}]]
  foreach keepout $keepouts {
    if {[overlaps $box $keepout]} { return "" }
  }
  set lower [row_piece $y $x [expr {$x + $width}]]
  set upper [row_piece [expr {$y + $row_height}] $x [expr {$x + $width}]]
  if {$lower eq "" || $upper eq ""} { return "" }
  list $lower $upper
}

# search offsets from a cell's centre, nearest first, on the site grid in x and the row grid in
# y, out to one cell's width and height, so that a cell that a macro fills almost whole still
# finds rows at its edge
set cell_w [expr {([$core xMax] - [$core xMin]) / double($grid_x)}]
set cell_h [expr {([$core yMax] - [$core yMin]) / double($grid_y)}]
set step_x [expr {4 * $site_width}]
set offsets {}
for {set dy [expr {-int($cell_h / $row_height)}]} {$dy <= int($cell_h / $row_height)} {incr dy} {
  for {set dx [expr {-int($cell_w / $step_x)}]} {$dx <= int($cell_w / $step_x)} {incr dx} {
    set ox [expr {$dx * $step_x}]
    set oy [expr {$dy * $row_height}]
    lappend offsets [list $ox $oy [expr {hypot($ox, $oy)}]]
  }
}
set offsets [lsort -real -index 2 $offsets]

proc tie {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { utl::error FLW 942 "Spares: [$inst getName] has no pin $pin" }
  $iterm connect $net
}

set placed 0
set moved 0
set created 0
for {set j 0} {$j < $grid_y} {incr j} {
  for {set i 0} {$i < $grid_x} {incr i} {
    set island [format "%d_%d" $i $j]
    set cx [expr {[$core xMin] + ($i + 0.5) * $cell_w}]
    set cy [expr {[$core yMin] + ($j + 0.5) * $cell_h}]
    # the island's corner for a centre at cx, cy, snapped to sites and to a row edge
    set x_centre [expr {[$core xMin] + $site_width * round(($cx - $width / 2.0 - [$core xMin]) / $site_width)}]
    set y_centre [expr {[$core yMin] + $row_height * round(($cy - $row_height - [$core yMin]) / double($row_height))}]
    set found ""
    foreach offset $offsets {
      lassign $offset ox oy
      set x [expr {int($x_centre + $ox)}]
      set y [expr {int($y_centre + $oy)}]
      set orients [island_fits $x $y]
      if {$orients ne ""} {
        set found [list $x $y $orients [lindex $offset 2]]
        break
      }
    }
    if {$found eq ""} {
      utl::warn FLW 943 "Spares: no legal place for island $island in its grid cell"
      continue
    }
    lassign $found x y orients distance
    if {$distance > 0} { incr moved }
    set tie_hi [odb::dbNet_create $block spare_${island}_tie_hi]
    set island_clock [odb::dbNet_create $block spare_${island}_clock]
    set n 0
    foreach r {0 1} {
      set tie_lo [odb::dbNet_create $block spare_${island}_tie_lo$r]
      set cx_row $x
      set cy_row [expr {$y + $r * $row_height}]
      foreach entry [lindex $island_rows $r] {
        lassign $entry cell master cell_width
        set inst [odb::dbInst_create $block $master spare_${island}_${n}_$cell]
        $inst setOrient [lindex $orients $r]
        $inst setLocation $cx_row $cy_row
        $inst setPlacementStatus FIRM
        set cx_row [expr {$cx_row + $cell_width}]
        incr n
        incr created
        switch -glob $cell {
          TIELO* { tie $inst L $tie_lo; $inst setDoNotTouch 1 }
          TIEHI* { tie $inst H $tie_hi; $inst setDoNotTouch 1 }
          SDFH* {
            tie $inst D $tie_lo
            tie $inst SE $scan_en_net
            tie $inst CLK $island_clock
          }
          ICG* {
            # the gate opens on ENA or SE alike, but the timer follows ENA alone, so with ENA tied
            # low it would take the flops for unclocked in shift too and leave their hops untimed
            tie $inst ENA $scan_en_net
            tie $inst SE $tie_lo
            tie $inst CLK $clock_net
            tie $inst GCLK $island_clock
          }
          default {
            foreach iterm [$inst getITerms] {
              if {[$iterm isInputSignal]} { $iterm connect $tie_lo }
            }
            $inst setDoNotTouch 1
          }
        }
      }
      $tie_lo setDoNotTouch 1
    }
    $tie_hi setDoNotTouch 1
    incr placed
    utl::report "Spares: island $island at ([format %.3f [expr {$x / double($dbu)}]],\
      [format %.3f [expr {$y / double($dbu)}]]) um, [format %.2f [expr {$distance / double($dbu)}]] um from its cell's centre"
  }
}
utl::report "Spares: $placed islands of [expr {[llength $cells] + [llength $ties]}] cells ($created cells), $moved moved from the centre,\
  [llength $keepouts] keep-outs of which $pin_regions pin-access regions"
if {$placed != $grid_x * $grid_y} {
  utl::error FLW 944 "Spares: [expr {$grid_x * $grid_y - $placed}] islands found no place"
}
