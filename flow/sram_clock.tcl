# SRAM clock arrival
# Sourced once the tree stands and before hold repair. The tree builder balances each SRAM's
# gate with the registers and puts a buffer between the gate and the SRAM's 25 fF clock pin, so an
# SRAM samples its inputs as late as the registers that launch them, and each input then needs
# hold cells for the SRAM's 50 ps hold time. The SRAM inputs have over 300 ps of setup slack at
# the slow corner and its outputs over 600 ps, so the SRAM is clocked earlier: the buffer below
# each SRAM gate is taken out and the gate is sized up to SRAM_CLOCK_GATE, which drives the pin
# itself. The SRAM then samples earlier by about the buffer's delay, which the hold time takes and
# the read path gains, and the setup into the SRAM pays. The change is taken back for an SRAM
# whose clock edge at the pin would be slower than the tree's aim at the slow corner
# (SRAM_CLOCK_MAX_SLEW_PS), or which would come more than SRAM_CLOCK_SKEW_PS ahead of the latest
# register, which leaves room under the specification's 80 ps of skew for the routed wires. The
# stronger gate's CLK pin is 5.7 fF against 2.1, so the change is also taken back where a load of
# the net above the gate would then see a slower edge than the trunk's aim (CLOCK_TRUNK_MAX_SLEW_PS);
# release 1.3's first layout left that net at 74.7 ps at the slow corner. Moving
# the gate's input up the tree instead loaded the upper nets, whose edge at the slow corner then
# reached 79 ps. The clock check holds the routed tree, SRAM pins included, to the insertion, skew
# and slew limits at every corner.
set block [ord::get_db_block]
set db [ord::get_db]
set budget $::env(SRAM_CLOCK_SKEW_PS)
set max_slew $::env(SRAM_CLOCK_MAX_SLEW_PS)
set max_upper_slew $::env(CLOCK_TRUNK_MAX_SLEW_PS)
set strong_gate [$db findMaster $::env(SRAM_CLOCK_GATE)]
if {$strong_gate eq "NULL"} { utl::error FLW 920 "SRAM clock: no cell $::env(SRAM_CLOCK_GATE)" }

proc sram_clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# the timer's pin of an instance
proc sram_clock_timer_pin {inst pin_name} {
  set name "[$inst getName]/$pin_name"
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} { utl::error FLW 923 "SRAM clock: the timer has no pin $name" }
  return $pin
}

proc sram_clock_pin {inst} {
  sram_clock_timer_pin $inst clk
}

# the slowest load of a net and its pin
proc sram_clock_slowest_load {net} {
  set slowest {0.0 -}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [sram_clock_timer_pin [$iterm getInst] [[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max]
    if {$slew > [lindex $slowest 0]} { set slowest [list $slew [get_full_name $pin]] }
  }
  return $slowest
}

set srams {}
set latest 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend srams $inst
  } elseif {[$master isSequential]} {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set latest [expr {max($latest, [get_property [sram_clock_timer_pin $inst CLK] arrival_max_rise])}]
    }
  }
}
utl::report "SRAM clock: latest register arrival [format %.1f $latest] ps at the slow corner, budget $budget ps"

foreach inst $srams {
  set clock [$inst findITerm clk]
  set buffer [sram_clock_driver [$clock getNet]]
  if {$buffer eq "NULL" || ![regexp {^BUF} [[$buffer getMaster] getName]]} {
    utl::report "SRAM clock: [$inst getName] has no buffer below its gate"
    continue
  }
  set gate [sram_clock_driver [[$buffer findITerm A] getNet]]
  if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
    utl::error FLW 921 "SRAM clock: no clock gate above [$buffer getName]"
  }
  set gate_net [[$gate findITerm GCLK] getNet]
  set buffer_net [$clock getNet]
  set old_master [$gate getMaster]
  set before [get_property [sram_clock_pin $inst] arrival_max_rise]
  $clock disconnect
  $clock connect $gate_net
  $gate swapMaster $strong_gate
  estimate_parasitics -placement
  set pin [sram_clock_pin $inst]
  set after [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max_rise]
  lassign [sram_clock_slowest_load [[$gate findITerm CLK] getNet]] upper_slew upper_pin
  if {$latest - $after > $budget || $slew > $max_slew || $upper_slew > $max_upper_slew} {
    $clock disconnect
    $clock connect $buffer_net
    $gate swapMaster $old_master
    estimate_parasitics -placement
    utl::report "SRAM clock: [$inst getName] keeps [$buffer getName]: without it the pin would see\
      [format %.1f $slew] ps of slew and [format %.1f [expr {$latest - $after}]] ps ahead of the latest register,\
      and $upper_pin above the gate [format %.1f $upper_slew] ps"
    continue
  }
  # the buffer now drives nothing
  set left 0
  foreach iterm [$buffer_net getITerms] {
    if {[$iterm isInputSignal]} { incr left }
  }
  if {!$left} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $buffer_net
  }
  utl::report "SRAM clock: [$inst getName] clocked by [$gate getName] ([$strong_gate getName]) directly,\
    arrival [format %.1f $before] to [format %.1f $after] ps, slew [format %.1f $slew] ps,\
    [format %.1f $upper_slew] ps above the gate"
}
estimate_parasitics -placement
