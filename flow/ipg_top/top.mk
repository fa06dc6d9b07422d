TOP_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ifeq ($(origin PORT_ORFS),undefined)
include $(TOP_PROJECT)/flow/flow.mk
endif

TOP_WORK := $(FLOW_BUILD)/ipg_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/ipg_top/base
TOP_CORES ?= 4

# top flow
# The partition's views come from build/ipg_port/views unless PORT_VIEWS
# names other ones.
TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(TOP_PROJECT)/flow/ipg_top/config.mk \
	WORK_HOME=$(TOP_WORK) \
	PLATFORM_DIR=$(KIT_DIR) \
	NUM_CORES=$(TOP_CORES) \
	'DONT_USE_CELLS=$(ASAP7_DONT_USE)' \
	ADDER_MAP_FILE= \
	$(if $(PORT_VIEWS),PORT_VIEWS=$(PORT_VIEWS)) \
	$(TOP_ARGS)

TOP_OPENROAD = cd $(TOP_WORK) && $(TOP_ORFS) run \
	RUN_LOG_NAME_STEM=$(1) RUN_SCRIPT=$(TOP_PROJECT)/flow/$(2)

.PHONY: top-netlist top-synth top-floorplan top-place top-cts top-grt
# The synthesized netlist alone, which needs no partition views (the early
# sign-off of continuous integration reads it).
# Slang keeps the partition's parameters on a black-box instance, which the
# timer's netlist reader does not accept, so they are taken off.
top-netlist: kit
	$(TOP_ORFS) $(TOP_RESULTS)/1_2_yosys.v
	perl -0pe 's/\bipg_port\s*#\(.*?\)\s*(u_port\d)/ipg_port $$1/gs' $(TOP_RESULTS)/1_2_yosys.v > $(TOP_WORK)/synth.v

top-synth: kit
	$(TOP_ORFS) synth
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_WORK)/synth.v
	cp $(TOP_RESULTS)/1_synth.odb $(TOP_WORK)/synth.odb
	$(call TOP_OPENROAD,report_synth,lib/stage_report.tcl) REPORT_STAGE=1_synth

top-floorplan: top-synth
	@test -f $(or $(PORT_VIEWS),$(FLOW_BUILD)/ipg_port/views)/ipg_port.lef || \
	  { echo "top-floorplan: no partition abstract, build it with make port-abstract"; exit 1; }
	$(TOP_ORFS) floorplan
	cp $(TOP_RESULTS)/2_floorplan.odb $(TOP_WORK)/floorplan.odb

top-place: top-floorplan
	$(TOP_ORFS) place
	cp $(TOP_RESULTS)/3_place.odb $(TOP_WORK)/placed.odb
	$(call TOP_OPENROAD,report_place,lib/stage_report.tcl) REPORT_STAGE=3_place
	$(call TOP_OPENROAD,regions_place,ipg_top/region_report.tcl) REPORT_STAGE=3_place

top-cts: top-place
	$(TOP_ORFS) cts
	cp $(TOP_RESULTS)/4_cts.odb $(TOP_WORK)/cts.odb
	$(call TOP_OPENROAD,report_cts,lib/stage_report.tcl) REPORT_STAGE=4_cts
	$(call TOP_OPENROAD,regions_cts,ipg_top/region_report.tcl) REPORT_STAGE=4_cts
	$(call TOP_OPENROAD,clocks_cts,ipg_top/clock_report.tcl) REPORT_STAGE=4_cts

top-grt: top-cts
	$(TOP_ORFS) grt
	cp $(TOP_RESULTS)/5_1_grt.odb $(TOP_WORK)/grt.odb
	$(call TOP_OPENROAD,report_grt,lib/stage_report.tcl) REPORT_STAGE=5_1_grt
	$(call TOP_OPENROAD,clocks_grt,ipg_top/clock_report.tcl) REPORT_STAGE=5_1_grt

# Any stock target of the top's flow, such as top-orfs-do-3_3_place_gp.
top-orfs-%: kit
	$(TOP_ORFS) $*
