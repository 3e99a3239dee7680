set failures 0
proc check {name ok detail} {
  puts [format "%-5s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
  if {!$ok} { incr ::failures }
}

# settings
# FLOW_CONFIG lists flow/config.mk and then the layout's own file, so a later file's setting
# overrides an earlier one, as make's include does; ?= only sets what nothing else sets
set config_files $::env(FLOW_CONFIG)
if {![llength $config_files]} { error "FLOW_CONFIG names no settings file" }
set project_dir [file dirname [file dirname [file normalize [lindex $config_files 0]]]]
set assigned [dict create]
set defaults [dict create]
foreach path $config_files {
  set file [open $path]
  set text [regsub -all {\\\n} [read $file] " "]
  close $file
  foreach line [split $text \n] {
    if {![regexp {^(?:export[ \t]+)?(\w+)[ \t]*([:?]?)=[ \t]*(.*)$} $line -> name kind value]} continue
    regsub {#.*$} $value {} value
    set value [string trim [string map [list {$(PROJECT_DIR)} $project_dir] $value]]
    if {$kind eq "?"} {
      if {![dict exists $defaults $name]} { dict set defaults $name $value }
    } else {
      dict set assigned $name $value
    }
  }
}
proc setting {name} {
  if {[dict exists $::assigned $name]} { return [dict get $::assigned $name] }
  if {[dict exists $::defaults $name]} { return [dict get $::defaults $name] }
  error "$::env(FLOW_CONFIG) sets no $name"
}

foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
set stage $::env(STAGE)
if {$stage ni {floorplan place}} { error "STAGE is floorplan or place, not $stage" }
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc area {box} { expr {[um [$box getDX]] * [um [$box getDY]]} }
proc rect_area {rect} { expr {[um [$rect dx]] * [um [$rect dy]]} }
proc placed {inst} { expr {[$inst getPlacementStatus] ni {NONE UNPLACED}} }
set die [$block getDieArea]
set core [$block getCoreArea]
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
set tap_distance 30.0

# outline and utilization
# the die is 1.6:1, wide or tall as CORE_ASPECT_RATIO (height over width) is under or over one
set height_over_width [setting CORE_ASPECT_RATIO]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set long_over_short [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
set want_tall [expr {$height_over_width > 1.0}]
set is_tall [expr {$die_height > $die_width}]
check outline [expr {$height_over_width != 1.0 && $is_tall == $want_tall && abs($long_over_short - 1.6) <= 0.016}] \
  "die [format %.3f $die_width] x [format %.3f $die_height] um,\
  [expr {$is_tall ? "1:[format %.3f $long_over_short] (tall)" : "[format %.3f $long_over_short]:1 (wide)"}],\
  CORE_ASPECT_RATIO $height_over_width wants it [expr {$want_tall ? "tall" : "wide"}]"
set frozen [setting FROZEN_CORE]
if {[llength $frozen]} {
  lassign $frozen width height
  check frozen_core [expr {abs([um [$core dx]] - $width) < 0.001 && abs([um [$core dy]] - $height) < 0.001}] \
    "core [format %.3f [um [$core dx]]] x [format %.3f [um [$core dy]]] um, frozen $width x $height um"
} else {
  puts "      no frozen core, the outline is the one derived from the netlist"
}
set used 0.0
foreach inst [$block getInsts] { set used [expr {$used + [area [$inst getBBox]]}] }
set utilization [expr {100.0 * $used / [rect_area $core]}]
if {$stage eq "floorplan"} {
  set target [setting CORE_UTILIZATION]
  check utilization [expr {abs($utilization - $target) <= 1.0}] \
    "[format %.2f $utilization] % of the core with scan flops, taps and macros, target $target %"
} else {
  set limit [expr {100.0 * [setting PLACE_DENSITY]}]
  check utilization [expr {$utilization <= $limit}] \
    "[format %.2f $utilization] % of the core after placement, at most the placement density of $limit %"
}

# macros
set macros {}
set cells {}
set taps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    lappend taps $inst
  } else {
    lappend cells $inst
  }
}
set edge_tolerance 0.01
set least [expr {14.0 + 2 * $halo_x}]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]

