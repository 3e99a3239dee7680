# spare cells of a layout, written out for check_spares.py
# Reads the LEFs and a DEF and writes one line for each spare cell, each of its pins with the
# source behind buffers and inverters, the loads of the spare flops and gates beyond buffers,
# each register and clock gate, each macro, each placement blockage and each pin, so that the
# plan's rules are judged in one place. It judges nothing itself.
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set prefix $::env(SPARE_PREFIX)
set out [open $::env(DUMP) w]

proc box_um {box} {
  global dbu
  format "%.4f %.4f %.4f %.4f" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
}

# the driver of a net: instance and pin, the port, or "-"
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return "[[$iterm getInst] getName] [[$iterm getMTerm] getName]" }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return "PORT [$bterm getName]" }
  }
  return "- -"
}

proc repeater {inst} {
  regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

proc inverter {inst} {
  regexp {^(INV|CKINV)} [[$inst getMaster] getName]
}

# the first driver behind buffers and inverters, as PORT:name or inst:pin, and the inversions
proc net_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list "PORT:[$bterm getName]" $inversions] }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return [list - $inversions] }
    set inst [$driver getInst]
    if {![repeater $inst]} { return [list "[$inst getName]:[[$driver getMTerm] getName]" $inversions] }
    incr inversions [inverter $inst]
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return [list - $inversions] }
  }
  return [list - $inversions]
}

# the loads beyond buffers and inverters, each as inst pin master, or PORT name -
proc net_loads {net} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend loads [list PORT [$bterm getName] -] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[repeater $inst]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} { lappend loads {*}[net_loads $next] }
      continue
    }
    lappend loads [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName]]
  }
  return $loads
}

puts $out "core [box_um [$block getCoreArea]]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    puts $out "macro $name [box_um [$inst getBBox]]"
    continue
  }
  if {[string match $prefix* $name]} {
    puts $out "spare $name [$master getName] [$inst getPlacementStatus] [$inst getOrient] [box_um [$inst getBBox]]"
    foreach iterm [$inst getITerms] {
      set sig [[$iterm getMTerm] getSigType]
      if {$sig in {POWER GROUND}} continue
      set dir [expr {[$iterm isOutputSignal] ? "out" : "in"}]
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {$net eq "NULL"} {
        puts $out "pin $name $pin $dir - 0 - - - 0"
        continue
      }
      set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
      puts $out "pin $name $pin $dir [$net getName] $loads [net_driver $net] [join [net_source $net]]"
      if {$dir eq "out" && [regexp {^(SDFH|ICG)} [$master getName]]} {
        foreach load [net_loads $net] { puts $out "load $name $pin [join $load]" }
      }
    }
  } elseif {[regexp {^(SDFH|DFF|ICG)} [$master getName]]} {
    puts $out "register $name [$master getName] [box_um [$inst getBBox]]"
  }
}
foreach blockage [$block getBlockages] {
  puts $out "blockage [box_um [$blockage getBBox]]"
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    puts $out "port [$bterm getName] [box_um [$bpin getBBox]]"
  }
}
puts $out "end"
close $out
puts "check_spares: dump written"
