PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PORT_FLOW_DIR := $(PROJECT_DIR)/flow/ipg_port
export FLOW_LIB_DIR := $(PROJECT_DIR)/flow/lib

export DESIGN_NAME = ipg_port
export DESIGN_NICKNAME = ipg_port
export PLATFORM = asap7

# the changed kit, built by scripts/make_kit.sh
export PLATFORM_DIR ?= $(PROJECT_DIR)/build/kit/asap7

# sources, one module a file, without the top's own modules
# The package goes first, since slang reads the files as one unit. A run
# can take a frozen copy of the RTL (PORT_RTL_DIR), so that edits made
# while it runs do not start it again from synthesis.
PORT_RTL_DIR ?= $(PROJECT_DIR)/rtl
TOP_ONLY_SOURCES = ipg_top.sv ipg_tracker.sv ipg_ahb.sv ipg_reset.sv
PORT_SOURCES = $(filter-out $(addprefix $(PORT_RTL_DIR)/,ipg_pkg.sv $(TOP_ONLY_SOURCES)),$(wildcard $(PORT_RTL_DIR)/*.sv))
export VERILOG_FILES = $(PORT_RTL_DIR)/ipg_pkg.sv $(PORT_SOURCES)
export SYNTH_HDL_FRONTEND = slang

# constraints
export PORT_FUNC_SDC ?= $(PROJECT_DIR)/constraints/ipg_port_func.sdc
export PORT_VIEWS_SDC ?= $(PROJECT_DIR)/constraints/ipg_port_views.sdc
export SDC_FLOW_FILE = $(PORT_FLOW_DIR)/flow.sdc
export SDC_FILE = $(SDC_FLOW_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 909

# macros
PORT_MACROS = fakeregfile_64x64 fakeram7_256x34
export ADDITIONAL_LEFS = $(foreach m,$(PORT_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(PORT_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*

# corners
# The macros have one typical view, read at both corners. The SDC derates them.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_LIB_DIR)/asap7_rc.tcl

# synthesis
# LVT comes first, so ties and clock buffers are LVT, and the flops are
# mapped from the LVT library. DFFHQx4 is barred on make's command line, so
# every flop is a DFFHQN, which has a scan twin. An empty adder map and no
# ABC pass in the coarse synthesis give faster logic than the stock map.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export DFF_LIB_FILE = $(firstword $(WC_NLDM_DFF_LIB_FILE))
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 0

# floorplan
# The height holds four flit macros and the receive and output rows. The
# width is derived from the synthesized area before the floorplan is made.
export PORT_DIE_HEIGHT = 134.46
export PORT_UTILIZATION = 56
export PRE_FLOORPLAN_TCL = $(PORT_FLOW_DIR)/outline.tcl
export MAX_ROUTING_LAYER = M5
export MIN_ROUTING_LAYER = M2
export FOOTPRINT_TCL = $(PORT_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(PORT_FLOW_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(PORT_FLOW_DIR)/pdn.tcl

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(PORT_FLOW_DIR)/place.tcl
export POST_RESIZE_TCL = $(PORT_FLOW_DIR)/repair.tcl

# clock tree
export PRE_CTS_TCL = $(PORT_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(PORT_FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 10
# Repair before routing aims 20 ps beyond the clock, since global-route
# parasitics read 15.6 ps better than extraction on the routed block (port
# run 11: -17.9 against -33.5 ps).
export SETUP_SLACK_MARGIN = 20

# global route
# The stock 30 congestion iterations left 66 gcells over (run 10), 100
# left none.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose
export PRE_GLOBAL_ROUTE_TCL = $(PORT_FLOW_DIR)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(PORT_FLOW_DIR)/grt_post.tcl
# bounds of the setup repair after the tree and after global route
export PORT_CTS_REPAIR_ITERATIONS ?= 300
export PORT_GRT_REPAIR_ITERATIONS ?= 200

# reports
export SKIP_REPORT_METRICS = 1
export REPORT_PATHS_TCL = $(PORT_FLOW_DIR)/paths.tcl