# each group of MACRO_GROUPS, {master banks corner direction offset gap orientation}, stands in a
# row from its core corner, flush with the corner's edge across the direction; bank n is the n-th
# macro of the master in name order, as the placement numbers them
set banks {}
foreach group [setting MACRO_GROUPS] {
  if {[llength $group] != 7} { error "MACRO_GROUPS: cannot read the group $group" }
  lassign $group master numbers corner direction offset gap orient
  if {$corner ni {NW NE SW SE} || $direction ni {N S E W} || ![string is double -strict $offset] \
      || !($gap eq "channel" || [string is double -strict $gap]) || $orient ni {R0 MY MX R180}} {
    error "MACRO_GROUPS: cannot read the group $group"
  }
  set found [lsort -dictionary -index 0 [lmap inst $macros {
    if {[[$inst getMaster] getName] ne $master} continue
    list [$inst getName] $inst
  }]]
  set previous {}
  foreach number $numbers {
    set inst [lindex $found $number 1]
    lappend banks [list $inst $master $number $corner $direction $offset $gap $orient $previous]
    if {$inst ne ""} { set previous $inst }
  }
}
set grouped [lmap bank $banks { lindex $bank 0 }]
set problems {}
foreach inst $macros {
  set count [llength [lsearch -all -exact $grouped $inst]]
  if {$count != 1} { lappend problems "[$inst getName] in $count groups" }
}
foreach bank $banks {
  if {[lindex $bank 0] eq ""} { lappend problems "no bank [lindex $bank 2] of [lindex $bank 1]" }
}
check macro_count [expr {![llength $problems]}] \
  "[llength $macros] SRAM macros, [llength $banks] banks in MACRO_GROUPS[expr {[llength $problems] ? ", [join $problems {, }]" : ""}]"

set side(N) north
set side(S) south
set side(E) east
set side(W) west
foreach bank $banks {
  lassign $bank inst master number corner direction offset gap orient previous
  if {$inst eq ""} continue
  set box [$inst getBBox]
  set left [um [$box xMin]]
  set right [um [$box xMax]]
  set bottom [um [$box yMin]]
  set top [um [$box yMax]]
  if {$direction in {E W}} {
    set flush [expr {[string match S* $corner] ? "south" : "north"}]
    set off_edge [expr {$flush eq "south" ? $bottom - $core_bottom : $core_top - $top}]
  } else {
    set flush [expr {[string match *W $corner] ? "west" : "east"}]
    set off_edge [expr {$flush eq "west" ? $left - $core_left : $core_right - $right}]
  }
  if {$previous eq ""} {
    switch $direction {
      E { set along [expr {$left - $core_left}] }
      W { set along [expr {$core_right - $right}] }
      N { set along [expr {$bottom - $core_bottom}] }
      S { set along [expr {$core_top - $top}] }
    }
    set from "the $side([string map {E W W E N S S N} $direction]) edge"
  } else {
    set other [$previous getBBox]
    switch $direction {
      E { set along [expr {$left - [um [$other xMax]]}] }
      W { set along [expr {[um [$other xMin]] - $right}] }
      N { set along [expr {$bottom - [um [$other yMax]]}] }
      S { set along [expr {[um [$other yMin]] - $top}] }
    }
    set from "[$previous getName]"
  }
  if {$previous ne "" && $gap eq "channel"} {
    set along_ok [expr {$along >= $least - $edge_tolerance}]
    set want "at least $least um"
  } else {
    set distance [expr {$previous eq "" ? $offset : $gap}]
    set along_ok [expr {abs($along - $distance) <= $edge_tolerance}]
    set want "[format %.3f $distance] um"
  }
  set ok [expr {[$inst getOrient] eq $orient && abs($off_edge) <= $edge_tolerance && $along_ok}]
  check macro $ok "[$inst getName] $master [$inst getOrient] at ([format %.3f $left], [format %.3f $bottom]),\
    [format %.3f $off_edge] um off the $flush edge, [format %.3f $along] um $side($direction) of $from,\
    wants $orient, flush $flush, $want"
}

