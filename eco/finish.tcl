# the spliced DEF becomes the database of the flow's final steps
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_0_eco.def
write_db $::env(RESULTS_DIR)/6_1_fill.odb
