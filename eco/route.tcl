# the changed nets of the release 1.4 ECO, routed on M2 to M4 around every other wire as released
#
# The router also moves the wires of neighbours and clock trunks on a routed database, whatever
# their wire type, so this session holds every other net as special wiring, which it never
# touches. A changed net that only gained pins is held too, and a stub net joins its new pins to
# the nearest of its own pins. The session reads the DEF; eco/splice.py puts the new wires into
# the ECO's DEF.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_0_eco_open.def
set block [ord::get_db_block]

set listing [open $::env(RESULTS_DIR)/6_0_eco_nets.txt]
set entries [split [string trim [read $listing]] \n]
close $listing

proc centre {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# stubs: the new pins of a net and the net's nearest other pin, in a net of their own
set routed {}
foreach entry $entries {
  set pins [lassign $entry mode name]
  if {$mode eq "route"} {
    lappend routed $name
    continue
  }
  set net [$block findNet $name]
  set new {}
  foreach pin $pins {
    lappend new [[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]]
  }
  set x 0
  set y 0
  foreach iterm $new {
    lassign [centre $iterm] cx cy
    incr x $cx
    incr y $cy
  }
  set x [expr {$x / [llength $new]}]
  set y [expr {$y / [llength $new]}]
  set anchor ""
  set best inf
  foreach iterm [$net getITerms] {
    if {$iterm in $new || [[$iterm getInst] isBlock]} {
      continue
    }
    lassign [centre $iterm] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best} {
      set best $distance
      set anchor $iterm
    }
  }
  if {$anchor eq ""} {
    error "no pin of $name to join its new pins to"
  }
  set stub [odb::dbNet_create $block ${name}__eco_stub]
  foreach iterm [concat $new [list $anchor]] {
    $iterm disconnect
    $iterm connect $stub
  }
  puts "ECO route: stub of $name from [[$anchor getInst] getName]/[[$anchor getMTerm] getName]\
    to [llength $new] new pins, [format %.1f [expr {$best / 1000.0}]] um"
  lappend routed [$stub getName]
}

# held nets
set held 0
set shapes 0
set shape [odb::dbShape]
set walk [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getName] in $routed} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $walk begin $wire
  while {[$walk next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "ECO route: $held nets held as special wiring ($shapes shapes), [llength $routed] nets to route"

set_routing_layers -signal M2-M4
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1

write_def $::env(RESULTS_DIR)/6_0_eco_routed.def
