# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M7 carries no supply and is left to signals; M8 and M9 form the block's mesh and pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# each M8 strap sits midway between two M6 pairs, with VDD and VSS in turn, because the M6 to M9
# via stacks land on M8 there and long wide M8 wires need a micron of space
add_pdn_stripe -grid core -layer M8 -width 1.2 -spacing 4.2 -pitch 10.8 -offset 2.949
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default via arrays break the V6 to V8 spacing rules, so the cuts get an explicit pitch;
# two columns keep the M7 landing of each stack under M7's widest shape of 0.64 um (M7.W.2)
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.34 0.114} -max_columns 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM grids
# the fakeram supply pins are M4 bars across the macro, which the core M5 straps cross
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch $sram_masters [$master getName]] < 0} {
    lappend sram_masters [$master getName]
  }
}
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE \
  -halo [lrepeat 4 $::env(MACRO_ROWS_HALO_X)]
add_pdn_connect -grid sram -layers {M4 M5}
