# hold need by endpoint class
# With PRE_DB, the database that the clock tree step saves before its repair, it writes each
# hold-checked endpoint's worst hold slack at the fast corner, with the clock arrival at the
# launching and the capturing register, to ENDPOINTS. With FINAL_DB, a finished layout, it
# writes each hold buffer that the repairs added, with the endpoints that it serves, to BUFFERS. scripts/hold_breakdown.py sorts both into classes.
set platform $::env(PLATFORM_DIR)

proc endpoint_class {pin_name} {
  # the class of an endpoint: an SRAM input by macro and pin group, a scan or data input of a
  # flop, a clock gate enable, an output port or anything else
  if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name port]} {
    return [list port $pin_name]
  }
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} { error "hold breakdown: no instance $inst_name" }
  set master [[$inst getMaster] getName]
  regsub {\[[0-9]+\]$} $port {} bus
  if {[string match fakeram* $master]} {
    set group [dict get {addr_in address wd_in data we_in write_enable ce_in chip_enable} $bus]
    regsub {\.u_ram$} $inst_name {} macro
    return [list sram "$macro $group"]
  }
  if {[string match SDFH* $master] || [string match DFF* $master]} {
    switch -- $port {
      SI { return [list flop scan_in] }
      D { return [list flop data] }
      SE { return [list flop scan_enable] }
    }
  }
  if {[string match ICG* $master]} { return [list gate "clock gate $port"] }
  return [list other "$master/$port"]
}

proc write_endpoints {file_name} {
  set out [open $file_name w]
  puts $out "pin\tkind\tclass\tslack_ps\tlaunch_ps\tcapture_ps\tcrpr_ps\thold_ps\tstartpoint"
  set count 0
  foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
    if {![$path_end is_check] && ![$path_end is_output_delay]} continue
    set pin [get_full_name [$path_end pin]]
    lassign [endpoint_class $pin] kind class
    set slack [expr {[$path_end slack] * 1e12}]
    # the launching register's clock pin, or for an input port the port's own arrival, which
    # is its reference register's clock arrival plus the port's delay
    set start [$path_end startpoint]
    set start_name [get_full_name $start]
    if {[regexp {^(.*)/[^/]+$} $start_name -> start_inst]} {
      set clock_pin [get_pins -quiet "$start_inst/CLK $start_inst/clk"]
      if {[llength $clock_pin] != 1} { error "hold breakdown: no clock pin on $start_inst" }
      set launch [get_property $clock_pin arrival_min_rise]
    } else {
      set launch [get_property $start arrival_min]
    }
    set capture [expr {[$path_end target_clk_delay] * 1e12}]
    # the pessimism that the common part of both clock paths takes back
    set crpr [expr {[$path_end check_crpr] * 1e12}]
    set margin [expr {[$path_end margin] * 1e12}]
    puts $out [format "%s\t%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%s" $pin $kind $class $slack $launch $capture \
      $crpr $margin $start_name]
    incr count
  }
  close $out
  if {$count == 0} { error "hold breakdown: no hold-checked endpoint found" }
  utl::report "Hold breakdown: $count endpoints written to $file_name"
}

# the endpoints that a hold buffer serves, through the logic behind it
proc served_pins {inst} {
  set pins [get_fanout -from [get_pins [$inst getName]/Y] -endpoints_only -flat]
  lsort -unique [lmap pin $pins { get_full_name $pin }]
}

proc write_buffers {file_name} {
  set out [open $file_name w]
  puts $out "buffer\tmaster\tserved"
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match hold* [$inst getName]]} continue
    puts $out "[$inst getName]\t[[$inst getMaster] getName]\t[join [served_pins $inst] { }]"
    incr count
  }
  close $out
  utl::report "Hold breakdown: $count hold buffers written to $file_name"
}

# the fast corner alone, as sign-off times hold
define_corners fast
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
if {[info exists ::env(FINAL_DB)]} {
  # the buffers of a finished layout
  read_db $::env(FINAL_DB)
  write_buffers $::env(BUFFERS)
} else {
  read_db $::env(PRE_DB)
  set ::clock_tree_built 1
  source $::env(SDC)
  set_propagated_clock [all_clocks]
  # the flow's parasitic estimate, with the clock wires on M5 as the tree step has them
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  write_endpoints $::env(ENDPOINTS)
}
