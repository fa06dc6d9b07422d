FLOW_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_CORES ?= 8
FLOW_BUILD := $(FLOW_PROJECT)/build
KIT_DIR := $(FLOW_BUILD)/kit/asap7
PORT_WORK ?= $(FLOW_BUILD)/ipg_port
PORT_RESULTS := $(PORT_WORK)/results/asap7/ipg_port/base
PORT_LOGS := $(PORT_WORK)/logs/asap7/ipg_port/base
FLOW_LIB := $(FLOW_PROJECT)/flow/lib

# stage keys
# Every stage is redone when the sha256 of its scripts, inputs and settings,
# or the key of the stage it starts from, differs from its stamp, and is
# otherwise left alone. File dates play no part, so a fresh checkout redoes
# nothing, and the flow's stages are run through their do- targets, which do
# not look at dates. A dry run (make -n) reports each stage and writes nothing.
FLOW_DRY_RUN = $(if $(findstring n,$(firstword -$(MAKEFLAGS))),--dry-run)
FLOW_STAMP = python3 $(FLOW_LIB)/stamp.py --root $(FLOW_PROJECT) $(FLOW_DRY_RUN)

# The key is read when make expands the target's recipe, once the stages
# before it have run, and the stage runs in the line after.
FLOW_STATE = @echo '$(eval flow_state := $(shell $(1) fresh $(2)))$(flow_state)'
FLOW_RUN = $(if $(filter kept,$(lastword $(flow_state))),@:,$(1) begin $(2) && $(3) && $(1) write $(2))

# Tool releases are part of the synthesis key, and with it of every key.
FLOW_TOOLS = $(eval FLOW_TOOLS := $$(shell openroad -version 2>/dev/null | head -1) \
	$$(shell yosys -V 2>/dev/null | head -1 | cut -d' ' -f1-2))$(FLOW_TOOLS)

# kit
# The kit is links to the installed platform, rebuilt when its script or the
# platform's folder changes.
.PHONY: kit
kit:
	@key="$$(sha256sum < $(FLOW_PROJECT)/scripts/make_kit.sh | cut -d' ' -f1) $(FLOW_HOME)"; \
	if test -f $(KIT_DIR).withdrawn && test "$$(cat $(KIT_DIR).sha256 2>/dev/null)" = "$$key"; then :; \
	elif test -n "$(FLOW_DRY_RUN)"; then echo "sh $(FLOW_PROJECT)/scripts/make_kit.sh $(KIT_DIR)"; \
	else sh $(FLOW_PROJECT)/scripts/make_kit.sh $(KIT_DIR) && echo "$$key" > $(KIT_DIR).sha256; fi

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

# partition stages
# The RTL and the constraints are the flow's own variables, read once.
PORT_SCRIPT_DIR := $(FLOW_PROJECT)/flow/ipg_port
PORT_FLOW_INPUTS = $(eval PORT_FLOW_INPUTS := $$(shell MAKEFLAGS= $(PORT_ORFS) \
	--eval 'flow-inputs: ; @echo $$$$(VERILOG_FILES) $$$$(SDC_FILE) $$$$(PORT_FUNC_SDC)' flow-inputs))$(PORT_FLOW_INPUTS)

PORT_SYNTH_INPUTS = $(PORT_FLOW_INPUTS) $(PORT_SCRIPT_DIR)/config.mk $(KIT_DIR).withdrawn
PORT_FLOORPLAN_INPUTS = $(addprefix $(PORT_SCRIPT_DIR)/,outline.tcl pins.tcl floorplan.tcl pdn.tcl) \
	$(FLOW_LIB)/scan.tcl $(FLOW_LIB)/pins.tcl
PORT_GP_INPUTS = $(PORT_SCRIPT_DIR)/place.tcl $(FLOW_LIB)/scan.tcl $(FLOW_LIB)/asap7_rc.tcl
PORT_PLACE_INPUTS = $(PORT_SCRIPT_DIR)/repair.tcl
PORT_CTS_INPUTS = $(PORT_SCRIPT_DIR)/cts_pre.tcl $(PORT_SCRIPT_DIR)/cts_post.tcl $(FLOW_LIB)/clock.tcl $(FLOW_LIB)/scan.tcl
PORT_GRT_INPUTS = $(PORT_SCRIPT_DIR)/grt_pre.tcl $(PORT_SCRIPT_DIR)/grt_post.tcl $(FLOW_LIB)/scan_hold.tcl

