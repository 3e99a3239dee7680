# the outline that the floorplan derives from a synthesized netlist, for the freeze of FROZEN_CORE
# (openroad -exit scripts/outline.tcl with NETLIST, LEFS and FLOW_CONFIG set)
# FLOW_CONFIG lists the shared settings and the layout's
set config ""
foreach name $::env(FLOW_CONFIG) {
  set file [open $name]
  append config [string map {"\\\n" " "} [read $file]] \n
  close $file
}
foreach name {CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN SPARE_GRID SPARE_MIX SPARE_SUFFIX} {
  if {![regexp -line "^export $name\\s*\\??=\\s*(.*)\$" $config -> value]} {
    error "$::env(FLOW_CONFIG) sets no $name"
  }
  set ::env($name) [string trim $value]
}
if {![info exists ::env(TAP_CELL_NAME)]} { set ::env(TAP_CELL_NAME) TAPCELL_ASAP7_75t_L }
set ::env(FROZEN_CORE) ""

# the outline takes the LEF views alone, so the missing timing views are no concern here
suppress_message ORD 2011
foreach lef $::env(LEFS) { read_lef $lef }
read_verilog $::env(NETLIST)
link_design $::env(TOP)

source [file join [file dirname [file dirname [file normalize [info script]]]] flow floorplan.tcl]
lassign $::env(CORE_AREA) x0 y0 x1 y1
lassign $::env(DIE_AREA) - - die_width die_height
puts [format "core %.3f %.3f" [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
puts [format "die %.3f %.3f" $die_width $die_height]
puts [format "FROZEN_CORE = %.3f %.3f" [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