# channels
# between two macros that face each other, and between a macro and a core edge, the gap is
# either closed or wide enough for rows that get taps. Two macros abut where the gap between
# them holds no cell, under one row height between stacked macros or one site beside each other
set narrow {}
set site [[lindex [$block getRows] 0] getSite]
set row_height [um [$site getHeight]]
set site_width [um [$site getWidth]]
foreach inst $macros {
  set box [$inst getBBox]
  foreach gap [list [expr {[um [$box xMin]] - $core_left}] [expr {$core_right - [um [$box xMax]]}] \
    [expr {[um [$box yMin]] - $core_bottom}] [expr {$core_top - [um [$box yMax]]}]] {
    if {$gap < -$edge_tolerance} {
      lappend narrow "[$inst getName] [format %.2f [expr {-$gap}]] um past the core edge"
    } elseif {$gap > $edge_tolerance && $gap < $least} {
      lappend narrow "[$inst getName] to the core edge [format %.2f $gap] um"
    }
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    set overlap_y [expr {min([$box yMax], [$obox yMax]) - max([$box yMin], [$obox yMin])}]
    set overlap_x [expr {min([$box xMax], [$obox xMax]) - max([$box xMin], [$obox xMin])}]
    if {$overlap_x > 0 && $overlap_y > 0} {
      if {[string compare [$inst getName] [$other getName]] < 0} {
        lappend narrow "[$inst getName] overlaps [$other getName]"
      }
      continue
    }
    if {$overlap_y > 0 && [$obox xMin] >= [$box xMax]} {
      set gap [um [expr {[$obox xMin] - [$box xMax]}]]
      set closed $site_width
    } elseif {$overlap_x > 0 && [$obox yMin] >= [$box yMax]} {
      set gap [um [expr {[$obox yMin] - [$box yMax]}]]
      set closed $row_height
    } else {
      continue
    }
    if {$gap >= $closed - $edge_tolerance && $gap < $least} { lappend narrow "[$inst getName] to [$other getName] [format %.2f $gap] um" }
  }
}
check channels [expr {![llength $narrow]}] [expr {[llength $narrow] ? [join $narrow "; "] : "none under $least um"}]

