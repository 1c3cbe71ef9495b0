# pts_slice on ASAP7, stock flow settings by stage

SLICE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SLICE_PROJECT := $(abspath $(SLICE_FLOW_DIR)/../..)

export PLATFORM = asap7
export DESIGN_NAME = pts_slice
export DESIGN_NICKNAME = pts_slice

# synthesis
export SYNTH_NETLIST_FILES = $(SLICE_PROJECT)/build/slice/synth/pts_slice.v
export SDC_FILE = $(SLICE_PROJECT)/sdc/pts_slice.sdc
export SLICE_SDC = $(SDC_FILE)
# The flow times the func mode with scan_en free, so that shift paths get
# hold repair; sign-off holds it in each mode.
export SDC_MODE = layout
export ASAP7_USE_VT ?= LVT RVT SLVT
export CORNER = WC

# corners, with the macros' typical view in both
SLICE_MACROS = fakeram_256x128 fakeram_256x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
# The outline is portrait at 1:1.3, sized so that the scan netlist starts at
# 52% of the core less the macros and their halos (see the slice floorplan
# document); the numbers are on the placement grid.
export SLICE_WIDTH = 104.436
export SLICE_HEIGHT = 135.81
export SLICE_MARGIN = 1.08
export DIE_AREA = 0 0 $(SLICE_WIDTH) $(SLICE_HEIGHT)
export CORE_AREA = $(SLICE_MARGIN) $(SLICE_MARGIN) \
  $(shell echo "$(SLICE_WIDTH) - $(SLICE_MARGIN)" | bc) $(shell echo "$(SLICE_HEIGHT) - $(SLICE_MARGIN)" | bc)
export REMOVE_ABC_BUFFERS = 0
export PRE_FLOORPLAN_TCL = $(SLICE_FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(SLICE_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(SLICE_FLOW_DIR)/scan_swap.tcl

# macros
# Keep-outs face the logic only: 4 um on the pin sides (x) for the pin
# escape and 2 um on the others (y). A way column is keep-out from the south
# edge to the north edge.
export SLICE_HALO_PIN_SIDE = 4.0
export SLICE_HALO = 2.0
export MACRO_PLACE_HALO = $(SLICE_HALO_PIN_SIDE) $(SLICE_HALO)
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW_DIR)/macros.tcl

# taps and power grid
export TAPCELL_TCL = $(SLICE_FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(SLICE_FLOW_DIR)/pdn.tcl

# placement and scan chains
# Six chains on clk and one on ring_clk, in the order of the scan_in bits.
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAIN_CLOCKS = clk clk clk clk clk clk ring_clk
export SCAN_CHAIN_MAX_FLOPS = 1000
export POST_DETAIL_PLACE_TCL = $(SLICE_FLOW_DIR)/place.tcl

# clock tree
# The tree is bounded in skew, since the tree builder otherwise spends skew on
# timing, and aims at 60 ps of clock-pin slew. Timing is repaired in the hook
# after the port budgets have been moved to the built tree.
export PRE_CTS_TCL = $(SLICE_FLOW_DIR)/cts_prepare.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 20 -max_sink_slew 60
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SLICE_FLOW_DIR)/cts_repair.tcl
# Hold is repaired to 6 ps over the 8 ps uncertainty: at 99.9% of the endpoints the placement and
# global-route estimates read hold no more than 5.6 and 5.8 ps above sign-off's extraction (run
# record Hold buffer recovery). The delay comes from the hold cells, and the chains take the order
# of clock arrival once the tree is built.
export HOLD_SLACK_MARGIN ?= 6
export GATE_FASTER_THRESHOLD ?= 1
export SRAM_CLOCK_LEVELS ?= 1
export SRAM_CLOCK_OFFSET ?= 12
export SRAM_CLOCK_CLEARANCE ?= 6
export SCAN_ORDER ?= arrival
export SCAN_ORDER_TOLERANCE ?= 5
export HOLD_CELLS ?= */HB*xp67_ASAP7_75t_R
# Repairs keep the port buffers, which sign-off wants at every switching port.
export SKIP_BUFFER_REMOVAL = 1

# routing
export FASTROUTE_TCL = $(SLICE_FLOW_DIR)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_FLOW_DIR)/global_route.tcl
export GDS_ALLOW_EMPTY = fakeram.*
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6
