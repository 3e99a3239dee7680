# release 1.4 on the routed database of release 1.3: CORE[2] and CORE[3] say which stream sent an
# overlength list, built from spare cells with no cell added, removed, moved or resized
#
#   orig_taken' = originals loader pulse                                          (island 3_1)
#   recon_over' = ~rst & ((overlength & ~orig_taken) | (recon_over & ~clear))     (island 3_1)
#   orig_over'  = ~rst & ((overlength & orig_taken) | (orig_over & ~clear))       (island 3_0)
#   ack_rdata[2]' = mux | (addr == CORE) & orig_over                              (island 3_0)
#   ack_rdata[3]' = mux | (addr == CORE) & recon_over                             (island 3_0)
#
# Registers hold their value on QN only, so each flag is an OR4 pair into a NAND2 and an AND2
# with ~rst. This step rewires the pins and lists the changed nets; eco/route.tcl routes them.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/6_0_eco.rpt w]

proc note {text} {
  puts $text
  puts $::report $text
}

proc cell {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name"
  }
  return $inst
}

proc pin_net {name pin} {
  set net [[[cell $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "$name/$pin is not connected"
  }
  return $net
}

# truth tables over a few registers, one bit a row, from the Liberty function of each cell;
# a net that other registers or ports reach has none ("")
proc table {net} {
  set name [$net getName]
  if {[dict exists $::tables $name]} {
    return [dict get $::tables $name]
  }
  dict set ::tables $name ""
  set output ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$output eq "" || [[[$output getInst] getMaster] isSequential]} {
    return ""
  }
  set inst [$output getInst]
  set function [get_property [lindex [get_lib_pins [[$inst getMaster] getName]/[[$output getMTerm] getName]] 0] function]
  if {$function eq ""} {
    return ""
  }
  set expression [string map {! ~ * & + |} $function]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input [expr {[$iterm getNet] eq "NULL" ? "" : [table [$iterm getNet]]}]
      if {$input eq ""} {
        return ""
      }
      regsub -all "\\m[[$iterm getMTerm] getName]\\M" $expression "($input)" expression
    }
  }
  set value [expr "($expression) & $::mask"]
  dict set ::tables $name $value
  return $value
}

# registers as variables: Q of register k is 1 in the rows whose bit k is 1
proc variables {registers} {
  set rows [expr {1 << [llength $registers]}]
  set ::mask [expr {(1 << $rows) - 1}]
  set ::tables {}
  set q {}
  set k 0
  foreach register $registers {
    set value 0
    for {set row 0} {$row < $rows} {incr row} {
      if {($row >> $k) & 1} {
        set value [expr {$value | (1 << $row)}]
      }
    }
    dict set ::tables [[pin_net $register QN] getName] [expr {~$value & $::mask}]
    lappend q $value
    incr k
  }
  return $q
}

# the nets of a cone that compute a given function of the variables
proc matches {pins expected} {
  set found {}
  set seen {}
  set pending [lmap pin $pins {pin_net {*}$pin}]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[$net getName] in $seen} {
      continue
    }
    lappend seen [$net getName]
    if {[table $net] eq $expected} {
      lappend found $net
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isSequential]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend pending [$input getNet]
          }
        }
      }
    }
  }
  return $found
}

proc unique {what nets} {
  if {[llength $nets] != 1} {
    error "expected one net for $what, found [llength $nets]: [lmap net $nets {$net getName}]"
  }
  note "$what: [[lindex $nets 0] getName]"
  return [lindex $nets 0]
}

# nets of the base layout
set overlength_n [pin_net {u_sequencer.overlength_q$_DFF_P_} QN]
set orig_pulse_n [pin_net {u_orig_loader.overlength_q$_DFF_P_} QN]
set rst_n [pin_net {rst_edge$_DFF_P_} QN]
set read_2 [pin_net {u_core_regs.ack_rdata[2]$_DFF_P_} D]
set read_3 [pin_net {u_core_regs.ack_rdata[3]$_DFF_P_} D]
note "overlength (inverted): [$overlength_n getName], originals pulse (inverted): [$orig_pulse_n getName], ~rst: [$rst_n getName]"
note "CORE read mux: bit 2 [$read_2 getName], bit 3 [$read_3 getName]"

# ~sel: the net of the read mux that is 0 exactly for the address of CORE (7)
set address [lmap bit {0 1 2 3} {string cat "u_apb.req_addr\[$bit\]\$_DFF_P_"}]
lassign [variables $address] a0 a1 a2 a3
set core_address [expr {$a0 & $a1 & $a2 & ~$a3 & $mask}]
set select_n [unique "~sel (address not CORE)" \
  [matches {{{u_core_regs.ack_rdata[0]$_DFF_P_} D} {{u_core_regs.ack_rdata[1]$_DFF_P_} D}} [expr {~$core_address & $mask}]]]

