# the open extractor on a DEF with the platform's rules and the via resistances of its RC file,
# read as sign-off extracts the final layout: the RC file's via resistances in ohms, with V9 as V8
# and the contacts at zero, since the technology LEF gives none for them
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

set file [open $::env(PLATFORM_DIR)/setRC.tcl]
set vias [regexp -all -inline -line {^set_layer_rc -via (V\d) -resistance (\S+)} [read $file]]
close $file
if {[llength $vias] != 24} {
  error "expected V1 to V8 in the platform's RC file, found [expr {[llength $vias] / 3}] via layers"
}
set tech [ord::get_db_tech]
foreach {line layer kilohms} $vias {
  [$tech findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
}
[$tech findLayer V9] setResistance [[$tech findLayer V8] getResistance]
[$tech findLayer V0] setResistance 0.0

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
