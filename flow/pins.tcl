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
# places every signal pin where it stood there, and the regions below serve only a new port list
if {$::env(PIN_POSITIONS) ne ""} {
  set file [open $::env(PIN_POSITIONS)]
  set placed [dict create]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[llength $line] != 6} { utl::error FLW 940 "Pins: cannot read the line: $line" }
    lassign $line name layer x y width height
    if {[get_ports -quiet $name] eq ""} { utl::error FLW 941 "Pins: the design has no port $name" }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    dict set placed $name 1
  }
  close $file
  foreach port [ports *] {
    if {![dict exists $placed $port]} { utl::error FLW 942 "Pins: $::env(PIN_POSITIONS) does not place $port" }
  }
  utl::report "Pins: [dict size $placed] pins placed from $::env(PIN_POSITIONS)"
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

