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

# stage stamps
# A fresh checkout dates every file anew while build/ stays, so a stage is
# redone when the sha256 of its inputs differs from its stamp, and then every
# later stage with it. Kept stages are dated forward past their inputs, so
# that the flow's own date checks redo nothing.
PORT_SCRIPT_DIR := $(FLOW_PROJECT)/flow/ipg_port
FLOW_LIB := $(FLOW_PROJECT)/flow/lib
PORT_STAMPS = $(PORT_WORK)/stamps

PORT_SYNTH_INPUTS = $(PORT_SCRIPT_DIR)/config.mk $(KIT_DIR).withdrawn
PORT_FLOORPLAN_INPUTS = $(addprefix $(PORT_SCRIPT_DIR)/,outline.tcl pins.tcl floorplan.tcl pdn.tcl) \
	$(FLOW_LIB)/scan.tcl $(FLOW_LIB)/pins.tcl
PORT_PLACE_INPUTS = $(PORT_SCRIPT_DIR)/place.tcl $(PORT_SCRIPT_DIR)/repair.tcl $(FLOW_LIB)/scan.tcl $(FLOW_LIB)/asap7_rc.tcl
PORT_CTS_INPUTS = $(PORT_SCRIPT_DIR)/cts_pre.tcl $(PORT_SCRIPT_DIR)/cts_post.tcl $(FLOW_LIB)/clock.tcl

# name|database|clean targets|results|settings|inputs
# The RTL and the constraints are the flow's own variables, read into rtl.
PORT_STAGES = \
	--stage 'synth|1_synth|clean_synth|1_*|DONT_USE_CELLS=$(ASAP7_DONT_USE) $(PORT_ARGS)|'"$$rtl"' $(PORT_SYNTH_INPUTS)' \
	--stage 'floorplan|2_floorplan|clean_floorplan|2_*||$(PORT_FLOORPLAN_INPUTS)' \
	--stage 'place|3_place|clean_place|3_*||$(PORT_PLACE_INPUTS)' \
	--stage 'cts|4_cts|clean_cts|4_*||$(PORT_CTS_INPUTS)' \
	--stage 'grt|5_1_grt|clean_route|5_1_*||' \
	--stage 'route|5_route|clean_route|5_2_* 5_3_* 5_route.*|FILL_CELLS=$(PORT_FILL_CELLS)|' \
	--stage 'final|6_final|clean_finish|6_*||'

PORT_STAMP = python3 $(FLOW_LIB)/stamp.py --root $(FLOW_PROJECT) --results $(PORT_RESULTS) --pending $(PORT_STAMPS)

PORT_CHECK_STAMPS = rtl="$$($(PORT_ORFS) --eval 'flow-inputs: ; @echo $$(VERILOG_FILES) $$(SDC_FILE) $$(PORT_FUNC_SDC)' flow-inputs)" && \
	test -n "$$rtl" && \
	$(PORT_STAMP) check $(PORT_STAGES) --cleans $(PORT_STAMPS)/cleans \
	  --dates $(PORT_WORK)/results $(PORT_WORK)/logs $(PORT_WORK)/objects && \
	cleans="$$(cat $(PORT_STAMPS)/cleans)" && \
	if test -n "$$cleans"; then $(PORT_ORFS) $$cleans; fi

PORT_WRITE_STAMP = $(PORT_STAMP) write $(PORT_STAGES) $(addprefix --only ,$(1))

# a stage's summary, written once for each database
PORT_SUMMARY = test $(PORT_LOGS)/summary_$(1).log -nt $(PORT_RESULTS)/$(1).odb || \
	$(call PORT_OPENROAD,summary_$(1),stage_report.tcl) REPORT_STAGE=$(1)

# clock arrivals of a stage, one corner a session, once for each database
# The second argument names a variant other than base.
PORT_VARIANT_DIR = $(PORT_WORK)/$(1)/asap7/ipg_port/$(or $(2),base)
PORT_CLOCK = for corner in slow fast typical; do \
	  test $(call PORT_VARIANT_DIR,logs,$(2))/clock_$(1)_$$corner.log -nt $(call PORT_VARIANT_DIR,results,$(2))/$(1).odb || \
	  $(call PORT_OPENROAD,clock_$(1)_$$corner,clock_skew.tcl) CORNERS=$$corner CLOCK_STAGE=$(1) \
	    $(if $(2),FLOW_VARIANT=$(2)) || exit 1; \
	done

