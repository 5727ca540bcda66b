# fde_slice on the ORFS flow, settings by stage

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
export FLOW_DIR
export FLOW_BUILD ?= $(PROJECT_DIR)/build/flow

# design
export PLATFORM = asap7
export DESIGN_NAME = fde_slice
export DESIGN_NICKNAME = fde_slice
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/synth/fde_slice.v
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# cells: RVT gives taps, fill and ties; LVT and SLVT serve where timing needs them
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# DFFHQx4 and DFFLQx4 have no scan twin, and the platform's own list would bar the scan flops.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*

# SRAMs
SRAM_MASTERS = fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32 fakeram_256x64 fakeram7_64x28
export ADDITIONAL_LEFS = $(foreach master,$(SRAM_MASTERS),$(FLOW_HOME)/platforms/asap7/lef/$(master).lef)
export ADDITIONAL_LIBS = $(foreach master,$(SRAM_MASTERS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(master).lib)
export GDS_ALLOW_EMPTY = fake.*

# routing: signals on M1 to M7, M8 and M9 carry supply only
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# floorplan
# The die and core are release 1.2's, fixed from release 1.3 on. Its netlist took 51.7% of the core, and a netlist
# that would take more than FLOORPLAN_UTILIZATION stops the floorplan step.
export FLOORPLAN_UTILIZATION = 52
export FLOORPLAN_ASPECT = 2
export FLOORPLAN_DIE = 212.76 106.38
export FLOORPLAN_CORE = 2.16 2.16 210.6 104.22
export PRE_FLOORPLAN_TCL = $(FLOW_BUILD)/floorplan/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_BUILD)/floorplan/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# placement
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/capture_band.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/placed.tcl
export CAPTURE_STAGE1_CELLS = u_capture_bus.stage1_*
export CAPTURE_STAGE2_CELLS = u_capture_bus.cap_out_*
export SCAN_CHAINS = core_clk 12 mem_clk 2 rxa_clk 1 rxb_clk 1
export SYNCHRONIZER_FIRST_STAGES = *sync_stage1*
export PLACED_DEF = $(FLOW_BUILD)/fde_slice.placed.def
export PLACED_NETLIST = $(FLOW_BUILD)/fde_slice.placed.v
export SKIP_REPORT_METRICS = 1

# clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/clock_prep.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
# Port budgets count from the built tree, so timing is repaired in the hook, after the SDC is read again.
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_TREE_SDC = $(SDC_FILE)
export SHIFT_SDC = $(PROJECT_DIR)/constraints/shift.sdc
# Hold is repaired once, on the routed design (ECO_HOLD_MARGIN); the margin below keeps the repairs after the
# tree and at global routing to setup, since none of their hold misses comes near it.
export HOLD_SLACK_MARGIN = -1000
# hold slack that each SRAM's inputs keep at FF, before any hold buffer, when its clock is taken up the tree, and
# the most by which an SRAM clock may lead the latest core_clk register at SS on the tree step's estimate: the
# 80 ps skew target less 20 ps for routing
export SRAM_HOLD_TARGET = 15
export SRAM_CLOCK_LEAD = 60
export SETUP_SLACK_MARGIN = 20

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_prep.tcl

# hold ECO on the routed design, in the fill step, from the routed timing in ECO_DIR
# The margin covers sign-off's own extraction and timer. Below 30 ps the flow read at most 2.7 ps more hold slack
# than sign-off at any endpoint, on release 1.2's layout and on release 1.3's with a 4 ps margin. Two standard
# deviations on top give 4 and 5 ps (run record "Hold correlation of release 1.2 and the routed repair margin"),
# and the larger stands.
export PRE_FILLCELL_TCL = $(FLOW_DIR)/eco.tcl
export ECO_DIR = $(FLOW_BUILD)/eco
export ECO_HOLD_MARGIN = 5
# SLVT cells of the routed design go to RVT or LVT where every setup path at SS keeps this margin in ps.
# It is the 20 ps of SETUP_SLACK_MARGIN, which sign-off must keep, and 5 ps for the difference between
# the flow's routed timing and sign-off's, which has been up to 5 ps.
export VT_SETUP_MARGIN = 25

# final
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_prep.tcl
