set side $::env(SIDE)
foreach lib $::env(LIBS) { read_liberty $lib }
with_output_to_variable units { report_units }
if {![regexp {time 1ps} $units]} { error "the libraries do not give times in ps, which the constraints use" }

# the design: the netlist with its parasitics, or the timing model alone in a wrapper with the
# netlist's ports
if {$side eq "flat"} {
  read_verilog $::env(NETLIST)
  link_design $::env(TOP)
  read_spef $::env(SPEF)
} else {
  read_liberty $::env(MODEL)
  set ports {}
  set file [open $::env(NETLIST)]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\])?\s*([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
      lappend ports [list $direction $range $name]
    }
    if {[regexp {^\s*wire\s} $line]} break
  }
  close $file
  if {![llength $ports]} { error "no port declarations found in $::env(NETLIST)" }
  set wrapper $::env(WORK)/wrapper.v
  set file [open $wrapper w]
  puts $file "module $::env(TOP)_model ([join [lmap port $ports { lindex $port 2 }] {, }]);"
  foreach port $ports { puts $file "  [lindex $port 0] [lindex $port 1] [lindex $port 2];" }
  puts $file "  $::env(TOP) u_model ([join [lmap port $ports { format .%s(%s) [lindex $port 2] [lindex $port 2] }] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design $::env(TOP)_model
}

# constraints
# the port drivers are left out at first, as they were for the models, and every port delay
# is zero against the clock edge at the clock pin, where the model's arcs start; the model
# holds its delays without the on-chip variation derate and its checks with it, so it takes
# only the design-wide derates, as it will at the top level
set file [open $::env(SDC)]
set text [string map [list "\\\n" " "] [read $file]]
close $file
set driver {}
set model_commands {create_clock set_clock_uncertainty set_propagated_clock set_input_delay set_output_delay set_load}
foreach command [split $text \n] {
  set name [lindex [regexp -inline {^\S*} $command] 0]
  if {$name eq "" || [string index $name 0] eq "#"} continue
  if {$name eq "set_driving_cell"} {
    if {![regexp {\-lib_cell (\S+) -pin \{?(\w+)\}?} $command -> cell pin]} { error "cannot read the driving cell in: $command" }
    lappend driver [list $cell $pin]
    continue
  }
  if {$name in {set_input_delay set_output_delay}} {
    regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $command "" command
    regsub {^(\S+) \S+} $command {\1 0} command
  }
  if {$side ne "flat" && $name ni $model_commands && ![regexp {^set_timing_derate -(early|late) [0-9.]+$} $command]} continue
  if {$side ne "flat" && [regexp {get_(pins|cells)} $command]} continue
  eval $command
}
set driver [lsort -unique $driver]
if {[llength $driver] != 1} { error "the constraints name [llength $driver] kinds of port driver, not one" }
set driver [lindex $driver 0]
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation

# slack at each data port, for each edge at the port and each side, and the clocks that
# capture an input's paths or launch an output's
proc ps {seconds} { format %.3f [expr {$seconds * 1e12}] }
proc measure {out point} {
  set inputs [all_inputs -no_clocks]
  foreach port [lsort [lmap object [concat $inputs [all_outputs]] { get_full_name $object }]] {
    set object [get_ports $port]
    set input [expr {$object in $inputs}]
    set clocks {}
    set worst [dict create]
    foreach edge {rise fall} {
      set option [expr {$input ? "-${edge}_from" : "-${edge}_to"}]
      foreach end [find_timing_paths $option $object -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
        set key [$end min_max],$edge
        if {![dict exists $worst $key] || [$end slack] < [dict get $worst $key]} { dict set worst $key [$end slack] }
        lappend clocks [get_name [expr {$input ? [$end target_clk] : [get_property $end startpoint_clock]}]]
      }
    }
    set values {}
    foreach key {max,rise max,fall min,rise min,fall} {
      lappend values [expr {[dict exists $worst $key] ? [dict get $worst $key] : "none"}]
    }
    set values [lmap value $values { if {$value eq "none"} { set value } else { ps $value } }]
    set clocks [expr {[llength $clocks] ? [join [lsort -unique $clocks] ,] : "none"}]
    puts $out "$point $port [expr {$input ? "in" : "out"}] $clocks [join $values]"
  }
}

set out [open $::env(RESULT) w]
measure $out ideal

# the same with the constraints' port driver, so that the model is read at a real input slew
set_driving_cell -lib_cell [lindex $driver 0] -pin [lindex $driver 1] [all_inputs]
measure $out driven
close $out