# the signed-off database
# It is that of the last scripted ECO round (flow/ipg_port/eco.mk), each
# round run again whenever the database before it is newer than its result.
# Round eco1 swaps threshold voltages, eco2 splits the nets whose slew no
# swap can mend (flow/lib/eco_split.tcl), and eco3 moves the clock of the
# registers on setup paths that eco1 left short (flow/lib/eco_skew.tcl), while
# eco4 replaces supply vias whose M4 pad breaks M4.W.3 (flow/lib/eco_vias.tcl).
# Round eco5 routes again, through the channel between two macros, the clock
# net that the global router had sent round a macro column
# (flow/lib/eco_clock_route.tcl). The rounds run at a fixed thread count,
# since eco2 and eco5 route.
PORT_ECO_ROUNDS = eco1:eco.tcl eco2:eco_split.tcl eco3:eco_skew.tcl eco4:eco_vias.tcl eco5:eco_clock_route.tcl
PORT_ECO_CORES = 4
PORT_FINAL_VARIANT ?= $(firstword $(subst :, ,$(lastword $(PORT_ECO_ROUNDS))))
PORT_FINAL_RESULTS = $(call PORT_VARIANT_DIR,results,$(PORT_FINAL_VARIANT))

.PHONY: port-synth port-floorplan port-place port-cts port-grt port-route port-final port-abstract
port-synth: kit
	$(PORT_CHECK_STAMPS)
	$(PORT_ORFS) synth
	$(call PORT_WRITE_STAMP,synth)
	$(call PORT_SUMMARY,1_synth)
	cp -p $(PORT_RESULTS)/1_2_yosys.v $(PORT_WORK)/synth.v

port-floorplan: port-synth
	$(PORT_ORFS) floorplan
	$(call PORT_WRITE_STAMP,floorplan)

port-place: port-floorplan
	$(PORT_ORFS) place
	$(call PORT_WRITE_STAMP,place)
	$(call PORT_SUMMARY,3_place)
	cp -p $(PORT_RESULTS)/3_place.odb $(PORT_WORK)/placed.odb

port-cts: port-place
	$(PORT_ORFS) cts
	$(call PORT_WRITE_STAMP,cts)
	$(call PORT_SUMMARY,4_cts)
	$(call PORT_CLOCK,4_cts)

port-grt: port-cts
	$(PORT_ORFS) grt
	$(call PORT_WRITE_STAMP,grt)
	$(call PORT_SUMMARY,5_1_grt)

port-route: port-grt
	$(PORT_ORFS) route
	$(call PORT_WRITE_STAMP,route)

