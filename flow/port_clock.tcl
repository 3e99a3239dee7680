# Port register clock arrival
# Sourced once the tree stands and before repair. Port budgets count from the mean clock arrival
# at the registers, and a register that samples or drives a clk port may lie at most
# PORT_CLOCK_SKEW_PS from that mean. The stall flag flops sit by their pins at the die's edges,
# where the tree reaches them early (54.5 ps ahead of the mean on the first fast-grade layout,
# against sign-off's 40 ps). Each port register whose clock comes more than PORT_CLOCK_AIM_PS
# ahead of the mean gets buffers in front of its clock pin, one at a time, until it is within
# the aim; one that comes late is only reported, since the tree cannot be made faster here.
set block [ord::get_db_block]
set aim $::env(PORT_CLOCK_AIM_PS)
set buffer_cell [get_lib_cells $::env(PORT_CLOCK_BUFFER)]
set rounds $::env(PORT_CLOCK_ROUNDS)

# times in the library's unit, ps
proc port_clock_arrival {pin} {
  get_property $pin arrival_max_rise
}

# mean arrival at every register clocked by clk
set clk_pins [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter {is_register_clock}]
# the spare flops behind their shut island gates have no arrival in the functional mode
set total 0.0
set count 0
foreach pin $clk_pins {
  set arrival [port_clock_arrival $pin]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
  set total [expr {$total + $arrival}]
  incr count
}
set mean [expr {$total / $count}]
utl::report "Port clock: mean clk arrival [format %.1f $mean] ps at $count registers"

# registers that sample or drive the clk-domain data ports
set inputs [get_ports {s_orig_tvalid s_orig_tlast s_orig_tdata[*] s_recon_tvalid s_recon_tlast s_recon_tdata[*] m_color_tready}]
set outputs [get_ports {s_orig_tready s_recon_tready m_color_tvalid m_color_tlast m_color_tdata[*]}]
# clock gates are left out, since a buffer in front of one delays every register behind it
proc port_clock_register {pin} {
  if {[get_property $pin is_port]} { return "" }
  set inst [get_cells -of_objects $pin]
  set cell [get_full_name [get_lib_cells -of_objects $inst]]
  if {[string match *ICG* $cell] || ![get_property $inst is_sequential]} { return "" }
  return [get_full_name $inst]
}
set registers {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  set name [port_clock_register $pin]
  if {$name ne ""} { dict set registers $name 1 }
}
foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
  set name [port_clock_register $pin]
  if {$name ne ""} { dict set registers $name 1 }
}
utl::report "Port clock: [dict size $registers] port registers"

set moved 0
set late 0
foreach name [dict keys $registers] {
  set pin [get_pins -quiet $name/CLK]
  if {$pin eq ""} continue
  set added 0
  while {[port_clock_arrival $pin] < $mean - $aim && $added < $rounds} {
    set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $pin \
      -buffer_name port_clock_buf -net_name port_clock_net]
    incr added
    estimate_parasitics -placement
  }
  set arrival [port_clock_arrival $pin]
  if {$added > 0} {
    incr moved
    utl::report "Port clock: $name $added buffers, arrival [format %.1f $arrival] ps"
  }
  if {abs($arrival - $mean) > $aim} {
    incr late
    utl::warn FLW 930 "Port clock: $name at [format %.1f $arrival] ps, beyond the aim"
  }
}
utl::report "Port clock: $moved registers delayed, $late still beyond the aim"
if {$moved > 0} { detailed_placement }
