# madtom_pts: hub logic and eight hardened pts_slice partitions in an L around the exporter

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
TOP_FLOW := $(TOP_ROOT)/flow/top

export PLATFORM = asap7
export DESIGN_NAME = madtom_pts
export DESIGN_NICKNAME = madtom_pts

# netlist and constraints
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE = $(TOP_ROOT)/sdc/madtom_pts_func.sdc

# slice abstract and its slow timing view
export ADDITIONAL_LEFS = $(SLICE_LEF)
export ADDITIONAL_LIBS = $(SLICE_LIB)
export TOP_SLICE_MASTER = pts_slice

# libraries
export ASAP7_USE_VT = RVT LVT
export CORNER = WC

# floorplan: the L's geometry follows from the slice's size and these margins (um). TOP_NORTH leaves
# rows above the last slice of the vertical arm for the TM port buffers, and TOP_EAST a lane along the
# arm's inner edge, where the global route overflowed with a 2 um margin. The merge buses become
# chains of TOP_MERGE_CELL before the slices are placed.
export TOP_CHANNEL = 12
export TOP_STRIP = 45
export TOP_EDGE = 2
export TOP_NORTH = 6
export TOP_EAST = 6
export TOP_NOTCH_GAP = 0.5
export TOP_MERGE_CELL = OR2x6_ASAP7_75t_L
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/die.tcl
export FOOTPRINT_TCL = $(TOP_FLOW)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export POST_TAPCELL_TCL = $(TOP_FLOW)/lanes.tcl

# supply grid
export PDN_TCL = $(TOP_FLOW)/pdn.tcl

# placement: the hub fenced, wire length only, then spine repeaters and layers before the repairs
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/place.tcl
export TOP_SPINE_REPEATER = BUFx12f_ASAP7_75t_L
export TOP_SPINE_REACH = 40
export TOP_LONG_NET = 60
export PRE_RESIZE_TCL = $(TOP_FLOW)/resize.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(TOP_FLOW)/layers.tcl

# routing: M8 and M9 carry supply only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
