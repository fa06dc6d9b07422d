SHELL := /bin/bash
.DEFAULT_GOAL := all
SIGNOFF ?= signoff
LEVELS := ipg_port ipg_top

include flow/flow.mk
include flow/ipg_top/top.mk
include scripts/checks.mk
include scripts/scan.mk

.PHONY: all ci bench early model withdrawn ci-floorplan

all: port-place top-place

# lock, design description and testbench of both levels
bench:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench --out build/signoff/$$level.bench || exit 1; \
	done

model:
	bash model/murphi/run.sh

# early sign-off: constraints and taps, the partition at global placement and
# the top on its synthesized netlist
early: port-ci top-netlist
	$(SIGNOFF) run signoff/ipg_port.toml --early $(PORT_RESULTS)/3_3_place_gp.odb --out build/signoff/ipg_port.early
	$(SIGNOFF) run signoff/ipg_top.toml --early build/ipg_top/synth.v --out build/signoff/ipg_top.early

# the withdrawn shape in no netlist, macro list or kit view
withdrawn: port-synth top-netlist
	python3 scripts/check_withdrawn.py $(KIT_DIR) flow/ipg_port/config.mk flow/ipg_top/config.mk \
	  designs/ipg_port.json designs/ipg_top.json $(PORT_RESULTS)/1_2_yosys.v build/ipg_top/synth.v

# floorplan and scan targets of the partition at global placement
ci-floorplan: port-ci
	$(MAKE) check-floorplan PORT_CHECK_STAGE=place PORT_CHECK_DB=$(PORT_RESULTS)/3_3_place_gp.odb

ci: bench port-ci early withdrawn ci-floorplan
