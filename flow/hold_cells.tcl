# hold cells
# The library's delay cells (HB1xp67 to HB4xp67) give two to three times a buffer's delay for
# the same area, so a hold miss takes one cell where it took two or three buffers. Their names
# match the platform's *xp* pattern, which keeps them out of synthesis, the clock tree, design
# repair and setup repair; they are allowed for hold repair alone, in the base flavour (LVT),
# whose slower cells serve hold best and which the Vt rule leaves unrestricted. The hold step
# repairs only the ends below the hold margin, with the options that the router needs for that
# (HOLD_REPAIR_ARGS, set with the tools): padding ends that already met the margin took some
# 840 cells after global routing for two ends that missed.
proc repair_setup_then_hold {} {
  set helper repair_timing_helper
  if {[llength [info commands flow_repair_timing_helper]]} { set helper flow_repair_timing_helper }
  $helper -setup
  unset_dont_use $::env(HOLD_CELLS)
  $helper -hold {*}$::env(HOLD_REPAIR_ARGS)
  set_dont_use $::env(HOLD_CELLS)
}
