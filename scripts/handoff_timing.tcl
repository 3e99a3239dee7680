foreach lib $::env(LIBS) { read_liberty $lib }
with_output_to_variable units { report_units }
if {![regexp {time 1ps} $units]} { error "the libraries do not give times in ps, which the constraints use" }
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef $::env(SPEF)
source $::env(SDC)

# analysis as at sign-off
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# worst slack, and the worst of the paths that start or end at a data port, whose delays count
# from a reference pin
proc ns {seconds} { format %.6f [expr {$seconds * 1e9}] }
set ports_in [all_inputs -no_clocks]
set ports_out [all_outputs]
set out [open $::env(RESULT) w]
foreach {side check} {max setup min hold} {
  puts $out "worst $check [ns [sta::worst_slack_cmd $side]]"
  set port_worst ""
  foreach selection [list [list -from $ports_in] [list -to $ports_out]] {
    # the path ends live only until the next search
    foreach end [find_timing_paths {*}$selection -path_delay $side -group_path_count 1] {
      if {$port_worst eq "" || [$end slack] < $port_worst} { set port_worst [$end slack] }
    }
  }
  if {$port_worst eq ""} { error "no $check path starts or ends at a data port" }
  puts $out "port $check [ns $port_worst]"
}
close $out
