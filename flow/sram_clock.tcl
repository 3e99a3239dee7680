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
# register, which leaves room under the specification's 80 ps of skew for the routed wires. Moving
# the gate's input up the tree instead loaded the upper nets, whose edge at the slow corner then
# reached 79 ps. The clock check holds the routed tree, SRAM pins included, to the insertion, skew
# and slew limits at every corner.
set block [ord::get_db_block]
set db [ord::get_db]
set budget $::env(SRAM_CLOCK_SKEW_PS)
set max_slew $::env(SRAM_CLOCK_MAX_SLEW_PS)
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
  if {$latest - $after > $budget || $slew > $max_slew} {
    $clock disconnect
    $clock connect $buffer_net
    $gate swapMaster $old_master
    estimate_parasitics -placement
    utl::report "SRAM clock: [$inst getName] keeps [$buffer getName]: without it the pin would see\
      [format %.1f $slew] ps of slew and [format %.1f [expr {$latest - $after}]] ps ahead of the latest register"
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
    arrival [format %.1f $before] to [format %.1f $after] ps, slew [format %.1f $slew] ps"
}
estimate_parasitics -placement
