CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_WORK := $(CHECKS_ROOT)/build/checks
CHECKS_OPENROAD = openroad -exit -no_splash -threads 2

PORT_BASE := $(CHECKS_ROOT)/build/ipg_port/results/asap7/ipg_port/base
TOP_BASE := $(CHECKS_ROOT)/build/ipg_top/results/asap7/ipg_top/base

# databases under check, the placed ones unless given
PORT_CHECK_STAGE ?= place
PORT_CHECK_DB ?= $(PORT_BASE)/3_place.odb
PORT_FLOORPLAN_DB ?= $(PORT_BASE)/2_floorplan.odb
TOP_CHECK_STAGE ?= place
TOP_CHECK_DB ?= $(TOP_BASE)/3_place.odb
TOP_FLOORPLAN_DB ?= $(TOP_BASE)/2_floorplan.odb

# netlists that replace the RTL in the reset simulation, none by default
XRESET_NETLIST ?=

.PHONY: xreset check-floorplan check-floorplan-top check-vt checks-selftest

xreset:
	python3 $(CHECKS_ROOT)/tests/xreset/run.py $(XRESET_NETLIST)

check-floorplan:
	CHECK_LEVEL=ipg_port CHECK_STAGE=$(PORT_CHECK_STAGE) CHECK_DB=$(PORT_CHECK_DB) \
	CHECK_FLOORPLAN_DB=$(PORT_FLOORPLAN_DB) $(CHECKS_OPENROAD) $(CHECKS_ROOT)/scripts/check_floorplan.tcl

check-floorplan-top:
	CHECK_LEVEL=ipg_top CHECK_STAGE=$(TOP_CHECK_STAGE) CHECK_DB=$(TOP_CHECK_DB) \
	CHECK_FLOORPLAN_DB=$(TOP_FLOORPLAN_DB) $(CHECKS_OPENROAD) $(CHECKS_ROOT)/scripts/check_floorplan.tcl

check-vt:
	CHECK_PORT_DB=$(PORT_CHECK_DB) CHECK_TOP_DB=$(TOP_CHECK_DB) \
	$(CHECKS_OPENROAD) $(CHECKS_ROOT)/scripts/check_vt.tcl

# bad inputs
# Each run must fail, and print the line given, or the check is broken.
SELFTEST := $(CHECKS_WORK)/selftest

define expect_failure
	@mkdir -p $(SELFTEST)
	@if ( $(2) ) > $(SELFTEST)/$(1).log 2>&1; then \
	  echo "selftest: $(1) passed a bad input"; exit 1; \
	fi
	@for line in $(3); do \
	  grep -q -- "$$line" $(SELFTEST)/$(1).log || { \
	    echo "selftest: $(1) failed without '$$line', see $(SELFTEST)/$(1).log"; exit 1; }; \
	done
	@echo "selftest: $(1) fails as it should"
endef

checks-selftest:
	$(call expect_failure,xreset_closed_gate, \
	  python3 $(CHECKS_ROOT)/tests/xreset/run.py --out $(SELFTEST)/xreset \
	    $(CHECKS_ROOT)/tests/cases/bad_xreset_closed_gate.sv, \
	  "xb_port unknown" "occ_level unknown")
	$(call expect_failure,xreset_missing_file, \
	  python3 $(CHECKS_ROOT)/tests/xreset/run.py --out $(SELFTEST)/xreset $(SELFTEST)/none.v, \
	  "missing file")
	$(call expect_failure,floorplan_bad_db, \
	  BAD_IN=$(PORT_CHECK_DB) BAD_OUT=$(SELFTEST)/bad_floorplan.odb \
	    $(CHECKS_OPENROAD) $(CHECKS_ROOT)/tests/cases/bad_floorplan.tcl && \
	  CHECK_LEVEL=ipg_port CHECK_STAGE=$(PORT_CHECK_STAGE) CHECK_DB=$(SELFTEST)/bad_floorplan.odb \
	    CHECK_FLOORPLAN_DB=$(PORT_FLOORPLAN_DB) \
	    $(CHECKS_OPENROAD) $(CHECKS_ROOT)/scripts/check_floorplan.tcl, \
	  "is inside the halo" "port rx_valid is on" "expected MY facing east" \
	  "scan flops are in no chain" "from flop")
	$(call expect_failure,floorplan_missing_db, \
	  CHECK_LEVEL=ipg_port CHECK_STAGE=place CHECK_DB=$(SELFTEST)/none.odb CHECK_FLOORPLAN_DB=$(SELFTEST)/none.odb \
	    $(CHECKS_OPENROAD) $(CHECKS_ROOT)/scripts/check_floorplan.tcl, \
	  "error: cannot read")
	$(call expect_failure,vt_slvt, \
	  BAD_OUT=$(SELFTEST)/bad_vt_slvt.odb $(CHECKS_OPENROAD) $(CHECKS_ROOT)/tests/cases/bad_vt_slvt.tcl && \
	  CHECK_PORT_DB=$(SELFTEST)/bad_vt_slvt.odb CHECK_TOP_DB=$(SELFTEST)/bad_vt_slvt.odb \
	    $(CHECKS_OPENROAD) $(CHECKS_ROOT)/scripts/check_vt.tcl, \
	  "FAIL ipg_port")
