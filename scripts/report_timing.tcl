# slow corner
define_corners slow
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
read_db $::env(DATABASE)
# after the tree, the port delays count from its mean arrival and every clock is propagated
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORT)
report_tns -digits 1 > $report
report_wns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count $::env(PATH_COUNT) -endpoint_path_count 1 -fields {fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > $report.hold
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.drv
