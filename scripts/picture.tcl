foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.1}]

# routing layers on request: the upper signal layers and the top supply straps
set options [list -display_option {Layers/* false}]
if {[info exists ::env(LAYERS)]} {
  foreach layer $::env(LAYERS) { lappend options -display_option [list Layers/$layer true] }
}

# the die exactly, or the area asked for, so that scripts/mark_islands.py can place its boxes
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set area [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
if {[info exists ::env(AREA)]} {
  set area $::env(AREA)
}
save_image -area $area -resolution $resolution {*}$options $::env(IMAGE)