port-final: port-route
	$(PORT_ORFS) finish
	$(call PORT_WRITE_STAMP,final)
	$(call PORT_SUMMARY,6_final)
	$(call PORT_CLOCK,6_final)
	from=base; for round in $(PORT_ECO_ROUNDS); do \
	  to=$${round%%:*}; \
	  test $(PORT_WORK)/results/asap7/ipg_port/$$to/6_final.odb -nt $(PORT_WORK)/results/asap7/ipg_port/$$from/6_final.odb || \
	    $(MAKE) --no-print-directory port-eco ECO_FROM=$$from ECO_TO=$$to ECO_SCRIPT=$${round#*:} FLOW_CORES=$(PORT_ECO_CORES) || exit 1; \
	  from=$$to; \
	done
	$(call PORT_CLOCK,6_final,$(PORT_FINAL_VARIANT))
	cp -p $(PORT_FINAL_RESULTS)/6_final.odb $(PORT_WORK)/final.odb
	cp -p $(PORT_FINAL_RESULTS)/6_final.gds $(PORT_WORK)/final.gds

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
# The second argument names a variant other than base.
PORT_VIEW = $(call PORT_OPENROAD,views_$(1)_$(2),views.tcl) CORNERS=$(2) VIEW_STAGE=$(1) VIEW_DIR=$(PORT_VIEWS_DIR) \
	$(if $(3),FLOW_VARIANT=$(3))
PORT_WRITE_VIEWS = mkdir -p $(PORT_VIEWS_DIR) && \
	$(call PORT_VIEW,$(1),slow,$(2)) VIEW_LEF=1 && \
	$(call PORT_VIEW,$(1),fast,$(2)) VIEW_LEF=0 && \
	$(call PORT_VIEW,$(1),typical,$(2)) VIEW_LEF=0 && \
	if test -f $(call PORT_VARIANT_DIR,results,$(2))/$(1).gds; then \
	  cp -p $(call PORT_VARIANT_DIR,results,$(2))/$(1).gds $(PORT_VIEWS_DIR)/ipg_port.gds; \
	else rm -f $(PORT_VIEWS_DIR)/ipg_port.gds; fi && \
	echo $(1) $(or $(2),base) > $(PORT_VIEWS_DIR)/stage

.PHONY: port-views
port-views: kit
	$(call PORT_WRITE_VIEWS,$(VIEW_STAGE))

port-abstract: port-final
	$(call PORT_WRITE_VIEWS,6_final,$(PORT_FINAL_VARIANT))

# hand-off
# Each level's final layout as the chip takes it: GDS, abstract, Liberty
# and SPEF of each corner, the netlists without and with supply pins, and
# the functional SDC resolved on the layout. The partition's abstract and
# Liberty are the views the top was built on.
HANDOFF_DIR = $(FLOW_BUILD)/handoff
HANDOFF_CORNERS = slow fast typical
PORT_HANDOFF = $(HANDOFF_DIR)/ipg_port
TOP_HANDOFF = $(HANDOFF_DIR)/ipg_top

.PHONY: port-handoff top-handoff
port-handoff: port-abstract
	rm -rf $(PORT_HANDOFF) && mkdir -p $(PORT_HANDOFF)
	$(call PORT_OPENROAD,handoff,handoff.tcl) HANDOFF_DIR=$(PORT_HANDOFF) FLOW_VARIANT=$(PORT_FINAL_VARIANT) \
	  'HANDOFF_CORNERS=$(HANDOFF_CORNERS)' HANDOFF_SDC=$(FLOW_PROJECT)/constraints/ipg_port_func.sdc
	grep -qx '6_final $(PORT_FINAL_VARIANT)' $(PORT_VIEWS_DIR)/stage
	cp $(PORT_VIEWS_DIR)/ipg_port.lef $(foreach corner,$(HANDOFF_CORNERS),$(PORT_VIEWS_DIR)/ipg_port_$(corner).lib) $(PORT_HANDOFF)/
	cp $(PORT_FINAL_RESULTS)/6_final.gds $(PORT_HANDOFF)/ipg_port.gds

# The top's Liberty views are written from its functional SDC cut down to
# the clock and the derates, as the partition's views SDC is.
TOP_HANDOFF_SDC = $(FLOW_PROJECT)/constraints/ipg_top_func.sdc
TOP_HANDOFF_VIEWS_SDC = $(TOP_WORK)/handoff_views.sdc
TOP_HANDOFF_PORT_VIEWS = $(or $(PORT_VIEWS),$(PORT_VIEWS_DIR))

top-handoff: top-final
	rm -rf $(TOP_HANDOFF) && mkdir -p $(TOP_HANDOFF)
	$(call TOP_OPENROAD,handoff,lib/handoff.tcl) HANDOFF_DIR=$(TOP_HANDOFF) FLOW_VARIANT=$(TOP_FINAL_VARIANT) \
	  'HANDOFF_CORNERS=$(HANDOFF_CORNERS)' HANDOFF_SDC=$(TOP_HANDOFF_SDC)
	awk '/^source .*sdc.tcl/ { exit } /set_driving_cell|set_clock_uncertainty|set_case_analysis|set_load/ { next } \
	  { print } END { print "set_propagated_clock [all_clocks]" }' $(TOP_HANDOFF_SDC) > $(TOP_HANDOFF_VIEWS_SDC)
	for corner in $(HANDOFF_CORNERS); do \
	  $(call TOP_OPENROAD,handoff_$$corner,lib/handoff_view.tcl) CORNERS=$$corner FLOW_VARIANT=$(TOP_FINAL_VARIANT) \
	    HANDOFF_DIR=$(TOP_HANDOFF) HANDOFF_VIEWS_SDC=$(TOP_HANDOFF_VIEWS_SDC) \
	    HANDOFF_LEF=$$(test $$corner = slow && echo 1 || echo 0) \
	    'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $(TOP_HANDOFF_PORT_VIEWS)/ipg_port_typical.lib' || exit 1; \
	done
	cp $(TOP_FINAL_RESULTS)/6_final.gds $(TOP_HANDOFF)/ipg_top.gds

# a small picture of the routed partition
PORT_PYTHON = $(or $(PYTHON_EXE),python3)

.PHONY: port-picture
port-picture: port-final
	$(PORT_PYTHON) $(FLOW_LIB)/layout_png.py --gds $(PORT_FINAL_RESULTS)/6_final.gds \
	  --png $(FLOW_BUILD)/flow/ipg_port_route.png --width 360

# and of the routed top
.PHONY: top-picture
top-picture: top-final
	$(PORT_PYTHON) $(FLOW_LIB)/layout_png.py --gds $(TOP_FINAL_RESULTS)/6_final.gds \
	  --png $(FLOW_BUILD)/flow/ipg_top_route.png --width 900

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
	$(PORT_CHECK_STAMPS)
	$(PORT_ORFS) synth floorplan do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call PORT_WRITE_STAMP,synth floorplan place)
	$(call PORT_OPENROAD,ci_checks,ci_checks.tcl) CHECK_STAGE=3_3_place_gp
	sh $(FLOW_PROJECT)/flow/lib/ci_verdict.sh $(PORT_LOGS)/ci_checks.log