# keep-outs
# no placed cell inside a macro or its halo, and a soft blockage along each pin edge for hold buffers
set inside {}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - round($halo_x * $dbu)}]
  set x1 [expr {[$box xMax] + round($halo_x * $dbu)}]
  set y0 [expr {[$box yMin] - round($halo_y * $dbu)}]
  set y1 [expr {[$box yMax] + round($halo_y * $dbu)}]
  foreach cell [concat $cells $taps] {
    if {![placed $cell]} continue
    set cbox [$cell getBBox]
    if {[$cbox xMax] > $x0 && [$cbox xMin] < $x1 && [$cbox yMax] > $y0 && [$cbox yMin] < $y1} {
      lappend inside [$cell getName]
    }
  }
}
check halo [expr {![llength $inside]}] "[llength $inside] cells inside a macro halo of $halo_x x $halo_y um [lrange $inside 0 4]"
set strips 0
foreach inst $macros {
  set box [$inst getBBox]
  set pin_x [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  foreach blockage [$block getBlockages] {
    set bbox [$blockage getBBox]
    if {![$blockage isSoft] || [$bbox yMin] != [$box yMin] || [$bbox yMax] != [$box yMax]} continue
    set gap [expr {min(abs([$bbox xMin] - $pin_x), abs([$bbox xMax] - $pin_x))}]
    if {[um $gap] <= $halo_x + $edge_tolerance && [$bbox getDX] > 0} { incr strips; break }
  }
}
check hold_strips [expr {$strips == [llength $macros]}] "$strips of [llength $macros] pin edges have a soft blockage for hold buffers"

# taps
set tap_x {}
foreach tap $taps {
  if {![placed $tap]} continue
  set box [$tap getBBox]
  dict lappend tap_x [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
}
set far 0
foreach cell $cells {
  if {![placed $cell]} continue
  set box [$cell getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set nearest 1e9
  if {[dict exists $tap_x [$box yMin]]} {
    foreach tx [dict get $tap_x [$box yMin]] { set nearest [expr {min($nearest, abs($tx - $x))}] }
  }
  if {[um $nearest] > $tap_distance} { incr far }
}
check taps [expr {$far == 0}] "[llength $taps] taps; $far placed cells over $tap_distance um from a tap in their row"

# pins
# each signal pin lies on the edge of its region of PIN_REGIONS ({edge from to layer ports}, the
# first region whose patterns take it), within the span counted from the edge's centre, on the
# region's layer. A pin file places the pins of the layout that has one, and its pins are held to
# the regions all the same
set pin_tolerance 0.5
set regions [setting PIN_REGIONS]
foreach region $regions {
  lassign $region edge from to layer patterns
  if {[llength $region] != 5 || $edge ni {left right top bottom} || ![string is double -strict $from] \
      || ![string is double -strict $to] || $from > $to} {
    error "PIN_REGIONS: cannot read the region $region"
  }
}
set wrong {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  incr pin_count
  set region {}
  foreach candidate $regions {
    foreach pattern [lindex $candidate 4] {
      if {[string match $pattern $name]} { set region $candidate; break }
    }
    if {[llength $region]} break
  }
  if {![llength $region]} { lappend wrong "$name in no region"; continue }
  lassign $region edge from to layer
  set bpins [$bterm getBPins]
  if {![llength $bpins]} { lappend wrong "$name unplaced"; continue }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set pin_layer [[$box getTechLayer] getName]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2 - [um [$die xMin]]}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2 - [um [$die yMin]]}]
  set here [expr {$x < 0.5 ? "left" : $x > $die_width - 0.5 ? "right" : $y < 0.5 ? "bottom" : $y > $die_height - 0.5 ? "top" : "inside"}]
  set along [expr {$edge in {left right} ? $y - $die_height / 2 : $x - $die_width / 2}]
  if {$here ne $edge || $pin_layer ne $layer || $along < $from - $pin_tolerance || $along > $to + $pin_tolerance} {
    lappend wrong "$name $here $pin_layer at [format %.3f $along] um, region $edge $from..$to $layer"
  }
}
check pins [expr {![llength $wrong]}] \
  "$pin_count pins in [llength $regions] regions of PIN_REGIONS, [llength $wrong] off their edge, span or layer [lrange $wrong 0 4]"