# ECO rounds on the routed partition (flow/ipg_port/eco.mk), each from the
# database of the one before. Round eco1 swaps threshold voltages, eco2
# splits the nets whose slew no swap can mend (flow/lib/eco_split.tcl), and
# eco3 moves the clock of the registers on setup paths that eco1 left short
# (flow/lib/eco_skew.tcl). Round eco4 puts buffers in front of the
# endpoints whose hold is still short, the scan hops among them
# (flow/lib/eco_hold.tcl). Its routing moves setup too (port run 28: +0.58
# to -0.07 ps), so round eco5 is the skew round again. Round eco6 gives a
# register whose captured path is still short, and whose launched paths
# have the slack, a clock buffer of its own (flow/lib/eco_capture.tcl).
# Round eco7 brings the registers on port paths within the project's 30 ps
# of the mean clock arrival by Vt swaps of the clock buffers above them
# (flow/lib/eco_clock_skew.tcl). The rounds run at a fixed thread count,
# since eco2, eco4 and eco6 route. The layout runs eco1 and eco7 alone; the
# rounds eco2 to eco6 stay in the tree for a database that needs them, and
# all seven last ran in the make signoff at commit 5158b1b (port run 29):
# PORT_ECO_ROUNDS='eco1:eco.tcl eco2:eco_split.tcl eco3:eco_skew.tcl
# eco4:eco_hold.tcl eco5:eco_skew.tcl eco6:eco_capture.tcl
# eco7:eco_clock_skew.tcl'.
PORT_ECO_ROUNDS = eco1:eco.tcl eco7:eco_clock_skew.tcl
PORT_ECO_CORES = 4
PORT_ECO_INPUTS = $(FLOW_LIB)/eco_session.tcl $(FLOW_LIB)/clock_lib.tcl $(PORT_SCRIPT_DIR)/eco.mk
PORT_ECO_SETTINGS = cores $(PORT_ECO_CORES) $(foreach margin,ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_PAD_MARGIN,$(if $($(margin)),$(margin)=$($(margin))))
eco_round = $(firstword $(subst :, ,$(1)))
eco_script = $(lastword $(subst :, ,$(1)))
PORT_ECO_STAGE_LIST = $(if $(2),--stage '$(call eco_round,$(firstword $(2)))|$(call eco_round,$(firstword $(2)))/6_final|$(1)|$(PORT_ECO_SETTINGS)|$(FLOW_LIB)/$(call eco_script,$(firstword $(2))) $(PORT_ECO_INPUTS)' \
	$(call PORT_ECO_STAGE_LIST,$(call eco_round,$(firstword $(2))),$(wordlist 2,$(words $(2)),$(2))))
PORT_ECO_STAGES = $(call PORT_ECO_STAGE_LIST,final,$(PORT_ECO_ROUNDS))

# name|stamp|stage before|settings|inputs
PORT_STAGES = \
	--stage 'synth|base/1_synth||tools $(FLOW_TOOLS) DONT_USE_CELLS=$(ASAP7_DONT_USE) $(PORT_ARGS)|$(PORT_SYNTH_INPUTS)' \
	--stage 'floorplan|base/2_floorplan|synth||$(PORT_FLOORPLAN_INPUTS)' \
	--stage 'gp|base/3_3_place_gp|floorplan||$(PORT_GP_INPUTS)' \
	--stage 'place|base/3_place|gp||$(PORT_PLACE_INPUTS)' \
	--stage 'cts|base/4_cts|place||$(PORT_CTS_INPUTS)' \
	--stage 'grt|base/5_1_grt|cts||$(PORT_GRT_INPUTS)' \
	--stage 'route|base/5_route|grt|FILL_CELLS=$(PORT_FILL_CELLS)|' \
	--stage 'final|base/6_final|route||' \
	$(PORT_ECO_STAGES)

PORT_STAMPS = $(PORT_WORK)/stamps
PORT_STAMP = $(FLOW_STAMP) --results $(PORT_WORK)/results/asap7/ipg_port --pending $(PORT_STAMPS) $(PORT_STAGES)
PORT_STATE = $(call FLOW_STATE,$(PORT_STAMP),$(1))
PORT_RUN = $(call FLOW_RUN,$(PORT_STAMP),$(1),$(2))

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

