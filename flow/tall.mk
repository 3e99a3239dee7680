# The tall derivative of the fast grade (release 1.6), read by flow/config.mk for LAYOUT=tall.
# Only the settings in which the layouts differ stand here, arranged by stage like the rest.
# The RTL, constraints and every other setting are the fast grade's.

# floorplan
# outline: the die is 1.6 times as high as it is wide (CORE_ASPECT_RATIO is its height over its
# width); core width and height frozen at the first full pass (die 122.850 x 196.560 um), as the
# outline procedure derives them from the fast grade's netlist
export CORE_ASPECT_RATIO = 1.6
export FROZEN_CORE = 118.530 192.240
# pins: those of the first full pass, placed there by PIN_REGIONS and kept for the top level
export PIN_POSITIONS = $(PROJECT_DIR)/flow/pin_positions_tall.txt
export PIN_POSITIONS_DIE = 122.850 196.560
# pin regions, each {edge from to layer ports}: the span in um from the edge's centre (towards
# north or east), the layer and the port patterns, placed as one ordered group. A span of one
# point places its single port there. The geometry coder abuts the north edge, so the input
# streams enter there over the centre span between the SRAM columns, originals west of
# reconstructed points, on a vertical layer; the colors leave on the south edge next to clk at
# its centre, nearest the blend unit, with the resets, APB and scan beside them
export PIN_REGIONS = {top -40 -1 M5 s_orig_*} {top 1 40 M5 s_recon_*} \
  {bottom 0 0 M5 clk} {bottom -20 -1 M5 m_color_*} {bottom -40 -22 M5 {scan_en scan_in* scan_out*}} \
  {bottom 0.5 3 M5 rst_n} {bottom 4 40 M5 {pclk presetn apb_*}}
export PIN_MIN_DISTANCE = 0.3
# macros, in groups of {master banks corner direction offset gap orientation} (flow/fast.mk gives
# the form). Two columns of 168 um of macros in the 192.24 um core: originals west and
# reconstructed points east, bank 0 flush with the north edge and bank 1 abutting it below along
# their pinless edges, and a result SRAM flush with the south edge under each, every pin edge
# facing the centre. A fakeram's M4 blockage is wide metal, which needs 0.072 um to any other M4
# shape: abutted flush, the wire to bank 0's lowest pin, 0.048 um above its edge, came too near
# bank 1. Bank 1 stands two M4 tracks (0.096 um) below bank 0, too little for a row
export MACRO_GROUPS = {fakeram_256x64 {0 1} NW S 0 0.096 MY} {fakeram7_256x34 {0 1} NE S 0 0.096 R0} \
  {fakeram_256x128 0 SW N 0 0 MY} {fakeram_256x128 1 SE N 0 0 R0}
# spare islands: a grid of 5 columns by 8 rows; each clk chain's tail takes the axis with eight
# cells, here the rows
export SPARE_GRID = 5 8