# pins of the pin file
# each keeps its edge and layer, the order along its edge, and its share of the edge's length
set pin_file [setting PIN_POSITIONS]
if {$pin_file ne ""} {
  lassign [setting PIN_POSITIONS_DIE] file_width file_height
  set scale(west) [expr {$die_height / $file_height}]
  set scale(east) $scale(west)
  set scale(south) [expr {$die_width / $file_width}]
  set scale(north) $scale(south)
  set file [open $pin_file]
  set listed [dict create]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign $line name layer x y width height
    set edge [expr {abs($x - $width / 2.0) < 0.001 ? "west" : abs($x + $width / 2.0 - $file_width) < 0.001 ? "east" :
      abs($y - $height / 2.0) < 0.001 ? "south" : abs($y + $height / 2.0 - $file_height) < 0.001 ? "north" : "none"}]
    dict set listed $name [list $edge $layer [expr {$edge in {west east} ? $y : $x}]]
  }
  close $file
  set moved {}
  set placed_order [dict create]
  set file_order [dict create]
  set worst 0.0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in {VDD VSS}} continue
    if {![dict exists $listed $name]} { lappend moved "$name not in the pin file"; continue }
    lassign [dict get $listed $name] edge layer along
    set bpins [$bterm getBPins]
    if {![llength $bpins]} continue
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set x0 [um [$box xMin]]
    set x1 [um [$box xMax]]
    set y0 [um [$box yMin]]
    set y1 [um [$box yMax]]
    set here [expr {$x0 < 0.001 ? "west" : abs($x1 - $die_width) < 0.001 ? "east" : $y0 < 0.001 ? "south" :
      abs($y1 - $die_height) < 0.001 ? "north" : "inside"}]
    set at [expr {$here in {west east} ? ($y0 + $y1) / 2.0 : ($x0 + $x1) / 2.0}]
    if {$here ne $edge || [[$box getTechLayer] getName] ne $layer} {
      lappend moved "$name on $here [[$box getTechLayer] getName], file $edge $layer"
      continue
    }
    set worst [expr {max($worst, abs($at - $along * $scale($edge)))}]
    dict lappend placed_order $edge [list $name $at]
    dict lappend file_order $edge [list $name $along]
  }
  set reordered {}
  dict for {edge items} $placed_order {
    set layout [lmap item [lsort -real -index 1 $items] { lindex $item 0 }]
    set wanted [lmap item [lsort -real -index 1 [dict get $file_order $edge]] { lindex $item 0 }]
    if {$layout ne $wanted} { lappend reordered $edge }
  }
  check pin_file [expr {![llength $moved] && ![llength $reordered] && $worst <= 0.5}] \
    "[dict size $listed] pins in [file tail $pin_file], [llength $moved] off their edge or layer\
    [expr {[llength $moved] ? "([join [lrange $moved 0 3] {, }]) " : ""}]and the order changed on\
    [expr {[llength $reordered] ? $reordered : "no edge"}], at most [format %.3f $worst] um from the place scaled by\
    [format %.4f $scale(south)] in x and [format %.4f $scale(west)] in y"
}

# routing layers
set top [setting MAX_ROUTING_LAYER]
set supply_top {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] eq $top} { lappend supply_top [$net getName] }
    }
  }
}
set supply_pins {}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { lappend supply_pins "$name:[[$box getTechLayer] getName]" }
  }
}
set supply_pins [lsort -unique $supply_pins]
check routing_layers [expr {$top eq "M7" && [setting MIN_ROUTING_LAYER] eq "M2" && ![llength $supply_top] && $supply_pins eq {VDD:M9 VSS:M9}}] \
  "signals M2 to $top, [llength [lsort -unique $supply_top]] supply nets on $top, supply pins $supply_pins"

