# slow corner
define_corners slow
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
read_db $::env(DATABASE)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORT)
report_tns -digits 1 > $report
report_wns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -fields {fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > $report.hold
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.drv
