# pin placement
# streams enter on the west edge and leave on the east edge below the result SRAMs; clocks,
# resets, APB and scan share the south edge with clk at its centre
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

proc ports {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]
}

# frozen pins
# the top level connects to the pins of the last release, so a pin file, where one is given,
# places every signal pin on the edge and layer where it stood there, in the same order; the
# regions below serve only a new port list. The file holds centres on the die of
# PIN_POSITIONS_DIE, and on another outline each pin keeps its edge and its share of the edge's
# length, moved to the nearest free track of its layer
if {$::env(PIN_POSITIONS) ne ""} {
  lassign $::env(PIN_POSITIONS_DIE) file_width file_height
  set file [open $::env(PIN_POSITIONS)]
  set pins {}
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[llength $line] != 6} { utl::error FLW 940 "Pins: cannot read the line: $line" }
    lassign $line name layer x y width height
    if {[get_ports -quiet $name] eq ""} { utl::error FLW 941 "Pins: the design has no port $name" }
    set edge_tolerance 0.001
    if {abs($x - $width / 2.0) < $edge_tolerance} {
      set edge west
    } elseif {abs($x + $width / 2.0 - $file_width) < $edge_tolerance} {
      set edge east
    } elseif {abs($y - $height / 2.0) < $edge_tolerance} {
      set edge south
    } elseif {abs($y + $height / 2.0 - $file_height) < $edge_tolerance} {
      set edge north
    } else {
      utl::error FLW 943 "Pins: $name at ($x, $y) is on no edge of the $file_width x $file_height um die"
    }
    lappend pins [list $name $layer $x $y $width $height $edge]
  }
  close $file

  set scale_x [expr {$die_width / $file_width}]
  set scale_y [expr {$die_height / $file_height}]
  set tech [[ord::get_db] getTech]
  set placed [dict create]
  foreach edge {west east south north} {
    set along [expr {$edge in {west east} ? 3 : 2}]
    set previous {}
    foreach pin [lsort -real -index $along [lsearch -all -inline -index 6 $pins $edge]] {
      lassign $pin name layer x y width height
      set grid [$block findTrackGrid [$tech findLayer $layer]]
      if {$edge in {west east}} {
        set tracks [$grid getGridY]
        set target [expr {round($y * $scale_y * $dbu)}]
      } else {
        set tracks [$grid getGridX]
        set target [expr {round($x * $scale_x * $dbu)}]
      }
      set best {}
      foreach track $tracks {
        if {[dict exists $previous $layer] && $track <= [dict get $previous $layer]} continue
        if {$best eq {} || abs($track - $target) < abs($best - $target)} { set best $track }
      }
      if {$best eq {}} { utl::error FLW 944 "Pins: no free $layer track left for $name on the $edge edge" }
      dict set previous $layer $best
      set centre [expr {double($best) / $dbu}]
      switch $edge {
        west  { set location [list [expr {$width / 2.0}] $centre] }
        east  { set location [list [expr {$die_width - $width / 2.0}] $centre] }
        south { set location [list $centre [expr {$height / 2.0}]] }
        north { set location [list $centre [expr {$die_height - $height / 2.0}]] }
      }
      place_pin -pin_name $name -layer $layer -location $location -pin_size [list $width $height]
      dict set placed $name 1
    }
  }
  foreach port [ports *] {
    if {![dict exists $placed $port]} { utl::error FLW 942 "Pins: $::env(PIN_POSITIONS) does not place $port" }
  }
  utl::report "Pins: [dict size $placed] pins placed from $::env(PIN_POSITIONS), edges scaled by\
    [format %.4f $scale_x] in x and [format %.4f $scale_y] in y"
  return
}

# result SRAMs
# flush with the north core edge, so the color pins stay below their height and halo
set result_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [string match *256x128 [$master getName]]} {
    set result_height [expr {max($result_height, double([$master getHeight]) / $dbu)}]
  }
}
set color_top [expr {$core_top - $result_height - $::env(MACRO_ROWS_HALO_Y) - 2.0}]

set half [expr {$die_height / 2.0}]
set_io_pin_constraint -region left:[expr {$half + 1.0}]-[expr {$die_height - 2.0}] \
  -pin_names [ports s_orig_*] -group -order
set_io_pin_constraint -region left:2.0-[expr {$half - 1.0}] \
  -pin_names [ports s_recon_*] -group -order
set_io_pin_constraint -region right:2.0-$color_top \
  -pin_names [ports m_color_*] -group -order

# south edge
set centre [expr {$die_width / 2.0}]
place_pin -pin_name clk -layer M5 -location [list $centre 0] -pin_size {0.024 0.3} -force_to_die_boundary
set_io_pin_constraint -region bottom:[expr {$centre + 0.5}]-[expr {$centre + 4.0}] -pin_names rst_n
set_io_pin_constraint -region bottom:2.0-[expr {$centre - 6.0}] \
  -pin_names [concat pclk presetn [ports apb_*]] -group
set_io_pin_constraint -region bottom:[expr {$centre + 6.0}]-[expr {$die_width - 2.0}] \
  -pin_names [concat scan_en [ports scan_in*] [ports scan_out*]] -group

place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.5 -corner_avoidance 2.0

