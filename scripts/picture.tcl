foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.1}]

# routing layers on request: the upper signal layers and the top supply straps
set options [list -display_option {Layers/* false}]
if {[info exists ::env(LAYERS)]} {
  foreach layer $::env(LAYERS) { lappend options -display_option [list Layers/$layer true] }
}
save_image -resolution $resolution {*}$options $::env(IMAGE)
