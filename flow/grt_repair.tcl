# repair on global routes
# the flow repairs setup and hold in one call after global routing; this hook has that call
# repair setup first and then hold, with the hold cells allowed for the second step alone
source $::env(PROJECT_FLOW_DIR)/hold_cells.tcl
rename repair_timing_helper flow_repair_timing_helper
proc repair_timing_helper {args} {
  if {[llength $args]} {
    flow_repair_timing_helper {*}$args
  } else {
    repair_setup_then_hold
  }
}
