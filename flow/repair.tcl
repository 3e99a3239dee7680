# constraints on the built tree
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# trunk nets, SRAM and port register clock arrival and scan order, all set by the built tree
source $::env(PROJECT_FLOW_DIR)/clock_trunk.tcl
source $::env(PROJECT_FLOW_DIR)/sram_clock.tcl
source $::env(PROJECT_FLOW_DIR)/port_clock.tcl
source $::env(PROJECT_FLOW_DIR)/scan_order.tcl
estimate_parasitics -placement
# the database before repair, which the hold breakdown reads
write_db $::env(RESULTS_DIR)/4_1_before_repair.odb

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair
# setup at the slow corner, then hold at the fast one with the hold cells allowed
source $::env(PROJECT_FLOW_DIR)/hold_cells.tcl
repair_setup_then_hold
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
