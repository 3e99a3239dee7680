# SRAM placement
# each group of MACRO_GROUPS places the banks of one master in a row from a core corner (the
# layout's file gives the places); every macro is placed by exactly one group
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
# holds the pin side's hold strip and still a tapped row (the layout's MACRO_GROUPS give the
# offsets from the core edges and the gaps)
set least_tapped_row 14.0
set pair_channel 0.0
foreach name {fakeram_256x64 fakeram7_256x34 fakeram_256x128} {
  foreach inst [srams $name] {
    set need [expr {$least_tapped_row + 2 * $::env(MACRO_ROWS_HALO_X) + [hold_width $inst $hold_cell_area]}]
    set pair_channel [expr {max($pair_channel, ceil($need))}]
  }
}
utl::report "Macros: channel within each pair $pair_channel um"

# groups
set groups_placed {}
foreach group $::env(MACRO_GROUPS) {
  if {[llength $group] != 7} { utl::error FLW 950 "Macros: cannot read the group $group" }
  lassign $group master banks corner direction offset gap orient
  set insts [srams $master]
  if {![llength $insts]} { utl::error FLW 951 "Macros: the design has no $master" }
  if {$gap eq "channel"} { set gap $pair_channel }
  if {$corner ni {NW NE SW SE} || $direction ni {N S E W} || ![string is double -strict $offset] \
      || ![string is double -strict $gap] || $orient ni {R0 MY MX R180}} {
    utl::error FLW 952 "Macros: cannot read the group $group"
  }
  # the running edge: along x for E and W, along y for N and S, from the corner plus the offset
  set west [string match *W $corner]
  set south [string match S* $corner]
  switch $direction {
    E { set edge [expr {$core_left + $offset}] }
    W { set edge [expr {$core_right - $offset}] }
    N { set edge [expr {$core_bottom + $offset}] }
    S { set edge [expr {$core_top - $offset}] }
  }
  foreach bank $banks {
    set inst [lindex $insts $bank]
    if {$inst eq ""} { utl::error FLW 953 "Macros: $master has no bank $bank" }
    if {[lsearch -exact $groups_placed [$inst getName]] >= 0} { utl::error FLW 954 "Macros: [$inst getName] stands in two groups" }
    lappend groups_placed [$inst getName]
    lassign [size $inst] width height
    switch $direction {
      E { set x $edge; set edge [expr {$x + $width + $gap}] }
      W { set x [expr {$edge - $width}]; set edge [expr {$x - $gap}] }
      N { set y $edge; set edge [expr {$y + $height + $gap}] }
      S { set y [expr {$edge - $height}]; set edge [expr {$y - $gap}] }
    }
    if {$direction in {E W}} {
      set y [expr {$south ? $core_bottom : $core_top - $height}]
    } else {
      set x [expr {$west ? $core_left : $core_right - $width}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch -exact $groups_placed [$inst getName]] < 0} {
    utl::error FLW 955 "Macros: no group of MACRO_GROUPS places [$inst getName]"
  }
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
