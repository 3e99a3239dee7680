# SRAM placement
# originals north-west and reconstructed points south-west, both mirrored so that their pins face
# the search arrays to the east; results north-east with their pins facing west to the slot ring
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

proc srams {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap item [lsort -dictionary -index 0 $found] { lindex $item 1 }
}

proc size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# hold cell strip
# the fakeram inputs need 50 ps of hold at every corner; with each SRAM clocked ahead of its
# registers (flow/sram_clock.tcl) and delay cells for hold, the worst SRAM pin group needs under
# one cell for five inputs, so the strip along the pin edge is sized for HOLD_CELLS_PER_SRAM_INPUT
# cells of HOLD_STRIP_CELL for each input, at half density
set hold_cell [[ord::get_db] findMaster $::env(HOLD_STRIP_CELL)]
set hold_cell_area [expr {double([$hold_cell getWidth]) * [$hold_cell getHeight] / $dbu / $dbu}]
proc hold_width {inst cell_area} {
  set inputs 0
  foreach term [[$inst getMaster] getMTerms] {
    if {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "INPUT"} { incr inputs }
  }
  lassign [size $inst] width height
  expr {$::env(HOLD_CELLS_PER_SRAM_INPUT) * $inputs * $cell_area / 0.5 / $height}
}

# channels
# rows under about 14 um beside a macro get no taps, and no cell may lie over 30 um from one, so
# a macro is flush with the core edge or leaves at least 30 um to it; the channel inside a pair
# holds the pin side's hold strip and still a tapped row
set tap_reach 30.0
set least_tapped_row 14.0
set loader_channel $tap_reach
set pair_channel 0.0
foreach name {fakeram_256x64 fakeram7_256x34 fakeram_256x128} {
  foreach inst [srams $name] {
    set need [expr {$least_tapped_row + 2 * $::env(MACRO_ROWS_HALO_X) + [hold_width $inst $hold_cell_area]}]
    set pair_channel [expr {max($pair_channel, ceil($need))}]
  }
}
utl::report "Macros: loader channel $loader_channel um, channel within each pair $pair_channel um"

# originals
set x [expr {$core_left + $loader_channel}]
foreach inst [srams fakeram_256x64] {
  lassign [size $inst] width height
  place_macro -macro_name [$inst getName] -location [list $x [expr {$core_top - $height}]] -orientation MY
  set x [expr {$x + $width + $pair_channel}]
}

# reconstructed points
set x [expr {$core_left + $loader_channel}]
foreach inst [srams fakeram7_256x34] {
  lassign [size $inst] width height
  place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation MY
  set x [expr {$x + $width + $pair_channel}]
}

# results
# bank 1 takes the corner and bank 0 stands west of it
set x $core_right
foreach inst [lreverse [srams fakeram_256x128]] {
  lassign [size $inst] width height
  set x [expr {$x - $width}]
  place_macro -macro_name [$inst getName] -location [list $x [expr {$core_top - $height}]] -orientation R0
  set x [expr {$x - $pair_channel}]
}

# hold cell strips
# a soft blockage along each pin edge keeps the placer's logic out and leaves the room to hold
# repair, which may still place there
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set strip [expr {round([hold_width $inst $hold_cell_area] * $dbu)}]
  if {[$inst getOrient] eq "MY"} {
    set strip_left [expr {[$box xMax] + $halo}]
  } else {
    set strip_left [expr {[$box xMin] - $halo - $strip}]
  }
  set blockage [odb::dbBlockage_create $block $strip_left [$box yMin] [expr {$strip_left + $strip}] [$box yMax]]
  $blockage setSoft
  $inst setPlacementStatus FIRM
  utl::report "Macros: [$inst getName] [[$inst getMaster] getName] [$inst getOrient] at\
    ([format %.3f [expr {double([$box xMin]) / $dbu}]], [format %.3f [expr {double([$box yMin]) / $dbu}]]),\
    hold strip [format %.2f [expr {double($strip) / $dbu}]] um"
}
