FLOW_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_CORES ?= 8
FLOW_BUILD := $(FLOW_PROJECT)/build
KIT_DIR := $(FLOW_BUILD)/kit/asap7
PORT_WORK ?= $(FLOW_BUILD)/ipg_port
PORT_RESULTS := $(PORT_WORK)/results/asap7/ipg_port/base
PORT_LOGS := $(PORT_WORK)/logs/asap7/ipg_port/base

# kit
# The kit is links, whose times are the installed files', so the list of
# files left out stands for it.
.PHONY: kit
kit: $(KIT_DIR).withdrawn

$(KIT_DIR).withdrawn: $(FLOW_PROJECT)/scripts/make_kit.sh
	sh $(FLOW_PROJECT)/scripts/make_kit.sh $(KIT_DIR)

# partition flow
# The platform overwrites DONT_USE_CELLS, so it goes on make's command line.
# DFFHQx4 has no scan twin.
ASAP7_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

PORT_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_PROJECT)/flow/ipg_port/config.mk \
	WORK_HOME=$(PORT_WORK) \
	PLATFORM_DIR=$(KIT_DIR) \
	NUM_CORES=$(FLOW_CORES) \
	'DONT_USE_CELLS=$(ASAP7_DONT_USE)' \
	$(PORT_ARGS)

PORT_OPENROAD = $(PORT_ORFS) run \
	RUN_LOG_NAME_STEM=$(1) RUN_SCRIPT=$(FLOW_PROJECT)/flow/lib/$(2)

# ORFS follows its inputs but not the hook scripts, so a stage is cleaned
# when one of its scripts is newer than its first database.
PORT_SCRIPT_DIR := $(FLOW_PROJECT)/flow/ipg_port
FLOW_LIB := $(FLOW_PROJECT)/flow/lib
PORT_FLOORPLAN_SCRIPTS = $(PORT_SCRIPT_DIR)/config.mk $(PORT_SCRIPT_DIR)/outline.tcl $(PORT_SCRIPT_DIR)/pins.tcl \
	$(PORT_SCRIPT_DIR)/floorplan.tcl $(PORT_SCRIPT_DIR)/pdn.tcl $(PORT_SCRIPT_DIR)/flow.sdc $(FLOW_LIB)/scan.tcl $(FLOW_LIB)/pins.tcl
PORT_PLACE_SCRIPTS = $(PORT_SCRIPT_DIR)/place.tcl $(PORT_SCRIPT_DIR)/repair.tcl $(FLOW_LIB)/scan.tcl $(FLOW_LIB)/asap7_rc.tcl
PORT_CTS_SCRIPTS = $(PORT_SCRIPT_DIR)/cts_pre.tcl $(PORT_SCRIPT_DIR)/cts_post.tcl $(FLOW_LIB)/clock.tcl
PORT_STALE = test ! -f $(PORT_RESULTS)/$(1) || test -z "$$(find $(2) -newer $(PORT_RESULTS)/$(1))" || \
	$(PORT_ORFS) $(3)

# a stage's summary, written once for each database
PORT_SUMMARY = test $(PORT_LOGS)/summary_$(1).log -nt $(PORT_RESULTS)/$(1).odb || \
	$(call PORT_OPENROAD,summary_$(1),stage_report.tcl) REPORT_STAGE=$(1)

.PHONY: port-synth port-floorplan port-place port-cts port-grt port-route port-final port-abstract
port-synth: kit
	$(PORT_ORFS) synth
	$(call PORT_SUMMARY,1_synth)
	cp -p $(PORT_RESULTS)/1_2_yosys.v $(PORT_WORK)/synth.v

port-floorplan: port-synth
	$(call PORT_STALE,2_1_floorplan.odb,$(PORT_FLOORPLAN_SCRIPTS),clean_floorplan)
	$(PORT_ORFS) floorplan

port-place: port-floorplan
	$(call PORT_STALE,3_3_place_gp.odb,$(PORT_PLACE_SCRIPTS),clean_place)
	$(PORT_ORFS) place
	$(call PORT_SUMMARY,3_place)
	cp -p $(PORT_RESULTS)/3_place.odb $(PORT_WORK)/placed.odb

port-cts: port-place
	$(call PORT_STALE,4_1_cts.odb,$(PORT_CTS_SCRIPTS),clean_cts)
	$(PORT_ORFS) cts
	$(call PORT_SUMMARY,4_cts)

port-grt: port-cts
	$(PORT_ORFS) grt

port-route: port-cts
	$(PORT_ORFS) route

port-final: port-route
	$(PORT_ORFS) finish
	cp -p $(PORT_RESULTS)/6_final.odb $(PORT_WORK)/final.odb
	cp -p $(PORT_RESULTS)/6_final.gds $(PORT_WORK)/final.gds

port-abstract: port-final
	$(PORT_ORFS) generate_abstract

# Any stock target of the partition's flow, such as port-orfs-do-cts to run
# the clock tree stage again from the placed database.
port-orfs-%: kit
	$(PORT_ORFS) $*

# continuous integration
# The partition through global placement, failing on an unconstrained
# endpoint, an SDC name that matches nothing, an illegal macro or an
# unconnected supply.
.PHONY: port-ci
port-ci: kit
	$(PORT_ORFS) synth floorplan do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call PORT_OPENROAD,ci_checks,ci_checks.tcl) CHECK_STAGE=3_3_place_gp
	sh $(FLOW_PROJECT)/flow/lib/ci_verdict.sh $(PORT_LOGS)/ci_checks.log
