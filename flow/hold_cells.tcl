# hold cells
# The library's delay cells (HB1xp67 to HB4xp67) give two to three times a buffer's delay for
# the same area, so a hold miss takes one cell where it took two or three buffers. Their names
# match the platform's *xp* pattern, which keeps them out of synthesis, the clock tree, design
# repair and setup repair; they are allowed for hold repair alone, in the base flavour (LVT),
# whose slower cells serve hold best and which the Vt rule leaves unrestricted. The hold step
# repairs only the ends below the hold margin: by default it also pads ends that meet it, which
# after global routing took some 840 cells for two ends that missed.
proc repair_setup_then_hold {} {
  set helper repair_timing_helper
  if {[llength [info commands flow_repair_timing_helper]]} { set helper flow_repair_timing_helper }
  $helper -setup
  unset_dont_use $::env(HOLD_CELLS)
  $helper -hold -hold_missed_only
  set_dont_use $::env(HOLD_CELLS)
}
