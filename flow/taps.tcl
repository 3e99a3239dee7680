# taps and end caps
# the tap cell doubles as the end cap, so every row piece beside a macro is tapped at both ends
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# spare cells, among the floorplan's fixed cells (flow/spares.tcl)
source $::env(PROJECT_FLOW_DIR)/spares.tcl
