# drivers with loads whose nets the parasitics file leaves out; drivers of floating outputs
# and unused inputs are listed by the timer too, and are dropped here
proc unannotated_drivers {} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    error "cannot read the parasitic annotation report"
  }
  set missing {}
  foreach line [split $text \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set port [get_ports -quiet $name]
      if {$port eq ""} { error "no pin or port $name, named in the parasitic annotation report" }
      set pin [sta::get_port_pin $port]
    }
    set loads 0
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
      set other [$iterator next]
      if {$other ne $pin && [$other is_load]} { incr loads }
    }
    $iterator finish
    if {$loads} { lappend missing [get_full_name $pin] }
  }
  return $missing
}
