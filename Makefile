SHELL := /bin/bash
.DEFAULT_GOAL := all
SIGNOFF ?= signoff
LEVELS := ipg_port ipg_top

include flow/flow.mk
include flow/ipg_port/eco.mk
include flow/ipg_top/top.mk
include scripts/checks.mk
include scripts/scan.mk
include scripts/signoff.mk
include scripts/measure.mk
include scripts/handoff.mk

.PHONY: all ci bench early model withdrawn ci-place ci-floorplan $(addprefix bench-,$(LEVELS))

all: port-place top-place

# lock, design description, testbench, coverage and mutants of both levels,
# the two levels side by side
BENCH_CHECKS = lock,design,bench,coverage,mutants
bench:
	$(MAKE) --no-print-directory -j 2 $(addprefix bench-,$(LEVELS))

$(addprefix bench-,$(LEVELS)): bench-%:
	$(SIGNOFF) run signoff/$*.toml --only $(BENCH_CHECKS) --out build/signoff/$*.bench

model:
	bash model/murphi/run.sh

# the partition on from global placement to detailed placement, where the
# keep-outs can be judged
ci-place: port-ci
	$(MAKE) port-place

# early sign-off: constraints and taps, the placed partition and the top on
# its synthesized netlist
early: ci-place top-netlist
	$(SIGNOFF) run signoff/ipg_port.toml --early $(PORT_RESULTS)/3_place.odb --out build/signoff/ipg_port.early
	$(SIGNOFF) run signoff/ipg_top.toml --early build/ipg_top/synth.v --out build/signoff/ipg_top.early

# the withdrawn shape in no netlist, macro list or kit view
WITHDRAWN_NETLISTS ?=

withdrawn: port-synth top-netlist
	python3 scripts/check_withdrawn.py $(KIT_DIR) flow/ipg_port/config.mk flow/ipg_top/config.mk \
	  designs/ipg_port.json designs/ipg_top.json $(PORT_RESULTS)/1_2_yosys.v build/ipg_top/synth.v \
	  $(WITHDRAWN_NETLISTS)

# floorplan and scan targets of the placed partition
ci-floorplan: ci-place
	$(MAKE) check-floorplan PORT_CHECK_STAGE=place PORT_CHECK_DB=$(PORT_RESULTS)/3_place.odb

ci: bench port-ci ci-place early withdrawn ci-floorplan

# the listed miss of the bench (signoff/pending, workload-seed-40), run
# from copies of the design descriptions that hold that run alone;
# outside CI. It exits non-zero while the miss stands.
MISS_RUNS = +test=workload +seed=40

.PHONY: bench-misses
bench-misses:
	@mkdir -p build/misses
	@status=0; for level in $(LEVELS); do \
	  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["bench"]["plusargs"] = sys.argv[3].split("|"); json.dump(d, open(sys.argv[2], "w"), indent=2)' \
	    designs/$$level.json build/misses/$$level.json '$(MISS_RUNS)'; \
	  sed 's#designs/'$$level'.json#build/misses/'$$level'.json#' signoff/$$level.toml > build/misses/$$level.toml; \
	  $(SIGNOFF) run build/misses/$$level.toml --only design,bench --out build/misses/$$level.out || status=1; \
	done; exit $$status
