# Guard slice flow settings

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7

export DESIGN_NAME = guard_slice
export DESIGN_NICKNAME = guard_slice
export PLATFORM = asap7

# Synthesis
RTL_FILES ?= $(filter-out %/clock_gate.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export VERILOG_FILES = $(RTL_FILES) $(PROJECT_ROOT)/flow/common/clock_gate.sv
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/common/synth.tcl
export SYNTH_HIERARCHICAL ?= 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 889
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export DFF_LIB_FILE = $(firstword $(WC_NLDM_DFF_LIB_FILE))

# Macros
MACROS = fakeram7_64x256 fakeram7_64x28 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(ASAP7_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(ASAP7_DIR)/lib/NLDM/$(macro).lib)

# Corners and constraints
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export SDC_FILE = $(PROJECT_ROOT)/constraints/guard_slice.sdc
export GUARD_SDC = $(SDC_FILE)

# Floorplan
FLOORPLAN_PY = $(PROJECT_ROOT)/flow/guard_slice/floorplan.py
export DIE_AREA := $(shell python3 $(FLOORPLAN_PY) --die)
export CORE_AREA := $(shell python3 $(FLOORPLAN_PY) --core)
export FOOTPRINT_TCL = $(WORK_HOME)/floorplan/guard_slice.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(PROJECT_ROOT)/flow/guard_slice/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Scan
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/scan_keep.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/guard_slice/post_global_place.tcl
export SCAN_CHAINS = 16
export SCAN_ENABLE_NET = scan_shift
export SCAN_LEADING_FLOPS = (^|\.)[^.]*sync[^.]*\.first(\[[0-9]+\])?_reg$$
export SCAN_BUFFER_CELL = BUFx2_ASAP7_75t_L

# Placement. The floorplan only removes the synthesis buffers, because its
# repair of the unplaced netlist takes over five minutes at 88,000 cells and
# is redone after placement.
export REMOVE_ABC_BUFFERS = 1

# The placer's routability passes stay off, because on this floorplan they do
# not bring the congestion estimate under 1.16 even after 26 rounds
# (12 minutes).
export GPL_ROUTABILITY_DRIVEN = 0
export PLACE_DENSITY = 0.62
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/guard_slice/place_ports.tcl
export TNS_END_PERCENT = 10
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_ROOT)/flow/common/read_constraints.tcl
export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/common/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/connect_supplies.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_ROOT)/flow/common/connect_supplies.tcl

# Clock tree. Each clock gate is copied for every group of 16 registers
# behind it and drives them without a tree of its own, so that gates sit at
# the leaves. ICGx4 keeps the clock slew of such a group under 60 ps at TT. The SRAM clock pins come off
# guard_clk for the tree builder and go back on the tree's ungated nets next
# to them after it. The step's own repair is skipped because it would time
# the ports against the ideal clock. cts.tcl reads the constraints again with
# the tree built and repairs then.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/guard_slice/pre_cts.tcl
export GATE_CLONE_SINKS = 16
export GATE_CLONE_SPAN = 30
export GATE_CLONE_MASTER = ICGx4_ASAP7_75t_L
# Move the cells of a port-fed gate enable to the gate copies (clone_gates.tcl)
export GATE_CLONE_PORT_ENABLES = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/guard_slice/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) -clk_nets guard_clk
export HOLD_SLACK_MARGIN = 10

# The flow repairs slew against estimated wires, which read low against
# extraction (up to 387 ps extracted at SS on the clock gate copies' enables
# against the 320 ps limit), so its repairs aim 20% lower.
export SLEW_MARGIN = 20

# Routing. global_route.tcl puts the macros' pins on the M4 tracks. The
# flow repairs setup and hold again on the global routes, because after a
# repair on placement estimates alone the routed slice misses hold by up to
# 35 ps at FF. post_global_route.tcl does that repair in place
# of the stock step, so that congestion left by it is routed again.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/guard_slice/global_route.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export GRT_REPAIR_TIMING = 1
export DETAILED_ROUTE_END_ITERATION = 20

# post_global_route.tcl repairs slew and capacitance on the global routes.
# The extracted slew of the routed slice reads up to 1.41 times the
# global-route estimate, so this repair aims 30% under the limit.
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/common/post_global_route.tcl
export GRT_SLEW_MARGIN ?= 30
# The flow's constraints hold test_mode at 0, and that repair must still buffer its nets
export REPAIR_CONSTANT_PORTS = test_mode
# Buffer the tree of link_rsp_ready again on the global routes
export REBUFFER_PORTS = link_rsp_ready
# Feed the output gate's enable logic beside link_rsp_ready from a buffer at
# the pin in the ECO
export ECO_PORT_LOADS = link_rsp_ready 40
export ECO_PORT_BUFFER = BUFx4f_ASAP7_75t_SL

# Final report and GDS. The fakeram and fakeregfile macros have no layout.
export POST_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/guard_slice/final_report.tcl
export GDS_ALLOW_EMPTY = fake.*
