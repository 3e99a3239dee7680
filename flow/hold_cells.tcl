# hold cells
# The library's delay cells (HB1xp67 to HB4xp67) give two to three times a buffer's delay for
# the same area, so a hold miss takes one cell where it took two or three buffers. Their names
# match the platform's *xp* pattern, which keeps them out of synthesis, the clock tree, design
# repair and setup repair; they are allowed for hold repair alone, in the base flavour (LVT),
# whose slower cells serve hold best and which the Vt rule leaves unrestricted. The hold step
# repairs only the ends below the hold margin, with the options that the router needs for that
# (HOLD_REPAIR_ARGS, set with the tools): padding ends that already met the margin took some
# 840 cells after global routing for two ends that missed.
#
# The spare flops' island gates open with scan_en alone, so the functional constraints time no
# scan hop into or out of a spare flop. A second hold step with scan_en at 1 repairs those hops
# as shift mode clocks them, since hold does not depend on the period.
proc repair_setup_then_hold {} {
  set helper repair_timing_helper
  if {[llength [info commands flow_repair_timing_helper]]} { set helper flow_repair_timing_helper }
  $helper -setup
  unset_dont_use $::env(HOLD_CELLS)
  $helper -hold {*}$::env(HOLD_REPAIR_ARGS)
  set_case_analysis 1 [get_ports scan_en]
  $helper -hold {*}$::env(HOLD_REPAIR_ARGS)
  set_case_analysis 0 [get_ports scan_en]
  set_dont_use $::env(HOLD_CELLS)
}
