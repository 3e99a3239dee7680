foreach lib $::env(LIBS) { read_liberty $lib }
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
read_spef $::env(SPEF)

# constraints without the port drivers, which a timing model would count into every arc
source $::env(SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(LIBRARY_NAME) $::env(MODEL)

if {[info exists ::env(ABSTRACT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)
}
