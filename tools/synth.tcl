set top $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
file mkdir [file dirname $netlist] $reports

set_thread_count $::env(SYNTH_THREADS)

# libraries
# the first library sets the units, so the SS cells come ahead of the macros, whose views are in ns and pF
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS) {*}$::env(SYNTH_MACRO_LIBS)
read_lef {*}$::env(SYNTH_LEFS)

# sources
read_rtl -top $top {*}$::env(SYNTH_FILES)

# registers
# every register of the RTL keeps its name and polarity, so that equivalence and the
# crossing checks pair them, and the scan swap finds a plain flop for each
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# the estimate takes the 5% late derate of the constraints, which it leaves out by default, and
# prices SLVT well above its 4% default so that it serves only paths that LVT cannot meet; at
# 800 ps this kept 569 of 42,045 cells in SLVT against 3,797, for 0.4% more area
set_layout_estimate -figures {derate 0.05 leak_price 0.3}

# eqcheck needs the inner stages as hints to prove the placed netlist against the RTL within its
# budget, and writing them leaves the netlist as it is
synthesize -stages [file dirname $netlist]/stages
report_results > $reports/results.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_cell_usage > $reports/cells.txt
report_checks -path_count 20 > $reports/paths.txt
write_netlist $netlist