# the signed-off database, that of the last ECO round
PORT_FINAL_VARIANT ?= $(call eco_round,$(lastword $(PORT_ECO_ROUNDS)))
PORT_FINAL_RESULTS = $(call PORT_VARIANT_DIR,results,$(PORT_FINAL_VARIANT))

.PHONY: port-synth port-floorplan port-gp port-place port-cts port-grt port-route port-finish port-final port-abstract
port-synth: kit
	$(call PORT_STATE,synth)
	$(call PORT_RUN,synth,$(PORT_ORFS) do-yosys-canonicalize && $(PORT_ORFS) do-yosys && $(PORT_ORFS) do-1_synth)
	$(call PORT_SUMMARY,1_synth)
	cp -p $(PORT_RESULTS)/1_2_yosys.v $(PORT_WORK)/synth.v

port-floorplan: port-synth
	$(call PORT_STATE,floorplan)
	$(call PORT_RUN,floorplan,$(PORT_ORFS) do-floorplan)

port-gp: port-floorplan
	$(call PORT_STATE,gp)
	$(call PORT_RUN,gp,$(PORT_ORFS) do-3_1_place_gp_skip_io && $(PORT_ORFS) do-3_2_place_iop && $(PORT_ORFS) do-3_3_place_gp)

port-place: port-gp
	$(call PORT_STATE,place)
	$(call PORT_RUN,place,$(PORT_ORFS) do-3_4_place_resized && $(PORT_ORFS) do-3_5_place_dp && $(PORT_ORFS) do-3_place do-3_place.sdc)
	$(call PORT_SUMMARY,3_place)
	cp -p $(PORT_RESULTS)/3_place.odb $(PORT_WORK)/placed.odb

port-cts: port-place
	$(call PORT_STATE,cts)
	$(call PORT_RUN,cts,$(PORT_ORFS) do-cts)
	$(call PORT_SUMMARY,4_cts)
	$(call PORT_CLOCK,4_cts)

port-grt: port-cts
	$(call PORT_STATE,grt)
	$(call PORT_RUN,grt,$(PORT_ORFS) do-grt)
	$(call PORT_SUMMARY,5_1_grt)

port-route: port-grt
	$(call PORT_STATE,route)
	$(call PORT_RUN,route,$(PORT_ORFS) do-5_2_route && $(PORT_ORFS) do-5_3_fillcell && $(PORT_ORFS) do-5_route do-5_route.sdc)

port-finish: port-route
	$(call PORT_STATE,final)
	$(call PORT_RUN,final,$(PORT_ORFS) do-finish && $(PORT_ORFS) do-gds)
	$(call PORT_SUMMARY,6_final)
	$(call PORT_CLOCK,6_final)

# one target for each ECO round, after the one before it
define PORT_ECO_TARGET
.PHONY: port-$(1)
port-$(1): port-$(2)
	$$(call PORT_STATE,$(1))
	$$(call PORT_RUN,$(1),$$(MAKE) --no-print-directory port-eco ECO_FROM=$(3) ECO_TO=$(1) ECO_SCRIPT=$(4) FLOW_CORES=$$(PORT_ECO_CORES))
endef
port_eco_targets = $(if $(3),$(eval $(call PORT_ECO_TARGET,$(call eco_round,$(firstword $(3))),$(1),$(2),$(call eco_script,$(firstword $(3))))) \
	$(call port_eco_targets,$(call eco_round,$(firstword $(3))),$(call eco_round,$(firstword $(3))),$(wordlist 2,$(words $(3)),$(3))))
$(call port_eco_targets,finish,base,$(PORT_ECO_ROUNDS))

port-final: port-$(PORT_FINAL_VARIANT)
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
	mkdir -p $(FLOW_BUILD)/flow
	$(PORT_PYTHON) $(FLOW_LIB)/layout_png.py --gds $(PORT_FINAL_RESULTS)/6_final.gds \
	  --png $(FLOW_BUILD)/flow/ipg_port_route.png --width 360

# and of the routed top
.PHONY: top-picture
top-picture: top-final
	mkdir -p $(FLOW_BUILD)/flow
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
port-ci: port-gp
	$(call PORT_OPENROAD,ci_checks,ci_checks.tcl) CHECK_STAGE=3_3_place_gp
	sh $(FLOW_PROJECT)/flow/lib/ci_verdict.sh $(PORT_LOGS)/ci_checks.log
