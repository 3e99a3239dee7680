# release 1.2 on the routed database of release 1.1: ERRORS saturation, and the load region
# gate opened by rst_sync
#
# The adder of ERRORS takes the overlength pulse as its carry in. The ECO gates that carry
# with a saturation detect:
#   increment = overlength & (clear | ~&errors)
# The registers hold their value on QN only, so the detect is an OR of the QN pins, which
# is 1 while any bit of ERRORS is 0. With clear the adder starts from 0 and the carry must
# pass, so that an overlength list in the cycle of a clear still counts.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/6_0_eco.rpt w]

proc note {text} {
  puts $text
  puts $::report $text
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_register {inst} {
  [$inst getMaster] isSequential
}

# the registers that the change reads
set errors_qn {}
set errors_d {}
foreach inst [$block getInsts] {
  if {[regexp {^u_core_regs\.errors\\\[([0-9]+)\\\]\$_DFF_P_$} [$inst getName] -> bit]} {
    dict set errors_qn $bit [[$inst findITerm QN] getNet]
    lappend errors_d [[$inst findITerm D] getNet]
  }
}
if {[dict size $errors_qn] != 16} {
  error "expected 16 ERRORS registers, found [dict size $errors_qn]"
}
set overlength_flop [$block findInst {u_sequencer.overlength_q$_DFF_P_}]
set request_flop [$block findInst {u_apb.req_wdata\[0\]$_DFF_P_}]
if {$overlength_flop eq "NULL" || $request_flop eq "NULL"} {
  error "the overlength or the request data register is missing"
}
set overlength_qn [[$overlength_flop findITerm QN] getNet]

# the cone of the ERRORS inputs, back to registers and ports
set cone_cells {}
set cone_nets {}
set pending $errors_d
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $cone_nets [$net getName]]} {
    continue
  }
  dict set cone_nets [$net getName] $net
  set output [driver $net]
  if {$output eq "" || [is_register [$output getInst]]} {
    continue
  }
  set cell [$output getInst]
  dict set cone_cells [$cell getName] $cell
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
}
note "ERRORS input cone: [dict size $cone_cells] cells, [dict size $cone_nets] nets"

# registers behind each net of the cone
proc sources {net} {
  set name [$net getName]
  if {[info exists ::sources($name)]} {
    return $::sources($name)
  }
  set found {}
  set output [driver $net]
  if {$output ne ""} {
    set cell [$output getInst]
    if {[is_register $cell]} {
      set found [list [$cell getName]]
    } else {
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set found [lsort -unique [concat $found [sources [$iterm getNet]]]]
        }
      }
    }
  }
  set ::sources($name) $found
  return $found
}

# the carry in: the cone's pins on the overlength pulse, which reach them through an inverter
# of the register's QN
set carry_pins {}
foreach iterm [$overlength_qn getITerms] {
  set cell [$iterm getInst]
  if {![$iterm isInputSignal]} {
    continue
  }
  if {![string match INV* [[$cell getMaster] getName]]} {
    if {[dict exists $cone_cells [$cell getName]]} {
      error "[$cell getName] reads the overlength register's QN directly"
    }
  } else {
    set overlength [[$cell findITerm Y] getNet]
    foreach load [$overlength getITerms] {
      if {[$load isInputSignal] && [dict exists $cone_cells [[$load getInst] getName]]} {
        lappend carry_pins $load
      }
    }
  }
}
if {![llength $carry_pins]} {
  error "no pin of the ERRORS cone takes the overlength pulse"
}
set overlength [[lindex $carry_pins 0] getNet]
foreach pin $carry_pins {
  if {[$pin getNet] ne $overlength} {
    error "the ERRORS cone takes the overlength pulse from more than one net"
  }
  note "carry in: [[$pin getInst] getName]/[[$pin getMTerm] getName] on [$overlength getName]"
}