# clear: act & req_write & (addr == COMMAND) & req_wdata[0], with
# act = req_sync & ~ack & armed & ~rst & ~apb_rst, from the cone of ERRORS
set request [concat $address [list {u_apb.req_write$_DFF_P_} {u_apb.req_wdata[0]$_DFF_P_} \
  {u_core_regs.u_req_sync.stage2$_DFF_P_} {u_core_regs.ack$_DFF_P_} {u_core_regs.armed$_DFF_P_} \
  {rst_edge$_DFF_P_} {u_apb_rst_sync.stage2$_DFF_P_}]]
lassign [variables $request] a0 a1 a2 a3 write wdata req_sync ack armed rst apb_rst
set act [expr {$req_sync & ~$ack & $armed & ~$rst & ~$apb_rst & $mask}]
set command [expr {~$a0 & $a1 & ~$a2 & ~$a3 & $mask}]
set errors_d {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend errors_d [list "u_core_regs.errors\[$bit\]\$_DFF_P_" D]
}
set clear [unique "clear" [matches $errors_d [expr {$act & $write & $command & $wdata}]]]

# rewiring
# every pin that changes, with the nets on both sides; a spare's input leaves its tie net
set changed {}
set gained {}
set lost {}
set spares_used {}
proc connect {name pin net} {
  if {[catch {$net getName}]} {
    if {[$::block findNet $net] eq "NULL"} {
      odb::dbNet_create $::block $net
    }
    set net [$::block findNet $net]
  }
  set iterm [[cell $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$name has no pin $pin"
  }
  set old [$iterm getNet]
  # spare gates and their tie nets are dont_touch, so that no repair takes them
  [cell $name] setDoNotTouch 0
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
  }
  $net setDoNotTouch 0
  if {[string match spare_* $name]} {
    if {[$iterm isInputSignal] && ($old eq "NULL" || ![string match spare_*_tie_lo* [$old getName]])} {
      error "$name/$pin is not a tied spare input"
    }
    if {[$iterm isOutputSignal] && $old ne "NULL"} {
      error "$name/$pin is already in use"
    }
    if {$name ni $::spares_used} {
      lappend ::spares_used $name
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set ::changed [$old getName] $old
    lappend ::lost [$old getName]
  }
  $iterm connect $net
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match spare_* [[$driver getInst] getName]] \
        && [[$driver getInst] getName] ni $::spares_used} {
      lappend ::spares_used [[$driver getInst] getName]
    }
  }
  dict set ::changed [$net getName] $net
  dict lappend ::gained [$net getName] [list $name $pin]
  note "  $name/$pin: [expr {$old eq "NULL" ? "open" : [$old getName]}] -> [$net getName]"
}

# the originals pulse and CORE[3], island 3_1
note "rewired pins"
connect spare_3_1_16_INVx2 A $orig_pulse_n
connect spare_3_1_16_INVx2 Y eco_orig_overlength
connect spare_3_1_1_SDFHx1 D eco_orig_overlength
connect spare_3_1_1_SDFHx1 QN eco_orig_taken_n
connect spare_3_1_7_INVx2 A eco_orig_taken_n
connect spare_3_1_7_INVx2 Y eco_orig_taken
connect spare_3_1_3_OR4x1 A $overlength_n
connect spare_3_1_3_OR4x1 B eco_orig_taken
connect spare_3_1_3_OR4x1 Y eco_recon_set_n
connect spare_3_1_13_OR4x1 A eco_recon_over_n
connect spare_3_1_13_OR4x1 B eco_clear
connect spare_3_1_13_OR4x1 Y eco_recon_keep_n
connect spare_3_1_14_NAND2x1 A eco_recon_set_n
connect spare_3_1_14_NAND2x1 B eco_recon_keep_n
connect spare_3_1_14_NAND2x1 Y eco_recon_over_next
connect spare_3_1_15_AND2x2 A eco_recon_over_next
connect spare_3_1_15_AND2x2 B eco_rst_n
connect spare_3_1_15_AND2x2 Y eco_recon_over_d
connect spare_3_1_10_SDFHx1 D eco_recon_over_d
connect spare_3_1_10_SDFHx1 QN eco_recon_over_n

