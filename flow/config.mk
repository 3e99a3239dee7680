PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

export DESIGN_NAME = rce
export PLATFORM = asap7
# the layout: fast, the fast grade's wide outline of release 1.5, or tall, its tall derivative.
# Each has a file of its own, flow/<layout>.mk, with the settings in which the two differ (outline,
# pins, macros, spare grid and the floorplan check's rules); everything else is shared
export LAYOUT ?= fast

# libraries
# LVT is the base flavour (flops, clock buffers, taps and fill) and SLVT serves late paths
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
MACRO_NAMES = fakeram_256x64 fakeram7_256x34 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(LIB_DIR)/$(macro).lib)
# the port driver of the constraints is an RVT buffer, so its library is read at each corner and
# its flavour is kept out of use (DONT_USE_CELLS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz

# synthesis
# the netlist comes from the project's own synthesis step
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# floorplan
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export CORE_UTILIZATION = 54
export CORE_MARGIN = 2.16
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export TAPCELL_TCL = $(PROJECT_DIR)/flow/taps.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
# the strip along each SRAM pin edge holds one delay cell per input (flow/macros.tcl)
export HOLD_STRIP_CELL = HB1xp67_ASAP7_75t_L
export HOLD_CELLS_PER_SRAM_INPUT = 1
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
# spare cells (flow/spares.tcl): one island on each cell of the layout's SPARE_GRID over the core,
# kept out of hold strips with a margin, and out of the pin-access region of each pin group. The
# island's flops sit behind its own clock gate, which scan_en opens in shift alone
export SPARE_PREFIX = spare_
export SPARE_SUFFIX = ASAP7_75t_L
export SPARE_CLOCK = clk
export SPARE_MIX = TIELOx1 2 TIEHIx1 1 INVx2 2 NAND2x1 1 NOR2x1 1 AND2x2 1 OR2x2 1 OR4x1 2 AND4x1 1 \
  AO22x1 1 XOR2x1 1 BUFx4f 1 HB1xp67 1 SDFHx1 2 ICGx1 1
export SPARE_STRIP_MARGIN = 0.5
export SPARE_PIN_DEPTH = 8
export SPARE_PIN_WIDEN = 4
# the layout's outline, pins, macro places and spare grid
include $(PROJECT_DIR)/flow/$(LAYOUT).mk
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/grt.tcl
# ends under this hold slack at the fast corner, in ps, get delay cells in the ECO on the routed
# database (flow/hold_eco.tcl). The ECO times the layout on the open extractor's parasitics, read
# as sign-off reads them (flow/extract.tcl). The margin covers the difference between the ECO's
# timer and sign-off's, which make hold-correlation records, and leaves hold at the fast corner
# some ps for the top level, whose flat timing reads hold at the block's ports some ps worse
export HOLD_ECO_MARGIN = 5
export EXTRACT_EXE ?= openroad
export EXTRACT_SCRIPT = $(PROJECT_DIR)/flow/extract.tcl

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# from placement on, sizing takes no cell that leaks over twice the one it replaces, which lets
# it step up a drive but never swap to SLVT, ten times the leakage of LVT (flow/sizing.tcl)
export SIZING_LEAKAGE_LIMIT = 2
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/sizing.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan.tcl
# each stall flag copy's flops stand by the pins that they sample, moved there after global
# placement and legalized with the rest (flow/stall_flags.tcl)
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/stall_flags.tcl
export STALL_FLAG_PLACES = *_flags.out_held_q* {m_color_tready} *_flags.in_gap_q* {s_orig_tvalid s_recon_tvalid}

# later stages
# each has a file of its own, so that a change there leaves the earlier stages' results standing
include $(PROJECT_DIR)/flow/cts.mk
include $(PROJECT_DIR)/flow/finish.mk
