# pin placement
# a pin file of an earlier layout, where the layout gives one, or else the regions of the layout's
# PIN_REGIONS (flow/fast.mk gives the form)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]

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

# regions
# each region's span counts from the centre of its edge, so it follows the outline; a span of one
# point places its single port there, and every other region's ports form one ordered group
set placed_ports {}
foreach region $::env(PIN_REGIONS) {
  if {[llength $region] != 5} { utl::error FLW 947 "Pins: cannot read the region $region" }
  lassign $region edge from to layer patterns
  if {$edge ni {left right top bottom} || ![string is double -strict $from] || ![string is double -strict $to] || $from > $to} {
    utl::error FLW 947 "Pins: cannot read the region $region"
  }
  set names [concat {*}[lmap pattern $patterns { ports $pattern }]]
  if {![llength $names]} { utl::error FLW 948 "Pins: the region $region takes no port" }
  foreach name $names {
    if {[lsearch -exact $placed_ports $name] >= 0} { utl::error FLW 949 "Pins: $name stands in two regions" }
    lappend placed_ports $name
  }
  set centre [expr {$edge in {left right} ? $die_height / 2.0 : $die_width / 2.0}]
  if {$from == $to} {
    if {[llength $names] != 1} { utl::error FLW 947 "Pins: the point region $region takes [llength $names] ports" }
    set along [expr {$centre + $from}]
    switch $edge {
      left   { set location [list 0 $along]; set size {0.3 0.024} }
      right  { set location [list $die_width $along]; set size {0.3 0.024} }
      bottom { set location [list $along 0]; set size {0.024 0.3} }
      top    { set location [list $along $die_height]; set size {0.024 0.3} }
    }
    place_pin -pin_name [lindex $names 0] -layer $layer -location $location -pin_size $size -force_to_die_boundary
    continue
  }
  set options [expr {[llength $names] > 1 ? {-group -order} : {}}]
  set_io_pin_constraint -region $edge:[expr {$centre + $from}]-[expr {$centre + $to}] -pin_names $names {*}$options
}
foreach port [ports *] {
  if {[lsearch -exact $placed_ports $port] < 0} { utl::error FLW 942 "Pins: no region of PIN_REGIONS places $port" }
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance $::env(PIN_MIN_DISTANCE) -corner_avoidance 2.0
