set mode $::env(MODE)
set corners $::env(CORNERS)

# every corner in one session, so that the reference register is the one nearest the mean
# clock arrival at all of them together
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(LIBS_$corner) { read_liberty -corner $corner $lib }
}
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
foreach corner $corners { read_spef -corner $corner $::env(SPEF_$corner) }

set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]

set written $::env(OUT).written
write_sdc -digits 6 $written
set file [open $written]
set lines [split [read $file] \n]
close $file
file delete $written

# cleanup
# the writer names the first corner's library in every set_driving_cell, which a session at
# another corner does not have, and repeats each library cell derate once for every corner
set kept {}
set seen {}
foreach line $lines {
  if {[string index $line 0] eq "#" || $line eq ""} continue
  if {[string match set_driving_cell* $line]} { regsub { -library \S+} $line "" line }
  if {[string match set_timing_derate* $line]} {
    if {[dict exists $seen $line]} continue
    dict set seen $line 1
  }
  lappend kept $line
}
set text [join $kept \n]

if {[regexp -line {^\s*(source|proc)\s|/opt/|at_mean_arrival| -library } $text found]} {
  error "the written constraints still contain '$found'"
}
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} $text]]
if {![llength $references]} { error "the written constraints have no reference pin, so the clock tree was not seen" }

set file [open $::env(OUT) w]
puts $file "# rce, $mode mode, written from constraints/$mode.sdc on the final layout with the"
puts $file "# slow, typical and fast parasitics loaded; times in ps, loads in fF"
puts $file "# port delays count from the clock arrival at the reference pin, the register nearest the"
puts $file "# mean arrival of its clock at the three corners"
puts $file $text
close $file
puts "reference pins: [join $references {, }]"