# CORE[2] and the read of both bits, island 3_0; the flags take ~rst and clear through a buffer
# and a delay cell, since both nets are on the block's path from the reset through clear into
# ERRORS, which the loads of the flags would slow
connect spare_3_0_3_OR4x1 A $overlength_n
connect spare_3_0_3_OR4x1 B eco_orig_taken_n
connect spare_3_0_3_OR4x1 Y eco_orig_set_n
connect spare_3_0_13_OR4x1 A eco_orig_over_n
connect spare_3_0_13_OR4x1 B eco_clear
connect spare_3_0_13_OR4x1 Y eco_orig_keep_n
connect spare_3_0_14_NAND2x1 A eco_orig_set_n
connect spare_3_0_14_NAND2x1 B eco_orig_keep_n
connect spare_3_0_14_NAND2x1 Y eco_orig_over_next
connect spare_3_0_15_AND2x2 A eco_orig_over_next
connect spare_3_0_12_BUFx4f A $rst_n
connect spare_3_0_12_BUFx4f Y eco_rst_n
connect spare_3_0_17_HB1xp67 A $clear
connect spare_3_0_17_HB1xp67 Y eco_clear
connect spare_3_0_15_AND2x2 B eco_rst_n
connect spare_3_0_15_AND2x2 Y eco_orig_over_d
connect spare_3_0_1_SDFHx1 D eco_orig_over_d
connect spare_3_0_1_SDFHx1 QN eco_orig_over_n
connect spare_3_0_5_NOR2x1 A $select_n
connect spare_3_0_5_NOR2x1 B eco_orig_over_n
connect spare_3_0_5_NOR2x1 Y eco_orig_over_read
connect spare_3_0_6_OR2x2 A $read_2
connect spare_3_0_6_OR2x2 B eco_orig_over_read
connect spare_3_0_6_OR2x2 Y eco_ack_rdata_2_d
connect {u_core_regs.ack_rdata[2]$_DFF_P_} D eco_ack_rdata_2_d
connect spare_3_0_7_INVx2 A $select_n
connect spare_3_0_7_INVx2 Y eco_core_select
connect spare_3_0_16_INVx2 A eco_recon_over_n
connect spare_3_0_16_INVx2 Y eco_recon_over
connect spare_3_0_11_AO22x1 A1 eco_core_select
connect spare_3_0_11_AO22x1 A2 eco_recon_over
connect spare_3_0_11_AO22x1 B1 $read_3
connect spare_3_0_11_AO22x1 B2 [pin_net spare_3_0_8_TIEHIx1 H]
connect spare_3_0_11_AO22x1 Y eco_ack_rdata_3_d
connect {u_core_regs.ack_rdata[3]$_DFF_P_} D eco_ack_rdata_3_d

# scan: each new register follows a neighbour on its own clock leaf
proc stitch {spare neighbour} {
  set clock [pin_net $spare CLK]
  if {[pin_net $neighbour CLK] ne $clock} {
    error "$neighbour is not on the clock leaf of $spare"
  }
  set hop [pin_net $neighbour QN]
  set next {}
  foreach iterm [$hop getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend next [[$iterm getInst] getName]
    }
  }
  if {[llength $next] != 1} {
    error "$neighbour does not drive exactly one scan input"
  }
  set next [lindex $next 0]
  note "  scan: $neighbour -> $spare -> $next, scan enable [[pin_net $neighbour SE] getName]"
  connect $spare SE [pin_net $neighbour SE]
  connect $spare SI $hop
  connect $next SI [pin_net $spare QN]
}
stitch spare_3_1_1_SDFHx1 {u_sequencer.overlength_q$_DFF_P_}
stitch spare_3_1_10_SDFHx1 spare_3_1_1_SDFHx1
stitch spare_3_0_1_SDFHx1 {rst_edge$_DFF_P_}

# the spares in use must be those of the plan
set planned {}
set listing [open $::env(ECO_SPARES)]
foreach line [split [read $listing] \n] {
  if {[regexp {^(spare_\S+)} $line -> name]} {
    lappend planned $name
  }
}
close $listing
if {[lsort $planned] ne [lsort $spares_used]} {
  error "spares used differ from the plan: [lsort $spares_used]"
}
note "spares used: [llength $spares_used]"

# every changed net is listed for the router. A net that lost a pin is routed afresh, since its
# wires still reach that pin, and so is one with no wires or with wires on M1 to M4 alone. A net
# with wires above M4 that only gained pins keeps them, and the router joins its new pins to the
# nearest of its own pins ("stub"), so that no wire above M4 changes.
proc above_m4 {net} {
  set shape [odb::dbShape]
  set walk [odb::dbWireShapeItr]
  $walk begin [$net getWire]
  while {[$walk next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set layer [expr {$via eq "NULL" ? [[$shape getVia] getTopLayer] : [$via getTopLayer]}]
    } else {
      set layer [$shape getTechLayer]
    }
    if {[$layer getRoutingLevel] > 4} {
      return 1
    }
  }
  return 0
}
set listing [open $::env(RESULTS_DIR)/6_0_eco_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  set net [dict get $changed $name]
  if {[$net getWire] ne "NULL" && $name ni $lost && [above_m4 $net]} {
    puts $listing [list stub $name {*}[dict get $gained $name]]
    note "  $name keeps its wires, which reach above M4"
  } else {
    if {[$net getWire] ne "NULL" && [above_m4 $net]} {
      error "$name lost a pin and has wires above M4"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts $listing [list route $name]
  }
}
close $listing
note "changed nets: [dict size $changed]"
close $report

write_def $::env(RESULTS_DIR)/6_0_eco_open.def