# clear: the last net of the cone that is decoded from the request registers alone
set decoded {}
dict for {name net} $cone_nets {
  set output [driver $net]
  if {$output eq "" || [string match INV* [[[$output getInst] getMaster] getName]]} {
    continue
  }
  set from [sources $net]
  if {[$request_flop getName] ni $from || [$overlength_flop getName] in $from} {
    continue
  }
  if {[llength [lsearch -all -glob $from {u_core_regs.errors*}]]} {
    continue
  }
  dict set decoded $name $net
}
# a net decoded from the inverse of another decoded net (clear held low, say) is no clear
proc inverts_decode {net decoded} {
  set output [driver $net]
  if {$output eq "" || [is_register [$output getInst]]} {
    return 0
  }
  set cell [$output getInst]
  foreach iterm [$cell getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[string match INV* [[$cell getMaster] getName]] && [dict exists $decoded [[$iterm getNet] getName]]} {
      return 1
    }
    if {[inverts_decode [$iterm getNet] $decoded]} {
      return 1
    }
  }
  return 0
}
set clear {}
dict for {name net} $decoded {
  if {[inverts_decode $net $decoded]} {
    continue
  }
  set last 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set load [[$iterm getInst] findITerm Y]
      if {$load ne "NULL" && [$load getNet] ne "NULL" && [dict exists $decoded [[$load getNet] getName]]} {
        set last 0
      }
    }
  }
  if {$last} {
    lappend clear $net
  }
}
if {[llength $clear] != 1} {
  error "expected one clear net in the ERRORS cone, found [lmap net $clear {$net getName}]"
}
set clear [lindex $clear 0]
note "clear: [$clear getName], from [join [sources $clear] {, }]"

# the load region gate, and rst_sync as the D of its reset copy rst_load
# rst_sync also resets TREADY one edge ahead of the loaders, but the loaders sit behind this
# gate, whose enable took only rst_load; from a power-up state with the gate shut, TREADY then
# stayed high until the fourth clk edge of rst_n low
set load_gate ""
foreach inst [$block getInsts] {
  if {[string match u_load_gate.* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    lappend load_gate $inst
  }
}
if {[llength $load_gate] != 1} {
  error "expected one load region gate, found [llength $load_gate]"
}
set load_enable_pin [$load_gate findITerm ENA]
set load_enable [$load_enable_pin getNet]
set reset_copy [$block findInst {rst_load$_DFF_P_}]
if {$reset_copy eq "NULL"} {
  error "the rst_load register is missing"
}
set reset_sync [[$reset_copy findITerm D] getNet]
note "load region gate: [$load_gate getName], enable [$load_enable getName], rst_sync [$reset_sync getName]"

# fillers give way to the new cells, and the global router follows the edits
proc fillers {} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
      dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
  }
  return $found
}
set fillers_before [fillers]
remove_fillers
global_route -start_incremental

# saturation detect and gated carry
set new_cells {}
# a cell and its output net never share a name, which netlist readers refuse
proc add_cell {master name inputs} {
  set cell [odb::dbInst_create $::block [$::db findMaster $master] [regsub {[^.]*$} $name {eco_&}]]
  set net [odb::dbNet_create $::block $name]
  foreach {pin input} $inputs {
    [$cell findITerm $pin] connect $input
  }
  [$cell findITerm Y] connect $net
  lappend ::new_cells $cell
  return $net
}

set zero {}
foreach group {0 1 2 3} {
  set pins {}
  foreach pin {A B C D} bit [list [expr {4 * $group}] [expr {4 * $group + 1}] [expr {4 * $group + 2}] [expr {4 * $group + 3}]] {
    lappend pins $pin [dict get $errors_qn $bit]
  }
  lappend zero [add_cell OR4x1_ASAP7_75t_L u_core_regs.errors_zero_$group $pins]
}
set count [add_cell OR5x1_ASAP7_75t_L u_core_regs.errors_count \
  [list A $clear B [lindex $zero 0] C [lindex $zero 1] D [lindex $zero 2] E [lindex $zero 3]]]