# scan
# the spare flops are chain members like any register
set spare_prefix [setting SPARE_PREFIX]
set plain 0
set scan {}
set spare_flops 0
foreach cell $cells {
  set master [[$cell getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} { incr plain }
  if {![string match SDFH* $master]} continue
  lappend scan $cell
  if {[string match $spare_prefix* [$cell getName]]} { incr spare_flops }
}
check scan_swap [expr {$plain == 0 && [llength $scan] > 0}] \
  "[llength $scan] scan flops, $spare_flops of them spare flops, $plain other flops or latches"

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set next [[$driver findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set next [[$driver findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

# a chain is followed from scan_in through SI and QN, across port buffers, to scan_out
proc follow {index} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
  set chain {}
  while {$net ne "NULL" && [llength $chain] < 100000} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$index\]"} { return $chain }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend chain $inst
        set next [[$inst findITerm QN] getNet]
        break
      }
      if {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    set net $next
  }
  return [list broken $chain]
}

# each clk chain ends in the spare flops of one line of the spare grid, along the axis that has
# eight cells (island names are <prefix><column>_<row>_...), and no two chains share a line
if {$stage eq "place"} {
  lassign [setting SPARE_GRID] grid_columns grid_rows
  if {$grid_columns == 8 && $grid_rows != 8} {
    set axis column
  } elseif {$grid_rows == 8 && $grid_columns != 8} {
    set axis row
  } else {
    error "SPARE_GRID $grid_columns x $grid_rows: exactly one axis must have a cell for each of the eight clk chains"
  }
  set seen {}
  set problems {}
  set lengths {}
  set tail_lines {}
  for {set index 0} {$index < 9} {incr index} {
    set chain [follow $index]
    if {[lindex $chain 0] eq "broken"} {
      lappend problems "chain $index does not reach scan_out\[$index\]"
      set chain [lindex $chain 1]
    }
    set want [expr {$index < 8 ? "clk" : "pclk"}]
    foreach inst $chain {
      if {[clock_port $inst] ne $want} { lappend problems "[$inst getName] in chain $index is not on $want" }
      dict incr seen [$inst getName]
    }
    if {[llength $chain] && [string match *.stage1* [[lindex $chain end] getName]]} {
      lappend problems "chain $index ends on the synchronizer stage [[lindex $chain end] getName]"
    }
    set names [lmap inst $chain { $inst getName }]
    set spare_at [lsearch -all $names $spare_prefix*]
    set spares [llength $spare_at]
    if {$spares && [lindex $spare_at 0] != [llength $chain] - $spares} {
      lappend problems "a design flop follows the spare flop [lindex $names [lindex $spare_at 0]] in chain $index"
    }
    set lines [lsort -unique [lmap position $spare_at {
      set name [lindex $names $position]
      if {![regexp "^${spare_prefix}(\\d+)_(\\d+)_" $name -> column row]} {
        lappend problems "the spare flop $name names no island"
        continue
      }
      set $axis
    }]]
    if {$index < 8} {
      if {!$spares} {
        lappend problems "chain $index has no spare tail"
      } elseif {[llength $lines] > 1} {
        lappend problems "chain $index ends in the spare flops of ${axis}s $lines"
      } else {
        dict lappend tail_lines $lines $index
      }
      lappend lengths [llength $chain]
    }
    puts "      chain $index: [llength $chain] flops on $want[expr {$spares ? ", $spares of them spare flops of $axis $lines" : ""}]"
  }
  dict for {line chains} $tail_lines {
    if {[llength $chains] > 1} { lappend problems "chains $chains end in $axis $line alike" }
  }
  set missing 0
  foreach inst $scan {
    if {![dict exists $seen [$inst getName]]} { incr missing }
    if {[dict exists $seen [$inst getName]] && [dict get $seen [$inst getName]] > 1} { lappend problems "[$inst getName] twice" }
  }
  if {$missing} { lappend problems "$missing scan flops in no chain" }
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  if {$spread > 1} { lappend problems "the clk chains differ by $spread flops" }
  check chains [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 5] "; "] :
    "9 chains hold all [llength $scan] scan flops, the clk chains within $spread flop, each ending in its own spare $axis"}]
}

# stall flag copies
# each flop of a STALL_FLAG_PLACES pattern stands by the mean of its pins after placement
if {$stage eq "place"} {
  set flag_reach 10.0
  set far {}
  set flags 0
  set worst 0.0
  foreach {pattern pins} [setting STALL_FLAG_PLACES] {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      set box [[lindex [[$block findBTerm $pin] getBPins] 0] getBBox]
      set x [expr {$x + ([um [$box xMin]] + [um [$box xMax]]) / 2.0 / [llength $pins]}]
      set y [expr {$y + ([um [$box yMin]] + [um [$box yMax]]) / 2.0 / [llength $pins]}]
    }
    foreach cell $cells {
      if {![string match $pattern [$cell getName]]} continue
      incr flags
      set box [$cell getBBox]
      set distance [expr {abs(([um [$box xMin]] + [um [$box xMax]]) / 2.0 - $x) + abs(([um [$box yMin]] + [um [$box yMax]]) / 2.0 - $y)}]
      set worst [expr {max($worst, $distance)}]
      if {$distance > $flag_reach} { lappend far "[$cell getName] [format %.1f $distance] um" }
    }
  }
  check stall_flags [expr {$flags > 0 && ![llength $far]}] \
    "$flags flag flops, at most [format %.1f $worst] um from the mean of their pins, limit $flag_reach um\
    [join [lrange $far 0 3] ", "]"
}

if {$failures} {
  puts "check_floorplan: $failures checks failed on $::env(DEF)"
  exit 1
}
puts "check_floorplan: all checks passed on $::env(DEF)"
