# spare cells of a layout, written out for check_spares.py
# Reads the LEFs and a DEF and writes one line for each spare cell, each of its pins, each
# register and clock gate, each macro, each placement blockage and each pin, so that the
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
      if {$net eq "NULL"} {
        puts $out "pin $name [[$iterm getMTerm] getName] $dir - 0 - -"
      } else {
        set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        puts $out "pin $name [[$iterm getMTerm] getName] $dir [$net getName] $loads [net_driver $net]"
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