set increment [add_cell AND2x2_ASAP7_75t_L u_core_regs.errors_increment [list A $overlength B $count]]
foreach pin $carry_pins {
  $pin disconnect
  $pin connect $increment
}

# load region gate enable
set gate_enable [add_cell OR2x2_ASAP7_75t_L load_gate_enable [list A $load_enable B $reset_sync]]
$load_enable_pin disconnect
$load_enable_pin connect $gate_enable
global_connect

# each OR4 starts at the centre of the four registers that it reads, the count and increment
# cells at the centre of all sixteen, beside the adder's first stage, and the enable OR at the
# load region gate; only the new cells move in legalization
proc centre {cells} {
  set x 0
  set y 0
  foreach cell $cells {
    set box [$cell getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]
}
set registers {}
dict for {bit net} $errors_qn {
  dict set registers $bit [[driver $net] getInst]
}
foreach cell $new_cells {
  if {[regexp {errors_zero_([0-3])$} [$cell getName] -> group]} {
    set group_registers [lmap bit [dict keys $registers] {expr {$bit / 4 == $group ? [dict get $registers $bit] : [continue]}}]
    $cell setLocation {*}[centre $group_registers]
  } elseif {[string match *load_gate_enable [$cell getName]]} {
    $cell setLocation {*}[centre [list $load_gate]]
  } else {
    $cell setLocation {*}[centre [dict values $registers]]
  }
  $cell setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $new_cells && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach cell $new_cells {
  set box [$cell getBBox]
  note "placed [$cell getName] [[$cell getMaster] getName] at [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] um"
}

# nets whose pins changed lose their wires and are routed again
set touched [concat [dict values $errors_qn] [list $clear $overlength $load_enable $reset_sync]]
foreach cell $new_cells {
  lappend touched [[$cell findITerm Y] getNet]
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
note "nets with new pins: [llength $touched]"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
set fillers_after [fillers]
set fillers_gone [lmap name [dict keys $fillers_before] {
  expr {[dict exists $fillers_after $name] && [dict get $fillers_after $name] eq [dict get $fillers_before $name] ? [continue] : $name}
}]
set fillers_new [lmap name [dict keys $fillers_after] {
  expr {[dict exists $fillers_before $name] && [dict get $fillers_after $name] eq [dict get $fillers_before $name] ? [continue] : $name}
}]
note "fillers: [dict size $fillers_before] before, [dict size $fillers_after] after, [llength $fillers_gone] removed or changed, [llength $fillers_new] new or changed"
note "fillers removed or changed: [join [lsort -dictionary $fillers_gone] { }]"
check_placement -verbose

# timing through the new cells, on extracted parasitics
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco.spef
read_spef $::env(RESULTS_DIR)/6_0_eco.spef
set new_pins [get_pins [lmap cell $new_cells {string cat [$cell getName] /Y}]]
# one path for each path group comes back, so the worst is the least of them; the plan has
# no repair, so a miss through the new cells stops the ECO here
set missed 0
foreach delay {max min} {
  set slacks [lmap path [find_timing_paths -through $new_pins -path_delay $delay] {get_property $path slack}]
  if {![llength $slacks]} {
    error "no $delay path through the new cells"
  }
  set worst [tcl::mathfunc::min {*}$slacks]
  note "worst $delay slack through the new cells: $worst"
  if {$worst < 0} {
    set missed 1
  }
}
report_checks -through $new_pins -path_delay max -format full_clock_expanded -fields {slew cap} \
  > $::env(REPORTS_DIR)/6_0_eco_setup.rpt
report_checks -through $new_pins -path_delay min -format full_clock_expanded -fields {slew cap} \
  > $::env(REPORTS_DIR)/6_0_eco_hold.rpt

close $report
if {$missed} {
  error "the paths through the new cells miss timing; see $::env(REPORTS_DIR)/6_0_eco.rpt"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
