foreach lib $::env(LIBERTY) { read_liberty $lib }
foreach lef $::env(LEFS) { read_lef $lef }
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
source [file join [file dirname [info script]] parasitics.tcl]
set bare [unannotated_drivers]
if {[llength $bare]} { error "[llength $bare] loaded nets have no parasitics: [lrange $bare 0 4]" }

read_saif -scope $::env(SCOPE) $::env(ACTIVITY)
report_activity_annotation > $::env(REPORT).annotation
report_power -format json > $::env(REPORT)
report_power > $::env(REPORT).txt
