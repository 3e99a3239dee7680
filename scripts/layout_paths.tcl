# worst setup slack and failing endpoints at SS of the path classes that a floorplan moves
define_corners slow
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
read_db $::env(DATABASE)
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

proc cells {patterns} {
  set found {}
  foreach pattern $patterns {
    set cells [get_cells -quiet $pattern]
    if {![llength $cells]} { error "no cell matches $pattern" }
    lappend found {*}$cells
  }
  return $found
}

set orig_rams [cells {g_bank*.u_orig_ram.u_ram}]
set recon_rams [cells {g_bank*.u_recon_ram.u_ram}]
set result_rams [cells {g_bank*.u_result_ram.u_ram}]
set orig_capture [cells {g_bank*.u_orig_ram.rdata*}]
set recon_capture [cells {g_bank*.u_recon_ram.rdata*}]
set gate_enables [get_pins -quiet -of_objects [get_cells -quiet *] -filter "name == ENA"]
if {![llength $gate_enables]} { error "no clock gate enable pin found" }

# class, then the -from and -to of its paths
set classes [list \
  "Cf reads, address" [cells u_blend.*] $orig_rams \
  "Cf reads, data" $orig_capture [cells u_blend.*] \
  "window fills, address" [cells u_sequencer.*] [concat $orig_rams $recon_rams] \
  "window fills, data" [concat $orig_capture $recon_capture] [cells {u_sequencer.* u_forward.* u_backward.*}] \
  "retire writes" [cells {u_sequencer.* u_slots.*}] $result_rams \
  "query broadcast" [cells *.query_q*] [cells {u_forward.* u_backward.*}] \
  "stall flags" [cells *_flags.*] {} \
  "port inputs" [all_inputs -no_clocks] {} \
  "port outputs" {} [all_outputs] \
  "clock gate enables" {} $gate_enables]

set out [open $::env(REPORT) w]
puts $out [format "%-22s %8s %9s  %s" class failing worst_ps "worst path"]
foreach {name from to} $classes {
  set options {}
  if {[llength $from]} { lappend options -from $from }
  if {[llength $to]} { lappend options -to $to }
  set paths [find_timing_paths {*}$options -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {![llength $paths]} { error "$name: no path" }
  set failing 0
  set worst {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < 0} { incr failing }
    if {$worst eq "" || $slack < [get_property $worst slack]} { set worst $path }
  }
  set start [get_full_name [get_property $worst startpoint]]
  set end [get_full_name [get_property $worst endpoint]]
  puts $out [format "%-22s %8d %9.1f  %s -> %s" $name $failing [get_property $worst slack] $start $end]
}
close $out
