# clock tree
# the tree is bounded in skew, so that the tree builder does not spend skew on data paths,
# and it aims at the clock slew limit already at the slow corner, which leaves room at typical
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts.tcl
export CTS_ARGS = -max_skew 40 -max_slew 50 -root_buf BUFx16f_ASAP7_75t_L -tree_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# repair after the tree
# port delays count from the tree's mean arrival, so the constraints are read again once the
# tree stands and the repair runs in the hook rather than in the stage itself
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/repair.tcl
export CONSTRAINTS_SDC = $(PROJECT_DIR)/constraints/func.sdc
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 10
export PROJECT_FLOW_DIR = $(PROJECT_DIR)/flow
# a trunk net whose slowest load is over the aim at the slow corner gets a copy of its driver for
# its far loads (flow/clock_trunk.tcl); the placement estimate read 1.3 ps under to 14 ps over the
# routed slew on the tree's pins of the first 1.3 layout, so 55 ps keeps the routed tree under 60
export CLOCK_TRUNK_MAX_SLEW_PS = 55
export CLOCK_TRUNK_ROUNDS = 3
# each SRAM gate drives its SRAM's clock pin without the tree's buffer, sized up, while the SRAM
# stays within the skew budget of the latest register and the tree's slew aim at the slow corner
# (flow/sram_clock.tcl)
export SRAM_CLOCK_GATE = ICGx8DC_ASAP7_75t_L
export SRAM_CLOCK_SKEW_PS = 55
export SRAM_CLOCK_MAX_SLEW_PS = 50
# port registers whose clock comes more than 25 ps ahead of the mean arrival at the registers get
# buffers in front of their clock pin (flow/port_clock.tcl); sign-off allows 40 ps, and the rest
# is left for the routed wires
export PORT_CLOCK_AIM_PS = 25
export PORT_CLOCK_BUFFER = BUFx2_ASAP7_75t_L
export PORT_CLOCK_ROUNDS = 3
# delay cells for hold repair alone (flow/hold_cells.tcl)
export HOLD_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
# the repair after global routing takes the hold cells too
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/grt_repair.tcl

# reports
# sign-off judges the layout, so the stages skip their own metrics
export SKIP_REPORT_METRICS = 1
