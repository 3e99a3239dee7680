set corner $::env(CORNER)
set views $::env(VIEWS)
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(DATABASE)

# constraints on the built tree, without the drivers of the ports, which a timing model
# would count into every arc
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]

# parasitics
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/rce_$corner.spef
read_spef $views/rce_$corner.spef

write_timing_model -library_name rce_$corner $views/rce_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/rce.lef
}
