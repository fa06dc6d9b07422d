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

# Fill is FILLER cells of each Vt, since the filler placer matches the
# implant beside each gap. The platform's list also has decaps, whose metal
# can break spacing to wires routed before them.
PORT_FILL_CELLS = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

PORT_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_PROJECT)/flow/ipg_port/config.mk \
	WORK_HOME=$(PORT_WORK) \
	PLATFORM_DIR=$(KIT_DIR) \
	NUM_CORES=$(FLOW_CORES) \
	'DONT_USE_CELLS=$(ASAP7_DONT_USE)' \
	'FILL_CELLS=$(PORT_FILL_CELLS)' \
	$(PORT_ARGS)

PORT_OPENROAD = $(PORT_ORFS) run \
	RUN_LOG_NAME_STEM=$(1) RUN_SCRIPT=$(FLOW_PROJECT)/flow/lib/$(2)

# ORFS follows its inputs but not the hook scripts, so a stage is cleaned
# when one of its scripts is newer than its first database. The later
# stages follow their databases, so each restarts from the one before.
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

# clock arrivals of a stage, one corner a session, once for each database
PORT_CLOCK = for corner in slow fast; do \
	  test $(PORT_LOGS)/clock_$(1)_$$corner.log -nt $(PORT_RESULTS)/$(1).odb || \
	  $(call PORT_OPENROAD,clock_$(1)_$$corner,clock_skew.tcl) CORNERS=$$corner CLOCK_STAGE=$(1) || exit 1; \
	done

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
	$(call PORT_CLOCK,4_cts)

port-grt: port-cts
	$(PORT_ORFS) grt
	$(call PORT_SUMMARY,5_1_grt)

port-route: port-grt
	$(PORT_ORFS) route

port-final: port-route
	$(PORT_ORFS) finish
	$(call PORT_SUMMARY,6_final)
	$(call PORT_CLOCK,6_final)
	cp -p $(PORT_RESULTS)/6_final.odb $(PORT_WORK)/final.odb
	cp -p $(PORT_RESULTS)/6_final.gds $(PORT_WORK)/final.gds

# clock arrivals of any stage that has a tree, such as 4_cts or 6_final
.PHONY: port-clock
port-clock:
	$(call PORT_CLOCK,$(or $(CLOCK_STAGE),6_final))

# views for the top
# Each Liberty view is written in a session with its one corner loaded.
# Until the partition is routed, make port-views VIEW_STAGE=4_cts writes
# provisional ones from the clock tree database.
PORT_VIEWS_DIR = $(PORT_WORK)/views
VIEW_STAGE ?= 6_final
PORT_VIEW = $(call PORT_OPENROAD,views_$(1)_$(2),views.tcl) CORNERS=$(2) VIEW_STAGE=$(1) VIEW_DIR=$(PORT_VIEWS_DIR)
PORT_WRITE_VIEWS = mkdir -p $(PORT_VIEWS_DIR) && \
	$(call PORT_VIEW,$(1),slow) VIEW_LEF=1 && \
	$(call PORT_VIEW,$(1),fast) VIEW_LEF=0 && \
	$(call PORT_VIEW,$(1),typical) VIEW_LEF=0 && \
	if test -f $(PORT_RESULTS)/$(1).gds; then cp -p $(PORT_RESULTS)/$(1).gds $(PORT_VIEWS_DIR)/ipg_port.gds; \
	else rm -f $(PORT_VIEWS_DIR)/ipg_port.gds; fi && \
	echo $(1) > $(PORT_VIEWS_DIR)/stage

.PHONY: port-views
port-views: kit
	$(call PORT_WRITE_VIEWS,$(VIEW_STAGE))

port-abstract: port-final
	$(call PORT_WRITE_VIEWS,6_final)

# a small picture of the routed partition
PORT_PYTHON = $(or $(PYTHON_EXE),python3)

.PHONY: port-picture
port-picture: port-final
	$(PORT_PYTHON) $(FLOW_LIB)/layout_png.py --gds $(PORT_RESULTS)/6_final.gds \
	  --png $(FLOW_BUILD)/flow/ipg_port_route.png --width 360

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
