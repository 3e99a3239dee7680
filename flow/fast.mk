# The fast grade's wide outline (release 1.5), read by flow/config.mk for LAYOUT=fast.
# Only the settings in which the layouts differ stand here, arranged by stage like the rest.

# floorplan
# outline: the die is 1.6 times as wide as it is high (CORE_ASPECT_RATIO is its height over its
# width); core width and height frozen at the fast grade's RTL freeze (die 196.992 x 123.120 um).
# Empty, the floorplan takes the outline that it derives from the netlist (make outline prints it)
export CORE_ASPECT_RATIO = 0.625
export FROZEN_CORE = 192.672 118.800
# pins: those of releases 1.1 and 1.2, kept for the top level; empty, flow/pins.tcl places them
# by PIN_REGIONS. The file's centres are on a die of PIN_POSITIONS_DIE, and another outline
# scales them along their edges
export PIN_POSITIONS = $(PROJECT_DIR)/flow/pin_positions.txt
export PIN_POSITIONS_DIE = 190.080 118.800
# pin regions, each {edge from to layer ports}: the span in um from the edge's centre (towards
# north or east), the layer and the port patterns, placed as one ordered group. A span of one
# point places its single port there. Streams enter on the west edge, originals above
# reconstructed points, and leave on the east edge below the result SRAMs' halo; clocks, resets,
# APB and scan share the south edge with clk at its centre
export PIN_REGIONS = {left 1 59.56 M4 s_orig_*} {left -59.56 -1 M4 s_recon_*} {right -59.56 -27.6 M4 m_color_*} \
  {bottom 0 0 M5 clk} {bottom 0.5 4 M5 rst_n} {bottom -96.496 -6 M5 {pclk presetn apb_*}} \
  {bottom 6 96.496 M5 {scan_en scan_in* scan_out*}}
export PIN_MIN_DISTANCE = 0.5
# macros, in groups of {master banks corner direction offset gap orientation}: the banks (in
# name order) stand in a row from the core corner (NW, NE, SW, SE) in the direction (N, S, E, W),
# the first one offset um from the corner and each next one gap um (channel: the channel that a
# pair needs, derived in flow/macros.tcl) past the one before. Originals north-west and
# reconstructed points south-west, both mirrored so that their pins face the search arrays to the
# east, 30 um from the west edge for the loader (a tapped channel); results north-east, bank 1 in
# the corner, with their pins facing west to the slot ring
export MACRO_GROUPS = {fakeram_256x64 {0 1} NW E 30 channel MY} {fakeram7_256x34 {0 1} SW E 30 channel MY} \
  {fakeram_256x128 {1 0} NE W 0 channel R0}
# spare islands: a grid of 8 columns by 5 rows; each clk chain's tail takes the axis with eight
# cells, here the columns
export SPARE_GRID = 8 5
