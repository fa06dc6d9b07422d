PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TOP_FLOW_DIR := $(PROJECT_DIR)/flow/ipg_top
export FLOW_LIB_DIR := $(PROJECT_DIR)/flow/lib

export DESIGN_NAME = ipg_top
export DESIGN_NICKNAME = ipg_top
export PLATFORM = asap7

# the changed kit, built by scripts/make_kit.sh
export PLATFORM_DIR ?= $(PROJECT_DIR)/build/kit/asap7

# sources
# The top's own modules. ipg_port is known from its Liberty view, which the
# RTL reader takes as a black box.
TOP_SOURCES = ipg_pkg.sv ipg_clock_gate.sv ipg_reset.sv ipg_tracker.sv ipg_ahb.sv ipg_top.sv
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/rtl/,$(TOP_SOURCES))
export SYNTH_HDL_FRONTEND = slang

# constraints
export TOP_FUNC_SDC = $(PROJECT_DIR)/constraints/ipg_top_func.sdc
export TOP_FLOW_SDC = $(PROJECT_DIR)/constraints/ipg_top_flow.sdc
export SDC_FILE = $(TOP_FLOW_SDC)
export ABC_CLOCK_PERIOD_IN_PS = 909

# partition views
# The placed partition's abstract and timing views, one Liberty file a corner.
export PORT_VIEWS ?= $(PROJECT_DIR)/build/ipg_port/views
ifeq ($(wildcard $(PORT_VIEWS)/ipg_port.lef),)
# Without the views (continuous integration stops the partition at global
# placement) synthesis takes ipg_port from its RTL as a black box. The
# floorplan and later stages stop in top.mk until the views exist.
PORT_SOURCES = $(filter-out $(addprefix $(PROJECT_DIR)/rtl/,$(TOP_SOURCES)),$(wildcard $(PROJECT_DIR)/rtl/*.sv))
export VERILOG_FILES += $(PORT_SOURCES)
export SYNTH_BLACKBOXES = ipg_port
export ADDITIONAL_LIBS = $(foreach macro,fakeregfile_64x64 fakeram7_256x34,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
else
export ADDITIONAL_LEFS = $(PORT_VIEWS)/ipg_port.lef
export ADDITIONAL_LIBS = $(PORT_VIEWS)/ipg_port_slow.lib
endif

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PORT_VIEWS)/ipg_port_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PORT_VIEWS)/ipg_port_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PORT_VIEWS)/ipg_port_typical.lib
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/rc.tcl

# synthesis
# As in the partition: LVT first for flops, ties and clock buffers, no adder
# map, and DFFHQx4 barred on make's command line so every flop has a scan twin.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export DFF_LIB_FILE = $(firstword $(WC_NLDM_DFF_LIB_FILE))
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 0

# floorplan
# The die follows the partition's abstract: eight partitions at a pitch of
# their width and a channel of at most 10 um, rounded down to 0.432 um, with
# 2.16 um margins, and the top region east of one more channel. The
# floorplan script checks the partitions against this.
TOP_REGION_WIDTH = 43.2
PORT_SIZE := $(shell test -f $(PORT_VIEWS)/ipg_port.lef && awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(PORT_VIEWS)/ipg_port.lef)
DIE_SIZE := $(shell echo $(PORT_SIZE) | awk -v region=$(TOP_REGION_WIDTH) \
  '{ pitch = int(($$1 + 10) / 0.432 + 1e-6) * 0.432; printf "%.3f %.3f", 2.16 + 8 * pitch + region, $$2 + 4.32 }')
export DIE_AREA = 0 0 $(DIE_SIZE)
export CORE_AREA = 0.54 0.54 $(shell echo $(DIE_SIZE) | awk '{ printf "%.3f %.3f", $$1 - 0.54, $$2 - 0.54 }')
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/scan_swap.tcl
export MACRO_PLACE_HALO = 0.432 0.54
export MACRO_ROWS_HALO_X = 0.432
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl

# placement
# Timing-driven placement would buffer the nets to the partitions before the
# channel repeaters go in, and leave those buffers over the partitions.
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export DONT_BUFFER_PORTS = 1
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/place_pre.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/place.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/place_detail_pre.tcl

# Slew read 0.36 ns against 0.32 on the scan enable's loads in the tracker
# once extracted (top N5), so repair keeps a margin.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Repair keeps the channel repeaters. Buffer removal took hundreds of them
# out after the tree and left one buffer driving three channels of wire.
export SKIP_BUFFER_REMOVAL = 1

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts_post.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
# Sign-off read hold 18 ps worse at FF than the flow's own report did on
# ahb_hready (top N3). A margin of 35 ps took the post-route repair 1,500
# buffers and put a 155 ps hold buffer on the ahb_ inputs' setup path.
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 0

# global route
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/grt_pre.tcl

# final
# The partition's GDS is merged in. Its SRAM macros have empty layouts.
export ADDITIONAL_GDS = $(PORT_VIEWS)/ipg_port.gds
export GDS_ALLOW_EMPTY = fake.*

# reports
export SKIP_REPORT_METRICS = 1
