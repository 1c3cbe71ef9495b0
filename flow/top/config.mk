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
# The slice's rows carry the LVT tap, so the top takes the same master rather than the platform's RVT
# one. Sign-off's well check knows a tap only by the masters of the top's own database, and flagged the
# slices' 2,448 n-wells as untapped while the two differed.
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L
export POST_TAPCELL_TCL = $(TOP_FLOW)/lanes.tcl

# scan: the hub's flops become scan flops after the floorplan and are stitched by place after global
# placement, five chains on clk and one on ring_clk, in the order of scan_in[0] to scan_in[5]
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/global_place_done.tcl
export SCAN_CHAIN_CLOCKS = clk clk clk clk clk ring_clk
export SCAN_CHAIN_MAX_FLOPS = 1000

# supply grid
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/pdn_hub.tcl

# placement: the hub fenced, wire length only, then spine repeaters and layers before the repairs
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/place.tcl
export TOP_TM_BOX = 12 140 100 182
export TOP_SPINE_REPEATER = BUFx12f_ASAP7_75t_L
export TOP_SPINE_REACH = 40
export TOP_LONG_NET = 60
export PRE_RESIZE_TCL = $(TOP_FLOW)/resize.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(TOP_FLOW)/layers.tcl

# corners: hold is repaired at the fast one, with each corner's view of the slice
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_FAST_LIB)

# clock trees: a trunk of each clock from its port through the arms, the hub's trees below it, then
# delay matching and the repairs on the built tree, with the port budgets moved to it
export TOP_SDC = $(TOP_ROOT)/sdc/madtom_pts_func.sdc
export PRE_CTS_TCL = $(TOP_FLOW)/clock_trunk.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 20 -max_sink_slew 60
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/clock_match.tcl
# Registers that capture over the vertical arm from the far slices are clocked later where the paths
# that leave them have room (clock_match.tcl): the grants, the arm captures and the clear flag.
export TOP_SKEW_REGISTERS = u_hub.u_arbiter.grant* u_hub.u_output.g_capture* u_hub.clear_done*
export TOP_SKEW_MARGIN = 150
export TOP_SKEW_KEEP = 60
export TOP_SKEW_CELL = BUFx6f_ASAP7_75t_R
export HOLD_SLACK_MARGIN ?= 10
# Hold delay comes from the hold cells alone, and the hub's chains are put in order of clock arrival
# on the built tree, the registers that the routed layout clocks later first.
export HOLD_CELLS ?= */HB*xp67_ASAP7_75t_R
export TOP_HOLD_CELLS = */HB*xp67_ASAP7_75t_R
export SCAN_ORDER ?= arrival
export SCAN_ORDER_TOLERANCE ?= 5
export SCAN_ORDER_FIRST ?= u_hub.u_output.g_capture* u_hub.u_output.capture_valid* u_hub.clear_done* u_hub.u_arbiter.grant* u_hub.u_tm_stage.g_slot*
# On the routed layout the same registers are clocked later again from the extracted wires
# (route_skew.tcl), since the placement estimate reads the merge chain short.
export TOP_ROUTE_SKEW_REGISTERS = u_hub.u_output.g_capture* u_hub.u_output.capture_valid* u_hub.clear_done* u_hub.u_arbiter.grant* u_hub.u_tm_stage.g_slot*
export TOP_ROUTE_SKEW_TARGET = 15
export TOP_ROUTE_SKEW_KEEP = 15
# The grants (behind out_ready and slice 3's counts over the arm) and the TM stage's slots (behind
# the TM pins, 600 um away) are registers on port paths that are clocked apart for pin timing:
# sign-off's configurations list them under [[timing.offset]], so that its port skew check leaves
# them out, and they move as freely as the arm captures (TR40). Held within the window, they missed
# by up to 50.8 ps (TR33 to TR38). TOP_ROUTE_SKEW_PORT_REGISTERS would name registers on port paths
# that move only within TOP_ROUTE_SKEW_PORT_WINDOW of the mean arrival of the registers on the paths
# of TOP_ROUTE_SKEW_PORTS, against sign-off's 44.4 ps (5% of the period); none is named now.
export TOP_ROUTE_SKEW_PORTS = ig_* eg_* tm_* out_*
export TOP_ROUTE_SKEW_WIDE_REGISTERS = u_hub.u_tm_stage.g_slot*
export TOP_ROUTE_SKEW_WIDE_TARGET = 45
export TOP_ROUTE_SKEW_GATE_SLACK = 40
export TOP_ROUTE_SKEW_PORT_WINDOW = 36
export TOP_ROUTE_SKEW_CELL = BUFx6f_ASAP7_75t_R
export TOP_ROUTE_SKEW_BIG_CELL = BUFx12f_ASAP7_75t_R
export TOP_ROUTE_SKEW_BIG_GROUP = 20
export TOP_ROUTE_SKEW_MOST = 10
export TOP_ROUTE_SKEW_HOLD_MARGIN = 10
export TOP_ROUTE_SKEW_SETUP_BUFFERS = 0
export TOP_ROUTE_SKEW_HOLD_SETUP_MARGIN = 10
export TOP_ROUTE_SKEW_DELAY_CELL = HB4xp67_ASAP7_75t_R
export TOP_ROUTE_SKEW_SLEW = 300
export TOP_ROUTE_SKEW_SLEW_CELL = BUFx12f_ASAP7_75t_L
# Repairs keep the port buffers, which sign-off wants at every switching port.
export SKIP_BUFFER_REMOVAL = 1

# routing: M8 and M9 carry supply only
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(TOP_FLOW)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/route_prepare.tcl
# Ports and slice pins whose nets down the vertical arm keep a free track on each side
# (route_prepare.tcl). With the whole TM bus so (tm_valid tm_data* tm_ready), the detailed route
# diverged, both with the rule on M4 to M7 on all 782 nets of the bus (TR31) and on M7 alone on its
# 520 nets over the arm (TR32). With tm_ready alone so, its miss at sign-off went from -37.0 to
# -18.6 ps (TR55), but every other net's route changed with it, and TR58's grants then read 150 ps
# short before the useful skew, against 97 ps without the rule (TR52's route). The far slices'
# counts into the grants and the grants back took it in TR55 (22 nets, spacing) and TR57 (57 nets in
# both arms, twice the width too), and the grants' paths came out 50 and 100 ps later than without.
# So no net takes the rule at the first route; the last repair on the routed layout spaces the
# stretches of the output paths still short (route_last.tcl).
export TOP_SPACED_PORTS =
export TOP_SPACED_SLICE_PINS =
export TOP_SPACED_RULE = M7 *2
export TOP_SPACED_WIDTH =
export TOP_SPACED_BOTH_ARMS = 0
# The port paths' last repair on the routed layout (route_ports.tcl): paths from these inputs under
# the margin (ps), which covers flat timing's later reference for the port budgets (35 ps on the
# build of a36d115) and 15 ps more.
export TOP_PORT_REPAIR_INPUTS = out_ready
export TOP_PORT_MARGIN = 50
export TOP_PORT_HOLD_MARGIN = 10
export TOP_PORT_STEPS = 20
# The detailed router's passes leave the long M7 shorts over the slices alone (see
# route_detail_done.tcl), and its own restarts then clear the rest; eight passes a start are enough.
export DETAILED_ROUTE_END_ITERATION = 8
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW)/route_detail_done.tcl

# final report and GDS, with the slice's layout merged in
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_prepare.tcl
export ADDITIONAL_GDS = $(SLICE_GDS)
export GDS_ALLOW_EMPTY = fakeram.*
