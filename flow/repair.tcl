# constraints on the built tree
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair
# setup at the slow corner and hold at the fast one, in one call over both corners
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
